diff --git a/tb/mac_engine_tb.sv b/tb/mac_engine_tb.sv
--- a/tb/mac_engine_tb.sv
+++ b/tb/mac_engine_tb.sv
@@ -2859,6 +2859,33 @@
       apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(SINCE_CLEAR_MAX, 0), "RETRY_LIMIT after clearing the fault at 255");
     endtask
 
+    // No write to RETRY_LIMIT after a core reset: the retry that brings since_clear to the reset limit raises
+    // the fault, as the bench's own count predicts, and a write of 0 turns the cause off
+    static task automatic reset_limit();
+      note("retries against the reset value of the limit");
+      clear_corruption();
+      core_reset_at(0);
+      restart_after_reset(1'b0);
+      limit_model_on = 1'b1;
+      retried_tiles(RETRY_LIMIT_RESET - 1);
+      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(RETRY_LIMIT_RESET, RETRY_LIMIT_RESET - 1),
+                 "RETRY_LIMIT one retry below the reset limit");
+      apb_expect(FAULT_ADDR, 32'h0, "FAULT one retry below the reset limit");
+      real_retry(1'b1);
+      wait_delivered(tile_limit - 1, 1000);
+      apb_expect(FAULT_ADDR, FAULT_FAULT | FAULT_RETRY_LIMIT, "FAULT at the reset limit");
+      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(RETRY_LIMIT_RESET, RETRY_LIMIT_RESET),
+                 "RETRY_LIMIT at the reset limit");
+      apb_write(FAULT_ADDR, FAULT_FAULT);
+      fault_allowed = 1'b0;
+
+      apb_write(RETRY_LIMIT_ADDR, 32'h0);
+      retried_tiles(RETRY_LIMIT_RESET + 1);
+      apb_expect(RETRY_LIMIT_ADDR, retry_limit_word(0, RETRY_LIMIT_RESET + 1), "RETRY_LIMIT with the cause turned off");
+      apb_expect(FAULT_ADDR, 32'h0, "FAULT with the cause turned off");
+      limit_model_on = 1'b0;
+    endtask
+
     static task automatic run_retry_limit();
       int depths [] = '{64, 1, 1, 1, 64, 1, 64, 1, 1, 64, 1};
 
@@ -2910,6 +2937,7 @@
       sweep_parity_clear();
       review_saturation();
       largest_limit();
+      reset_limit();
 
       apb_write(RETRY_LIMIT_ADDR, 32'h0);
       void'(claim_tile());
diff --git a/tb/mac_engine_tb_pkg.sv b/tb/mac_engine_tb_pkg.sv
--- a/tb/mac_engine_tb_pkg.sv
+++ b/tb/mac_engine_tb_pkg.sv
@@ -27,8 +27,8 @@
   localparam real SLOW_CLK_PERIOD_NS = 23.0;     // clk below pclk for one APB phase
 
   // RELEASE
-  localparam logic [11:0] EXPECTED_REVISION = 12'h120;  // major, minor, metal step
-  localparam int RETRY_LIMIT_RESET = 0;                 // RETRY_LIMIT.limit after a core reset
+  localparam logic [11:0] EXPECTED_REVISION = 12'h121;  // major, minor, metal step
+  localparam int RETRY_LIMIT_RESET = 16;                // RETRY_LIMIT.limit after a core reset
 
   // REGISTER MAP
   localparam logic [11:0] CONTROL_ADDR = 12'h000;
