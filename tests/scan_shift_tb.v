// Scan chain shift bench
`timescale 1ns/1ps
`include "chip.vh"

module scan_shift_tb;

    localparam CHAINS = 4;
    localparam MARKER_BITS = 8;
    localparam WALK_BITS = 64;
    localparam TRACE_CYCLES = 16;
    localparam MAX_CYCLES = 16384;
    localparam REPORT_LIMIT = 8;
    localparam SEARCH_RANGE = 64;
    localparam real HALF_PERIOD = 20.0;

    reg        adc_clk = 1'b0;
    reg [13:0] adc_data = 14'd0;
    reg        pulse_start = 1'b0;
    reg        spi_sck = 1'b0;
    reg        spi_cs_n = 1'b1;
    reg        spi_mosi = 1'b0;
    reg        rst_n = 1'b1;
    reg        test_mode = 1'b1;
    reg        scan_en = 1'b1;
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

    reg [3:0] stimulus [0:MAX_CYCLES-1];
    reg [3:0] observed [0:MAX_CYCLES-1];
    integer   length [0:CHAINS-1];
    integer   longest;
    integer   given;
    integer   total_cycles;
    integer   errors;
    integer   trace_errors;
    integer   traced;
    integer   trace_edge;
    integer   chain;
    integer   cycle;
    integer   delay;
    integer   found;
    integer   chain_errors;
    reg [14:0] prbs [0:CHAINS-1];
    reg [7:0]  marker;
    reg        mismatch;

    // Compare one flop with the bit it must hold after edge trace_edge
    task check_flop(input integer chain_index, input integer position, input value);
        reg expected;
        begin
            expected = 1'bx;
            if (position <= length[chain_index]) begin
                expected = stimulus[trace_edge - position + 1][chain_index];
            end
            traced = traced + 1;
            if (value !== expected || expected === 1'bx) begin
                trace_errors = trace_errors + 1;
                if (trace_errors <= REPORT_LIMIT) begin
                    $display("  chain %0d position %0d holds %b after edge %0d, expected %b",
                             chain_index, position, value, trace_edge, expected);
                end
            end
        end
    endtask

    // Probe every flop of the chain file, one check_flop call each
    task check_flops;
        begin
            `include "scan_probes.vh"
        end
    endtask

    initial begin
        // Take the chain lengths
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), given) || given <= 0) begin
                $display("SCAN FAIL: no length given for chain %0d (+length%0d=)", chain, chain);
                $finish;
            end
            length[chain] = given;
            if (given > longest) begin
                longest = given;
            end
        end

        // Build the pattern: a marker, a walking 0011, then PRBS that fills every chain for the flop trace
        total_cycles = MARKER_BITS + WALK_BITS + longest + TRACE_CYCLES;
        if (total_cycles + 1 > MAX_CYCLES) begin
            $display("SCAN FAIL: chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
            $finish;
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            prbs[chain] = 15'h1357 + 15'd911 * chain;
        end
        for (cycle = 0; cycle <= total_cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                marker = {4'b1111, chain[1:0], 2'b01};
                if (cycle < MARKER_BITS) begin
                    stimulus[cycle][chain] = marker[MARKER_BITS - 1 - cycle];
                end else if (cycle < MARKER_BITS + WALK_BITS) begin
                    stimulus[cycle][chain] = ((cycle - MARKER_BITS + chain) % 4) >= 2;
                end else begin
                    stimulus[cycle][chain] = prbs[chain][14];
                    prbs[chain] = {prbs[chain][13:0], prbs[chain][14] ^ prbs[chain][13]};
                end
            end
        end
        $display("Shifting %0d cycles at 25 MHz, chains of %0d, %0d, %0d and %0d flops",
                 total_cycles, length[0], length[1], length[2], length[3]);

        // Shift, sampling the outputs just ahead of each rising edge
        errors = 0;
        trace_errors = 0;
        traced = 0;
        for (cycle = 0; cycle <= total_cycles; cycle = cycle + 1) begin
            adc_data[3:0] = stimulus[cycle];
            #(HALF_PERIOD - 1.0);
            observed[cycle] = out_data[3:0];
            #1.0;
            scan_clk = 1'b1;
            #(HALF_PERIOD);
            scan_clk = 1'b0;
            if (cycle >= total_cycles - TRACE_CYCLES && cycle < total_cycles) begin
                trace_edge = cycle;
                check_flops;
            end
            if (cycle % 1000 == 0) begin
                $display("  cycle %0d of %0d", cycle, total_cycles);
            end
        end

        // Compare each output with its input delayed by the chain length
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            chain_errors = 0;
            for (cycle = length[chain]; cycle <= total_cycles; cycle = cycle + 1) begin
                if (observed[cycle][chain] !== stimulus[cycle - length[chain]][chain]) begin
                    chain_errors = chain_errors + 1;
                    if (chain_errors <= REPORT_LIMIT) begin
                        $display("  out_data[%0d] is %b before edge %0d, expected %b",
                                 chain, observed[cycle][chain], cycle, stimulus[cycle - length[chain]][chain]);
                    end
                end
            end
            if (chain_errors == 0) begin
                $display("Chain %0d: output equals input delayed by %0d cycles", chain, length[chain]);
            end else begin
                // Look for the delay that the chain does show
                found = -1;
                for (delay = length[chain] - SEARCH_RANGE; delay <= length[chain] + SEARCH_RANGE && found < 0; delay = delay + 1) begin
                    if (delay > 0) begin
                        mismatch = 1'b0;
                        for (cycle = delay; cycle <= total_cycles && !mismatch; cycle = cycle + 1) begin
                            mismatch = observed[cycle][chain] !== stimulus[cycle - delay][chain];
                        end
                        if (!mismatch) begin
                            found = delay;
                        end
                    end
                end
                if (found > 0) begin
                    $display("Chain %0d: %0d mismatches, output is input delayed by %0d cycles, not %0d",
                             chain, chain_errors, found, length[chain]);
                end else begin
                    $display("Chain %0d: %0d mismatches, no delay within %0d of %0d fits",
                             chain, chain_errors, SEARCH_RANGE, length[chain]);
                end
            end
            errors = errors + chain_errors;
        end

        $display("Flop trace: %0d flop values checked over %0d edges, %0d wrong", traced, TRACE_CYCLES, trace_errors);
        if (traced == 0) begin
            $display("SCAN FAIL: no flop was traced");
        end else if (errors == 0 && trace_errors == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL: %0d output mismatches, %0d flops out of place", errors, trace_errors);
        end
        $finish;
    end

endmodule
