--- a/tb/thp_par_ref_pkg.sv
+++ b/tb/thp_par_ref_pkg.sv
@@ -11,7 +11,7 @@
   localparam int SWAP_HOLD = 12;
 
   // Added to P[n]: 0 truncates y[n], 32 rounds it half up
-  localparam int ROUND_BIAS = 0;
+  localparam int ROUND_BIAS = 32;
 
   // --------------------------------------------------------------------------
   // Register addresses
