// CIC decimator
module cic_decimator #(
    parameter SHIFT = 14
) (
    input             clk,
    input             rst_n,
    input             test_en,
    input      [17:0] sample,
    input             clear_early,
    input             load_early,
    input             empty_early,
    output reg [15:0] result
);

    reg  [3:0]  integrator_clear;
    reg  [3:0]  comb_load;
    reg         delay_clear_front;
    reg         delay_clear_back;

    wire [3:0]  comb_enable;
    wire [3:0]  comb_clk;
    wire        result_clk;

    wire [29:0] extended;
    reg  [29:0] integrator1;
    reg  [29:0] integrator2;
    reg  [29:0] integrator3;
    reg  [29:0] integrator4;

    reg  [29:0] comb_delay1;
    reg  [29:0] comb_delay2;
    reg  [29:0] comb_delay3;
    reg  [29:0] comb_delay4;
    reg  [29:0] comb1;
    reg  [29:0] comb2;
    reg  [29:0] comb3;

    wire [29:0] inverted4;
    wire [29:0] partial_sum;
    wire [29:0] partial_carry;
    wire [15:0] rounded_low;
    wire [15:0] rounded_high0;
    wire [16:0] rounded_high1;
    wire [29:0] rounded;
    wire        saturate;

    localparam [29:0] ROUNDING = 30'd1 << (SHIFT - 1);
    localparam [29:0] WRAPPED = 30'd1 << 29;

    genvar s;

    // Take own copies of the control strobes, one cycle ahead of their stages
    // The keep attribute stops synthesis from merging the copies of the eight decimators.
    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integrator_clear  <= 4'd0;
            comb_load         <= 4'd0;
            delay_clear_front <= 1'b0;
            delay_clear_back  <= 1'b0;
        end else begin
            integrator_clear  <= {integrator_clear[2:0], clear_early};
            comb_load         <= {comb_load[2:0], load_early};
            delay_clear_front <= empty_early;
            delay_clear_back  <= empty_early;
        end
    end

    // Integrate, restarting from the first sample of a pulse
    // The clear selects after the adder, so the carry chain starts at the clock edge.
    assign extended = {{12{sample[17]}}, sample};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integrator1 <= 30'd0;
            integrator2 <= 30'd0;
            integrator3 <= 30'd0;
            integrator4 <= 30'd0;
        end else begin
            integrator1 <= integrator_clear[0] ? extended    : integrator1 + extended;
            integrator2 <= integrator_clear[1] ? integrator1 : integrator2 + integrator1;
            integrator3 <= integrator_clear[2] ? integrator2 : integrator3 + integrator2;
            integrator4 <= integrator_clear[3] ? integrator3 : integrator4 + integrator3;
        end
    end

    // Gate each comb stage with its own strobe
    // The delays are also cleared between pulses, after the last window of the
    // previous pulse has left them and before position 0 reaches them, so
    // position 0 sees empty delays.
    assign comb_enable[0] = comb_load[0] | delay_clear_front;
    assign comb_enable[1] = comb_load[1] | delay_clear_front;
    assign comb_enable[2] = comb_load[2] | delay_clear_back;
    assign comb_enable[3] = comb_load[3] | delay_clear_back;

    generate
        for (s = 0; s < 4; s = s + 1) begin : gate
            clock_gate u_comb_gate (
                .clk     (clk),
                .enable  (comb_enable[s]),
                .test_en (test_en),
                .gclk    (comb_clk[s])
            );
        end
    endgenerate

    // Run one comb stage per cycle
    always @(posedge comb_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            comb_delay1 <= 30'd0;
            comb1       <= 30'd0;
        end else begin
            comb_delay1 <= delay_clear_front ? 30'd0 : integrator4;
            comb1       <= integrator4 - comb_delay1;
        end
    end

    always @(posedge comb_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            comb_delay2 <= 30'd0;
            comb2       <= 30'd0;
        end else begin
            comb_delay2 <= delay_clear_front ? 30'd0 : comb1;
            comb2       <= comb1 - comb_delay2;
        end
    end

    always @(posedge comb_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            comb_delay3 <= 30'd0;
            comb3       <= 30'd0;
        end else begin
            comb_delay3 <= delay_clear_back ? 30'd0 : comb2;
            comb3       <= comb2 - comb_delay3;
        end
    end

    // Last comb stage with the rounding constant 2^(SHIFT-1) folded in
    // A carry-save step adds the constant, and the sum is split into a low half and
    // two candidate high halves, so the longest carry chain is 16 bits.
    assign inverted4     = ~comb_delay4;
    assign partial_sum   = comb3 ^ inverted4 ^ ROUNDING;
    assign partial_carry = (comb3 & inverted4) | ((comb3 | inverted4) & ROUNDING);
    assign rounded_low   = {1'b0, partial_sum[14:0]} + {1'b0, partial_carry[13:0], 1'b1};
    assign rounded_high0 = {1'b0, partial_sum[29:15]} + {1'b0, partial_carry[28:14]};
    assign rounded_high1 = {1'b0, partial_sum[29:15], 1'b1} + {1'b0, partial_carry[28:14], 1'b1};
    assign rounded       = {rounded_low[15] ? rounded_high1[15:1] : rounded_high0[14:0], rounded_low[14:0]};

    // Saturate to 16 bits
    // At a shift of 14 only the largest positive value overflows, and the
    // rounding wraps it to bit 29 alone. At a shift of 13 (D = 6) the
    // record stays below 0.64 of full scale and never saturates.
    assign saturate = (rounded[29:SHIFT-1] == WRAPPED[29:SHIFT-1]);

    always @(posedge comb_clk[3] or negedge rst_n) begin
        if (!rst_n)
            comb_delay4 <= 30'd0;
        else
            comb_delay4 <= delay_clear_back ? 30'd0 : comb3;
    end

    // The result has its own gate and keeps its value while the delays are cleared
    clock_gate u_result_gate (
        .clk     (clk),
        .enable  (comb_load[3]),
        .test_en (test_en),
        .gclk    (result_clk)
    );

    always @(posedge result_clk or negedge rst_n) begin
        if (!rst_n)
            result <= 16'd0;
        else
            result <= saturate ? 16'h7fff : rounded[SHIFT+15:SHIFT];
    end

    wire unused_rounded = ^{rounded[SHIFT-2:0], partial_carry[29], rounded_high0[15], rounded_high1[16], rounded_high1[0]};

endmodule
