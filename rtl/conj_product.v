// Conjugate product with the previous pulse
module conj_product #(
    parameter NUM_FREQ = 4
) (
    input                          clk,
    input                          rst_n,
    input                          test_en,
    input                          restart,
    input                          rec_valid,
    input                          rec_first,
    input      [1:0]               rec_hist,
    input      [10:0]              rec_pos,
    input      [32*NUM_FREQ-1:0]   rec_data,
    input      [64*NUM_FREQ-1:0]   iq_dout,
    output reg [2*NUM_FREQ-1:0]    iq_men,
    output reg [2*NUM_FREQ-1:0]    iq_wen,
    output     [20*NUM_FREQ-1:0]   iq_addr,
    output     [64*NUM_FREQ-1:0]   iq_din,
    output reg                     prod_valid,
    output reg                     prod_first,
    output reg                     prod_last,
    output reg [1:0]               prod_hist,
    output reg [10:0]              prod_pos,
    output reg [2:0]               prod_freq,
    output reg [24:0]              prod_re,
    output reg [24:0]              prod_im
);

    localparam NUM_IQ = 2 * NUM_FREQ;
    localparam LAST_STEP = 2 * NUM_FREQ + 4;
    localparam integer LAST_FREQ = NUM_FREQ - 1;

    integer f;
    integer m;
    genvar g;

    // step[k] is set in the k-th cycle after a record arrives
    reg                 local_restart;
    reg  [LAST_STEP:1]  step;
    wire [LAST_STEP:0]  step_now;

    wire                hold_clk;
    wire                stage_clk;
    wire                capture_clk;
    wire                operand_clk;
    wire                partial_clk;
    wire                result_clk;
    wire                real_clk;
    wire                finish_clk;

    reg                     hold_first;
    reg  [1:0]              hold_hist;
    reg  [10:0]             hold_pos;
    reg  [32*NUM_FREQ-1:0]  hold_data;

    reg  [31:0]             record_word;
    reg  [NUM_IQ-1:0]       read_select;
    reg                     staged_no_history;
    reg  [2:0]              staged_freq;
    reg                     staged_first;
    reg  [1:0]              staged_hist;
    reg  [10:0]             staged_pos;

    reg  [31:0]             history;
    reg                     no_history;
    reg  [2:0]              slot_freq;
    reg                     meta_first;
    reg  [1:0]              meta_hist;
    reg  [10:0]             meta_pos;
    reg  signed [15:0]      operand_a;
    reg  signed [16:0]      operand_b;

    reg  signed [31:0]      partial_a;
    reg  signed [32:0]      partial_b;
    reg                     result_no_history;
    reg  [2:0]              result_freq;
    reg                     result_first;
    reg  [1:0]              result_hist;
    reg  [10:0]             result_pos;

    reg  [NUM_IQ-1:0]       next_men;
    reg  [NUM_IQ-1:0]       next_wen;
    reg  [31:0]             selected_word;
    reg                     load_slot;
    reg                     capture;
    reg                     first_half;
    reg                     second_half;
    reg                     finish;
    reg  [2:0]              load_freq;
    reg  [NUM_IQ-1:0]       load_select;
    reg  [31:0]             load_word;
    reg                     load_bank;

    wire signed [15:0]      history_i;
    wire signed [15:0]      history_q;
    wire signed [31:0]      product_a;
    wire signed [32:0]      product_b;
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [32:0]      dot;
    /* verilator lint_on UNUSEDSIGNAL */

    // Register the restart next to the unit
    // It arrives from far away and reaches every valid bit, so it acts one
    // cycle late, as in the combiner and the CORDIC.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            local_restart <= 1'b0;
        else
            local_restart <= restart;
    end

    assign step_now = {step, rec_valid & ~local_restart};

    // Step through the schedule of each record
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            step <= {LAST_STEP{1'b0}};
        else if (local_restart)
            step <= {LAST_STEP{1'b0}};
        else
            step <= step_now[LAST_STEP-1:0];
    end

    // Hold the record until its last frequency has been loaded
    clock_gate u_hold_gate (
        .clk     (clk),
        .enable  (rec_valid),
        .test_en (test_en),
        .gclk    (hold_clk)
    );

    always @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_first <= 1'b0;
            hold_hist <= 2'd0;
            hold_pos <= 11'd0;
            hold_data <= {32*NUM_FREQ{1'b0}};
        end else begin
            hold_first <= rec_first;
            hold_hist <= rec_hist;
            hold_pos <= rec_pos;
            hold_data <= rec_data;
        end
    end

    // Decode the memory requests of the next cycle
    // Frequency f reads in cycle 2f+1 and writes back in cycle 2f+2. A read is
    // skipped without history, because its product is forced to 0.
    always @(*) begin
        next_men = {NUM_IQ{1'b0}};
        next_wen = {NUM_IQ{1'b0}};
        for (f = 0; f < NUM_FREQ; f = f + 1) begin
            if (f == 0) begin
                if (rec_valid && rec_hist != 2'd0)
                    next_men[1:0] = rec_pos[10] ? 2'b10 : 2'b01;
            end else begin
                if (step_now[2*f] && hold_hist != 2'd0)
                    next_men[2*f+hold_pos[10]] = 1'b1;
            end
            if (step_now[2*f+1]) begin
                next_men[2*f+hold_pos[10]] = 1'b1;
                next_wen[2*f+hold_pos[10]] = 1'b1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            iq_men <= {NUM_IQ{1'b0}};
            iq_wen <= {NUM_IQ{1'b0}};
        end else if (local_restart) begin
            iq_men <= {NUM_IQ{1'b0}};
            iq_wen <= {NUM_IQ{1'b0}};
        end else begin
            iq_men <= next_men;
            iq_wen <= next_wen;
        end
    end

    // Drive every macro from the held record
    generate
        for (g = 0; g < NUM_IQ; g = g + 1) begin : g_bus
            assign iq_addr[10*g+9:10*g] = hold_pos[9:0];
            assign iq_din[32*g+31:32*g] = hold_data[32*(g/2)+31:32*(g/2)];
        end
    endgenerate

    // Decode the multiplier schedule
    // Frequency f is staged in cycle 2f+2, its history word is captured in
    // cycle 2f+3, and it is multiplied in cycles 2f+4 (real part) and 2f+5
    // (imaginary part). The products are summed a cycle after each.
    always @(*) begin
        load_slot = 1'b0;
        capture = 1'b0;
        first_half = 1'b0;
        second_half = 1'b0;
        finish = 1'b0;
        load_freq = 3'd0;
        load_word = hold_data[31:0];
        for (f = 0; f < NUM_FREQ; f = f + 1) begin
            if (step_now[2*f+2]) begin
                load_slot = 1'b1;
                load_freq = f[2:0];
                load_word = hold_data[32*f+:32];
            end
            if (step_now[2*f+3])
                capture = 1'b1;
            if (step_now[2*f+4])
                first_half = 1'b1;
            if (step_now[2*f+5])
                second_half = 1'b1;
            if (step_now[2*f+6])
                finish = 1'b1;
        end
        load_bank = hold_pos[10];
        for (m = 0; m < NUM_IQ; m = m + 1)
            load_select[m] = m == 2 * load_freq + load_bank;
    end

    // Stage one frequency of the held record
    clock_gate u_stage_gate (
        .clk     (clk),
        .enable  (load_slot),
        .test_en (test_en),
        .gclk    (stage_clk)
    );

    always @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            record_word <= 32'd0;
            read_select <= {NUM_IQ{1'b0}};
            staged_no_history <= 1'b0;
            staged_freq <= 3'd0;
            staged_first <= 1'b0;
            staged_hist <= 2'd0;
            staged_pos <= 11'd0;
        end else begin
            record_word <= load_word;
            read_select <= load_select;
            staged_no_history <= hold_hist == 2'd0;
            staged_freq <= load_freq;
            staged_first <= hold_first;
            staged_hist <= hold_hist;
            staged_pos <= hold_pos;
        end
    end

    // Select the history word of the staged frequency
    always @(*) begin
        selected_word = 32'd0;
        for (m = 0; m < NUM_IQ; m = m + 1)
            selected_word = selected_word | ({32{read_select[m]}} & iq_dout[32*m+:32]);
    end

    // Capture the history word next to the multipliers and load the operands
    // The word crosses from the macro pins in a cycle of its own. The second
    // half swaps the record operands to (Q, -I), so one sum of two products
    // serves both parts.
    clock_gate u_capture_gate (
        .clk     (clk),
        .enable  (capture),
        .test_en (test_en),
        .gclk    (capture_clk)
    );

    always @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            history <= 32'd0;
            no_history <= 1'b0;
            slot_freq <= 3'd0;
            meta_first <= 1'b0;
            meta_hist <= 2'd0;
            meta_pos <= 11'd0;
        end else begin
            history <= selected_word;
            no_history <= staged_no_history;
            slot_freq <= staged_freq;
            meta_first <= staged_first;
            meta_hist <= staged_hist;
            meta_pos <= staged_pos;
        end
    end

    // Load the operands, then swap them for the second half
    clock_gate u_operand_gate (
        .clk     (clk),
        .enable  (capture | first_half),
        .test_en (test_en),
        .gclk    (operand_clk)
    );

    always @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_a <= 16'sd0;
            operand_b <= 17'sd0;
        end else if (capture) begin
            operand_a <= record_word[31:16];
            operand_b <= {record_word[15], record_word[15:0]};
        end else begin
            operand_a <= operand_b[15:0];
            operand_b <= -{operand_a[15], operand_a};
        end
    end

    assign history_i = history[31:16];
    assign history_q = history[15:0];

    // Multiply, then sum the two products a cycle later
    assign product_a = history_i * operand_a;
    assign product_b = history_q * operand_b;
    assign dot = {partial_a[31], partial_a} + partial_b;

    // Load the products only in the two halves
    // The sum is read only in the cycle after each half, by the real part
    // and then by the imaginary part.
    clock_gate u_partial_gate (
        .clk     (clk),
        .enable  (first_half | second_half),
        .test_en (test_en),
        .gclk    (partial_clk)
    );

    always @(posedge partial_clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_a <= 32'sd0;
            partial_b <= 33'sd0;
        end else begin
            partial_a <= product_a;
            partial_b <= product_b;
        end
    end

    // Carry the tags beside the products
    clock_gate u_result_gate (
        .clk     (clk),
        .enable  (first_half),
        .test_en (test_en),
        .gclk    (result_clk)
    );

    always @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_no_history <= 1'b0;
            result_freq <= 3'd0;
            result_first <= 1'b0;
            result_hist <= 2'd0;
            result_pos <= 11'd0;
        end else begin
            result_no_history <= no_history;
            result_freq <= slot_freq;
            result_first <= meta_first;
            result_hist <= meta_hist;
            result_pos <= meta_pos;
        end
    end

    // Register the parts and send one product per frequency
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            prod_valid <= 1'b0;
        else
            prod_valid <= finish & ~local_restart;
    end

    // Take the real part after the first half
    clock_gate u_real_gate (
        .clk     (clk),
        .enable  (second_half),
        .test_en (test_en),
        .gclk    (real_clk)
    );

    always @(posedge real_clk or negedge rst_n) begin
        if (!rst_n)
            prod_re <= 25'd0;
        else
            prod_re <= result_no_history ? 25'd0 : dot[32:8];
    end

    // Take the imaginary part and the tags after the second half
    clock_gate u_finish_gate (
        .clk     (clk),
        .enable  (finish),
        .test_en (test_en),
        .gclk    (finish_clk)
    );

    always @(posedge finish_clk or negedge rst_n) begin
        if (!rst_n) begin
            prod_first <= 1'b0;
            prod_last <= 1'b0;
            prod_hist <= 2'd0;
            prod_pos <= 11'd0;
            prod_freq <= 3'd0;
            prod_im <= 25'd0;
        end else begin
            prod_im <= result_no_history ? 25'd0 : dot[32:8];
            prod_first <= result_first;
            prod_last <= result_freq == LAST_FREQ[2:0];
            prod_hist <= result_hist;
            prod_pos <= result_pos;
            prod_freq <= result_freq;
        end
    end

endmodule
