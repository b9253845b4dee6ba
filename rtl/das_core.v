// DAS demodulator core
module das_core #(
    parameter NUM_FREQ = 4
) (
    input         adc_clk,
    input  [13:0] adc_data,
    input         pulse_start,
    output        out_clk,
    output [7:0]  out_data,
    output        out_valid,
    output        out_frame,
    input         spi_sck,
    input         spi_cs_n,
    input         spi_mosi,
    output        spi_miso,
    input         rst_n,
    input         test_mode,
    input         scan_en,
    input         scan_clk
);

    localparam NUM_IQ = 2 * NUM_FREQ;

    wire        clk;
    wire        spi_clk;
    wire        core_rst_n;

    wire        cfg_we;
    wire [6:0]  cfg_addr;
    wire [31:0] cfg_wdata;
    wire        enable;
    wire        offset_binary;
    wire        restart_request;
    wire        bist_start;
    wire        bist_busy;
    wire        bist_done;
    wire [NUM_IQ+1:0] bist_fail;
    wire        overrun;
    wire        restart;

    wire                    chan_valid;
    wire                    chan_first;
    wire [1:0]              chan_hist;
    wire [10:0]             chan_pos;
    wire [32*NUM_FREQ-1:0]  chan_data;

    wire                    prod_valid;
    wire                    prod_first;
    wire                    prod_last;
    wire [1:0]              prod_hist;
    wire [10:0]             prod_pos;
    wire [2:0]              prod_freq;
    wire [24:0]             prod_re;
    wire [24:0]             prod_im;

    wire                    sum_valid;
    wire                    sum_first;
    wire [1:0]              sum_hist;
    wire [10:0]             sum_pos;
    wire [27:0]             sum_re;
    wire [27:0]             sum_im;

    wire                    angle_valid;
    wire [15:0]             angle;
    wire [23:0]             magnitude;
    wire [13:0]             angle_tag;

    wire                    rec_valid;
    wire                    rec_first;
    wire [23:0]             rec_phase;
    wire [7:0]              rec_quality;
    wire                    record_fade;

    wire [NUM_IQ-1:0]       iq_men;
    wire [NUM_IQ-1:0]       iq_wen;
    wire [10*NUM_IQ-1:0]    iq_addr;
    wire [32*NUM_IQ-1:0]    iq_din;
    wire [32*NUM_IQ-1:0]    iq_dout;
    wire [1:0]              ph_men;
    wire [1:0]              ph_wen;
    wire [19:0]             ph_addr;
    wire [127:0]            ph_din;
    wire [127:0]            ph_dout;

    wire                    bist_en;
    wire                    bist_men;
    wire                    bist_wen;
    wire [9:0]              bist_addr;
    wire                    bist_bit;

    wire [7:0]              frame_data;
    wire [3:0]              scan_out;

    // Select the test clock ahead of both trees
    clock_mux u_core_clock_mux (
        .clk0    (adc_clk),
        .clk1    (scan_clk),
        .select  (test_mode),
        .clk_out (clk)
    );

    clock_mux u_spi_clock_mux (
        .clk0    (spi_sck),
        .clk1    (scan_clk),
        .select  (test_mode),
        .clk_out (spi_clk)
    );

    reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    // Hold the datapath in restart from the request until BIST ends
    assign restart = restart_request | bist_start | bist_busy;

    // Flag a record that is sent faded
    assign record_fade = rec_valid & rec_quality[7];

    spi_regs #(
        .NUM_FREQ (NUM_FREQ)
    ) u_spi_regs (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .test_mode       (test_mode),
        .test_en         (scan_en),
        .test_rst_n      (rst_n),
        .spi_clk         (spi_clk),
        .spi_cs_n        (spi_cs_n),
        .spi_mosi        (spi_mosi),
        .spi_miso        (spi_miso),
        .cfg_we          (cfg_we),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .enable          (enable),
        .offset_binary   (offset_binary),
        .restart_request (restart_request),
        .bist_start      (bist_start),
        .overrun         (overrun),
        .fade            (record_fade),
        .bist_busy       (bist_busy),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail)
    );

    channelizer #(
        .NUM_FREQ (NUM_FREQ)
    ) u_channelizer (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_en       (scan_en),
        .restart       (restart),
        .adc_data      (adc_data),
        .pulse_start   (pulse_start),
        .enable        (enable),
        .offset_binary (offset_binary),
        .cfg_we        (cfg_we),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .overrun       (overrun),
        .rec_valid     (chan_valid),
        .rec_first     (chan_first),
        .rec_hist      (chan_hist),
        .rec_pos       (chan_pos),
        .rec_data      (chan_data)
    );

    conj_product #(
        .NUM_FREQ (NUM_FREQ)
    ) u_conj_product (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .test_en    (scan_en),
        .restart    (restart),
        .rec_valid  (chan_valid),
        .rec_first  (chan_first),
        .rec_hist   (chan_hist),
        .rec_pos    (chan_pos),
        .rec_data   (chan_data),
        .iq_men     (iq_men),
        .iq_wen     (iq_wen),
        .iq_addr    (iq_addr),
        .iq_din     (iq_din),
        .iq_dout    (iq_dout),
        .prod_valid (prod_valid),
        .prod_first (prod_first),
        .prod_last  (prod_last),
        .prod_hist  (prod_hist),
        .prod_pos   (prod_pos),
        .prod_freq  (prod_freq),
        .prod_re    (prod_re),
        .prod_im    (prod_im)
    );

    combiner #(
        .NUM_FREQ (NUM_FREQ)
    ) u_combiner (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .test_en    (scan_en),
        .restart    (restart),
        .cfg_we     (cfg_we),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .prod_valid (prod_valid),
        .prod_first (prod_first),
        .prod_last  (prod_last),
        .prod_hist  (prod_hist),
        .prod_pos   (prod_pos),
        .prod_freq  (prod_freq),
        .prod_re    (prod_re),
        .prod_im    (prod_im),
        .sum_valid  (sum_valid),
        .sum_first  (sum_first),
        .sum_hist   (sum_hist),
        .sum_pos    (sum_pos),
        .sum_re     (sum_re),
        .sum_im     (sum_im)
    );

    cordic #(
        .TAG_WIDTH (14)
    ) u_cordic (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .test_en   (scan_en),
        .restart   (restart),
        .in_valid  (sum_valid),
        .in_x      (sum_re),
        .in_y      (sum_im),
        .in_tag    ({sum_first, sum_hist, sum_pos}),
        .out_valid (angle_valid),
        .out_angle (angle),
        .out_mag   (magnitude),
        .out_tag   (angle_tag)
    );

    unwrap u_unwrap (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_en     (scan_en),
        .restart     (restart),
        .cfg_we      (cfg_we),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .in_valid    (angle_valid),
        .in_first    (angle_tag[13]),
        .in_hist     (angle_tag[12:11]),
        .in_pos      (angle_tag[10:0]),
        .in_angle    (angle),
        .in_mag      (magnitude),
        .ph_men      (ph_men),
        .ph_wen      (ph_wen),
        .ph_addr     (ph_addr),
        .ph_din      (ph_din),
        .ph_dout     (ph_dout),
        .rec_valid   (rec_valid),
        .rec_first   (rec_first),
        .rec_phase   (rec_phase),
        .rec_quality (rec_quality)
    );

    framer u_framer (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .restart     (restart),
        .rec_valid   (rec_valid),
        .rec_first   (rec_first),
        .rec_phase   (rec_phase),
        .rec_quality (rec_quality),
        .out_data    (frame_data),
        .out_valid   (out_valid),
        .out_frame   (out_frame)
    );

    mbist #(
        .NUM_FREQ (NUM_FREQ)
    ) u_mbist (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .start     (bist_start),
        .iq_dout   (iq_dout),
        .ph_dout   (ph_dout),
        .busy      (bist_busy),
        .done      (bist_done),
        .fail      (bist_fail),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_addr (bist_addr),
        .bist_bit  (bist_bit)
    );

    // History memories, macro 2f + bank
    genvar m;
    generate
        for (m = 0; m < NUM_IQ; m = m + 1) begin : g_iq
            sram_iq u_sram (
                .clk       (clk),
                .rst_n     (core_rst_n),
                .men       (iq_men[m]),
                .wen       (iq_wen[m]),
                .addr      (iq_addr[10*m+9:10*m]),
                .din       (iq_din[32*m+31:32*m]),
                .dout      (iq_dout[32*m+31:32*m]),
                .bist_en   (bist_en),
                .bist_men  (bist_men),
                .bist_wen  (bist_wen),
                .bist_addr (bist_addr),
                .bist_din  ({32{bist_bit}})
            );
        end
    endgenerate

    // Phase memories, one per bank
    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_phase
            sram_phase u_sram (
                .clk       (clk),
                .rst_n     (core_rst_n),
                .men       (ph_men[b]),
                .wen       (ph_wen[b]),
                .addr      (ph_addr[10*b+9:10*b]),
                .din       (ph_din[64*b+63:64*b]),
                .dout      (ph_dout[64*b+63:64*b]),
                .bist_en   (bist_en),
                .bist_men  (bist_men),
                .bist_wen  (bist_wen),
                .bist_addr (bist_addr),
                .bist_din  ({64{bist_bit}})
            );
        end
    endgenerate

    // Scan chain exits, stitched by the flow
    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_scan_out
            sg13g2_buf_1 u_exit (
                .A (1'b0),
                .X (scan_out[s])
            );
        end
    endgenerate

    // Scan outputs share the low output pads in test mode
    assign out_data[7:4] = frame_data[7:4];
    assign out_data[3:0] = test_mode ? scan_out : frame_data[3:0];

    // Forward the core clock to the east pads
    assign out_clk = clk;

endmodule
