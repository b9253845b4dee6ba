// Two vectoring CORDIC iterations
module cordic_stage #(
    parameter WIDTH = 30,
    parameter TAG_WIDTH = 14,
    parameter SHIFT = 0,
    parameter [15:0] ANGLE_FIRST = 16'd0,
    parameter [15:0] ANGLE_SECOND = 16'd0
) (
    input                           clk,
    input                           rst_n,
    input                           test_en,
    input                           restart,
    input                           in_valid,
    input             [3:0]         in_sign,
    input      signed [WIDTH-1:0]   in_x,
    input      signed [WIDTH-1:0]   in_y,
    input             [15:0]        in_z,
    input             [TAG_WIDTH-1:0] in_tag,
    output reg                      out_valid,
    output reg        [3:0]         out_sign,
    output reg signed [WIDTH-1:0]   out_x,
    output reg signed [WIDTH-1:0]   out_y,
    output reg        [15:0]        out_z,
    output reg        [TAG_WIDTH-1:0] out_tag
);

    // The second iteration is not chained behind the first. Its shifted
    // operands are split as (a + b) >>> NEXT = (a >>> NEXT) + (b >>> NEXT) +
    // carry of the low NEXT bits, so both outcomes of the second rotation
    // are sums of the stage inputs, and the sign of the middle y only
    // selects between them.
    localparam NEXT = SHIFT + 1;

    genvar c;

    wire [WIDTH-1:0]        flip;
    wire [WIDTH-1:0]        keep_x_both;
    wire [WIDTH-1:0]        keep_x_first;
    wire [WIDTH-1:0]        keep_y_both;

    wire signed [WIDTH-1:0] x_first;
    wire signed [WIDTH-1:0] y_first;
    wire signed [WIDTH-1:0] x_next;
    wire signed [WIDTH-1:0] y_next;
    wire signed [WIDTH-1:0] x_both;
    wire signed [WIDTH-1:0] y_both;

    wire [WIDTH-1:0]        y_first_turned;
    wire [WIDTH-1:0]        x_both_turned;
    wire [WIDTH-1:0]        x_first_turned;
    wire [WIDTH-1:0]        y_both_turned;

    wire [NEXT:0]           low_x;
    wire [NEXT:0]           low_y;
    wire                    carry_x;
    wire                    carry_y;

    wire [WIDTH-1:0]        middle_y;
    wire                    second_negative;

    wire [WIDTH-1:0]        x_up;
    wire [WIDTH-1:0]        x_down;
    wire [WIDTH-1:0]        y_up;
    wire [WIDTH-1:0]        y_down;
    wire [WIDTH-1:0]        next_x;
    wire [WIDTH-1:0]        next_y;
    wire [15:0]             z_first;
    wire [15:0]             z_up;
    wire [15:0]             z_down;
    wire [WIDTH-1:0]        pick_up;
    wire [WIDTH-1:0]        pick_down;

    // Direction of the first rotation
    // in_sign holds four copies of the sign of in_y, which share its load.
    assign flip = {WIDTH{in_sign[0]}};
    assign keep_x_both = {WIDTH{~in_sign[1]}};
    assign keep_x_first = {WIDTH{~in_sign[2]}};
    assign keep_y_both = {WIDTH{~in_sign[3]}};

    // Shifted operands of both iterations
    assign x_first = in_x >>> SHIFT;
    assign y_first = in_y >>> SHIFT;
    assign x_next = in_x >>> NEXT;
    assign y_next = in_y >>> NEXT;
    assign x_both = in_x >>> (SHIFT + NEXT);
    assign y_both = in_y >>> (SHIFT + NEXT);

    // Invert the terms whose sign follows the first rotation
    assign y_first_turned = y_first ^ flip;
    assign x_both_turned = x_both ^ keep_x_both;
    assign x_first_turned = x_first ^ keep_x_first;
    assign y_both_turned = y_both ^ keep_y_both;

    // Carry or borrow out of the low NEXT bits of the middle x and y
    assign low_x = {1'b0, in_x[NEXT-1:0]} + ({1'b0, in_y[SHIFT+NEXT-1:SHIFT]} ^ {(NEXT+1){in_sign[3]}})
                 + {{NEXT{1'b0}}, in_sign[3]};
    assign low_y = {1'b0, in_y[NEXT-1:0]} + ({1'b0, in_x[SHIFT+NEXT-1:SHIFT]} ^ {(NEXT+1){~in_sign[1]}})
                 + {{NEXT{1'b0}}, ~in_sign[1]};
    assign carry_x = low_x[NEXT];
    assign carry_y = low_y[NEXT];

    // Sign of y after the first rotation
    assign middle_y = in_y + x_first_turned + {{(WIDTH-1){1'b0}}, ~in_sign[2]};
    assign second_negative = middle_y[WIDTH-1];

    // Both outcomes of the second rotation
    // The last operand of each sum collects the +1 of every inverted term
    // and the low carry.
    assign x_up = in_x + y_first_turned + y_next + x_both_turned
                + {{(WIDTH-2){1'b0}}, in_sign[0] & carry_y, ~carry_y};
    assign x_down = in_x + y_first_turned + ~y_next + ~x_both_turned
                  + {{(WIDTH-2){1'b0}}, in_sign[0] | carry_y, ~carry_y};
    assign y_up = in_y + x_first_turned + ~x_next + y_both_turned
                + {{(WIDTH-2){1'b0}}, ~in_sign[2] | carry_x, ~carry_x};
    assign y_down = in_y + x_first_turned + x_next + ~y_both_turned
                  + {{(WIDTH-2){1'b0}}, ~in_sign[2] & carry_x, ~carry_x};

    assign z_first = in_sign[3] ? in_z - ANGLE_FIRST : in_z + ANGLE_FIRST;
    assign z_up = z_first + ANGLE_SECOND;
    assign z_down = z_first - ANGLE_SECOND;

    // Select with gates rather than a multiplexer
    // A multiplexer between z_up and z_down is shared into one adder behind
    // the late sign, which puts a second carry chain after it.
    assign pick_up = {WIDTH{~second_negative}};
    assign pick_down = {WIDTH{second_negative}};
    assign next_x = (x_up & pick_up) | (x_down & pick_down);
    assign next_y = (y_up & pick_up) | (y_down & pick_down);

    wire data_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else
            out_valid <= in_valid & ~restart;
    end

    // Load the data only with a valid input
    // Every reader takes these registers with the valid bit beside them, so
    // between positions they hold instead of shifting unused values along.
    clock_gate u_data_gate (
        .clk     (clk),
        .enable  (in_valid),
        .test_en (test_en),
        .gclk    (data_clk)
    );

    always @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_x <= {WIDTH{1'b0}};
            out_y <= {WIDTH{1'b0}};
            out_z <= 16'd0;
            out_tag <= {TAG_WIDTH{1'b0}};
        end else begin
            out_x <= next_x;
            out_y <= next_y;
            out_z <= (z_up & pick_up[15:0]) | (z_down & pick_down[15:0]);
            out_tag <= in_tag;
        end
    end

    // Copy the sign of the new y for the next stage
    // The keep attribute stops synthesis from merging the identical copies.
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_sign
            (* keep *)
            always @(posedge data_clk or negedge rst_n) begin
                if (!rst_n)
                    out_sign[c] <= 1'b0;
                else
                    out_sign[c] <= next_y[WIDTH-1];
            end
        end
    endgenerate

endmodule
