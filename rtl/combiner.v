// Weighted sum over frequencies
module combiner #(
    parameter NUM_FREQ = 4
) (
    input                   clk,
    input                   rst_n,
    input                   test_en,
    input                   restart,
    input                   cfg_we,
    input       [6:0]       cfg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input       [31:0]      cfg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input                   prod_valid,
    input                   prod_first,
    input                   prod_last,
    input       [1:0]       prod_hist,
    input       [10:0]      prod_pos,
    input       [2:0]       prod_freq,
    input       [24:0]      prod_re,
    input       [24:0]      prod_im,
    output reg              sum_valid,
    output reg              sum_first,
    output reg  [1:0]       sum_hist,
    output reg  [10:0]      sum_pos,
    output reg  [27:0]      sum_re,
    output reg  [27:0]      sum_im
);

    localparam [6:0] ADDR_GAIN = 7'h18;

    integer f;
    genvar g;

    reg                     local_restart;

    wire                    gain_pending_clk;
    wire                    gain_clk;
    wire                    scale_clk;
    wire                    weight_clk;
    wire                    sum_clk;
    wire                    tag_clk;
    wire                    load_tag;

    reg  [8*NUM_FREQ-1:0]   gain_pending;
    reg  [8*NUM_FREQ-1:0]   gain;
    reg  [7:0]              gain_now;
    wire                    load_gain;

    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [32:0]      scaled_re;
    wire signed [32:0]      scaled_im;
    /* verilator lint_on UNUSEDSIGNAL */

    reg                     scale_valid;
    reg                     scale_head;
    reg                     scale_last;
    reg                     scale_first;
    reg  [1:0]              scale_hist;
    reg  [10:0]             scale_pos;
    reg  [24:0]             scale_re;
    reg  [24:0]             scale_im;
    reg  [7:0]              scale_gain;

    reg                     weight_valid;
    reg                     weight_head;
    reg                     weight_last;
    reg                     weight_first;
    reg  [1:0]              weight_hist;
    reg  [10:0]             weight_pos;
    reg  [25:0]             weight_re;
    reg  [25:0]             weight_im;

    wire [27:0]             running_re;
    wire [27:0]             running_im;
    wire [27:0]             total_re;
    wire [27:0]             total_im;

    // Register the restart next to the unit
    // It arrives from far away and reaches every valid bit, so it acts one
    // cycle late, as in the conjugate product and the CORDIC.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            local_restart <= 1'b0;
        else
            local_restart <= restart;
    end

    // Take the pending gains from register writes
    // The gate also opens while rst_n is low. The core reset can start low
    // with no falling edge, and the pending gains are used without a write.
    clock_gate u_gain_pending_gate (
        .clk     (clk),
        .enable  (cfg_we | ~rst_n),
        .test_en (test_en),
        .gclk    (gain_pending_clk)
    );

    // Take the working gains with the first product of a pulse
    assign load_gain = prod_valid && prod_first && prod_freq == 3'd0;

    clock_gate u_gain_gate (
        .clk     (clk),
        .enable  (load_gain),
        .test_en (test_en),
        .gclk    (gain_clk)
    );

    generate
        for (g = 0; g < NUM_FREQ; g = g + 1) begin : g_gain
            always @(posedge gain_pending_clk or negedge rst_n) begin
                if (!rst_n)
                    gain_pending[8*g+:8] <= 8'd128;
                else if (cfg_we && cfg_addr == ADDR_GAIN + g)
                    gain_pending[8*g+:8] <= cfg_wdata[7:0];
            end

            always @(posedge gain_clk or negedge rst_n) begin
                if (!rst_n)
                    gain[8*g+:8] <= 8'd128;
                else
                    gain[8*g+:8] <= gain_pending[8*g+:8];
            end
        end
    endgenerate

    // Select the gain of this product
    // The first product of a pulse uses the pending gain, which the working
    // copy takes at the same edge.
    always @(*) begin
        gain_now = gain[7:0];
        for (f = 0; f < NUM_FREQ; f = f + 1) begin
            if (prod_freq == f[2:0])
                gain_now = gain[8*f+:8];
        end
        if (load_gain)
            gain_now = gain_pending[7:0];
    end

    // Register the product with its gain
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            scale_valid <= 1'b0;
        else
            scale_valid <= prod_valid & ~local_restart;
    end

    clock_gate u_scale_gate (
        .clk     (clk),
        .enable  (prod_valid),
        .test_en (test_en),
        .gclk    (scale_clk)
    );

    always @(posedge scale_clk or negedge rst_n) begin
        if (!rst_n) begin
            scale_head <= 1'b0;
            scale_last <= 1'b0;
            scale_first <= 1'b0;
            scale_hist <= 2'd0;
            scale_pos <= 11'd0;
            scale_re <= 25'd0;
            scale_im <= 25'd0;
            scale_gain <= 8'd0;
        end else begin
            scale_head <= prod_freq == 3'd0;
            scale_last <= prod_last;
            scale_first <= prod_first;
            scale_hist <= prod_hist;
            scale_pos <= prod_pos;
            scale_re <= prod_re;
            scale_im <= prod_im;
            scale_gain <= gain_now;
        end
    end

    // Weight both parts
    assign scaled_re = $signed(scale_re) * $signed({1'b0, scale_gain});
    assign scaled_im = $signed(scale_im) * $signed({1'b0, scale_gain});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            weight_valid <= 1'b0;
        else
            weight_valid <= scale_valid & ~local_restart;
    end

    // Load the weighted product only with a valid product
    // Every reader qualifies these registers with weight_valid, so they can
    // hold between products.
    clock_gate u_weight_gate (
        .clk     (clk),
        .enable  (scale_valid),
        .test_en (test_en),
        .gclk    (weight_clk)
    );

    always @(posedge weight_clk or negedge rst_n) begin
        if (!rst_n) begin
            weight_head <= 1'b0;
            weight_last <= 1'b0;
            weight_first <= 1'b0;
            weight_hist <= 2'd0;
            weight_pos <= 11'd0;
            weight_re <= 26'd0;
            weight_im <= 26'd0;
        end else begin
            weight_head <= scale_head;
            weight_last <= scale_last;
            weight_first <= scale_first;
            weight_hist <= scale_hist;
            weight_pos <= scale_pos;
            weight_re <= scaled_re[32:7];
            weight_im <= scaled_im[32:7];
        end
    end

    // Accumulate over the frequencies of one position
    // The sum registers hold the running sum and are valid only with
    // sum_valid.
    // The head of a position selects after the adder, so that its load is off
    // the carry path.
    assign running_re = sum_re + {{2{weight_re[25]}}, weight_re};
    assign running_im = sum_im + {{2{weight_im[25]}}, weight_im};
    assign total_re = ({28{weight_head}} & {{2{weight_re[25]}}, weight_re}) | ({28{~weight_head}} & running_re);
    assign total_im = ({28{weight_head}} & {{2{weight_im[25]}}, weight_im}) | ({28{~weight_head}} & running_im);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sum_valid <= 1'b0;
        else if (local_restart)
            sum_valid <= 1'b0;
        else
            sum_valid <= weight_valid & weight_last;
    end

    // Load the sums with a valid product and clear them on a restart
    clock_gate u_sum_gate (
        .clk     (clk),
        .enable  (local_restart | weight_valid),
        .test_en (test_en),
        .gclk    (sum_clk)
    );

    always @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_re <= 28'd0;
            sum_im <= 28'd0;
        end else if (local_restart) begin
            sum_re <= 28'd0;
            sum_im <= 28'd0;
        end else begin
            sum_re <= total_re;
            sum_im <= total_im;
        end
    end

    // Take the tags with the last product of a position
    assign load_tag = weight_valid & weight_last & ~local_restart;

    clock_gate u_tag_gate (
        .clk     (clk),
        .enable  (load_tag),
        .test_en (test_en),
        .gclk    (tag_clk)
    );

    always @(posedge tag_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_first <= 1'b0;
            sum_hist <= 2'd0;
            sum_pos <= 11'd0;
        end else begin
            sum_first <= weight_first;
            sum_hist <= weight_hist;
            sum_pos <= weight_pos;
        end
    end

endmodule
