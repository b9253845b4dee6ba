// Memory BIST bench over SPI
`timescale 1ns/1ps
`include "chip.vh"

module bist_tb;

    localparam real ADC_PERIOD = 10.0;
    localparam real SPI_PERIOD = 40.013;
    localparam real CS_GAP = 60.0;
    localparam BIST_WAIT_CYCLES = 10300;
    localparam BIST_BUSY_CYCLES = 10244;
    localparam [31:0] STATUS_DONE = 32'h4;
    localparam [31:0] STATUS_FAILED = 32'hC;
    localparam [6:0] REG_ID = 7'h00;
    localparam [6:0] REG_CONTROL = 7'h01;
    localparam [6:0] REG_STATUS = 7'h02;
    localparam [6:0] REG_BIST_FAIL = 7'h03;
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
    integer    cycles = 0;
    integer    start_cycle;
    integer    busy_cycles = 0;
    integer    expected_busy;
    reg [31:0] expected_fail;
    reg [31:0] value;
    reg [7:0]  frame_status;
    reg [31:0] status;
    reg [31:0] fail_bits;

    // Count the cycles with the controller's busy flop set
    always @(posedge adc_clk) begin
        if (dut.\u_core.u_mbist.busy$_DFFE_PN0P_ .Q === 1'b1) begin
            busy_cycles = busy_cycles + 1;
        end
    end

    // Run the ADC clock and count its cycles
    always #(ADC_PERIOD / 2.0) adc_clk = ~adc_clk;

    always @(posedge adc_clk) begin
        cycles = cycles + 1;
    end

    // Shift one SPI mode 0 frame, sampling spi_miso just ahead of each rising edge
    task spi_frame(input integer edges, input [63:0] transmit, output [63:0] receive);
        integer n;
        begin
            #(CS_GAP);
            receive = 64'd0;
            spi_cs_n = 1'b0;
            spi_mosi = transmit[63];
            for (n = 1; n <= edges; n = n + 1) begin
                #(SPI_PERIOD / 2.0);
                receive[64 - n] = spi_miso;
                spi_sck = 1'b1;
                #(SPI_PERIOD / 2.0);
                spi_sck = 1'b0;
                spi_mosi = (n < edges) ? transmit[63 - n] : 1'b0;
            end
            spi_cs_n = 1'b1;
        end
    endtask

    task register_write(input [6:0] address, input [31:0] data);
        reg [63:0] receive;
        begin
            spi_frame(40, {1'b0, address, data, 24'd0}, receive);
        end
    endtask

    task register_read(input [6:0] address, output [31:0] data);
        reg [63:0] receive;
        begin
            spi_frame(48, {1'b1, address, 56'd0}, receive);
            frame_status = receive[55:48];
            data = receive[47:16];
            if (frame_status !== STATUS_ACCEPTED || ^data === 1'bx) begin
                $display("  read 0x%02h: status byte %h, data %h", address, frame_status, data);
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("expect_fail=%h", expected_fail)) begin
            expected_fail = 32'd0;
        end
        if (!$value$plusargs("busy_cycles=%d", expected_busy)) begin
            expected_busy = BIST_BUSY_CYCLES;
        end
        $display("Expecting BIST_FAIL %08h, busy for %0d cycles", expected_fail, expected_busy);

        // Pulse rst_n and let the core leave reset
        #(2.0);
        rst_n = 1'b0;
        repeat (4) @(posedge adc_clk);
        #(3.7);
        rst_n = 1'b1;
        repeat (8) @(posedge adc_clk);

        // Check the SPI path on ID and STATUS
        register_read(REG_ID, value);
        $display("ID %08h", value);
        if (value !== ID_VALUE) begin
            $display("  ID reads %08h, expected %08h", value, ID_VALUE);
            errors = errors + 1;
        end
        register_read(REG_STATUS, status);
        if (status !== 32'd0) begin
            $display("  STATUS reads %08h before BIST, expected 0", status);
            errors = errors + 1;
        end

        // Start BIST, wait the tester procedure's fixed time, then read the result
        register_write(REG_CONTROL, 32'h8);
        start_cycle = cycles;
        $display("BIST started at adc_clk cycle %0d, waiting %0d cycles", start_cycle, BIST_WAIT_CYCLES);
        repeat (BIST_WAIT_CYCLES) @(posedge adc_clk);
        register_read(REG_STATUS, status);
        register_read(REG_BIST_FAIL, fail_bits);
        $display("STATUS %08h, BIST_FAIL %08h", status, fail_bits);
        $display("BIST busy for %0d cycles", busy_cycles);
        if (status !== (expected_fail != 32'd0 ? STATUS_FAILED : STATUS_DONE)) begin
            $display("  STATUS %08h, expected %08h", status, expected_fail != 32'd0 ? STATUS_FAILED : STATUS_DONE);
            errors = errors + 1;
        end
        if (fail_bits !== expected_fail) begin
            $display("  BIST_FAIL %08h, expected %08h", fail_bits, expected_fail);
            errors = errors + 1;
        end
        if (busy_cycles != expected_busy) begin
            $display("  BIST busy for %0d cycles, expected %0d", busy_cycles, expected_busy);
            errors = errors + 1;
        end

        if (errors == 0) begin
            $display("BIST RESULT PASS");
        end else begin
            $display("BIST RESULT FAIL: %0d errors", errors);
        end
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #(400000.0);
        $display("BIST RESULT FAIL: watchdog at %0t", $time);
        $finish;
    end

endmodule
