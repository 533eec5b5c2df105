diff -ruN a/tb/rfc_model.sv b/tb/rfc_model.sv
--- a/tb/rfc_model.sv
+++ b/tb/rfc_model.sv
@@ -22,6 +22,9 @@
   localparam int COEF_MAX = (1 << 22) - 1;
   localparam int CAPTURE_SAMPLES = 1024;
   localparam int CONTROL_ADDR = 4;
+  localparam int DC_SHIFT_ADDR = 1;
+  localparam int ADAPT_HOLD = 2;
+  localparam int DC_HOLD = 16;
   localparam int CANDIDATES = 80;
 
   localparam bit [7:0] TAKEN = 8'h01;
@@ -183,6 +186,7 @@
 
     // top registers
     int dc_shift;
+    int dc_hold;
     int gain[PAIRS];
     int step_init[PAIRS];
     int step_final[PAIRS];
@@ -210,20 +214,36 @@
     int mean[PAIRS];
     int condition_unsure_from[PAIRS];
     int condition_unsure_until[PAIRS];
+
+    // A DC_SHIFT write leaves a sample in its window sure when every mix of old
+    // and new shift and hold gives the same mean. A gain write never does.
+    bit condition_strict[PAIRS];
+    int condition_old_shift;
+    int condition_old_hold;
+
+    // Hold bits as the ring reads them (release 1.4): slots 0 to 3 are ADAPT_HOLD of
+    // each pair, slot 4 is DC_HOLD. Kind 0 counts ADAPT_HOLD, kind 1 DC_HOLD.
+    int hold_seen_value[PAIRS + 1];
+    int hold_seen_edge[PAIRS + 1];
+    int hold_reads[2];
+    longint hold_cycles[2][2];
+    int hold_rises[2];
+    int hold_falls[2];
     int unsigned replaced_value[int];
     int replaced_until[int];
 
-    // CONTROL (release 1.1): bit 0 ERROR_INVERT. A write that changes it makes the
-    // errors of its completion window unsure, unless an edge-of-effect window
-    // (below) follows that write.
+    // CONTROL: bit 0 ERROR_INVERT (release 1.1), bit 1 ADAPT_HOLD (release 1.4). A
+    // write that changes either makes the errors of its completion window unsure,
+    // unless an edge-of-effect window (below) follows that write.
     int error_invert[PAIRS];
+    int adapt_hold[PAIRS];
     int control_unsure_from[PAIRS];
     int control_unsure_until[PAIRS];
     int last_moving_error[PAIRS];
 
     // Edge of effect of one announced CONTROL write. Candidate K says that the
     // errors that the top captures at edges win_first + K and later use the new
-    // polarity, and the earlier ones the old. Each candidate keeps its own
+    // bits, and the earlier ones the old. Each candidate keeps its own
     // coefficients, and the corrected samples at the pins rule candidates out.
     // A write that flips an error's polarity twice, takes a mix, or drops an
     // error leaves no candidate.
@@ -376,6 +396,17 @@
       out_frame = null;
       out_position = 8;
       exact_slots = 0;
+      for (int slot = 0; slot <= PAIRS; slot++) begin
+        hold_seen_value[slot] = 0;
+        hold_seen_edge[slot] = -1;
+      end
+      for (int kind = 0; kind < 2; kind++) begin
+        hold_reads[kind] = 0;
+        hold_cycles[kind][0] = 0;
+        hold_cycles[kind][1] = 0;
+        hold_rises[kind] = 0;
+        hold_falls[kind] = 0;
+      end
       exact_steps = 0;
       for (int p = 0; p < PAIRS; p++) begin
         dr16_falls[p] = 0;
@@ -526,6 +557,9 @@
     // reset core registers
     function void reset_core();
       dc_shift = 6;
+      dc_hold = 0;
+      condition_old_shift = 6;
+      condition_old_hold = 0;
       for (int p = 0; p < PAIRS; p++) begin
         gain[p] = 16;
         step_init[p] = 0;
@@ -548,6 +582,7 @@
         delay_unsure_from[p] = NEVER;
         delay_unsure_until[p] = -1;
         error_invert[p] = 0;
+        adapt_hold[p] = 0;
         control_unsure_from[p] = NEVER;
         control_unsure_until[p] = -1;
         last_moving_error[p] = -1;
@@ -559,6 +594,7 @@
         mean[p] = 0;
         condition_unsure_from[p] = NEVER;
         condition_unsure_until[p] = -1;
+        condition_strict[p] = 0;
         for (int i = 0; i < COEFS; i++) begin
           coef[p][i] = 0;
           coef_moves[p][i] = 0;
@@ -589,11 +625,59 @@
         return 0;
       dc = cm - (mean[r] >>> 12);
       scaled = (dc * gain[r] + 8) >>> 4;
-      if (update)
+      if (update && !dc_hold)
         mean[r] = mean[r] + (((cm <<< 12) - mean[r]) >>> dc_shift);
       return saturate(scaled, 127);
     endfunction
 
+    // check that a sample moves the mean alike under old and new settings
+    function bit mean_settled(int r, int cm);
+      int shifts[2] = '{condition_old_shift, dc_shift};
+      int holds[2] = '{condition_old_hold, dc_hold};
+      int first = -1;
+      for (int i = 0; i < 2; i++)
+        for (int j = 0; j < 2; j++) begin
+          int next = mean[r];
+          if (holds[j] == 0)
+            next = mean[r] + (((cm <<< 12) - mean[r]) >>> shifts[i]);
+          if (first == -1)
+            first = next;
+          else if (next != first)
+            return 0;
+        end
+      return 1;
+    endfunction
+
+    // a mean that a sample of this level leaves where it is
+    function bit mean_still(int r, int cm);
+      return (((cm <<< 12) - mean[r]) >>> dc_shift) == 0;
+    endfunction
+
+    // count the hold bits that a read returns
+    function void note_hold(int slot, int value);
+      int kind = (slot == PAIRS) ? 1 : 0;
+      hold_reads[kind]++;
+      if (hold_seen_edge[slot] >= 0) begin
+        if (value == hold_seen_value[slot])
+          hold_cycles[kind][value] += edge_now - hold_seen_edge[slot];
+        else if (value == 1)
+          hold_rises[kind]++;
+        else
+          hold_falls[kind]++;
+      end
+      hold_seen_value[slot] = value;
+      hold_seen_edge[slot] = edge_now;
+    endfunction
+
+    function void observe_read(rfc_access a, logic [31:0] data);
+      if ($isunknown(data))
+        return;
+      if (a.node == 0 && a.addr == DC_SHIFT_ADDR)
+        note_hold(PAIRS, (data & DC_HOLD) != 0);
+      else if (a.node != 0 && a.addr == CONTROL_ADDR)
+        note_hold(a.node - 1, (data & ADAPT_HOLD) != 0);
+    endfunction
+
     // peek at the next reference
     function int peek_reference(int r, int cm, bit valid);
       if (!sample_open(edge_now + 1) || core_in_reset(edge_now + 1))
@@ -629,6 +713,10 @@
       return 1;
     endfunction
 
+    function int control_bits(int p);
+      return error_invert[p] | (adapt_hold[p] << 1);
+    endfunction
+
     function bit coef_unsure(int p, int i, int c);
       return c >= coef_unsure_from[p][i] && c <= coef_unsure_until[p][i];
     endfunction
@@ -668,7 +756,8 @@
       // condition common-mode samples
       for (int r = 0; r < PAIRS; r++) begin
         bit valid = cm_valid[r] && sample_open(c);
-        if (valid && c >= condition_unsure_from[r] && c <= condition_unsure_until[r])
+        if (valid && c >= condition_unsure_from[r] && c <= condition_unsure_until[r] &&
+            (condition_strict[r] || !mean_settled(r, cm[r])))
           guard($sformatf("common-mode sample %0d valid at edge %0d while its gain or DC_SHIFT may change", r, c));
         x_history[slot][r] = byte'(reference_of(r, cm[r], valid, 1));
       end
@@ -731,7 +820,7 @@
         return;
       if (dr16_armed[p])
         dr16_errors[p]++;
-      hold = in_refill(p, n + 1);
+      hold = in_refill(p, n + 1) || adapt_hold[p] != 0;
       t = n - 11 - delay[p];
       w = pointer[p];
       sign = sign_of(e_history[slot][p]);
@@ -778,7 +867,7 @@
         end
       end
       if (win_active[p])
-        adapt_candidates(p, n, t, w, hold, step_early, sign_of(e_history[slot][p]));
+        adapt_candidates(p, n, t, w, in_refill(p, n + 1), step_early, sign_of(e_history[slot][p]));
       pointer[p] = (w + 1) % WORDS;
     endfunction
 
@@ -787,12 +876,13 @@
     function void adapt_candidates(int p, int n, int t, int w, bit hold, int step, int sign);
       for (int K = 0; K < win_slots[p]; K++)
         if (win_alive[p][K]) begin
-          int polarity = (K < win_count[p] && n >= win_first[p] + K) ? win_new[p] : win_old[p];
+          int bits = (K < win_count[p] && n >= win_first[p] + K) ? win_new[p] : win_old[p];
+          int polarity = bits & 1;
           for (int h = 0; h < 2; h++) begin
             int i = 2 * w + h;
             int x = x_history[(t - (i % TAPS)) & MASK][i / TAPS];
             int increment = 0;
-            if (!hold && step != 0)
+            if (!hold && (bits & 2) == 0 && step != 0)
               increment = sign * (x <<< (step - 1));
             if (polarity != 0)
               increment = -increment;
@@ -841,8 +931,8 @@
                         win_first[p]));
       if (core_in_reset(edge_now))
         guard($sformatf("pair %0d: CONTROL window announced in a core reset", p));
-      win_old[p] = error_invert[p];
-      win_new[p] = value & 1;
+      win_old[p] = control_bits(p);
+      win_new[p] = value & 3;
       for (int K = 0; K < win_slots[p]; K++) begin
         win_alive[p][K] = 1;
         for (int i = 0; i < COEFS; i++)
@@ -894,7 +984,8 @@
           if (win_low[p] != NEVER)
             guard($sformatf("pair %0d: the corrected samples did not tell a switch of polarity from none", p));
           win_stayed[p] = 1;
-          error_invert[p] = win_old[p];
+          error_invert[p] = win_old[p] & 1;
+          adapt_hold[p] = (win_old[p] >> 1) & 1;
         end
         follow_candidate(p);
         win_active[p] = 0;
@@ -1147,7 +1238,7 @@
         if (addr == 0)
           return TOP_ID;
         if (addr == 1)
-          return dc_shift;
+          return dc_shift | (dc_hold << 4);
         if (addr >= 'h10 && addr < 'h14)
           return gain[addr - 'h10];
         if (addr >= 'h20 && addr < 'h30) begin
@@ -1169,7 +1260,7 @@
         if (addr == 3)
           return TAPS;
         if (addr == CONTROL_ADDR)
-          return error_invert[p];
+          return control_bits(p);
         if (addr >= 'h100 && addr < 'h100 + COEFS)
           return coef[p][addr - 'h100];
         return 0;
@@ -1227,8 +1318,13 @@
       replaced_until[key] = a.last_edge > c ? a.last_edge : c;
       if (a.node == 0) begin
         if (a.addr == 1) begin
+          condition_old_shift = dc_shift;
+          condition_old_hold = dc_hold;
           dc_shift = d & 15;
+          dc_hold = (d >> 4) & 1;
           for (int r = 0; r < PAIRS; r++) begin
+            if (c > condition_unsure_until[r])
+              condition_strict[r] = 0;
             condition_unsure_from[r] = a.early_edge - 6;
             condition_unsure_until[r] = replaced_until[key] + 2;
           end
@@ -1238,6 +1334,7 @@
         end else if (a.addr >= 'h10 && a.addr < 'h14) begin
           int r = a.addr - 'h10;
           gain[r] = d & 255;
+          condition_strict[r] = 1;
           condition_unsure_from[r] = a.early_edge - 6;
           condition_unsure_until[r] = replaced_until[key] + 2;
         end else if (a.addr >= 'h20 && a.addr < 'h30) begin
@@ -1256,15 +1353,16 @@
           delay_unsure_from[p] = a.early_edge;
           delay_unsure_until[p] = replaced_until[key] + MAX_DELAY + 16;
         end else if (a.addr == CONTROL_ADDR) begin
-          int value = d & 1;
-          if (value != error_invert[p] && !win_active[p]) begin
+          int value = d & 3;
+          if (value != control_bits(p) && !win_active[p]) begin
             control_unsure_from[p] = a.early_edge;
             control_unsure_until[p] = replaced_until[key] + 2;
             if (last_moving_error[p] >= a.early_edge)
               guard($sformatf("pair %0d error at edge %0d adapted in the window of a CONTROL write", p,
                               last_moving_error[p]));
           end
-          error_invert[p] = value;
+          error_invert[p] = value & 1;
+          adapt_hold[p] = (value >> 1) & 1;
         end else if (a.addr >= 'h100 && a.addr < 'h100 + COEFS) begin
           int i = a.addr - 'h100;
           coef_copy_before[p][i] = coef[p][i] >>> 11;
@@ -1742,6 +1840,7 @@
         if (!a.write && choice.outcome == DONE) begin
           if (a.node == 0 && a.addr >= 'h1000 && a.addr < 'h1000 + CAPTURE_SAMPLES)
             capture_observe(a, data);
+          observe_read(a, data);
           resolve_orphans(a, data);
         end
       end
diff -ruN a/tb/rfc_tb.sv b/tb/rfc_tb.sv
--- a/tb/rfc_tb.sv
+++ b/tb/rfc_tb.sv
@@ -1447,7 +1447,7 @@
       int unsigned addrs[$] = '{1, 'h10, 'h24, 'h25, 'h26, 'h2c, 1, 1, 1, 'h113, 0, 0, 2, 3};
       int unsigned written[$] = '{32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff,
                                   32'h5a5a_a5a5, 200, 32'h0000_0181, 32'h0000_0105, 32'hffff_ffff, 0, 0, 0, 0};
-      int unsigned expected[$] = '{15, 255, 15, 15, 32'hffff, 5, 128, 128, 5, 32'hffff_ffff, TOP_ID, PAIR_ID, 3, TAPS};
+      int unsigned expected[$] = '{31, 255, 15, 15, 32'hffff, 5, 128, 128, 5, 32'hffff_ffff, TOP_ID, PAIR_ID, 3, TAPS};
       rfc_frame last;
       foreach (nodes[i])
         last = post(nodes[i], 1, addrs[i], written[i]);
@@ -1459,7 +1459,7 @@
       int nodes[$] = '{0, 0, 0, 1, 2};
       int unsigned addrs[$] = '{1, 'h10, 'h26, 'h113, 1};
       int unsigned written[$] = '{32'h0000_0a5a, 32'h0000_a5a5, 32'h5a5a_a5a5, 32'h5a5a_5a5a, 32'h0000_0042};
-      int unsigned expected[$] = '{10, 'ha5, 'ha5a5, 32'hffda_5a5a, 'h42};
+      int unsigned expected[$] = '{'h1a, 'ha5, 'ha5a5, 32'hffda_5a5a, 'h42};
       rfc_frame last;
       foreach (nodes[i])
         last = post(nodes[i], 1, addrs[i], written[i]);
@@ -1485,7 +1485,7 @@
     begin
       int nodes[$] = '{0, 1, 1};
       int unsigned addrs[$] = '{1, 1, 'h100};
-      int unsigned expected[$] = '{10, 128, 0};
+      int unsigned expected[$] = '{'h1a, 128, 0};
       expect_list(nodes, addrs, expected, "register after unlisted writes");
     end
 
@@ -1500,7 +1500,7 @@
     begin
       int nodes[$] = '{0, 1, 2, 3, 4};
       int unsigned addrs[$] = '{1, 1, 1, 1, 1};
-      int unsigned expected[$] = '{10, 128, 'h42, 5, 100};
+      int unsigned expected[$] = '{'h1a, 128, 'h42, 5, 100};
       expect_list(nodes, addrs, expected, "register after frames that reached no node");
     end
 
@@ -2845,8 +2845,8 @@
     end
     if (model.win_failed[p])
       return;
-    $display("tb: pair %0d, ERROR_INVERT %0d to %0d: first error with the new polarity captured at edge %0d%s (completion window %0d to %0d, request sampled at %0d, so W = request + %0d; %0d valid errors in the window)",
-             p, 1 - (value & 1), value & 1, model.win_low[p],
+    $display("tb: pair %0d, CONTROL %0d to %0d: first error with the new setting captured at edge %0d%s (completion window %0d to %0d, request sampled at %0d, so W = request + %0d; %0d valid errors in the window)",
+             p, model.win_old[p], model.win_new[p], model.win_low[p],
              (model.win_high[p] != model.win_low[p]) ? $sformatf(" to %0d", model.win_high[p]) : "",
              model.win_early[p], model.win_last[p], request, model.win_low[p] - request, errors_in_window);
     if (errors_in_window < model.win_last[p] - model.win_early[p])
@@ -3071,7 +3071,7 @@
     interference_mix();
     set_delays(delays);
 
-    // reset value, bit 0 alone
+    // reset value, bits 1 and 0 alone
     phase("phase CONTROL reset value and width");
     expect_control(zeros, "CONTROL after the first core reset");
     begin
@@ -3084,14 +3084,15 @@
     expect_control(ones, "CONTROL written 1");
     begin
       int unsigned all[PAIRS] = '{32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff};
+      int unsigned both[PAIRS] = '{3, 3, 3, 3};
       write_control(all);
-      expect_control(ones, "CONTROL written ffffffff");
+      expect_control(both, "CONTROL written ffffffff");
     end
     begin
       int unsigned mixed[PAIRS] = '{32'hffff_fffe, 32'h8000_0000, 32'h0000_0003, 32'h5555_5555};
-      int unsigned bit0[PAIRS] = '{0, 0, 1, 1};
+      int unsigned low_bits[PAIRS] = '{2, 0, 3, 1};
       write_control(mixed);
-      expect_control(bit0, "CONTROL written fffffffe, 80000000, 3, 55555555");
+      expect_control(low_bits, "CONTROL written fffffffe, 80000000, 3, 55555555");
     end
     write_control(zeros);
     expect_control(zeros, "CONTROL written 0");
@@ -3568,6 +3569,495 @@
       $error("closed loop: %0d convergence checks failed", misses);
   endtask
 
+  // Hold bits of release 1.4. A run that sets hold_cover_mask must see each of
+  // its bits at 0 and at 1 over the ring, and both transitions.
+  int hold_cover_mask = 0;
+  bit error_counting = 0;
+  int nonzero_errors [PAIRS];
+
+  function automatic void hold_coverage_report();
+    string names[2] = '{"ADAPT_HOLD", "DC_HOLD"};
+    for (int kind = 0; kind < 2; kind++) begin
+      $display("tb: coverage %s: %0d reads, %0d cycles at 0, %0d cycles at 1, %0d rises, %0d falls", names[kind],
+               model.hold_reads[kind], model.hold_cycles[kind][0], model.hold_cycles[kind][1], model.hold_rises[kind],
+               model.hold_falls[kind]);
+      if (((hold_cover_mask >> kind) & 1) != 0 &&
+          (model.hold_cycles[kind][0] == 0 || model.hold_cycles[kind][1] == 0 || model.hold_rises[kind] == 0 ||
+           model.hold_falls[kind] == 0))
+        fail($sformatf("coverage: %s was not read at both values and through both transitions", names[kind]));
+    end
+  endfunction
+
+  // Write CONTROL of every pair with no valid error in its completion window,
+  // then let the errors run again.
+  task automatic quiet_control(int unsigned values[PAIRS]);
+    bit was_on[PAIRS];
+    for (int p = 0; p < PAIRS; p++) begin
+      was_on[p] = error_on[p];
+      error_on[p] = 0;
+    end
+    wait_cycles(10);
+    write_control(values);
+    wait_ring(6);
+    for (int p = 0; p < PAIRS; p++)
+      error_on[p] = was_on[p];
+  endtask
+
+  // write DC_SHIFT with every common-mode input invalid around the write
+  task automatic quiet_dc_shift(int unsigned value);
+    blank_references(15, 20);
+    ring_write(0, DC_SHIFT_ADDR, value);
+    restore_references(15, 100);
+  endtask
+
+  // Capture the references and compare four entries with the levels given,
+  // within a tolerance. The model checks the same reads exactly.
+  task automatic check_capture(int expected[PAIRS], int tolerance, string label);
+    int nodes[$] = '{0, 0, 0, 0};
+    int unsigned addrs[$] = '{'h1000, 'h1000 + 341, 'h1000 + 682, 'h1000 + 1023};
+    int unsigned values[$];
+    bit [7:0] statuses[$];
+    ring_write(0, 2, 1);
+    wait_cycles(CAPTURE_SAMPLES + 60);
+    read_list(nodes, addrs, values, statuses);
+    foreach (values[i])
+      for (int r = 0; r < PAIRS; r++) begin
+        int seen = int'($signed(values[i][8 * r +: 8]));
+        if (statuses[i] !== (TAKEN | DONE) || seen - expected[r] > tolerance || expected[r] - seen > tolerance)
+          fail($sformatf("%s: capture entry %0d holds %0d for reference %0d (status %02h), expected %0d within %0d",
+                         label, addrs[i] - 'h1000, seen, r, statuses[i], expected[r], tolerance));
+      end
+    $display("tb: %s: capture entry 1023 reads %08h", label, values[3]);
+  endtask
+
+  // A ring reset in mid-traffic with an access whose byte 0 is sampled at Q3,
+  // then a status frame
+  task automatic ring_reset_access(int node, int command, int unsigned addr, int unsigned data,
+                                   output rfc_frame first_frame, output rfc_frame reply);
+    int q1;
+    longint at_ps;
+    wait_queue_empty();
+    wait_ring(20);
+    at_ps = ring_fall_ps(ring_cycle) + 300;
+    wait_ps(300);
+    assert_ring_reset(at_ps);
+    q1 = ring_cycle + 4;
+    first_frame = post(node, command, addr, data, q1 + 2);
+    reply = post(node, 0, 0, 0);
+    release_ring_reset(q1);
+    wait_frame(reply);
+    $display("tb: ring reset, Q1 = %0d; %s of address %04h of node %0d with byte 0 at Q3: status %02h, then %02h data %08h",
+             q1, (command == 1) ? "write" : "read", addr, node, first_frame.status(), reply.status(), reply.data());
+    if (first_frame.status() !== TAKEN)
+      fail($sformatf("first frame after a ring reset returned status %02h, expected %02h", first_frame.status(), TAKEN));
+  endtask
+
+  function automatic int pair_moves(int p);
+    int total = 0;
+    for (int i = 0; i < COEFS; i++)
+      total += model.coef_moves[p][i];
+    return total;
+  endfunction
+
+  // The closed loop of converge with ADAPT_HOLD set once the loop has settled,
+  // a coefficient of each pair written while held, and the hold cleared again.
+  task automatic run_adapt_hold();
+    int delays[PAIRS] = '{0, 23, 64, 128};
+    real gains[PAIRS][PAIRS] = '{'{0.20, -0.10, 0.08, -0.12}, '{-0.15, 0.18, -0.05, 0.10},
+                                 '{0.09, -0.19, 0.14, 0.06}, '{-0.11, 0.04, -0.16, 0.21}};
+    int unsigned held[PAIRS] = '{ADAPT_HOLD, ADAPT_HOLD, ADAPT_HOLD, ADAPT_HOLD};
+    int unsigned zeros[PAIRS] = '{0, 0, 0, 0};
+    int unsigned none[$];
+    int unsigned first[$];
+    int unsigned second[$];
+    int unsigned written[$];
+    int pairs[$];
+    int indexes[$];
+    int unsigned values[$];
+    real square[PAIRS];
+    int peak[PAIRS];
+    int moves[PAIRS];
+    int elapsed;
+    int settled;
+    int fewest;
+    bit over;
+    hold_cover_mask |= 1;
+
+    // couple every reference into every pair, as converge does
+    phase("phase setup");
+    data_pam = 4;
+    noise_level = 2;
+    for (int r = 0; r < PAIRS; r++)
+      cm_level[r] = 100;
+    for (int p = 0; p < PAIRS; p++) begin
+      for (int r = 0; r < PAIRS; r++)
+        mix[p][r][(p + r) % 4] = gains[p][r];
+      error_mode[p] = ERROR_EQUALIZER;
+    end
+    set_delays(delays);
+    for (int p = 0; p < PAIRS; p++) begin
+      void'(post(0, 1, 'h20 + 4 * p, 7));
+      void'(post(0, 1, 'h21 + 4 * p, 4));
+      void'(post(0, 1, 'h22 + 4 * p, 999));
+    end
+    wait_queue_empty();
+    expect_control(zeros, "CONTROL before the closed loop");
+    for (int p = 0; p < PAIRS; p++)
+      error_on[p] = 1;
+    begin
+      rfc_frame last;
+      for (int p = 0; p < PAIRS; p++)
+        last = post(0, 1, 'h23 + 4 * p, 1);
+      wait_frame(last);
+    end
+
+    // let the loop settle: three windows in a row under the bound
+    phase("phase adaptation");
+    settled = -1;
+    elapsed = 0;
+    while (elapsed < LOOP_SETTLE && (settled < 0 || elapsed - settled < 2 * LOOP_WINDOW)) begin
+      loop_window(square, peak);
+      elapsed += LOOP_WINDOW;
+      over = 0;
+      for (int p = 0; p < PAIRS; p++)
+        if (square[p] > LOOP_BOUND)
+          over = 1;
+      if (over)
+        settled = -1;
+      else if (settled < 0)
+        settled = elapsed;
+    end
+    $display("tb: loop under the bound from %0d samples, mean square %0.0f %0.0f %0.0f %0.0f", settled, square[0],
+             square[1], square[2], square[3]);
+    if (settled < 0 || elapsed - settled < 2 * LOOP_WINDOW)
+      fail($sformatf("adapt_hold: the closed loop did not settle within %0d samples", LOOP_SETTLE));
+
+    // hold every coefficient while the errors go on
+    phase("phase ADAPT_HOLD set");
+    quiet_control(held);
+    expect_control(held, "CONTROL with ADAPT_HOLD set");
+    for (int p = 0; p < PAIRS; p++) begin
+      moves[p] = pair_moves(p);
+      nonzero_errors[p] = 0;
+    end
+    error_counting = 1;
+    coef_snapshot("held coefficients, first read", none, first);
+    wait_cycles(20 * WORDS);
+
+    // A write while held replaces the coupling copy of reference 0 and stays.
+    // Coefficient p of pair p is among the six that the first read took.
+    phase("phase coefficient write while held");
+    written = first;
+    for (int p = 0; p < PAIRS; p++) begin
+      int value = model.coef_of(p, p) + ((p % 2 == 0) ? 16 : -16) * 2048;
+      pairs.push_back(p);
+      indexes.push_back(p);
+      values.push_back(32'(value) & 32'h007f_ffff);
+      written[p] = 32'(value);
+    end
+    quiet_coef_writes(pairs, indexes, values);
+    wait_cycles(20 * WORDS);
+
+    // read every coefficient; those of the first read must be unchanged but for the writes
+    coef_snapshot("held coefficients after the writes", none, second, 1);
+    begin
+      int k = 0;
+      for (int i = 0; i < COEFS; i++)
+        for (int p = 0; p < PAIRS; p++)
+          if (i % PAIRS == p) begin
+            if (second[i * PAIRS + p] !== written[k])
+              fail($sformatf("coefficient %0d of u_pair%0d read %08h while held, %08h before", i, p,
+                             second[i * PAIRS + p], written[k]));
+            k++;
+          end
+    end
+    loop_window(square, peak);
+    error_counting = 0;
+    fewest = nonzero_errors[0];
+    for (int p = 0; p < PAIRS; p++) begin
+      if (nonzero_errors[p] < fewest)
+        fewest = nonzero_errors[p];
+      if (pair_moves(p) != moves[p])
+        model.guard($sformatf("pair %0d: the model moved a coefficient while ADAPT_HOLD was set", p));
+    end
+    $display("tb: held for %0d or more valid nonzero errors a pair (%0d update rounds); residual mean square %0.0f %0.0f %0.0f %0.0f",
+             fewest, fewest / WORDS, square[0], square[1], square[2], square[3]);
+    expect_control(held, "CONTROL at the end of the hold");
+    if (fewest < 20 * WORDS)
+      model.guard($sformatf("only %0d valid nonzero errors while ADAPT_HOLD was set", fewest));
+
+    // clear the hold and let the loop take back the written copies
+    phase("phase ADAPT_HOLD cleared");
+    quiet_control(zeros);
+    expect_control(zeros, "CONTROL with ADAPT_HOLD cleared");
+    settled = -1;
+    elapsed = 0;
+    while (elapsed < 4 * LOOP_WINDOW) begin
+      loop_window(square, peak);
+      elapsed += LOOP_WINDOW;
+      over = 0;
+      for (int p = 0; p < PAIRS; p++)
+        if (square[p] > LOOP_BOUND)
+          over = 1;
+      if (over)
+        settled = -1;
+      else if (settled < 0)
+        settled = elapsed;
+      $display("tb: residual %0d samples after the hold, mean square %0.0f %0.0f %0.0f %0.0f, peak %0d %0d %0d %0d",
+               elapsed, square[0], square[1], square[2], square[3], peak[0], peak[1], peak[2], peak[3]);
+    end
+    if (settled < 0)
+      fail($sformatf("adapt_hold: residual mean square over %0d after the hold was cleared", LOOP_BOUND));
+    for (int p = 0; p < PAIRS; p++) begin
+      $display("tb: pair %0d coupling copy %0d: written %0d, now %0d, coupling %0d", p, p, int'(written[p]) >>> 11,
+               model.coef_of(p, p) >>> 11, int'(512.0 * gains[p][0]));
+      if (pair_moves(p) == moves[p])
+        fail($sformatf("pair %0d: no coefficient moved after ADAPT_HOLD was cleared", p));
+    end
+    expect_control(zeros, "CONTROL after the loop");
+
+    // stop the errors, so that the coefficients stand still while they are read
+    for (int p = 0; p < PAIRS; p++)
+      error_on[p] = 0;
+    wait_cycles(20);
+    coef_snapshot("coefficients after the hold", none, first);
+  endtask
+
+  // DC_HOLD set under a constant common-mode offset, the offset stepped while
+  // held, then the hold cleared
+  task automatic run_dc_hold();
+    int levels[PAIRS] = '{40, -30, 70, -90};
+    int steps[PAIRS] = '{25, -20, 30, 20};
+    int expected[PAIRS];
+    int held[PAIRS];
+    int pairs[$];
+    int indexes[$];
+    int unsigned values[$];
+    hold_cover_mask |= 2;
+
+    // every reference reaches every pair's corrected sample at lag 0
+    phase("phase setup");
+    for (int r = 0; r < PAIRS; r++) begin
+      cm_mode[r] = CM_CONSTANT;
+      cm_level[r] = levels[r];
+    end
+    for (int p = 0; p < PAIRS; p++)
+      for (int r = 0; r < PAIRS; r++) begin
+        pairs.push_back(p);
+        indexes.push_back(r * TAPS);
+        values.push_back(128 * 2048);
+      end
+    quiet_coef_writes(pairs, indexes, values);
+    expect_read(0, DC_SHIFT_ADDR, 6, "DC_SHIFT after the core reset");
+    quiet_dc_shift(3);
+    wait_cycles(400);
+
+    // set the hold while the means stand still on the offsets
+    phase("phase DC_HOLD set under a constant offset");
+    for (int r = 0; r < PAIRS; r++)
+      if (!model.mean_still(r, cm_level[r]))
+        model.guard($sformatf("the mean of reference %0d has not settled on its offset", r));
+    ring_write(0, DC_SHIFT_ADDR, DC_HOLD | 3);
+    expect_read(0, DC_SHIFT_ADDR, DC_HOLD | 3, "DC_SHIFT with DC_HOLD set");
+    for (int r = 0; r < PAIRS; r++)
+      held[r] = model.mean[r];
+
+    // step the offsets; each reference keeps the step, with the held mean removed
+    phase("phase offset step while held");
+    for (int r = 0; r < PAIRS; r++) begin
+      cm_level[r] = levels[r] + steps[r];
+      expected[r] = saturate(cm_level[r] - (held[r] >>> 12), 127);
+    end
+    wait_cycles(300);
+    check_capture(expected, 0, "offset step while DC_HOLD is set");
+
+    // random samples while held
+    phase("phase random common mode while held");
+    for (int r = 0; r < PAIRS; r++) begin
+      cm_mode[r] = CM_RANDOM;
+      cm_level[r] = 100;
+    end
+    wait_cycles(300);
+    for (int r = 0; r < PAIRS; r++) begin
+      cm_mode[r] = CM_CONSTANT;
+      cm_level[r] = levels[r] + steps[r];
+      if (model.mean[r] != held[r])
+        fail($sformatf("the model's mean of reference %0d moved while DC_HOLD was set", r));
+    end
+    wait_cycles(20);
+    expect_read(0, DC_SHIFT_ADDR, DC_HOLD | 3, "DC_SHIFT after random samples");
+
+    // clear the hold; the means track the step out
+    phase("phase DC_HOLD cleared");
+    quiet_dc_shift(3);
+    expect_read(0, DC_SHIFT_ADDR, 3, "DC_SHIFT with DC_HOLD cleared");
+    wait_cycles(300);
+    for (int r = 0; r < PAIRS; r++)
+      expected[r] = 0;
+    check_capture(expected, 1, "offset tracked out after DC_HOLD was cleared");
+    expect_read(0, DC_SHIFT_ADDR, 3, "DC_SHIFT at the end");
+  endtask
+
+  // Both hold bits against a reset of each clock domain alone, and the first
+  // access that each reset allows
+  task automatic run_hold_resets();
+    int steps[PAIRS] = '{9, 9, 9, 9};
+    int frozen[PAIRS] = '{0, 0, 0, 0};
+    int delays[PAIRS] = '{20, 20, 20, 20};
+    int unsigned zeros[PAIRS] = '{0, 0, 0, 0};
+    int unsigned held[PAIRS] = '{ADAPT_HOLD, ADAPT_HOLD | 1, ADAPT_HOLD, ADAPT_HOLD | 1};
+    int unsigned first_held[PAIRS] = '{ADAPT_HOLD, 0, 0, 0};
+    int unsigned none[$];
+    int unsigned first[$];
+    int unsigned second[$];
+    int moves[PAIRS];
+    rfc_frame status_frame;
+    rfc_frame first_frame;
+    rfc_frame reply;
+    hold_cover_mask = 3;
+
+    phase("phase setup");
+    interference_mix();
+    set_delays(delays);
+    expect_control(zeros, "CONTROL after the first core reset");
+    expect_read(0, DC_SHIFT_ADDR, 6, "DC_SHIFT after the first core reset");
+    for (int p = 0; p < PAIRS; p++) begin
+      error_mode[p] = ERROR_RANDOM;
+      error_on[p] = 1;
+    end
+    steps_job(steps);
+    wait_cycles(300);
+
+    // ADAPT_HOLD set and cleared under valid errors: the model follows every edge
+    // of effect in the completion window, and the corrected samples keep one
+    phase("phase ADAPT_HOLD edge of effect");
+    for (int round = 0; round < 2; round++) begin
+      for (int p = 0; p < PAIRS; p++) begin
+        control_edge_of_effect(p, (round == 0) ? ADAPT_HOLD : 0);
+        moves[p] = pair_moves(p);
+      end
+      if (round == 0) begin
+        coef_snapshot("ADAPT_HOLD set under valid errors", none, first);
+        wait_cycles(20 * WORDS);
+        coef_snapshot("ADAPT_HOLD set, 20 update rounds later", first, second);
+      end
+    end
+    wait_cycles(100);
+    for (int p = 0; p < PAIRS; p++)
+      if (pair_moves(p) == moves[p])
+        fail($sformatf("pair %0d: no coefficient moved after ADAPT_HOLD was cleared under valid errors", p));
+
+    // a write of ADAPT_HOLD that meets the sweep is lost
+    phase("phase ADAPT_HOLD written at K2");
+    core_reset_access(3, 1, CONTROL_ADDR, ADAPT_HOLD, 0, status_frame);
+    if (status_frame.status() !== (TAKEN | LOST))
+      fail($sformatf("write of ADAPT_HOLD starting at ring edge K2 returned status %02h, expected %02h",
+                     status_frame.status(), TAKEN | LOST));
+    expect_control(zeros, "CONTROL written at K2");
+
+    // core reset alone with both holds set, CONTROL read at K3
+    phase("phase core reset with both holds set");
+    steps_job(steps);
+    quiet_control(held);
+    quiet_dc_shift(DC_HOLD | 6);
+    expect_control(held, "CONTROL with ADAPT_HOLD set before a core reset");
+    wait_cycles(200);
+    core_reset_access(2, 2, CONTROL_ADDR, 0, 1, status_frame);
+    if (status_frame.status() !== (TAKEN | DONE) || status_frame.data() !== 0)
+      fail($sformatf("read of CONTROL at ring edge K3 with ADAPT_HOLD set before the reset returned status %02h data %08h, expected %02h data 0",
+                     status_frame.status(), status_frame.data(), TAKEN | DONE));
+    expect_control(zeros, "CONTROL after a core reset");
+    expect_read(0, DC_SHIFT_ADDR, 6, "DC_SHIFT after a core reset");
+
+    // the coefficients adapt again after the refill hold
+    steps_job(steps);
+    for (int p = 0; p < PAIRS; p++)
+      moves[p] = pair_moves(p);
+    wait_cycles(300);
+    for (int p = 0; p < PAIRS; p++)
+      if (pair_moves(p) == moves[p])
+        fail($sformatf("pair %0d: no coefficient moved after a core reset with ADAPT_HOLD set", p));
+
+    // core reset alone with DC_HOLD set, DC_SHIFT read at K3
+    phase("phase core reset with DC_HOLD set");
+    quiet_dc_shift(DC_HOLD | 6);
+    expect_read(0, DC_SHIFT_ADDR, DC_HOLD | 6, "DC_SHIFT with DC_HOLD set before a core reset");
+    wait_cycles(200);
+    core_reset_access(0, 2, DC_SHIFT_ADDR, 0, 1, status_frame);
+    if (status_frame.status() !== (TAKEN | DONE) || status_frame.data() !== 6)
+      fail($sformatf("read of DC_SHIFT at ring edge K3 with DC_HOLD set before the reset returned status %02h data %08h, expected %02h data 6",
+                     status_frame.status(), status_frame.data(), TAKEN | DONE));
+
+    // writes of both holds at K3, the first accesses served
+    phase("phase holds written at K3");
+    core_reset_access(1, 1, CONTROL_ADDR, ADAPT_HOLD, 1, status_frame);
+    if (status_frame.status() !== (TAKEN | DONE))
+      fail($sformatf("write of ADAPT_HOLD starting at ring edge K3 returned status %02h, expected %02h",
+                     status_frame.status(), TAKEN | DONE));
+    expect_control(first_held, "CONTROL written at K3");
+    steps_job(steps);
+    for (int p = 0; p < PAIRS; p++)
+      moves[p] = pair_moves(p);
+    wait_cycles(300);
+    for (int p = 0; p < PAIRS; p++)
+      if ((pair_moves(p) == moves[p]) != (p == 0))
+        fail($sformatf("pair %0d: coefficients %s after ADAPT_HOLD was written to %0d at K3", p,
+                       (p == 0) ? "moved" : "stood still", first_held[p] >> 1));
+
+    // the write of DC_HOLD at K3 needs the common-mode inputs quiet
+    blank_references(15, 20);
+    core_reset_access(0, 1, DC_SHIFT_ADDR, DC_HOLD | 6, 1, status_frame);
+    if (status_frame.status() !== (TAKEN | DONE))
+      fail($sformatf("write of DC_HOLD starting at ring edge K3 returned status %02h, expected %02h",
+                     status_frame.status(), TAKEN | DONE));
+    restore_references(15, 100);
+    expect_read(0, DC_SHIFT_ADDR, DC_HOLD | 6, "DC_SHIFT written at K3");
+
+    // ring reset alone with both holds set, reads at Q3
+    phase("phase ring resets with both holds set");
+    steps_job(steps);
+    quiet_control(held);
+    wait_cycles(100);
+    coef_snapshot("held coefficients before the ring resets", none, first);
+    ring_reset_access(2, 2, CONTROL_ADDR, 0, first_frame, reply);
+    if (reply.status() !== (TAKEN | DONE) || reply.data() !== held[1])
+      fail($sformatf("read of CONTROL at Q3 after a ring reset returned status %02h data %08h, expected %02h data %0d",
+                     reply.status(), reply.data(), TAKEN | DONE, held[1]));
+    ring_reset_access(0, 2, DC_SHIFT_ADDR, 0, first_frame, reply);
+    if (reply.status() !== (TAKEN | DONE) || reply.data() !== (DC_HOLD | 6))
+      fail($sformatf("read of DC_SHIFT at Q3 after a ring reset returned status %02h data %08h, expected %02h data %0d",
+                     reply.status(), reply.data(), TAKEN | DONE, DC_HOLD | 6));
+    wait_cycles(20 * WORDS);
+    coef_snapshot("held coefficients after the ring resets", first, second);
+    expect_control(held, "CONTROL after the ring resets");
+
+    // a write at Q3 clears ADAPT_HOLD of u_pair3, at step 0
+    phase("phase ADAPT_HOLD written at Q3");
+    steps_job(frozen);
+    ring_reset_access(4, 1, CONTROL_ADDR, 1, first_frame, reply);
+    if (reply.status() !== (TAKEN | DONE))
+      fail($sformatf("write of CONTROL at Q3 after a ring reset returned status %02h, expected %02h", reply.status(),
+                     TAKEN | DONE));
+    begin
+      int unsigned expected[PAIRS] = '{ADAPT_HOLD, ADAPT_HOLD | 1, ADAPT_HOLD, 1};
+      expect_control(expected, "CONTROL written at Q3");
+    end
+    steps_job(steps);
+    for (int p = 0; p < PAIRS; p++)
+      moves[p] = pair_moves(p);
+    wait_cycles(300);
+    for (int p = 0; p < PAIRS; p++)
+      if ((pair_moves(p) == moves[p]) != (p != 3))
+        fail($sformatf("pair %0d: coefficients %s after the write at Q3", p, (p == 3) ? "stood still" : "moved"));
+    quiet_control(zeros);
+    quiet_dc_shift(6);
+    expect_control(zeros, "CONTROL at the end");
+    expect_read(0, DC_SHIFT_ADDR, 6, "DC_SHIFT at the end");
+    steps_job(frozen);
+    for (int p = 0; p < PAIRS; p++)
+      error_on[p] = 0;
+  endtask
+
   // run the selected test
   // cycles that each test may take
   function automatic int test_limit(string name);
@@ -3586,6 +4076,9 @@
       "converge": return 16000;
       "control": return 80000;
       "converge_inverted": return 16000;
+      "adapt_hold": return 40000;
+      "dc_hold": return 12000;
+      "hold_resets": return 40000;
       default: return 0;
     endcase
   endfunction
@@ -3606,6 +4099,9 @@
       "slots": run_slots();
       "converge", "converge_inverted": run_converge(name == "converge_inverted");
       "control": run_control();
+      "adapt_hold": run_adapt_hold();
+      "dc_hold": run_dc_hold();
+      "hold_resets": run_hold_resets();
       default: ;
     endcase
   endtask
@@ -3718,6 +4214,7 @@
     wait_queue_empty();
     wait_ring(20);
     phase("done");
+    hold_coverage_report();
     if (model.errors == 0)
       $display("BENCH PASS");
     else
@@ -3742,4 +4239,11 @@
       job_kind = JOB_NONE;
     end
 
+  // count valid nonzero errors while ADAPT_HOLD is set
+  always @(negedge clk)
+    if (running && error_counting)
+      for (int p = 0; p < PAIRS; p++)
+        if (drive_error_valid[p] && drive_error[p] != 0)
+          nonzero_errors[p]++;
+
 endmodule
