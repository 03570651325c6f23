diff --git a/rtl/mac_engine.sv b/rtl/mac_engine.sv
--- a/rtl/mac_engine.sv
+++ b/rtl/mac_engine.sv
@@ -106,6 +106,7 @@ module mac_engine
   logic        sending;
   logic        tile_passed;
   logic        tile_retried;
+  logic        verdict_fault;
   logic        mismatch_fault;
   logic        parity_fault;
   logic        compare_injected;
@@ -158,6 +159,7 @@ module mac_engine
     .sending           (sending),
     .tile_passed       (tile_passed),
     .tile_retried      (tile_retried),
+    .tile_dropped      (verdict_fault),
     .mismatch_fault    (mismatch_fault),
     .parity_fault      (parity_fault),
     .compare_injected  (compare_injected),
@@ -180,7 +182,6 @@ module mac_engine
   logic [TILES_PER_SIDE*TILES_PER_SIDE-1:0] tile_clock_enable;
   logic                                     verdict_pass;
   logic                                     verdict_retry;
-  logic                                     verdict_fault;
   logic                                     buffer_free;
 
   mac_stream_scheduler u_stream_scheduler (
diff --git a/rtl/mac_register_file.sv b/rtl/mac_register_file.sv
--- a/rtl/mac_register_file.sv
+++ b/rtl/mac_register_file.sv
@@ -30,6 +30,7 @@ module mac_register_file (
   input  logic        sending,
   input  logic        tile_passed,
   input  logic        tile_retried,
+  input  logic        tile_dropped,
   input  logic        mismatch_fault,
   input  logic        parity_fault,
   input  logic        compare_injected,
@@ -43,6 +44,7 @@ module mac_register_file (
   localparam logic [11:0] TILE_COUNT_OFFSET = 12'h010;
   localparam logic [11:0] RETRY_COUNT_OFFSET = 12'h014;
   localparam logic [11:0] INJECT_OFFSET = 12'h018;
+  localparam logic [11:0] RETRY_LIMIT_OFFSET = 12'h01C;
 
   localparam logic [15:0] DEPTH_RESET = 16'd64;
 
@@ -53,6 +55,7 @@ module mac_register_file (
   logic        select_tile_count;
   logic        select_retry_count;
   logic        select_inject;
+  logic        select_retry_limit;
   logic        address_valid;
   logic        read_only;
   logic [15:0] depth_written;
@@ -61,6 +64,14 @@ module mac_register_file (
   logic        fault_clear;
   logic        mismatch_cause;
   logic        parity_cause;
+  logic        retry_limit_cause;
+  logic [7:0]  retry_limit;
+  logic [7:0]  since_clear;
+  logic        injected_attempt;
+  logic        count_zeroed;
+  logic        retry_counted;
+  logic [7:0]  since_clear_zeroed;
+  logic        limit_reached;
   logic [31:0] tile_count;
   logic [31:0] retry_count;
 
@@ -72,9 +83,10 @@ module mac_register_file (
   assign select_tile_count = access_address == TILE_COUNT_OFFSET[11:2];
   assign select_retry_count = access_address == RETRY_COUNT_OFFSET[11:2];
   assign select_inject = access_address == INJECT_OFFSET[11:2];
+  assign select_retry_limit = access_address == RETRY_LIMIT_OFFSET[11:2];
 
   assign address_valid = select_control | select_depth | select_status | select_fault | select_tile_count
-                       | select_retry_count | select_inject;
+                       | select_retry_count | select_inject | select_retry_limit;
   assign read_only = select_status | select_tile_count | select_retry_count;
 
   // A depth of 0 is refused after the strobes are applied.
@@ -107,10 +119,39 @@ module mac_register_file (
       fault <= 1'b0;
       mismatch_cause <= 1'b0;
       parity_cause <= 1'b0;
+      retry_limit_cause <= 1'b0;
     end else begin
-      fault <= fault & ~fault_clear | mismatch_fault | parity_fault;
+      fault <= fault & ~fault_clear | mismatch_fault | parity_fault | limit_reached;
       mismatch_cause <= mismatch_cause & ~fault_clear | mismatch_fault;
       parity_cause <= parity_cause & ~fault_clear | parity_fault;
+      retry_limit_cause <= retry_limit_cause & ~fault_clear | limit_reached;
+    end
+  end
+
+  // RETRY LIMIT
+  // A retry in a zeroing cycle counts after the zeroing. Retries after an attempt with a
+  // compare injection are left out, so a periodic comparator self-test never adds up to a fault.
+  assign count_zeroed = fault_clear | write & select_retry_limit & access_strobe[0];
+  assign retry_counted = tile_retried & ~injected_attempt;
+  assign since_clear_zeroed = count_zeroed ? 8'd0 : since_clear;
+  assign limit_reached = (retry_limit != 8'd0) & (since_clear >= retry_limit) & ~count_zeroed;
+
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      retry_limit <= '0;
+      since_clear <= '0;
+      injected_attempt <= 1'b0;
+    end else begin
+      if (write & select_retry_limit & access_strobe[0])
+        retry_limit <= access_write_data[7:0];
+      if (retry_counted & (since_clear_zeroed != 8'd255))
+        since_clear <= since_clear_zeroed + 8'd1;
+      else
+        since_clear <= since_clear_zeroed;
+      if (compare_injected)
+        injected_attempt <= 1'b1;
+      else if (tile_passed | tile_retried | tile_dropped)
+        injected_attempt <= 1'b0;
     end
   end
 
@@ -162,7 +203,7 @@ module mac_register_file (
     if (select_status)
       access_read_data[3:0] = {sending, fault, busy, flushing};
     if (select_fault)
-      access_read_data[2:0] = {parity_cause, mismatch_cause, fault};
+      access_read_data[3:0] = {retry_limit_cause, parity_cause, mismatch_cause, fault};
     if (select_tile_count)
       access_read_data = tile_count;
     if (select_retry_count)
@@ -172,6 +213,10 @@ module mac_register_file (
       access_read_data[12:8] = compare_lane;
       access_read_data[23:16] = output_bit;
     end
+    if (select_retry_limit) begin
+      access_read_data[7:0] = retry_limit;
+      access_read_data[23:16] = since_clear;
+    end
   end
 
 endmodule
