// Vectoring CORDIC, two iterations a cycle
module cordic #(
    parameter TAG_WIDTH = 14
) (
    input                       clk,
    input                       rst_n,
    input                       test_en,
    input                       restart,
    input                       in_valid,
    input      [27:0]           in_x,
    input      [27:0]           in_y,
    input      [TAG_WIDTH-1:0]  in_tag,
    output                      out_valid,
    output     [15:0]           out_angle,
    output     [23:0]           out_mag,
    output     [TAG_WIDTH-1:0]  out_tag
);

    // Two bits above the input cover the CORDIC gain for any input
    localparam WIDTH = 30;
    localparam STAGES = 8;

    // Arctangent table, 2^16 per turn
    localparam [16*16-1:0] ATAN = {
        16'd0,    16'd1,    16'd1,    16'd3,
        16'd5,    16'd10,   16'd20,   16'd41,
        16'd81,   16'd163,  16'd326,  16'd651,
        16'd1297, 16'd2555, 16'd4836, 16'd8192
    };

    genvar s;

    wire                    valid [0:STAGES];
    wire [3:0]              sign [0:STAGES];
    wire signed [WIDTH-1:0] x [0:STAGES];
    wire signed [WIDTH-1:0] y [0:STAGES];
    wire [15:0]             z [0:STAGES];
    wire [TAG_WIDTH-1:0]    tag [0:STAGES];

    wire signed [WIDTH-1:0] wide_x;
    wire signed [WIDTH-1:0] wide_y;
    wire                    flip;

    wire                    input_clk;
    reg                     local_restart;
    reg                     pre_valid;
    reg  signed [WIDTH-1:0] pre_x;
    reg  signed [WIDTH-1:0] pre_y;
    reg  [3:0]              pre_sign;
    wire signed [WIDTH-1:0] turned_y;
    reg  [15:0]             pre_z;
    reg  [TAG_WIDTH-1:0]    pre_tag;

    // Turn the left half plane by half a turn
    assign wide_x = {{(WIDTH-28){in_x[27]}}, in_x};
    assign wide_y = {{(WIDTH-28){in_y[27]}}, in_y};
    assign flip = in_x[27];
    assign turned_y = flip ? -wide_y : wide_y;

    // Register the restart next to the pipeline
    // It arrives from far away and reaches every valid bit, so it acts one
    // cycle late, as in the conjugate product and the combiner.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            local_restart <= 1'b0;
        else
            local_restart <= restart;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pre_valid <= 1'b0;
        else
            pre_valid <= in_valid & ~local_restart;
    end

    // Load the input registers only with a valid input
    clock_gate u_input_gate (
        .clk     (clk),
        .enable  (in_valid),
        .test_en (test_en),
        .gclk    (input_clk)
    );

    always @(posedge input_clk or negedge rst_n) begin
        if (!rst_n) begin
            pre_x <= {WIDTH{1'b0}};
            pre_y <= {WIDTH{1'b0}};
            pre_z <= 16'd0;
            pre_tag <= {TAG_WIDTH{1'b0}};
        end else begin
            pre_x <= flip ? -wide_x : wide_x;
            pre_y <= turned_y;
            pre_z <= flip ? 16'h8000 : 16'h0000;
            pre_tag <= in_tag;
        end
    end

    // Copy the sign of y for the first stage
    // The keep attribute stops synthesis from merging the identical copies.
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_sign
            (* keep *)
            always @(posedge input_clk or negedge rst_n) begin
                if (!rst_n)
                    pre_sign[s] <= 1'b0;
                else
                    pre_sign[s] <= turned_y[WIDTH-1];
            end
        end
    endgenerate

    assign valid[0] = pre_valid;
    assign sign[0] = pre_sign;
    assign x[0] = pre_x;
    assign y[0] = pre_y;
    assign z[0] = pre_z;
    assign tag[0] = pre_tag;

    // Iterate, two per stage
    generate
        for (s = 0; s < STAGES; s = s + 1) begin : g_stage
            cordic_stage #(
                .WIDTH        (WIDTH),
                .TAG_WIDTH    (TAG_WIDTH),
                .SHIFT        (2 * s),
                .ANGLE_FIRST  (ATAN[32*s+:16]),
                .ANGLE_SECOND (ATAN[32*s+16+:16])
            ) u_stage (
                .clk       (clk),
                .rst_n     (rst_n),
                .test_en   (test_en),
                .restart   (local_restart),
                .in_valid  (valid[s]),
                .in_sign   (sign[s]),
                .in_x      (x[s]),
                .in_y      (y[s]),
                .in_z      (z[s]),
                .in_tag    (tag[s]),
                .out_valid (valid[s+1]),
                .out_sign  (sign[s+1]),
                .out_x     (x[s+1]),
                .out_y     (y[s+1]),
                .out_z     (z[s+1]),
                .out_tag   (tag[s+1])
            );
        end
    endgenerate

    // Drop the result in the first cycle of a restart as well
    // The next unit takes the restart without a register, so a result leaving
    // in that cycle would outlive the stop.
    assign out_valid = valid[STAGES] & ~local_restart;

    // Take the magnitude from x, which is never negative here
    assign out_angle = z[STAGES];
    assign out_mag = x[STAGES][27:4];
    assign out_tag = tag[STAGES];

endmodule
