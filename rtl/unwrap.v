// Phase unwrap
module unwrap (
    input              clk,
    input              rst_n,
    input              test_en,
    input              restart,
    input              cfg_we,
    input      [6:0]   cfg_addr,
    input      [31:0]  cfg_wdata,
    input              in_valid,
    input              in_first,
    input      [1:0]   in_hist,
    input      [10:0]  in_pos,
    input      [15:0]  in_angle,
    input      [23:0]  in_mag,
    input      [127:0] ph_dout,
    output reg [1:0]   ph_men,
    output reg [1:0]   ph_wen,
    output     [19:0]  ph_addr,
    output     [127:0] ph_din,
    output reg         rec_valid,
    output reg         rec_first,
    output reg [23:0]  rec_phase,
    output reg [7:0]   rec_quality
);

    localparam [6:0] ADDR_THRESHOLD = 7'h06;
    localparam [6:0] ADDR_LEAK = 7'h07;

    reg [23:0] threshold_pending;
    reg [3:0]  leak_pending;
    reg [23:0] threshold;
    reg [3:0]  leak;

    reg [9:0]  address;
    reg [63:0] write_word;

    reg        s1_valid;
    reg        s1_first;
    reg        s1_bank;
    reg [1:0]  s1_hist;
    reg [15:0] s1_angle;
    reg [23:0] s1_mag;

    reg        s2_valid;
    reg        s2_first;
    reg        s2_bank;
    reg        s2_nohist;
    reg        s2_keep;
    reg        s2_fade;
    reg [15:0] s2_angle;
    reg [23:0] s2_mag;

    reg        s3_valid;
    reg        s3_first;
    reg        s3_bank;
    reg        s3_nohist;
    reg [1:0]  s3_take;
    reg        s3_fade;
    reg [3:0]  s3_shift;
    reg [15:0] s3_delta;
    reg [23:0] s3_mag;

    reg        s4_valid;
    reg        s4_first;
    reg        s4_bank;
    reg        s4_nohist;
    reg        s4_fade;
    reg [31:0] s4_acc;
    reg [23:0] s4_avg;
    reg [23:0] s4_step;

    wire       pending_clk;
    wire       setting_clk;
    wire       input_clk;
    wire       s2_clk;
    wire       s3_clk;
    wire       s4_clk;
    wire       record_clk;

    // Load the pending settings from register writes
    // The gate also opens while rst_n is low. The core reset can start low
    // with no falling edge, and the pending values are used without a write.
    clock_gate u_pending_gate (
        .clk     (clk),
        .enable  (cfg_we | ~rst_n),
        .test_en (test_en),
        .gclk    (pending_clk)
    );

    always @(posedge pending_clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold_pending <= 24'd0;
            leak_pending <= 4'd4;
        end else begin
            if (cfg_we && cfg_addr == ADDR_THRESHOLD)
                threshold_pending <= cfg_wdata[23:0];
            if (cfg_we && cfg_addr == ADDR_LEAK)
                leak_pending <= cfg_wdata[3:0];
        end
    end

    // Load the working settings with the first record of a pulse
    clock_gate u_setting_gate (
        .clk     (clk),
        .enable  (in_valid & in_first),
        .test_en (test_en),
        .gclk    (setting_clk)
    );

    always @(posedge setting_clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold <= 24'd0;
            leak <= 4'd4;
        end else begin
            threshold <= threshold_pending;
            leak <= leak_pending;
        end
    end

    // Issue the memory requests
    // The address is held from the read to the write of a position. Records
    // are at least six cycles apart, so no new read can load it in between.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ph_men <= 2'b00;
            ph_wen <= 2'b00;
        end else if (restart) begin
            ph_men <= 2'b00;
            ph_wen <= 2'b00;
        end else if (in_valid) begin
            ph_men <= {in_pos[10], ~in_pos[10]};
            ph_wen <= 2'b00;
        end else if (s4_valid) begin
            ph_men <= {s4_bank, ~s4_bank};
            ph_wen <= {s4_bank, ~s4_bank};
        end else begin
            ph_men <= 2'b00;
            ph_wen <= 2'b00;
        end
    end

    // Load the address and the record only with a valid input
    clock_gate u_input_gate (
        .clk     (clk),
        .enable  (in_valid),
        .test_en (test_en),
        .gclk    (input_clk)
    );

    always @(posedge input_clk or negedge rst_n) begin
        if (!rst_n)
            address <= 10'd0;
        else
            address <= in_pos[9:0];
    end

    assign ph_addr = {address, address};
    assign ph_din = {write_word, write_word};

    // Register the record
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            s1_valid <= 1'b0;
        else
            s1_valid <= in_valid && !restart;
    end

    always @(posedge input_clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_first <= 1'b0;
            s1_bank <= 1'b0;
            s1_hist <= 2'd0;
            s1_angle <= 16'd0;
            s1_mag <= 24'd0;
        end else begin
            s1_first <= in_first;
            s1_bank <= in_pos[10];
            s1_hist <= in_hist;
            s1_angle <= in_angle;
            s1_mag <= in_mag;
        end
    end

    // Decode the history state and compare with the threshold
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            s2_valid <= 1'b0;
        else
            s2_valid <= s1_valid && !restart;
    end

    clock_gate u_s2_gate (
        .clk     (clk),
        .enable  (s1_valid),
        .test_en (test_en),
        .gclk    (s2_clk)
    );

    always @(posedge s2_clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_first <= 1'b0;
            s2_bank <= 1'b0;
            s2_nohist <= 1'b0;
            s2_keep <= 1'b0;
            s2_fade <= 1'b0;
            s2_angle <= 16'd0;
            s2_mag <= 24'd0;
        end else begin
            s2_first <= s1_first;
            s2_bank <= s1_bank;
            s2_nohist <= s1_hist == 2'd0;
            s2_keep <= s1_hist[1];
            s2_fade <= s1_hist != 2'd0 && s1_mag < threshold;
            s2_angle <= s1_angle;
            s2_mag <= s1_mag;
        end
    end

    // Select the operands of the update
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            s3_valid <= 1'b0;
        else
            s3_valid <= s2_valid && !restart;
    end

    clock_gate u_s3_gate (
        .clk     (clk),
        .enable  (s2_valid),
        .test_en (test_en),
        .gclk    (s3_clk)
    );

    always @(posedge s3_clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_first <= 1'b0;
            s3_bank <= 1'b0;
            s3_nohist <= 1'b0;
            s3_take <= 2'b00;
            s3_fade <= 1'b0;
            s3_shift <= 4'd0;
            s3_delta <= 16'd0;
            s3_mag <= 24'd0;
        end else begin
            s3_first <= s2_first;
            s3_bank <= s2_bank;
            s3_nohist <= s2_nohist;
            s3_take <= {s2_keep && s2_bank, s2_keep && !s2_bank};
            s3_fade <= s2_fade;
            s3_shift <= s2_keep ? leak : 4'd0;
            s3_delta <= s2_nohist || s2_fade ? 16'd0 : s2_angle;
            s3_mag <= s2_nohist ? 24'd0 : s2_mag;
        end
    end

    // Accumulate the angle and scale the average step
    // The stored word is captured at the macro pins and valid in this cycle.
    // Bank and history are decoded ahead into one select per bank, so that
    // the word meets a single gate before the adders.
    wire [31:0] acc_base;
    wire [23:0] avg_base;
    wire signed [24:0] avg_diff;
    wire signed [24:0] avg_step;

    assign acc_base = ph_dout[31:0] & {32{s3_take[0]}} | ph_dout[95:64] & {32{s3_take[1]}};
    assign avg_base = ph_dout[55:32] & {24{s3_take[0]}} | ph_dout[119:96] & {24{s3_take[1]}};
    assign avg_diff = {1'b0, s3_mag} - {1'b0, avg_base};
    assign avg_step = avg_diff >>> s3_shift;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            s4_valid <= 1'b0;
        else
            s4_valid <= s3_valid && !restart;
    end

    clock_gate u_s4_gate (
        .clk     (clk),
        .enable  (s3_valid),
        .test_en (test_en),
        .gclk    (s4_clk)
    );

    always @(posedge s4_clk or negedge rst_n) begin
        if (!rst_n) begin
            s4_first <= 1'b0;
            s4_bank <= 1'b0;
            s4_nohist <= 1'b0;
            s4_fade <= 1'b0;
            s4_acc <= 32'd0;
            s4_avg <= 24'd0;
            s4_step <= 24'd0;
        end else begin
            s4_first <= s3_first;
            s4_bank <= s3_bank;
            s4_nohist <= s3_nohist;
            s4_fade <= s3_fade;
            s4_acc <= acc_base + {{16{s3_delta[15]}}, s3_delta};
            s4_avg <= avg_base;
            s4_step <= avg_step[23:0];
        end
    end

    // Finish the average and code it in half-octaves
    // The new average lies between the old one and the magnitude, so the
    // 24-bit sum cannot wrap.
    wire [23:0] avg_new;
    reg  [5:0]  avg_code;
    integer     bit_index;

    assign avg_new = s4_avg + s4_step;

    always @* begin
        avg_code = 6'd0;
        for (bit_index = 1; bit_index < 24; bit_index = bit_index + 1)
            if (avg_new[bit_index])
                avg_code = {bit_index[4:0], avg_new[bit_index - 1]};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rec_valid <= 1'b0;
        else
            rec_valid <= s4_valid && !restart;
    end

    // Load the stored word and the record only with a valid update
    clock_gate u_record_gate (
        .clk     (clk),
        .enable  (s4_valid),
        .test_en (test_en),
        .gclk    (record_clk)
    );

    always @(posedge record_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_word <= 64'd0;
            rec_first <= 1'b0;
            rec_phase <= 24'd0;
            rec_quality <= 8'd0;
        end else begin
            write_word <= {6'd0, s4_nohist, s4_fade, avg_new, s4_acc};
            rec_first <= s4_first;
            rec_phase <= s4_acc[23:0];
            rec_quality <= {s4_fade, s4_nohist, avg_code};
        end
    end

endmodule
