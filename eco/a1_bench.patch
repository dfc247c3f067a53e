--- a/tb/thp_par_ref_pkg.sv
+++ b/tb/thp_par_ref_pkg.sv
@@ -26,7 +26,7 @@
   localparam logic [7:0] REG_PAR_CTRL     = 8'h18;
   localparam logic [7:0] REG_PAR_STATUS   = 8'h1C;
   localparam logic [7:0] REG_PAR_COUNT    = 8'h20;
-  localparam logic [15:0] ID_VALUE        = 16'h7448;
+  localparam logic [15:0] ID_VALUE        = 16'h7450;
 
   // --------------------------------------------------------------------------
   // Message opcodes
@@ -65,6 +65,11 @@
     return addr == REG_SCRATCH || (addr >= REG_PAR_CTRL && addr < REG_PAR_COUNT);
   endfunction
 
+  // BAD_OPCODE and REJECTED_p hold at 0xFFFF in revision A1
+  function automatic logic [15:0] count_error(logic [15:0] value);
+    return (value == 16'hFFFF) ? value : value + 16'd1;
+  endfunction
+
   // Gray-coded PCS symbol to level index
   function automatic logic [3:0] gray_to_level(logic [3:0] s);
     logic [3:0] i;
@@ -602,12 +607,12 @@
       if (opcode == 4'h0 || opcode > OP_SWAP) begin
         if (pending(lane))
           open_cases++;
-        bad_opcode++;
+        bad_opcode = count_error(bad_opcode);
         return;
       end
 
       if (pending(lane)) begin
-        rejected[lane]++;
+        rejected[lane] = count_error(rejected[lane]);
         return;
       end
 
@@ -624,13 +629,13 @@
             loaded[lane][bank]               = 1;
             low_valid[lane]                  = 0;
           end else begin
-            rejected[lane]++;
+            rejected[lane] = count_error(rejected[lane]);
           end
         end
         OP_PRE_TAP: begin
           tap = int'(m[20:16]);
           if (tap < 1 || tap > TAPS)
-            rejected[lane]++;
+            rejected[lane] = count_error(rejected[lane]);
           else
             pre_tap[lane][bank][tap] = m[9:0];
         end
@@ -644,7 +649,7 @@
             swap_waiting[lane] = 1;
             swap_index[lane]   = m[15:0];
           end else begin
-            rejected[lane]++;
+            rejected[lane] = count_error(rejected[lane]);
           end
         end
       endcase
--- a/tb/thp_par_tb.sv
+++ b/tb/thp_par_tb.sv
@@ -1504,6 +1504,26 @@
     directed_q.push_back(entry);
   endtask
 
+  // Taps 0 and 27 to 31 are refused whether the lane pends or not, so each
+  // of these counts once in REJECTED_p. Every 1024th message is a swap
+  // instead, of each lane in turn, so that SWAPS_p moves during the flood.
+  task automatic flood_rejected(int p, int count);
+    for (int i = 0; i < count; i++) begin
+      if (i % 1024 == 512)
+        swap_lane((p + 1 + i / 1024) % 4, LEAD + rand_below(32));
+      send(fill_ignored(msg_pre_tap(p, rand_below(2) ? 0 : rand_range(TAPS + 1, 31), 10'(rand32()))));
+    end
+    wait_sent();
+  endtask
+
+  task automatic expect_counters(logic [15:0] bad_opcode, logic [15:0] rejected, logic [15:0] swaps);
+    expect_reg(REG_BAD_OPCODE, bad_opcode);
+    for (int p = 0; p < 4; p++) begin
+      expect_reg(REG_REJECTED + 8'(p), rejected);
+      expect_reg(REG_SWAPS + 8'(p), swaps);
+    end
+  endtask
+
   task automatic expect_reg(logic [7:0] addr, logic [15:0] value);
     int          status;
     logic [15:0] seen;
@@ -1975,14 +1995,59 @@
     while (model.bad_opcode < 16'hC000)
       @(dsp_tick);
     ring_read(REG_BAD_OPCODE, status, value);
-    while (flood_sent < 65536 + 200 - earlier)
+
+    // BAD_OPCODE read at 0xFFFE, at 0xFFFF and held there by later ones
+    while (model.bad_opcode < 16'hFFFE)
+      @(dsp_tick);
+    flood_bad_opcode = 0;
+    dsp_wait(20);
+    check_model(model.bad_opcode == 16'hFFFE, "flood stopped at BAD_OPCODE FFFE");
+    expect_reg(REG_BAD_OPCODE, 16'hFFFE);
+    send({4'hF, 2'd1, 26'(rand32())});
+    wait_sent();
+    dsp_wait(20);
+    expect_reg(REG_BAD_OPCODE, 16'hFFFF);
+    flood_sent       = 0;
+    flood_bad_opcode = 1;
+    while (flood_sent < 200)
       @(dsp_tick);
     flood_bad_opcode = 0;
     dsp_wait(400);
-    check_model(model.bad_opcode < 16'h0400, "BAD_OPCODE wrapped");
-    expect_reg(REG_BAD_OPCODE, model.bad_opcode);
+    check_model(model.bad_opcode == 16'hFFFF, "BAD_OPCODE held at FFFF");
+    expect_reg(REG_BAD_OPCODE, 16'hFFFF);
     expect_reg(REG_SWAP_PENDING, 16'h0000);
 
+    // Each lane's REJECTED_p flooded to 0xFFFE while the ring reads the
+    // counters, then read at 0xFFFE, at 0xFFFF and after later rejections,
+    // some of them in the lane's own swap window
+    for (int p = 0; p < 4; p++) begin
+      ring_auto      = 1;
+      ring_auto_kind = 1;
+      flood_rejected(p, int'(16'hFFFE - model.rejected[p]));
+      ring_auto = 0;
+      ring_idle();
+      wait_no_swaps();
+      check_model(model.rejected[p] == 16'hFFFE, $sformatf("flood stopped at REJECTED_%0d FFFE", p));
+      expect_reg(REG_REJECTED + 8'(p), 16'hFFFE);
+      for (int q = 0; q < 4; q++) begin
+        check_model(model.swaps[q] > 16'd8 && model.swaps[q] < 16'h0100, $sformatf("SWAPS_%0d in the flood", q));
+        expect_reg(REG_SWAPS + 8'(q), model.swaps[q]);
+      end
+      flood_rejected(p, 1);
+      dsp_wait(20);
+      expect_reg(REG_REJECTED + 8'(p), 16'hFFFF);
+      swap_lane(p, LEAD);
+      for (int i = 0; i < 60; i++)
+        send({4'(rand_range(1, 5)), 2'(p), 26'(rand32())});
+      flood_rejected(p, 200);
+      wait_no_swaps();
+      dsp_wait(20);
+      check_model(model.rejected[p] == 16'hFFFF, $sformatf("REJECTED_%0d held at FFFF", p));
+      expect_reg(REG_REJECTED + 8'(p), 16'hFFFF);
+      expect_reg(REG_SWAPS + 8'(p), model.swaps[p]);
+      expect_reg(REG_BAD_OPCODE, 16'hFFFF);
+    end
+
     // Longest lead is accepted, cleared only by a reset
     swap_lane(2, 32767);
     wait_sent();
@@ -1992,6 +2057,7 @@
     wait_dsp_live();
     dsp_wait(20);
     expect_reg(REG_SWAP_PENDING, 16'h0000);
+    expect_counters(16'h0000, 16'h0000, 16'h0000);
     dsp_wait(400);
   endtask
 
@@ -2111,6 +2177,22 @@
       ring_idle();
     end
 
+    // Every counter of the dsp domain made non-zero, then cleared by a reset
+    for (int p = 0; p < 4; p++) begin
+      send({4'(rand_range(6, 15)), 2'(p), 26'(rand32())});
+      send(fill_ignored(msg_pre_tap(p, 0, 10'(rand32()))));
+      swap_lane(p, LEAD + p);
+    end
+    wait_sent();
+    wait_no_swaps();
+    dsp_wait(20);
+    check_model(model.bad_opcode == 16'd4, "four unknown opcodes before the reset");
+    expect_counters(16'h0004, 16'h0001, 16'h0001);
+    dsp_reset_pulse(40.0);
+    wait_dsp_live();
+    dsp_wait(20);
+    expect_counters(16'h0000, 16'h0000, 16'h0000);
+
     // Long reset: every frame inside it is answered 0x02
     dsp_reset_assert();
     #(100.0);
@@ -2343,6 +2425,22 @@
     ring_write(REG_SCRATCH, 16'hFFFF, status);
     expect_reg(REG_SCRATCH, 16'hFFFF);
 
+    // ID after writes of A0's value and of ones, in close reads that may be
+    // busy, and passed by in frames for other nodes and in answered frames
+    ring_write(REG_ID, 16'h7448, status);
+    expect_reg(REG_ID, ID_VALUE);
+    ring_write(REG_ID, 16'hFFFF, status);
+    expect_reg(REG_ID, ID_VALUE);
+    for (int i = 0; i < 8; i++) begin
+      logic [15:0] tag;
+      tag = new_tag();
+      push_bytes(8'h00, REG_ID, 8'h00, 8'h00, 8'h00, rand_range(1, 4), tag);
+    end
+    ring_idle();
+    ring_frame(2'd0, 6'(1 + rand_below(63)), REG_ID, 16'h0000, 8'h00, status, value);
+    ring_frame(2'd0, 6'd0, REG_ID, 16'h0000, 8'(rand_range(1, 255)), status, value);
+    expect_reg(REG_ID, ID_VALUE);
+
     // Short and long runs
     for (int i = 1; i <= 12; i++)
       push_run(i);
