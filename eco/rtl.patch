--- a/rtl/rqs_pkg.sv
+++ b/rtl/rqs_pkg.sv
@@ -30,8 +30,8 @@
   localparam int AGE_TICK_CYCLES = 16;
 
   // CONFIGURATION DEFAULTS
-  localparam logic [4:0] DEFAULT_THRESHOLD = 5'd16;
-  localparam logic [5:0] DEFAULT_AGE_LIMIT = 6'd63;
+  localparam logic [4:0] DEFAULT_THRESHOLD = 5'd8;
+  localparam logic [5:0] DEFAULT_AGE_LIMIT = 6'd16;
   localparam logic [31:0] DEFAULT_HASH_SEED = 32'h0000_0000;
 
   // APB REGISTER MAP
