--- a/rtl/par/thp_regfile_par.sv
+++ b/rtl/par/thp_regfile_par.sv
@@ -37,13 +37,16 @@
   localparam logic [7:0] AddrParStatus   = 8'h1C;
   localparam logic [7:0] AddrParCount    = 8'h20;
 
-  localparam logic [15:0] BlockId = 16'h7448;
+  // Revision A1 reads 0x7450; the base and revision A0 read 0x7448
+  localparam logic [15:0] BlockId = 16'h7450;
 
   // --------------------------------------------------------------------------
   // Event counters
   // --------------------------------------------------------------------------
 
-  // Each counter is clocked only on its event and in reset
+  // Each counter is clocked only on its event and in reset. In revision A1
+  // the error counters hold at 0xFFFF: while one holds it, its event is
+  // taken out of the gate's enable. The swap counters keep wrapping.
   logic [3:0][15:0] swaps;
   logic [3:0][15:0] rejected;
   logic [15:0]      bad_opcode_q;
@@ -63,7 +66,7 @@
 
     thp_clock_gate u_reject_gate (
       .clk         (clk),
-      .enable      (count_reject[p] || !rst_n),
+      .enable      ((count_reject[p] && rejected_q != 16'hFFFF) || !rst_n),
       .test_enable (scan_en),
       .gated_clk   (reject_clk)
     );
@@ -92,7 +95,7 @@
 
   thp_clock_gate u_bad_opcode_gate (
     .clk         (clk),
-    .enable      (count_bad || !rst_n),
+    .enable      ((count_bad && bad_opcode_q != 16'hFFFF) || !rst_n),
     .test_enable (scan_en),
     .gated_clk   (bad_opcode_clk)
   );
