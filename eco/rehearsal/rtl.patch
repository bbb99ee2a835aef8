--- a/rtl/bosham_ppu.v
+++ b/rtl/bosham_ppu.v
@@ -228,7 +228,9 @@
         .test_busy             (test_busy),
         .test_done             (test_done),
         .test_result           (test_result),
-        .test_latency          (test_latency)
+        .test_latency          (test_latency),
+        .result_valid          (res_valid),
+        .result_ready          (res_ready)
     );
 
     // Row stream into the row buffer
--- a/rtl/ppu_regs.v
+++ b/rtl/ppu_regs.v
@@ -46,7 +46,11 @@
     input  wire        test_busy,
     input  wire        test_done,
     input  wire [30:0] test_result,
-    input  wire [7:0]  test_latency
+    input  wire [7:0]  test_latency,
+
+    // Result stream handshake
+    input  wire        result_valid,
+    input  wire        result_ready
 );
 
     // Word offsets
@@ -83,6 +87,7 @@
     reg         range_error;
     reg         command_error;
     reg         test_finished;
+    reg         result_stall;
     reg  [3:0]  irq_enable;
     reg  [4:0]  log_rows_register;
     reg  [30:0] test_a_register;
@@ -126,7 +131,7 @@
     wire        write_test_setting;
     wire        clear_status;
     wire [31:0] read_value;
-    wire [5:0]  status_bits;
+    wire [6:0]  status_bits;
 
     // Synchronize the request level
     ppu_sync u_request_sync (
@@ -227,9 +232,9 @@
     assign clear_status = perform & access_write & is_status;
 
     // Select the read data
-    assign status_bits = {test_finished, command_error, range_error, done, test_busy, busy};
+    assign status_bits = {result_stall, test_finished, command_error, range_error, done, test_busy, busy};
     assign read_value = ({32{is_id}} & {8'd0, revision, ID_LATENCY, ID_LANES})
-                      | ({32{is_status}} & {26'd0, status_bits})
+                      | ({32{is_status}} & {25'd0, status_bits})
                       | ({32{is_irq_enable}} & {26'd0, irq_enable, 2'd0})
                       | ({32{is_log_rows}} & {27'd0, log_rows_register})
                       | ({32{is_row_count}} & {7'd0, rows_accepted})
@@ -299,11 +304,13 @@
             range_error <= 1'b0;
             command_error <= 1'b0;
             test_finished <= 1'b0;
+            result_stall <= 1'b0;
         end else begin
             done <= result_done | done & ~(clear_status & access_wdata[2]);
             range_error <= row_range_error | challenge_range_error | range_error & ~(clear_status & access_wdata[3]);
             command_error <= perform & refuse_command | command_error & ~(clear_status & access_wdata[4]);
             test_finished <= test_done | test_finished & ~(clear_status & access_wdata[5]);
+            result_stall <= result_valid & ~result_ready | result_stall & ~(clear_status & access_wdata[6]);
         end
     end
 
--- a/rtl/ppu_revision.v
+++ b/rtl/ppu_revision.v
@@ -6,7 +6,7 @@
 
     // Revision value
     localparam [3:0] BASE_REVISION = 4'd2;
-    localparam [3:0] METAL_REVISION = 4'd0;
+    localparam [3:0] METAL_REVISION = 4'd1;
     localparam [7:0] REVISION = {BASE_REVISION, METAL_REVISION};
 
     // Place a tie pair on every bit
