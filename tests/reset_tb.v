// Four-state reset bench
`timescale 1ns/1ps
`include "chip.vh"

module reset_tb;

    localparam real ADC_PERIOD = 10.0;
    localparam real SPI_PERIOD = 40.013;
    localparam SETTLE_CYCLES = 5;
    localparam WATCH_CYCLES = 600;
    localparam REPORT_LIMIT = 10;
    localparam [6:0] REG_ID = 7'h00;
    localparam [6:0] REG_STATUS = 7'h02;
    localparam [31:0] ID_VALUE = `CHIP_ID;
    localparam [7:0] STATUS_ACCEPTED = 8'h5A;

    reg        adc_clk = 1'b0;
    reg [13:0] adc_data = 14'd0;
    reg        pulse_start = 1'b0;
    reg        spi_sck = 1'b0;
    reg        spi_cs_n = 1'b1;
    reg        spi_mosi = 1'b0;
    reg        rst_n = 1'b1;
    reg        test_mode = 1'b0;
    reg        scan_en = 1'b0;
    reg        scan_clk = 1'b0;
    wire       out_clk;
    wire [7:0] out_data;
    wire       out_valid;
    wire       out_frame;
    wire       spi_miso;

    `CHIP dut (
        .adc_data    (adc_data),
        .adc_clk     (adc_clk),
        .pulse_start (pulse_start),
        .out_data    (out_data),
        .out_frame   (out_frame),
        .out_valid   (out_valid),
        .out_clk     (out_clk),
        .spi_sck     (spi_sck),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_clk    (scan_clk)
    );

    integer    errors = 0;
    integer    samples = 0;
    integer    clock_checks = 0;
    integer    cycles_since_release = -1;
    reg        watching = 1'b0;
    reg        unknown_before = 1'b0;
    reg [31:0] value;
    reg [7:0]  frame_status;

    // Run both clocks from time 0, asynchronous to each other
    always #(ADC_PERIOD / 2.0) adc_clk = ~adc_clk;
    always #(SPI_PERIOD / 2.0) spi_sck = ~spi_sck;

    always @(posedge adc_clk) begin
        if (cycles_since_release >= 0) begin
            cycles_since_release = cycles_since_release + 1;
        end
    end

    // Sample the control outputs in the middle of every adc_clk cycle
    always @(negedge adc_clk) begin
        if (watching) begin
            samples = samples + 1;
            if (^{out_valid, out_frame, out_data, spi_miso} === 1'bx) begin
                errors = errors + 1;
                if (errors <= REPORT_LIMIT) begin
                    $display("  %0d cycles after reset: out_valid %b out_frame %b out_data %b spi_miso %b",
                             cycles_since_release, out_valid, out_frame, out_data, spi_miso);
                end
            end
        end
    end

    // Check that out_clk follows adc_clk a quarter period after each edge
    always @(adc_clk) begin : forwarded_clock
        reg level;
        level = adc_clk;
        #(ADC_PERIOD / 4.0);
        if (watching) begin
            clock_checks = clock_checks + 1;
            if (out_clk !== level) begin
                errors = errors + 1;
                if (errors <= REPORT_LIMIT) begin
                    $display("  %0d cycles after reset: out_clk %b with adc_clk %b", cycles_since_release, out_clk, level);
                end
            end
        end
    end

    // Shift one SPI mode 0 frame on the running clock
    task spi_read(input [6:0] address, output [31:0] data);
        reg [63:0] transmit;
        reg [63:0] receive;
        integer n;
        begin
            transmit = {1'b1, address, 56'd0};
            receive = 64'd0;
            @(negedge spi_sck);
            spi_cs_n = 1'b0;
            spi_mosi = transmit[63];
            for (n = 1; n <= 48; n = n + 1) begin
                #(SPI_PERIOD / 2.0 - 1.0);
                receive[64 - n] = spi_miso;
                @(negedge spi_sck);
                spi_mosi = (n < 48) ? transmit[63 - n] : 1'b0;
            end
            spi_cs_n = 1'b1;
            spi_mosi = 1'b0;
            frame_status = receive[55:48];
            data = receive[47:16];
        end
    endtask

    initial begin
        // Start from all-X state and run a few cycles before reset
        $display("Running from all-X state with rst_n high");
        repeat (6) @(posedge adc_clk);
        unknown_before = ^{out_valid, out_frame, out_data, spi_miso} === 1'bx;
        $display("Outputs before reset: out_valid %b out_frame %b out_data %b spi_miso %b",
                 out_valid, out_frame, out_data, spi_miso);

        // Pulse rst_n for its minimum length, off the clock edges
        #(3.3);
        rst_n = 1'b0;
        #(3.0 * ADC_PERIOD);
        rst_n = 1'b1;
        cycles_since_release = 0;
        $display("rst_n low for %0.1f ns, released at %0t", 3.0 * ADC_PERIOD, $time);

        // Watch the outputs from a few cycles after release
        wait (cycles_since_release == SETTLE_CYCLES);
        watching = 1'b1;
        $display("Watching out_valid, out_frame, out_data, spi_miso and out_clk from cycle %0d", SETTLE_CYCLES);

        // Read ID and STATUS to keep spi_miso active during the watch
        #(100.0);
        spi_read(REG_ID, value);
        $display("ID read: status byte %h, data %h", frame_status, value);
        if (frame_status !== STATUS_ACCEPTED || value !== ID_VALUE) begin
            $display("  ID read gave status %h data %h, expected %h and %h", frame_status, value, STATUS_ACCEPTED, ID_VALUE);
            errors = errors + 1;
        end
        #(100.0);
        spi_read(REG_STATUS, value);
        $display("STATUS read: status byte %h, data %h", frame_status, value);
        if (frame_status !== STATUS_ACCEPTED || value !== 32'd0) begin
            $display("  STATUS read gave status %h data %h, expected %h and 0", frame_status, value, STATUS_ACCEPTED);
            errors = errors + 1;
        end

        wait (cycles_since_release >= SETTLE_CYCLES + WATCH_CYCLES);
        watching = 1'b0;
        $display("%0d output samples and %0d out_clk checks over %0d cycles, %0d errors",
                 samples, clock_checks, WATCH_CYCLES, errors);
        if (!unknown_before) begin
            $display("  note: the outputs were already known before reset");
        end
        if (samples == 0 || clock_checks == 0) begin
            $display("RESET RESULT FAIL: nothing was sampled");
        end else if (errors == 0) begin
            $display("RESET RESULT PASS");
        end else begin
            $display("RESET RESULT FAIL: %0d errors", errors);
        end
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #(20000.0);
        $display("RESET RESULT FAIL: watchdog at %0t", $time);
        $finish;
    end

endmodule
