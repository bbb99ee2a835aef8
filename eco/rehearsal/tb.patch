--- a/tb/bosham_ppu_tb.sv
+++ b/tb/bosham_ppu_tb.sv
@@ -25,9 +25,9 @@
   localparam logic [11:0] TEST_LATENCY_ADDRESS = 12'h038;
   localparam logic [11:0] BETA_ADDRESS = 12'h100;
   localparam logic [11:0] DELTA_ADDRESS = 12'h180;
-  localparam logic [31:0] ID_VALUE = 32'h0020_0A04;
+  localparam logic [31:0] ID_VALUE = 32'h0021_0A04;
   localparam logic [3:0] BASE_REVISION = 4'd2;
-  localparam logic [3:0] METAL_REVISION = 4'd0;
+  localparam logic [3:0] METAL_REVISION = 4'd1;
   localparam int LANE_COUNT = 4;
   localparam int LANE_LATENCY = 10;
 
@@ -38,6 +38,7 @@
   localparam int RANGE_BIT = 3;
   localparam int COMMAND_BIT = 4;
   localparam int TEST_DONE_BIT = 5;
+  localparam int RESULT_STALL_BIT = 6;
   localparam logic [5:2] DONE_FLAG = 4'b0001;
   localparam logic [5:2] RANGE_FLAG = 4'b0010;
   localparam logic [5:2] COMMAND_FLAG = 4'b0100;
@@ -274,6 +275,7 @@
   int result_index = 0;
   longint expected_coef [LEVELS + 1];
   bit result_stalled = 1'b0;
+  bit result_stall_expected = 1'b0;
   logic [31:0] stalled_data = 32'd0;
   logic stalled_last = 1'b0;
   bit result_offered = 1'b0;
@@ -352,6 +354,7 @@
       end
     end
     result_stalled = (res_valid === 1'b1) && (res_ready !== 1'b1);
+    if (result_stalled) result_stall_expected = 1'b1;
     stalled_data = res_data;
     stalled_last = res_last;
   endtask
@@ -619,7 +622,21 @@
   logic [5:2] irq_enable_expected = 4'd0;
 
   task automatic check_status(input bit busy, input bit test_busy, input string name);
-    check_register(STATUS_ADDRESS, 32'({sticky_expected, test_busy, busy}), 32'h3F, $sformatf("STATUS (%s)", name));
+    check_register(STATUS_ADDRESS, 32'({result_stall_expected, sticky_expected, test_busy, busy}), 32'h7F,
+                   $sformatf("STATUS (%s)", name));
+  endtask
+
+  // Check RESULT_STALL alone
+  task automatic check_result_stall(input bit expected, input string name);
+    if (expected != result_stall_expected) fail($sformatf("the bench expects RESULT_STALL %b (%s)", result_stall_expected, name));
+    apb_access(1'b0, STATUS_ADDRESS, 32'd0, EXPECT_OKAY, 32'(1) << RESULT_STALL_BIT, 32'(expected) << RESULT_STALL_BIT,
+               $sformatf("STATUS RESULT_STALL (%s)", name));
+  endtask
+
+  // Clear RESULT_STALL by writing 1 to it
+  task automatic clear_result_stall();
+    write_register(STATUS_ADDRESS, 32'(1) << RESULT_STALL_BIT);
+    result_stall_expected = 1'b0;
   endtask
 
   // Clear sticky bits. Once no enabled bit is left, irq must fall by the cycle after the write.
@@ -673,6 +690,7 @@
     results_armed = 1'b0;
     row_driver_on = 1'b0;
     sticky_expected = 4'd0;
+    result_stall_expected = 1'b0;
     irq_enable_expected = 4'd0;
     rst_n = 1'b0;
   endtask
@@ -1100,9 +1118,11 @@
   task automatic test_workload();
     logic [30:0] edge_operand [4] = '{31'h7FFF_FFFF, 31'(PRIME - 1), 31'(PRIME), 31'd0};
     int steady_rows;
+    check_result_stall(1'b0, "after reset");
     fill_challenges(1'b0, 1'b0);
     fill_rows(13, ROWS_CANONICAL, 1'b0);
     run_instance("workload", 13, 100, 1'b0, 100, 1'b0, 1'b0);
+    check_result_stall(1'b0, "after the workload with res_ready always high");
 
     // Count the steady state from the first push-back, so that it spans whole periods of refusal and burst.
     // The 512 rows before it only fill the two row banks at one a cycle.
@@ -1208,7 +1228,15 @@
     res_gap_max = 400;
     run_instance(odd ? "random n=13 with held results" : "random n=14 with held results", odd ? 13 : 14, 100, 1'b0, 20,
                  1'b1, 1'b0);
+    check_result_stall(1'b1, "after the held results");
     clear_status(4'b1111);
+    wait_core_cycles(20);
+    check_result_stall(1'b1, "after a write of 1 to bits 5 to 2");
+    set_irq_enable(4'b1111);
+    expect_irq(1'b0, "RESULT_STALL alone with every enable set");
+    set_irq_enable(4'b0000);
+    clear_result_stall();
+    check_result_stall(1'b0, "after a write of 1 to bit 6");
     diagnostic_between();
   endtask
 
