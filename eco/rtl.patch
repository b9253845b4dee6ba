--- a/rtl/das_core.v
+++ b/rtl/das_core.v
@@ -69,6 +69,7 @@
     wire                    rec_first;
     wire [23:0]             rec_phase;
     wire [7:0]              rec_quality;
+    wire                    record_fade;
 
     wire [NUM_IQ-1:0]       iq_men;
     wire [NUM_IQ-1:0]       iq_wen;
@@ -115,6 +116,9 @@
     // Hold the datapath in restart from the request until BIST ends
     assign restart = restart_request | bist_start | bist_busy;
 
+    // Flag a record that is sent faded
+    assign record_fade = rec_valid & rec_quality[7];
+
     spi_regs #(
         .NUM_FREQ (NUM_FREQ)
     ) u_spi_regs (
@@ -134,6 +138,7 @@
         .restart_request (restart_request),
         .bist_start      (bist_start),
         .overrun         (overrun),
+        .fade            (record_fade),
         .bist_busy       (bist_busy),
         .bist_done       (bist_done),
         .bist_fail       (bist_fail)
--- a/rtl/spi_regs.v
+++ b/rtl/spi_regs.v
@@ -18,6 +18,7 @@
     output reg              restart_request,
     output reg              bist_start,
     input                   overrun,
+    input                   fade,
     input                   bist_busy,
     input                   bist_done,
     input  [2*NUM_FREQ+1:0] bist_fail
@@ -57,6 +58,7 @@
     reg  [31:0] read_value;
 
     reg         overrun_flag;
+    reg         faded_flag;
     reg  [11:0] range;
     reg  [15:0] start_offset;
     reg  [23:0] threshold;
@@ -179,6 +181,17 @@
         end
     end
 
+    // Keep the fade flag until written 1
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            faded_flag <= 1'b0;
+        end else if (fade) begin
+            faded_flag <= 1'b1;
+        end else if (write_event & (hold_addr == ADDR_STATUS) & hold_data[4]) begin
+            faded_flag <= 1'b0;
+        end
+    end
+
     // Keep read-back copies of the pulse settings
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -247,7 +260,7 @@
         case (hold_addr)
             ADDR_ID:           read_value = ID_VALUE;
             ADDR_CONTROL:      read_value = {30'd0, offset_binary, enable};
-            ADDR_STATUS:       read_value = {28'd0, |bist_fail, bist_done, bist_busy, overrun_flag};
+            ADDR_STATUS:       read_value = {27'd0, faded_flag, |bist_fail, bist_done, bist_busy, overrun_flag};
             ADDR_BIST_FAIL:    read_value = {{(30-2*NUM_FREQ){1'b0}}, bist_fail};
             ADDR_RANGE:        read_value = {20'd0, range};
             ADDR_START_OFFSET: read_value = {16'd0, start_offset};
