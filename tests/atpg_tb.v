// Scan pattern bench
`timescale 1ns/1ps
`include "chip.vh"

module atpg_tb;

    localparam INPUTS = 22;
    localparam OUTPUTS = 12;
    localparam REPORT_LIMIT = 20;
    localparam PROGRESS_CYCLES = 1000;

    // Actions of a cycle
    localparam FORCE_LOAD = 1;
    localparam COMPARE_FLOPS = 2;

`ifdef ATPG_PARALLEL
    localparam FLOPS = `ATPG_FLOPS;
`else
    localparam FLOPS = 1;
`endif

    // Pins in the order of the cycle file, first character first
    reg  [INPUTS-1:0]  drive = {INPUTS{1'bx}};
    wire [OUTPUTS-1:0] sense;
    reg                scan_clk = 1'b0;

    `CHIP dut (
        .adc_clk     (drive[21]),
        .adc_data    (drive[20:7]),
        .pulse_start (drive[6]),
        .rst_n       (drive[5]),
        .scan_en     (drive[4]),
        .spi_cs_n    (drive[3]),
        .spi_mosi    (drive[2]),
        .spi_sck     (drive[1]),
        .test_mode   (drive[0]),
        .scan_clk    (scan_clk),
        .out_clk     (sense[11]),
        .out_frame   (sense[10]),
        .out_valid   (sense[9]),
        .spi_miso    (sense[8]),
        .out_data    (sense[7:0])
    );

    reg [FLOPS-1:0]   load_state;
    reg [FLOPS-1:0]   unload_state;
    reg [FLOPS-1:0]   seen;
    reg [INPUTS-1:0]  vector;
    reg [OUTPUTS-1:0] strobe;
    reg [1023:0]      file_name;
    integer cycle_file;
    integer state_file;
    integer dump_file;
    integer cycle_limit;
    integer fields;
    integer pulse;
    integer action;
    integer cycle;
    integer index;
    integer strobes;
    integer pin_mismatches;
    integer flop_compares;
    integer flop_mismatches;
    integer loads;
    integer load_checks;
    integer load_errors;
    integer reported;
    integer unload_count;
    reg     load_pending;
    reg     failed;

    // Force, release and sample tasks of every scan flop, written by the driver
`ifdef ATPG_PARALLEL
    `include "atpg_flops.vh"
`endif

    // Read the next state record
    task read_state(output [FLOPS-1:0] state);
        begin
            if ($fscanf(state_file, "%b\n", state) != 1) begin
                $display("ATPG ERROR: state file ends before cycle %0d", cycle);
                failed = 1'b1;
                state = {FLOPS{1'bx}};
            end
        end
    endtask

    // Compare the outputs with the cycle's strobe
    task strobe_outputs;
        begin
            for (index = 0; index < OUTPUTS; index = index + 1) begin
                if (strobe[index] !== 1'bx) begin
                    strobes = strobes + 1;
                    if (sense[index] !== strobe[index]) begin
                        pin_mismatches = pin_mismatches + 1;
                        reported = reported + 1;
                        if (reported <= REPORT_LIMIT) begin
                            $display("MISMATCH cycle %0d output %0d is %b, expected %b",
                                     cycle, OUTPUTS - 1 - index, sense[index], strobe[index]);
                        end
                    end
                end
            end
            if (dump_file) begin
                $fdisplay(dump_file, "o %0d %b", cycle, sense);
            end
        end
    endtask

`ifdef ATPG_PARALLEL
    // Compare every flop with an unload record
    task compare_flops;
        begin
            sample_flops;
            unload_count = unload_count + 1;
            for (index = 0; index < FLOPS; index = index + 1) begin
                if (unload_state[index] !== 1'bx) begin
                    flop_compares = flop_compares + 1;
                    if (seen[index] !== unload_state[index]) begin
                        flop_mismatches = flop_mismatches + 1;
                        reported = reported + 1;
                        if (reported <= REPORT_LIMIT) begin
                            $display("MISMATCH cycle %0d unload %0d flop %0d is %b, expected %b",
                                     cycle, unload_count, index, seen[index], unload_state[index]);
                        end
                    end
                end
            end
            if (dump_file) begin
                $fdisplay(dump_file, "s %0d %b", cycle, seen);
            end
        end
    endtask

    // Check that the load edge put every loaded value into its flop
    task check_load;
        begin
            sample_flops;
            for (index = 0; index < FLOPS; index = index + 1) begin
                load_checks = load_checks + 1;
                if (seen[index] !== load_state[index]) begin
                    load_errors = load_errors + 1;
                    reported = reported + 1;
                    if (reported <= REPORT_LIMIT) begin
                        $display("LOAD ERROR cycle %0d flop %0d holds %b after the load edge, loaded %b",
                                 cycle, index, seen[index], load_state[index]);
                    end
                end
            end
        end
    endtask
`endif

    initial begin
        strobes = 0;
        pin_mismatches = 0;
        flop_compares = 0;
        flop_mismatches = 0;
        loads = 0;
        load_checks = 0;
        load_errors = 0;
        reported = 0;
        unload_count = 0;
        load_pending = 1'b0;
        failed = 1'b0;
        dump_file = 0;
        state_file = 0;

        // Open the cycle file and, for a parallel run, the state file
        if (!$value$plusargs("cycles=%s", file_name)) begin
            $display("ATPG ERROR: no cycle file given (+cycles=)");
            $finish;
        end
        cycle_file = $fopen(file_name, "r");
        if (cycle_file == 0) begin
            $display("ATPG ERROR: cannot open the cycle file %0s", file_name);
            $finish;
        end
        if ($value$plusargs("states=%s", file_name)) begin
            state_file = $fopen(file_name, "r");
            if (state_file == 0) begin
                $display("ATPG ERROR: cannot open the state file %0s", file_name);
                $finish;
            end
        end
        if ($value$plusargs("dump=%s", file_name)) begin
            dump_file = $fopen(file_name, "w");
        end
        if (!$value$plusargs("limit=%d", cycle_limit)) begin
            cycle_limit = 0;
        end

`ifdef ATPG_SDF
        $sdf_annotate(`ATPG_SDF, dut);
        $display("SDF annotated from %0s", `ATPG_SDF);
`endif

        // Run the tester cycles: clock at 0 ns, inputs at 10 ns, strobe at 35 ns
        cycle = 0;
        fields = $fscanf(cycle_file, "%d %d %b %b\n", pulse, action, vector, strobe);
        while (fields == 4 && !failed && (cycle_limit == 0 || cycle < cycle_limit)) begin
            cycle = cycle + 1;
            if (pulse) begin
                scan_clk = 1'b1;
            end

`ifdef ATPG_PARALLEL
            // Let go of the loaded flops once the load edge has passed
            if (load_pending) begin
                #5;
                if (!pulse) begin
                    $display("ATPG ERROR: cycle %0d after a load has no clock pulse", cycle);
                    failed = 1'b1;
                end
                release_flops;
                check_load;
                load_pending = 1'b0;
                #5;
            end else begin
                #10;
            end
`else
            if (action != 0) begin
                $display("ATPG ERROR: cycle %0d asks for a flop action in a serial run", cycle);
                failed = 1'b1;
            end
            #10;
`endif

            drive = vector;
`ifdef ATPG_PARALLEL
            if (action & FORCE_LOAD) begin
                read_state(load_state);
                force_flops;
                loads = loads + 1;
                load_pending = 1'b1;
            end
`endif
            #10;
            scan_clk = 1'b0;
            #15;
            strobe_outputs;
`ifdef ATPG_PARALLEL
            if (action & COMPARE_FLOPS) begin
                read_state(unload_state);
                compare_flops;
            end
`endif
            #5;
            if (cycle % PROGRESS_CYCLES == 0) begin
                $display("  cycle %0d: %0d output strobes, %0d flop compares, %0d mismatches",
                         cycle, strobes, flop_compares, pin_mismatches + flop_mismatches);
            end
            fields = $fscanf(cycle_file, "%d %d %b %b\n", pulse, action, vector, strobe);
        end

        if (fields != 4 && fields != -1) begin
            $display("ATPG ERROR: unreadable line after cycle %0d of the cycle file", cycle);
            failed = 1'b1;
        end
        if (load_pending) begin
            $display("ATPG ERROR: the cycle file ends on a load");
            failed = 1'b1;
        end
        if (dump_file) begin
            $fclose(dump_file);
        end
        $display("ATPG DONE cycles=%0d strobes=%0d pin_mismatches=%0d flop_compares=%0d flop_mismatches=%0d loads=%0d load_checks=%0d load_errors=%0d errors=%0d",
                 cycle, strobes, pin_mismatches, flop_compares, flop_mismatches, loads, load_checks, load_errors, failed);
        $finish;
    end

endmodule
