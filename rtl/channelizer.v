// Channelizer
module channelizer #(
    parameter NUM_FREQ = 4
) (
    input                       clk,
    input                       rst_n,
    input                       test_en,
    input                       restart,
    input  [13:0]               adc_data,
    input                       pulse_start,
    input                       enable,
    input                       offset_binary,
    input                       cfg_we,
    input  [6:0]                cfg_addr,
    input  [31:0]               cfg_wdata,
    output reg                  overrun,
    output reg                  rec_valid,
    output reg                  rec_first,
    output reg [1:0]            rec_hist,
    output reg [10:0]           rec_pos,
    output [32*NUM_FREQ-1:0]    rec_data
);

    localparam WINDOW = 2 * NUM_FREQ;
    localparam INDEX_WIDTH = (NUM_FREQ > 4) ? 4 : (NUM_FREQ > 2) ? 3 : (NUM_FREQ > 1) ? 2 : 1;
    localparam integer LAST_INDEX = WINDOW - 1;

    // Record shift that keeps a full-scale input inside the 16-bit record
    // The CIC gain is WINDOW^4, so the shift is 14 at D = 8 and 13 at D = 6.
    localparam RECORD_SHIFT = $clog2(WINDOW ** 4) + 2;

    // Tag stages from the sample register to the last comb stage
    localparam STAGES = 11;

    reg                     restart_in;
    reg                     pulse_in;
    reg                     pulse_prev;
    wire                    pulse_rise;

    wire                    range_we;
    wire                    start_offset_we;
    wire [NUM_FREQ-1:0]     step_we;
    wire [NUM_FREQ-1:0]     offset_we;
    wire                    history_clear;

    wire                    range_clk;
    wire                    start_offset_clk;
    wire                    snapshot_clk;
    wire                    record_clk;

    wire                    range_low;
    wire                    range_high;
    wire [10:0]             range_last;
    reg  [10:0]             last_position_pending;
    reg  [15:0]             start_offset_pending;
    reg                     offset_wait;
    reg                     offset_long;

    reg  [1:0]              history_next;
    reg  [1:0]              pulse_history;
    reg  [10:0]             last_position;

    reg                     busy;
    reg  [15:0]             wait_count;
    reg                     waiting;
    reg                     fresh;
    reg  [INDEX_WIDTH-1:0]  index;
    reg  [10:0]             position;

    wire                    accept;
    wire                    take;
    wire                    first_sample;
    wire [INDEX_WIDTH-1:0]  index_now;
    wire [10:0]             position_now;
    wire                    window_end;
    wire                    pulse_end;
    wire                    busy_next;
    wire                    waiting_next;
    wire                    fresh_next;
    wire                    run_next;

    reg  [STAGES-1:0]       strobe_pipe;
    reg  [STAGES-1:0]       first_pipe;
    reg  [9:0]              clear_pipe;

    genvar f;

    // Register the restart level and the pulse start
    // The restart comes from far away, so the control below sees it one cycle late.
    // The keep attributes here and below hold the central flops apart from their
    // copies in the NCOs and decimators.
    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart_in <= 1'b0;
            pulse_in   <= 1'b0;
            pulse_prev <= 1'b0;
        end else begin
            restart_in <= restart;
            pulse_in   <= pulse_start;
            pulse_prev <= pulse_in;
        end
    end

    assign pulse_rise = pulse_in & ~pulse_prev;

    // Decode the register bus
    assign range_we        = cfg_we & (cfg_addr == 7'h04);
    assign start_offset_we = cfg_we & (cfg_addr == 7'h05);

    generate
        for (f = 0; f < NUM_FREQ; f = f + 1) begin : decode
            assign step_we[f]   = cfg_we & (cfg_addr == 7'h08 + f);
            assign offset_we[f] = cfg_we & (cfg_addr == 7'h10 + f);
        end
    endgenerate

    assign history_clear = restart_in | range_we | start_offset_we | (|step_we) | (|offset_we);

    // Keep RANGE as its last position, clamped to 16 to 2,048 positions
    assign range_low  = (cfg_wdata[31:4] == 28'd0);
    assign range_high = (|cfg_wdata[31:12]) | (cfg_wdata[11] & (|cfg_wdata[10:0]));
    assign range_last = range_low  ? 11'd15   :
                        range_high ? 11'd2047 :
                                     cfg_wdata[10:0] - 11'd1;

    clock_gate u_range_gate (
        .clk     (clk),
        .enable  (range_we),
        .test_en (test_en),
        .gclk    (range_clk)
    );

    always @(posedge range_clk or negedge rst_n) begin
        if (!rst_n)
            last_position_pending <= 11'd2047;
        else
            last_position_pending <= range_last;
    end

    clock_gate u_start_offset_gate (
        .clk     (clk),
        .enable  (start_offset_we),
        .test_en (test_en),
        .gclk    (start_offset_clk)
    );

    // Keep the start offset with flags for a wait and for a wait longer than one sample
    always @(posedge start_offset_clk or negedge rst_n) begin
        if (!rst_n) begin
            start_offset_pending <= 16'd0;
            offset_wait          <= 1'b0;
            offset_long          <= 1'b0;
        end else begin
            start_offset_pending <= cfg_wdata[15:0];
            offset_wait          <= |cfg_wdata[15:0];
            offset_long          <= |cfg_wdata[15:1];
        end
    end

    // Accept a pulse start only between pulses
    assign accept       = pulse_rise & enable & ~restart_in & ~busy;
    assign take         = accept ? ~offset_wait : (busy & ~waiting & ~restart_in);
    assign first_sample = take & (accept | fresh);
    assign index_now    = accept ? {INDEX_WIDTH{1'b0}} : index;
    assign position_now = accept ? 11'd0 : position;
    assign window_end   = take & (index_now == LAST_INDEX[INDEX_WIDTH-1:0]);
    assign pulse_end    = window_end & (position == last_position);

    // Flag a pulse start that meets a pulse or its start offset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            overrun <= 1'b0;
        else
            overrun <= pulse_rise & enable & ~restart & ~restart_in & busy;
    end

    // Decide the next state of the pulse
    // The NCOs keep copies of busy and of run, the state in which the phase advances.
    assign busy_next    = ~restart_in & (accept | (busy & ~pulse_end));
    assign waiting_next = ~restart_in & (accept ? offset_long : (waiting & (|wait_count[15:1])));
    assign fresh_next   = accept ? offset_wait : (fresh & ~take);
    assign run_next     = busy_next & ~waiting_next & ~fresh_next;

    // Count the start offset, then the samples of each window
    // Restart clears only this control state and the strobes. The NCO, integrators
    // and combs start afresh at every accepted pulse, so they are left running.
    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy       <= 1'b0;
            wait_count <= 16'd0;
            waiting    <= 1'b0;
            fresh      <= 1'b0;
            index      <= {INDEX_WIDTH{1'b0}};
            position   <= 11'd0;
        end else begin
            busy    <= busy_next;
            waiting <= waiting_next;
            fresh   <= fresh_next;

            if (restart_in)
                wait_count <= 16'd0;
            else if (accept)
                wait_count <= offset_wait ? start_offset_pending - 16'd1 : 16'd0;
            else if (waiting)
                wait_count <= wait_count - 16'd1;

            if (accept | take) begin
                index    <= window_end ? {INDEX_WIDTH{1'b0}} : index_now + {{(INDEX_WIDTH-1){1'b0}}, take};
                position <= position_now + {10'd0, window_end};
            end
        end
    end

    // Decide the history state at acceptance
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            history_next <= 2'd0;
        else if (history_clear)
            history_next <= 2'd0;
        else if (accept && history_next != 2'd2)
            history_next <= history_next + 2'd1;
    end

    // Take the snapshot of the pulse
    clock_gate u_snapshot_gate (
        .clk     (clk),
        .enable  (accept),
        .test_en (test_en),
        .gclk    (snapshot_clk)
    );

    always @(posedge snapshot_clk or negedge rst_n) begin
        if (!rst_n) begin
            last_position <= 11'd0;
            pulse_history <= 2'd0;
        end else begin
            last_position <= last_position_pending;
            pulse_history <= history_next;
        end
    end

    // Carry the window tags along the datapath
    // Bit s-1 belongs to the word sampled s edges earlier, level with stage s of the datapath
    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe_pipe <= {STAGES{1'b0}};
            first_pipe  <= {STAGES{1'b0}};
            clear_pipe  <= 10'd0;
        end else begin
            strobe_pipe <= restart_in ? {STAGES{1'b0}} : {strobe_pipe[STAGES-2:0], window_end};
            first_pipe  <= {first_pipe[STAGES-2:0], position_now == 11'd0};
            clear_pipe  <= {clear_pipe[8:0], first_sample};
        end
    end

    // Mix and decimate each frequency
    generate
        for (f = 0; f < NUM_FREQ; f = f + 1) begin : freq
            reg  [13:0] adc_in;
            reg  [13:0] sample;
            reg  [13:0] sample_i;
            reg  [13:0] sample_q;
            reg         pulse_copy;
            reg         pulse_copy_prev;
            reg         restart_copy;
            reg         busy_copy;
            reg         run_copy;
            wire        load;
            wire        advance;
            wire [15:0] cosine;
            wire [15:0] minus_sine;
            wire [17:0] baseband_i;
            wire [17:0] baseband_q;
            wire [15:0] result_i;
            wire [15:0] result_q;

            // Copy the input register for each mixer pair to limit the load on each copy
            // The keep attribute stops synthesis from merging the identical copies
            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    adc_in <= 14'd0;
                else
                    adc_in <= adc_data;
            end

            // Apply the offset binary code and align with the NCO, one copy for each mixer
            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    sample   <= 14'd0;
                    sample_i <= 14'd0;
                    sample_q <= 14'd0;
                end else begin
                    sample   <= {adc_in[13] ^ offset_binary, adc_in[12:0]};
                    sample_i <= sample;
                    sample_q <= sample;
                end
            end

            // Copy the pulse state for this NCO
            // load and advance equal accept and take & ~first_sample of the central control.
            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    pulse_copy      <= 1'b0;
                    pulse_copy_prev <= 1'b0;
                    restart_copy    <= 1'b0;
                    busy_copy       <= 1'b0;
                    run_copy        <= 1'b0;
                end else begin
                    pulse_copy      <= pulse_start;
                    pulse_copy_prev <= pulse_copy;
                    restart_copy    <= restart;
                    busy_copy       <= busy_next;
                    run_copy        <= run_next;
                end
            end

            assign load    = pulse_copy & ~pulse_copy_prev & enable & ~restart_copy & ~busy_copy;
            assign advance = run_copy & ~restart_copy;

            nco u_nco (
                .clk        (clk),
                .rst_n      (rst_n),
                .test_en    (test_en),
                .cfg_wdata  (cfg_wdata),
                .step_we    (step_we[f]),
                .offset_we  (offset_we[f]),
                .load       (load),
                .advance    (advance),
                .cosine     (cosine),
                .minus_sine (minus_sine)
            );

            mixer u_mixer_i (
                .clk         (clk),
                .rst_n       (rst_n),
                .sample      (sample_i),
                .coefficient (cosine),
                .baseband    (baseband_i)
            );

            mixer u_mixer_q (
                .clk         (clk),
                .rst_n       (rst_n),
                .sample      (sample_q),
                .coefficient (minus_sine),
                .baseband    (baseband_q)
            );

            cic_decimator #(
                .SHIFT       (RECORD_SHIFT)
            ) u_cic_i (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_en     (test_en),
                .sample      (baseband_i),
                .clear_early (clear_pipe[2]),
                .load_early  (strobe_pipe[6]),
                .empty_early (clear_pipe[9]),
                .result      (result_i)
            );

            cic_decimator #(
                .SHIFT       (RECORD_SHIFT)
            ) u_cic_q (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_en     (test_en),
                .sample      (baseband_q),
                .clear_early (clear_pipe[2]),
                .load_early  (strobe_pipe[6]),
                .empty_early (clear_pipe[9]),
                .result      (result_q)
            );

            assign rec_data[32*f+31:32*f] = {result_i, result_q};
        end
    endgenerate

    // Send the record
    // The unregistered restart also drops the record, because the units downstream
    // see the restart one cycle before the strobes are cleared.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rec_valid <= 1'b0;
        else
            rec_valid <= strobe_pipe[10] & ~restart_in & ~restart;
    end

    clock_gate u_record_gate (
        .clk     (clk),
        .enable  (strobe_pipe[10]),
        .test_en (test_en),
        .gclk    (record_clk)
    );

    // Count positions and take the history state with position 0
    // The snapshot of the next pulse cannot overwrite it first, because a pulse has at
    // least 16 windows and the next one is accepted only after the last of them.
    always @(posedge record_clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_first <= 1'b0;
            rec_hist  <= 2'd0;
            rec_pos   <= 11'd0;
        end else begin
            rec_first <= first_pipe[10];
            rec_hist  <= first_pipe[10] ? pulse_history : rec_hist;
            rec_pos   <= first_pipe[10] ? 11'd0 : rec_pos + 11'd1;
        end
    end

endmodule
