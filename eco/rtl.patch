diff --git a/rtl/mac_register_file.sv b/rtl/mac_register_file.sv
--- a/rtl/mac_register_file.sv
+++ b/rtl/mac_register_file.sv
@@ -48,12 +48,13 @@
   localparam logic [11:0] REVISION_OFFSET = 12'h020;
 
   localparam logic [15:0] DEPTH_RESET = 16'd64;
-  localparam logic [7:0] RETRY_LIMIT_RESET = 8'd0;
+  // A part whose software never writes RETRY_LIMIT still has the retry-limit cause.
+  localparam logic [7:0] RETRY_LIMIT_RESET = 8'd16;
 
   // RELEASE
   localparam logic [3:0] REVISION_MAJOR = 4'h1;
   localparam logic [3:0] REVISION_MINOR = 4'h2;
-  localparam logic [3:0] REVISION_STEP = 4'h0;   // metal step, 0 in a base-layer release
+  localparam logic [3:0] REVISION_STEP = 4'h1;   // metal step, 0 in a base-layer release
   localparam logic [11:0] REVISION = {REVISION_MAJOR, REVISION_MINOR, REVISION_STEP};
 
   logic        select_control;
