// DAS demodulator chip with its pad ring
// The define DAS_DEMOD_F3 builds the three-frequency level das_demod_f3 from
// the same files.
`ifdef DAS_DEMOD_F3
module das_demod_f3 #(
    parameter NUM_FREQ = 3
) (
`else
module das_demod #(
    parameter NUM_FREQ = 4
) (
`endif
    input  [13:0] adc_data,
    input         adc_clk,
    input         pulse_start,
    output [7:0]  out_data,
    output        out_frame,
    output        out_valid,
    output        out_clk,
    input         spi_sck,
    input         spi_cs_n,
    input         spi_mosi,
    output        spi_miso,
    input         rst_n,
    input         test_mode,
    input         scan_en,
    input         scan_clk
);

    wire [13:0] core_adc_data;
    wire core_adc_clk;
    wire core_pulse_start;
    wire core_spi_sck;
    wire core_spi_cs_n;
    wire core_spi_mosi;
    wire core_rst_n;
    wire core_test_mode;
    wire core_scan_en;
    wire core_scan_clk;
    wire [7:0] core_out_data;
    wire core_out_frame;
    wire core_out_valid;
    wire core_out_clk;
    wire core_spi_miso;

    // Input pads
    sg13g2_IOPadIn u_pad_adc_data0 (
        .pad (adc_data[0]),
        .p2c (core_adc_data[0])
    );

    sg13g2_IOPadIn u_pad_adc_data1 (
        .pad (adc_data[1]),
        .p2c (core_adc_data[1])
    );

    sg13g2_IOPadIn u_pad_adc_data2 (
        .pad (adc_data[2]),
        .p2c (core_adc_data[2])
    );

    sg13g2_IOPadIn u_pad_adc_data3 (
        .pad (adc_data[3]),
        .p2c (core_adc_data[3])
    );

    sg13g2_IOPadIn u_pad_adc_data4 (
        .pad (adc_data[4]),
        .p2c (core_adc_data[4])
    );

    sg13g2_IOPadIn u_pad_adc_data5 (
        .pad (adc_data[5]),
        .p2c (core_adc_data[5])
    );

    sg13g2_IOPadIn u_pad_adc_data6 (
        .pad (adc_data[6]),
        .p2c (core_adc_data[6])
    );

    sg13g2_IOPadIn u_pad_adc_data7 (
        .pad (adc_data[7]),
        .p2c (core_adc_data[7])
    );

    sg13g2_IOPadIn u_pad_adc_data8 (
        .pad (adc_data[8]),
        .p2c (core_adc_data[8])
    );

    sg13g2_IOPadIn u_pad_adc_data9 (
        .pad (adc_data[9]),
        .p2c (core_adc_data[9])
    );

    sg13g2_IOPadIn u_pad_adc_data10 (
        .pad (adc_data[10]),
        .p2c (core_adc_data[10])
    );

    sg13g2_IOPadIn u_pad_adc_data11 (
        .pad (adc_data[11]),
        .p2c (core_adc_data[11])
    );

    sg13g2_IOPadIn u_pad_adc_data12 (
        .pad (adc_data[12]),
        .p2c (core_adc_data[12])
    );

    sg13g2_IOPadIn u_pad_adc_data13 (
        .pad (adc_data[13]),
        .p2c (core_adc_data[13])
    );

    sg13g2_IOPadIn u_pad_adc_clk (
        .pad (adc_clk),
        .p2c (core_adc_clk)
    );

    sg13g2_IOPadIn u_pad_pulse_start (
        .pad (pulse_start),
        .p2c (core_pulse_start)
    );

    sg13g2_IOPadIn u_pad_spi_sck (
        .pad (spi_sck),
        .p2c (core_spi_sck)
    );

    sg13g2_IOPadIn u_pad_spi_cs_n (
        .pad (spi_cs_n),
        .p2c (core_spi_cs_n)
    );

    sg13g2_IOPadIn u_pad_spi_mosi (
        .pad (spi_mosi),
        .p2c (core_spi_mosi)
    );

    sg13g2_IOPadIn u_pad_rst_n (
        .pad (rst_n),
        .p2c (core_rst_n)
    );

    sg13g2_IOPadIn u_pad_test_mode (
        .pad (test_mode),
        .p2c (core_test_mode)
    );

    sg13g2_IOPadIn u_pad_scan_en (
        .pad (scan_en),
        .p2c (core_scan_en)
    );

    sg13g2_IOPadIn u_pad_scan_clk (
        .pad (scan_clk),
        .p2c (core_scan_clk)
    );

    // Output pads
    sg13g2_IOPadOut16mA u_pad_out_data0 (
        .pad (out_data[0]),
        .c2p (core_out_data[0])
    );

    sg13g2_IOPadOut16mA u_pad_out_data1 (
        .pad (out_data[1]),
        .c2p (core_out_data[1])
    );

    sg13g2_IOPadOut16mA u_pad_out_data2 (
        .pad (out_data[2]),
        .c2p (core_out_data[2])
    );

    sg13g2_IOPadOut16mA u_pad_out_data3 (
        .pad (out_data[3]),
        .c2p (core_out_data[3])
    );

    sg13g2_IOPadOut16mA u_pad_out_data4 (
        .pad (out_data[4]),
        .c2p (core_out_data[4])
    );

    sg13g2_IOPadOut16mA u_pad_out_data5 (
        .pad (out_data[5]),
        .c2p (core_out_data[5])
    );

    sg13g2_IOPadOut16mA u_pad_out_data6 (
        .pad (out_data[6]),
        .c2p (core_out_data[6])
    );

    sg13g2_IOPadOut16mA u_pad_out_data7 (
        .pad (out_data[7]),
        .c2p (core_out_data[7])
    );

    sg13g2_IOPadOut16mA u_pad_out_frame (
        .pad (out_frame),
        .c2p (core_out_frame)
    );

    sg13g2_IOPadOut16mA u_pad_out_valid (
        .pad (out_valid),
        .c2p (core_out_valid)
    );

    sg13g2_IOPadOut16mA u_pad_out_clk (
        .pad (out_clk),
        .c2p (core_out_clk)
    );

    sg13g2_IOPadOut16mA u_pad_spi_miso (
        .pad (spi_miso),
        .c2p (core_spi_miso)
    );

    // Supply pads, six core pairs and four I/O pairs
    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_west0 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_west1 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_west0 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_west1 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_west0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_west0 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_east0 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_east0 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_east0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_east0 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_north0 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_north0 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_north0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_north0 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_south0 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_south1 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_south0 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_south1 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_south0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_south0 ();

    das_core #(
        .NUM_FREQ (NUM_FREQ)
    ) u_core (
        .adc_data    (core_adc_data),
        .adc_clk     (core_adc_clk),
        .pulse_start (core_pulse_start),
        .spi_sck     (core_spi_sck),
        .spi_cs_n    (core_spi_cs_n),
        .spi_mosi    (core_spi_mosi),
        .rst_n       (core_rst_n),
        .test_mode   (core_test_mode),
        .scan_en     (core_scan_en),
        .scan_clk    (core_scan_clk),
        .out_data    (core_out_data),
        .out_frame   (core_out_frame),
        .out_valid   (core_out_valid),
        .out_clk     (core_out_clk),
        .spi_miso    (core_spi_miso)
    );

endmodule
