// SPI slave and register file
module spi_regs #(
    parameter NUM_FREQ = 4
) (
    input                   clk,
    input                   rst_n,
    input                   test_en,
    input                   test_mode,
    input                   test_rst_n,
    input                   spi_clk,
    input                   spi_cs_n,
    input                   spi_mosi,
    output                  spi_miso,
    output reg              cfg_we,
    output reg [6:0]        cfg_addr,
    output reg [31:0]       cfg_wdata,
    output reg              enable,
    output reg              offset_binary,
    output reg              restart_request,
    output reg              bist_start,
    input                   overrun,
    input                   fade,
    input                   bist_busy,
    input                   bist_done,
    input  [2*NUM_FREQ+1:0] bist_fail
);

    localparam [31:0] ID_VALUE = {16'hDA5D, 8'h01, NUM_FREQ[7:0]};

    localparam [6:0] ADDR_ID           = 7'h00;
    localparam [6:0] ADDR_CONTROL      = 7'h01;
    localparam [6:0] ADDR_STATUS       = 7'h02;
    localparam [6:0] ADDR_BIST_FAIL    = 7'h03;
    localparam [6:0] ADDR_RANGE        = 7'h04;
    localparam [6:0] ADDR_START_OFFSET = 7'h05;
    localparam [6:0] ADDR_THRESHOLD    = 7'h06;
    localparam [6:0] ADDR_LEAK         = 7'h07;

    localparam [11:0] RANGE_MIN = 12'd16;
    localparam [11:0] RANGE_MAX = 12'd2048;

    wire        frame_rst_n;
    wire        cs_high;
    wire [6:0]  hold_addr;
    wire [31:0] hold_data;
    wire        write_toggle;
    wire        read_toggle;
    wire        write_sync;
    wire        read_sync;
    wire        write_event;
    wire        read_event;
    wire [31:0] write_value;
    wire [2:0]  freq_index;

    reg         spi_block;
    reg         write_seen;
    reg         read_seen;
    reg  [31:0] read_word;
    reg  [31:0] read_value;

    reg         overrun_flag;
    reg         faded_flag;
    reg  [11:0] range;
    reg  [15:0] start_offset;
    reg  [23:0] threshold;
    reg  [3:0]  leak;

    wire        write_clk;
    wire        setting_clk;
    wire        read_clk;

    wire [255:0] nco_step_all;
    wire [255:0] nco_offset_all;
    wire [255:0] gain_all;

    // Clear the frame while cs_n is high or the core blocks it
    // spi_block only falls after cs_n has been seen high, so the frame
    // logic is released by the fall of cs_n. Scan drives the reset in
    // test mode.
    assign frame_rst_n = test_mode ? test_rst_n : ~(spi_cs_n | spi_block);

    spi_frame u_frame (
        .spi_clk      (spi_clk),
        .frame_rst_n  (frame_rst_n),
        .rst_n        (rst_n),
        .spi_mosi     (spi_mosi),
        .spi_miso     (spi_miso),
        .hold_addr    (hold_addr),
        .hold_data    (hold_data),
        .write_toggle (write_toggle),
        .read_toggle  (read_toggle),
        .read_ack     (read_seen),
        .read_word    (read_word)
    );

    // Block the frame logic from reset until cs_n is seen high
    sync_bit u_cs_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (spi_cs_n),
        .q     (cs_high)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spi_block <= 1'b1;
        end else if (cs_high) begin
            spi_block <= 1'b0;
        end
    end

    // Synchronize the request toggles
    sync_bit u_write_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (write_toggle),
        .q     (write_sync)
    );

    sync_bit u_read_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (read_toggle),
        .q     (read_sync)
    );

    assign write_event = write_sync ^ write_seen;
    assign read_event = read_sync ^ read_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_seen <= 1'b0;
            read_seen <= 1'b0;
        end else begin
            write_seen <= write_sync;
            read_seen <= read_sync;
        end
    end

    // Clamp RANGE before it is stored and broadcast
    assign write_value = (hold_addr != ADDR_RANGE) ? hold_data :
                         (hold_data < {20'd0, RANGE_MIN}) ? {20'd0, RANGE_MIN} :
                         (hold_data > {20'd0, RANGE_MAX}) ? {20'd0, RANGE_MAX} :
                         hold_data;

    // Broadcast every committed write
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cfg_we <= 1'b0;
        else
            cfg_we <= write_event;
    end

    clock_gate u_write_gate (
        .clk     (clk),
        .enable  (write_event),
        .test_en (test_en),
        .gclk    (write_clk)
    );

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_addr <= 7'd0;
            cfg_wdata <= 32'd0;
        end else begin
            cfg_addr <= hold_addr;
            cfg_wdata <= write_value;
        end
    end

    // Decode CONTROL
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 1'b0;
            offset_binary <= 1'b0;
            restart_request <= 1'b0;
            bist_start <= 1'b0;
        end else begin
            restart_request <= write_event & (hold_addr == ADDR_CONTROL) & hold_data[2];
            bist_start <= write_event & (hold_addr == ADDR_CONTROL) & hold_data[3];
            if (write_event & (hold_addr == ADDR_CONTROL)) begin
                enable <= hold_data[0];
                offset_binary <= hold_data[1];
            end
        end
    end

    // Keep the overrun flag until written 1
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun_flag <= 1'b0;
        end else if (overrun) begin
            overrun_flag <= 1'b1;
        end else if (write_event & (hold_addr == ADDR_STATUS) & hold_data[0]) begin
            overrun_flag <= 1'b0;
        end
    end

    // Keep the fade flag until written 1
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            faded_flag <= 1'b0;
        end else if (fade) begin
            faded_flag <= 1'b1;
        end else if (write_event & (hold_addr == ADDR_STATUS) & hold_data[4]) begin
            faded_flag <= 1'b0;
        end
    end

    // Clock the read-back copies on writes
    // The gate also opens while rst_n is low. The core reset can start low
    // with no falling edge, and the reset values are read back without a write.
    clock_gate u_setting_gate (
        .clk     (clk),
        .enable  (write_event | ~rst_n),
        .test_en (test_en),
        .gclk    (setting_clk)
    );

    // Keep read-back copies of the pulse settings
    always @(posedge setting_clk or negedge rst_n) begin
        if (!rst_n) begin
            range <= RANGE_MAX;
            start_offset <= 16'd0;
            threshold <= 24'd0;
            leak <= 4'd4;
        end else if (write_event) begin
            if (hold_addr == ADDR_RANGE) begin
                range <= write_value[11:0];
            end
            if (hold_addr == ADDR_START_OFFSET) begin
                start_offset <= hold_data[15:0];
            end
            if (hold_addr == ADDR_THRESHOLD) begin
                threshold <= hold_data[23:0];
            end
            if (hold_addr == ADDR_LEAK) begin
                leak <= hold_data[3:0];
            end
        end
    end

    // Keep read-back copies of the frequency settings
    assign freq_index = hold_addr[2:0];

    genvar f;
    generate
        for (f = 0; f < 8; f = f + 1) begin : g_freq
            if (f < NUM_FREQ) begin : g_live
                reg [31:0] nco_step;
                reg [31:0] nco_offset;
                reg [7:0]  gain;

                always @(posedge setting_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        nco_step <= 32'd0;
                        nco_offset <= 32'd0;
                        gain <= 8'd128;
                    end else if (write_event & (freq_index == f)) begin
                        if (hold_addr[6:3] == 4'h1) begin
                            nco_step <= hold_data;
                        end
                        if (hold_addr[6:3] == 4'h2) begin
                            nco_offset <= hold_data;
                        end
                        if (hold_addr[6:3] == 4'h3) begin
                            gain <= hold_data[7:0];
                        end
                    end
                end

                assign nco_step_all[32*f+31:32*f] = nco_step;
                assign nco_offset_all[32*f+31:32*f] = nco_offset;
                assign gain_all[32*f+31:32*f] = {24'd0, gain};
            end else begin : g_absent
                assign nco_step_all[32*f+31:32*f] = 32'd0;
                assign nco_offset_all[32*f+31:32*f] = 32'd0;
                assign gain_all[32*f+31:32*f] = 32'd0;
            end
        end
    endgenerate

    // Select the read value
    always @(*) begin
        case (hold_addr)
            ADDR_ID:           read_value = ID_VALUE;
            ADDR_CONTROL:      read_value = {30'd0, offset_binary, enable};
            ADDR_STATUS:       read_value = {27'd0, faded_flag, |bist_fail, bist_done, bist_busy, overrun_flag};
            ADDR_BIST_FAIL:    read_value = {{(30-2*NUM_FREQ){1'b0}}, bist_fail};
            ADDR_RANGE:        read_value = {20'd0, range};
            ADDR_START_OFFSET: read_value = {16'd0, start_offset};
            ADDR_THRESHOLD:    read_value = {8'd0, threshold};
            ADDR_LEAK:         read_value = {28'd0, leak};
            default: begin
                case (hold_addr[6:3])
                    4'h1:    read_value = nco_step_all[32*freq_index +: 32];
                    4'h2:    read_value = nco_offset_all[32*freq_index +: 32];
                    4'h3:    read_value = gain_all[32*freq_index +: 32];
                    default: read_value = 32'd0;
                endcase
            end
        endcase
    end

    // Answer a read request
    clock_gate u_read_gate (
        .clk     (clk),
        .enable  (read_event),
        .test_en (test_en),
        .gclk    (read_clk)
    );

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n)
            read_word <= 32'd0;
        else
            read_word <= read_value;
    end

endmodule
