diff -ruN a/tb/rfc_model.sv b/tb/rfc_model.sv
--- a/tb/rfc_model.sv
+++ b/tb/rfc_model.sv
@@ -21,6 +21,8 @@
   localparam int COEF_CYCLES = 12;
   localparam int COEF_MAX = (1 << 22) - 1;
   localparam int CAPTURE_SAMPLES = 1024;
+  localparam int CONTROL_ADDR = 4;
+  localparam int CANDIDATES = 80;
 
   localparam bit [7:0] TAKEN = 8'h01;
   localparam bit [7:0] DONE = 8'h02;
@@ -210,6 +212,39 @@
     int unsigned replaced_value[int];
     int replaced_until[int];
 
+    // CONTROL (release 1.1): bit 0 ERROR_INVERT. A write that changes it makes the
+    // errors of its completion window unsure, unless an edge-of-effect window
+    // (below) follows that write.
+    int error_invert[PAIRS];
+    int control_unsure_from[PAIRS];
+    int control_unsure_until[PAIRS];
+    int last_moving_error[PAIRS];
+
+    // Edge of effect of one announced CONTROL write. Candidate K says that the
+    // errors that the top captures at edges win_first + K and later use the new
+    // polarity, and the earlier ones the old. Each candidate keeps its own
+    // coefficients, and the corrected samples at the pins rule candidates out.
+    // A write that flips an error's polarity twice, takes a mix, or drops an
+    // error leaves no candidate.
+    bit win_active[PAIRS];
+    bit win_checking[PAIRS];
+    int win_first[PAIRS];
+    int win_count[PAIRS];
+    int win_old[PAIRS];
+    int win_new[PAIRS];
+    int win_early[PAIRS];
+    int win_last[PAIRS];
+    int win_check_from[PAIRS];
+    int win_check_until[PAIRS];
+    bit win_alive[PAIRS][CANDIDATES];
+    int win_coef[PAIRS][CANDIDATES][COEFS];
+    shortint win_y[PAIRS][CANDIDATES][16];
+    bit win_done[PAIRS];
+    bit win_failed[PAIRS];
+    int win_low[PAIRS];
+    int win_high[PAIRS];
+    int win_errors[PAIRS];
+
     // histories by edge
     byte x_history[DEPTH][PAIRS];
     shortint d_history[DEPTH][PAIRS];
@@ -478,6 +513,12 @@
         delay[p] = 0;
         delay_unsure_from[p] = NEVER;
         delay_unsure_until[p] = -1;
+        error_invert[p] = 0;
+        control_unsure_from[p] = NEVER;
+        control_unsure_until[p] = -1;
+        last_moving_error[p] = -1;
+        win_active[p] = 0;
+        win_checking[p] = 0;
         pointer[p] = 0;
         mean[p] = 0;
         condition_unsure_from[p] = NEVER;
@@ -537,8 +578,9 @@
     endfunction
 
     // An error driven now is captured at the next edge and uses the step held after
-    // this one. Its increment is certain only if no step or DELAY write may be landing.
-    function bit increment_sure(int p);
+    // this one. Its increment is certain only if no step or DELAY write may be landing,
+    // and, for a nonzero error, no CONTROL write that changes its polarity.
+    function bit increment_sure(int p, int error = 1);
       int c = edge_now;
       if (sched_step[0][p] != sched_step[1][p])
         return 0;
@@ -546,6 +588,8 @@
         return 1;
       if (c + 3 >= delay_unsure_from[p] && c + 3 <= delay_unsure_until[p])
         return 0;
+      if (error != 0 && !win_active[p] && c + 1 >= control_unsure_from[p] && c + 1 <= control_unsure_until[p])
+        return 0;
       return 1;
     endfunction
 
@@ -609,6 +653,7 @@
         step_history[c & 7][0][p] = sched_step[0][p];
         step_history[c & 7][1][p] = sched_step[1][p];
       end
+      control_window_edge(c);
       capture_edge(c);
       remember_coefs(c);
       collect_reads(c);
@@ -638,6 +683,12 @@
       t = n - 11 - delay[p];
       w = pointer[p];
       sign = sign_of(e_history[slot][p]);
+      if (!hold && step_early != 0 && sign != 0)
+        for (int h = 0; h < 2; h++)
+          if (x_history[(t - ((2 * w + h) % TAPS)) & MASK][(2 * w + h) / TAPS] != 0)
+            last_moving_error[p] = n;
+      if (error_invert[p] != 0)
+        sign = -sign;
       for (int h = 0; h < 2; h++) begin
         int i = 2 * w + h;
         int r = i / TAPS;
@@ -655,6 +706,8 @@
           guard($sformatf("pair %0d error at edge %0d adapts while DELAY may still be settling", p, n));
         if (increment != 0 && coef_unsure(p, i, c))
           guard($sformatf("pair %0d coefficient %0d adapts at edge %0d while a ring write to it may land", p, i, c));
+        if (increment != 0 && !win_active[p] && n >= control_unsure_from[p] && n <= control_unsure_until[p])
+          guard($sformatf("pair %0d error at edge %0d adapts while a CONTROL write may be landing", p, n));
         if (probe_state == 1 && p == probe_pair && h == 0) begin
           probe_old[0] = coef[p][2 * w];
           probe_old[1] = coef[p][2 * w + 1];
@@ -670,9 +723,130 @@
           probe_word = w;
         end
       end
+      if (win_active[p])
+        adapt_candidates(p, n, t, w, hold, step_early, sign_of(e_history[slot][p]));
       pointer[p] = (w + 1) % WORDS;
     endfunction
 
+    // Update every live candidate of an edge-of-effect window with its own polarity,
+    // and let the first live one stand for the coefficients elsewhere in the model.
+    function void adapt_candidates(int p, int n, int t, int w, bit hold, int step, int sign);
+      for (int K = 0; K < win_count[p]; K++)
+        if (win_alive[p][K]) begin
+          int polarity = (n >= win_first[p] + K) ? win_new[p] : win_old[p];
+          for (int h = 0; h < 2; h++) begin
+            int i = 2 * w + h;
+            int x = x_history[(t - (i % TAPS)) & MASK][i / TAPS];
+            int increment = 0;
+            if (!hold && step != 0)
+              increment = sign * (x <<< (step - 1));
+            if (polarity != 0)
+              increment = -increment;
+            win_coef[p][K][i] = saturate(win_coef[p][K][i] + increment, COEF_MAX);
+          end
+        end
+      follow_candidate(p);
+    endfunction
+
+    function int first_candidate(int p);
+      for (int K = 0; K < win_count[p]; K++)
+        if (win_alive[p][K])
+          return K;
+      return -1;
+    endfunction
+
+    function void follow_candidate(int p);
+      int K = first_candidate(p);
+      if (K < 0)
+        return;
+      for (int i = 0; i < COEFS; i++)
+        coef[p][i] = win_coef[p][K][i];
+    endfunction
+
+    // Announce a CONTROL write to pair p whose byte 6 leaves node p + 1 after ring
+    // edge k6. Its completion window is the one of a register access; candidates
+    // reach four edges past it on either side, so that an edge of effect outside
+    // the window is found and named rather than left without a candidate.
+    function void control_window(int p, int k6, int value);
+      longint leave = ring_time(k6);
+      if (win_active[p] || win_checking[p])
+        guard($sformatf("pair %0d: a CONTROL window announced while one is open", p));
+      win_early[p] = core_edge_after(leave);
+      win_last[p] = core_edge_before(leave + REGISTER_CYCLES * ring_period_ps);
+      win_first[p] = win_early[p] - 4;
+      win_count[p] = win_last[p] + 4 - win_first[p] + 1;
+      if (win_count[p] > CANDIDATES) begin
+        guard($sformatf("pair %0d: %0d candidate edges, room for %0d", p, win_count[p], CANDIDATES));
+        win_count[p] = CANDIDATES;
+      end
+      if (edge_now + 2 >= win_first[p])
+        guard($sformatf("pair %0d: CONTROL window announced at edge %0d, too late for edge %0d", p, edge_now,
+                        win_first[p]));
+      if (core_in_reset(edge_now))
+        guard($sformatf("pair %0d: CONTROL window announced in a core reset", p));
+      win_old[p] = error_invert[p];
+      win_new[p] = value & 1;
+      for (int K = 0; K < win_count[p]; K++) begin
+        win_alive[p][K] = 1;
+        for (int i = 0; i < COEFS; i++)
+          win_coef[p][K][i] = coef[p][i];
+        for (int m = edge_now + 1; m <= edge_now + 4; m++)
+          win_y[p][K][m & 15] = y_history[m & MASK][p];
+      end
+      win_active[p] = 1;
+      win_checking[p] = 1;
+      win_check_from[p] = edge_now + 1;
+      win_check_until[p] = NEVER;
+      win_done[p] = 0;
+      win_failed[p] = 0;
+      win_low[p] = NEVER;
+      win_high[p] = -1;
+      win_errors[p] = 0;
+    endfunction
+
+    // Close a window once every error of its candidate range has been applied and
+    // the live candidates agree on every coefficient.
+    function void control_window_edge(int c);
+      for (int p = 0; p < PAIRS; p++) begin
+        bit same = 1;
+        int K0;
+        if (!win_active[p])
+          continue;
+        if (c < win_first[p] + win_count[p])
+          continue;
+        K0 = first_candidate(p);
+        for (int K = K0 + 1; K < win_count[p]; K++)
+          if (win_alive[p][K])
+            for (int i = 0; i < COEFS; i++)
+              if (win_coef[p][K][i] != win_coef[p][K0][i])
+                same = 0;
+        if (!same && c < win_first[p] + win_count[p] + 600)
+          continue;
+        if (!same)
+          guard($sformatf("pair %0d: the corrected samples did not tell the CONTROL write's candidate edges apart", p));
+        for (int K = 0; K < win_count[p]; K++)
+          if (win_alive[p][K]) begin
+            if (win_first[p] + K < win_low[p])
+              win_low[p] = win_first[p] + K;
+            if (win_first[p] + K > win_high[p])
+              win_high[p] = win_first[p] + K;
+          end
+        follow_candidate(p);
+        win_active[p] = 0;
+        win_check_until[p] = c + 4;
+        win_done[p] = 1;
+      end
+    endfunction
+
+    // Count the valid errors of pair p that the top captured from edge 'from' to 'to'.
+    function int valid_errors(int p, int from, int to);
+      int count = 0;
+      for (int n = from; n <= to; n++)
+        if (ev_history[n & MASK][p])
+          count++;
+      return count;
+    endfunction
+
     // form one corrected sample
     function int filter_sum(int p, int t, bit use_probe);
       int sum = 0;
@@ -700,6 +874,15 @@
       y = saturate((((d <<< 9) + 64 - filter_sum(p, t, 0)) >>> 7), 2047);
       y_history[m & MASK][p] = shortint'(y);
       v_history[m & MASK][p] = dv_history[t & MASK][p];
+      if (win_active[p])
+        for (int K = 0; K < win_count[p]; K++)
+          if (win_alive[p][K]) begin
+            int sum = 0;
+            for (int r = 0; r < PAIRS; r++)
+              for (int k = 0; k < TAPS; k++)
+                sum += int'(x_history[(t - k) & MASK][r]) * (win_coef[p][K][r * TAPS + k] >>> 11);
+            win_y[p][K][m & 15] = shortint'(saturate((((d <<< 9) + 64 - sum) >>> 7), 2047));
+          end
       if (p == probe_pair) begin
         if (probe_state == 2 && c == probe_edge + 2) begin
           int other = saturate((((d <<< 9) + 64 - filter_sum(p, t, 1)) >>> 7), 2047);
@@ -915,6 +1098,8 @@
           return delay[p];
         if (addr == 3)
           return TAPS;
+        if (addr == CONTROL_ADDR)
+          return error_invert[p];
         if (addr >= 'h100 && addr < 'h100 + COEFS)
           return coef[p][addr - 'h100];
         return 0;
@@ -1000,6 +1185,16 @@
           delay[p] = ((d & 255) > MAX_DELAY) ? MAX_DELAY : (d & 255);
           delay_unsure_from[p] = a.early_edge;
           delay_unsure_until[p] = replaced_until[key] + MAX_DELAY + 16;
+        end else if (a.addr == CONTROL_ADDR) begin
+          int value = d & 1;
+          if (value != error_invert[p] && !win_active[p]) begin
+            control_unsure_from[p] = a.early_edge;
+            control_unsure_until[p] = replaced_until[key] + 2;
+            if (last_moving_error[p] >= a.early_edge)
+              guard($sformatf("pair %0d error at edge %0d adapted in the window of a CONTROL write", p,
+                              last_moving_error[p]));
+          end
+          error_invert[p] = value;
         end else if (a.addr >= 'h100 && a.addr < 'h100 + COEFS) begin
           int i = a.addr - 'h100;
           coef_copy_before[p][i] = coef[p][i] >>> 11;
@@ -1534,10 +1729,47 @@
       bit v = v_history[m & MASK][p];
       if (valid_checked(m) && seen_valid !== v)
         fail($sformatf("eq%0d_sample_valid at edge %0d is %b, expected %b", p, m, seen_valid, v));
+      if (win_checking[p] && m >= win_check_from[p] && m <= win_check_until[p]) begin
+        if (data_checked(m))
+          candidate_check(m, p, seen);
+        if (m == win_check_until[p])
+          win_checking[p] = 0;
+        return;
+      end
       if (data_checked(m) && seen !== 12'(y))
         fail($sformatf("eq%0d_sample at edge %0d is %0d (%h), expected %0d", p, m, $signed(seen), seen, y));
     endfunction
 
+    // Rule out the candidate edges of effect that the corrected sample contradicts.
+    function void candidate_check(int m, int p, logic [11:0] seen);
+      int earlier_first = first_candidate(p);
+      int left = 0;
+      int low = NEVER;
+      int high = -1;
+      for (int K = 0; K < win_count[p]; K++)
+        if (win_alive[p][K]) begin
+          if (seen !== 12'(win_y[p][K][m & 15]))
+            win_alive[p][K] = 0;
+          else
+            left++;
+          if (win_first[p] + K < low)
+            low = win_first[p] + K;
+          if (win_first[p] + K > high)
+            high = win_first[p] + K;
+        end
+      if (left > 0) begin
+        if (win_active[p] && first_candidate(p) != earlier_first)
+          follow_candidate(p);
+        return;
+      end
+      fail($sformatf("eq%0d_sample at edge %0d is %0d (%h): no edge of effect of the CONTROL write from %0d to %0d explains it (it expected %0d there); an error near the write took a mix of polarities, both, or none",
+                     p, m, $signed(seen), seen, low, high, win_y[p][(earlier_first < 0) ? 0 : earlier_first][m & 15]));
+      win_failed[p] = 1;
+      win_done[p] = 1;
+      win_active[p] = 0;
+      win_checking[p] = 0;
+    endfunction
+
   endclass
 
 endpackage
diff -ruN a/tb/rfc_tb.sv b/tb/rfc_tb.sv
--- a/tb/rfc_tb.sv
+++ b/tb/rfc_tb.sv
@@ -115,6 +115,7 @@
   int error_from [PAIRS];
   int error_to [PAIRS];
   int round_trip [PAIRS];
+  bit error_negate [PAIRS];
   bit toggle_scan;
 
   // inputs for the next edge
@@ -145,7 +146,16 @@
   rfc_frame ring_drive_record;
   int frame_count;
 
+  // Frame bytes that still draw the random number that an idle byte in their
+  // place would have drawn. A run that adds frames to another run's sequence
+  // uses it to keep that run's random stimulus where a simulator shares one
+  // random stream between processes, as Verilator does. The draws go into a sum
+  // that the run prints, since Verilator drops a draw whose value is never read.
+  int idle_draws_owed = 0;
+  int unsigned idle_draw_sum = 0;
+
   string test_name;
+  string then_name;
   int limit_cycles;
   int show_limit;
 
@@ -271,10 +281,14 @@
         ERROR_EQUALIZER: error = equalizer_error(p, launched);
         default: error = random_between(-2048, 2047);
       endcase
+
+      // an equalizer of the other PHY variant returns a(t) - y(t)
+      if (error_negate[p])
+        error = -error;
       valid = error_on[p] && ((error_pattern[p] >> (n % error_period[p])) & 1);
       if (error_from[p] <= error_to[p])
         valid = n >= error_from[p] && n <= error_to[p];
-      if (valid && !model.increment_sure(p))
+      if (valid && !model.increment_sure(p, saturate(error, 2047)))
         valid = 0;
       if (!valid)
         error = random_between(-2048, 2047);
@@ -303,6 +317,10 @@
         ring_drive_frame = tx_frame.pop_front();
         ring_drive_record = tx_record.pop_front();
         void'(tx_edge.pop_front());
+        if (idle_draws_owed > 0) begin
+          idle_draw_sum = idle_draw_sum + $urandom();
+          idle_draws_owed--;
+        end
       end else begin
         ring_drive_data = 8'($urandom());
         ring_drive_frame = 0;
@@ -601,6 +619,7 @@
       error_from[p] = 1;
       error_to[p] = 0;
       round_trip[p] = 0;
+      error_negate[p] = 0;
       for (int r = 0; r < PAIRS; r++)
         for (int k = 0; k < TAPS; k++)
           mix[p][r][k] = 0.0;
@@ -617,6 +636,27 @@
     end
   endtask
 
+  // reset both domains between the tests of one run
+  task automatic restart();
+    int c1;
+    int q1;
+    @(negedge clk);
+    #0.3;
+    assert_core_reset();
+    @(negedge ring_clk);
+    assert_ring_reset();
+    default_stimulus();
+    c1 = cycle + 24;
+    q1 = ring_cycle + 5;
+    fork
+      release_core_reset(c1);
+      release_ring_reset(q1);
+    join
+    while (cycle < c1 + 2 + WORDS + 24)
+      @(negedge clk);
+    phase("phase ports open again");
+  endtask
+
   // reset both domains at start
   task automatic bring_up();
     int c1;
@@ -1162,7 +1202,7 @@
     phase("phase unlisted addresses");
     begin
       int nodes[$] = '{0, 0, 0, 0, 0, 0, 1, 1, 1, 1};
-      int unsigned addrs[$] = '{3, 'h14, 'h30, 'h1400, 'h8001, 'h9000, 4, 'h100 + COEFS, 'h8001, 'h8100};
+      int unsigned addrs[$] = '{3, 'h14, 'h30, 'h1400, 'h8001, 'h9000, 5, 'h100 + COEFS, 'h8001, 'h8100};
       int unsigned zeros[$];
       rfc_frame last;
       foreach (nodes[i]) begin
@@ -2144,6 +2184,403 @@
     wait_cycles(100);
   endtask
 
+  // CONTROL (release 1.1) in every partition
+  task automatic expect_control_now(int unsigned values[PAIRS], string label);
+    int nodes[$] = '{1, 2, 3, 4};
+    int unsigned addrs[$] = '{CONTROL_ADDR, CONTROL_ADDR, CONTROL_ADDR, CONTROL_ADDR};
+    int unsigned expected[$];
+    for (int p = 0; p < PAIRS; p++)
+      expected.push_back(values[p]);
+    expect_list(nodes, addrs, expected, label);
+  endtask
+
+  task automatic write_control_now(int unsigned values[PAIRS]);
+    rfc_frame last;
+    for (int p = 0; p < PAIRS; p++)
+      last = post(p + 1, 1, CONTROL_ADDR, values[p]);
+    wait_frame(last);
+  endtask
+
+  // Read six coefficients of each pair, or all of them, check them against the
+  // model, and compare them with an earlier snapshot when one is given. The
+  // coefficients must stand still while they are read.
+  task automatic coef_snapshot_now(string label, int unsigned earlier[$], output int unsigned values[$], input bit all);
+    int nodes[$];
+    int unsigned addrs[$];
+    int unsigned expected[$];
+    bit [7:0] statuses[$];
+    for (int i = 0; i < COEFS; i++)
+      for (int p = 0; p < PAIRS; p++)
+        if (all || i % PAIRS == p) begin
+          nodes.push_back(p + 1);
+          addrs.push_back('h100 + i);
+          expected.push_back(32'(model.coef_of(p, i)));
+        end
+    read_list(nodes, addrs, values, statuses);
+    foreach (addrs[i]) begin
+      if (statuses[i] !== (TAKEN | DONE))
+        fail($sformatf("%s: coefficient %0d of u_pair%0d read status %02h", label, addrs[i] - 'h100, nodes[i] - 1,
+                       statuses[i]));
+      else if (values[i] !== expected[i])
+        fail($sformatf("%s: coefficient %0d of u_pair%0d reads %08h, the model holds %08h", label, addrs[i] - 'h100,
+                       nodes[i] - 1, values[i], expected[i]));
+      if (earlier.size() == addrs.size() && values[i] !== earlier[i])
+        fail($sformatf("%s: coefficient %0d of u_pair%0d moved from %08h to %08h", label, addrs[i] - 'h100,
+                       nodes[i] - 1, earlier[i], values[i]));
+    end
+  endtask
+
+  // Pulse the core reset in mid-traffic so that a frame to a node starts its access
+  // at ring edge K3, the first that serves it, or at K2, the last that withdraws it.
+  // Return the status frame that follows it.
+  task automatic core_reset_access_now(int node, int command, int unsigned addr, int unsigned data, bit served,
+                                       output rfc_frame status_frame);
+    int k0 = ring_cycle + 6;
+    int start = byte6_edge(k0, node) + 1;
+    int k1 = start - (served ? 2 : 1);
+    void'(post(node, command, addr, data, k0));
+    status_frame = post(node, 0, 0, 0);
+    @(negedge clk);
+    #0.45;
+    assert_core_reset();
+    release_core_reset(c1_for_ring_edge(k1));
+    check_k1(k1);
+    wait_frame(status_frame);
+    $display("tb: core reset, K1 = %0d; %s of address %04h of node %0d starting at %s = %0d: next frame status %02h data %08h",
+             k1, (command == 1) ? "write" : "read", addr, node, served ? "K3" : "K2", start, status_frame.status(),
+             status_frame.data());
+  endtask
+
+  // A Verilator build copies a task into every place that calls it from the initial block,
+  // so the many checks of the CONTROL runs would multiply the bench's build time.
+  // Those runs hand their ring jobs to this one process, which holds one copy of
+  // each task, and wait for it.
+  localparam int JOB_NONE = 0;
+  localparam int JOB_EXPECT_CONTROL = 1;
+  localparam int JOB_WRITE_CONTROL = 2;
+  localparam int JOB_SNAPSHOT = 3;
+  localparam int JOB_STEPS = 4;
+  localparam int JOB_RESET_ACCESS = 5;
+  int job_kind = JOB_NONE;
+  int unsigned job_values [PAIRS];
+  string job_label;
+  int unsigned job_earlier [$];
+  int unsigned job_result [$];
+  bit job_all;
+  int job_steps [PAIRS];
+  int job_node;
+  int job_command;
+  int unsigned job_addr;
+  int unsigned job_data;
+  bit job_served;
+  rfc_frame job_frame;
+
+  // The job process itself stands at the end of the module (below).
+
+  task automatic run_job(int kind);
+    job_kind = kind;
+    wait (job_kind == JOB_NONE);
+  endtask
+
+  task automatic expect_control(int unsigned values[PAIRS], string label);
+    job_values = values;
+    job_label = label;
+    run_job(JOB_EXPECT_CONTROL);
+  endtask
+
+  task automatic write_control(int unsigned values[PAIRS]);
+    job_values = values;
+    run_job(JOB_WRITE_CONTROL);
+  endtask
+
+  task automatic coef_snapshot(string label, int unsigned earlier[$], output int unsigned values[$], input bit all = 0);
+    job_label = label;
+    job_earlier = earlier;
+    job_all = all;
+    run_job(JOB_SNAPSHOT);
+    values = job_result;
+  endtask
+
+  task automatic steps_job(int steps[PAIRS]);
+    job_steps = steps;
+    run_job(JOB_STEPS);
+  endtask
+
+  task automatic core_reset_access(int node, int command, int unsigned addr, int unsigned data, bit served,
+                                   output rfc_frame status_frame);
+    job_node = node;
+    job_command = command;
+    job_addr = addr;
+    job_data = data;
+    job_served = served;
+    run_job(JOB_RESET_ACCESS);
+    status_frame = job_frame;
+  endtask
+
+  // One CONTROL write to pair p while valid, nonzero errors arrive every cycle at a
+  // nonzero step. The model follows every edge of effect that the completion window
+  // allows, and the corrected samples at the pins leave the one that the design took.
+  task automatic control_edge_of_effect(int p, int unsigned value);
+    int node = p + 1;
+    int k0;
+    int start;
+    int request;
+    int errors_in_window;
+    int limit;
+    rfc_frame f;
+    wait_queue_empty();
+    wait_ring(2);
+    k0 = ring_cycle + 8;
+    model.control_window(p, byte6_edge(k0, node), value);
+    f = post(node, 1, CONTROL_ADDR, value, k0);
+    wait_frame(f);
+    limit = cycle + 2000;
+    while (!model.win_done[p] && cycle < limit)
+      @(negedge clk);
+    start = byte6_edge(k0, node) + 1;
+    request = model.request_edge(model.ring_time(start));
+    errors_in_window = model.valid_errors(p, model.win_early[p], model.win_last[p]);
+    if (!model.win_done[p]) begin
+      fail($sformatf("pair %0d: the CONTROL write's edge of effect was not settled by edge %0d", p, cycle));
+      return;
+    end
+    if (model.win_failed[p])
+      return;
+    $display("tb: pair %0d, ERROR_INVERT %0d to %0d: first error with the new polarity captured at edge %0d%s (completion window %0d to %0d, request sampled at %0d, so W = request + %0d; %0d valid errors in the window)",
+             p, 1 - (value & 1), value & 1, model.win_low[p],
+             (model.win_high[p] != model.win_low[p]) ? $sformatf(" to %0d", model.win_high[p]) : "",
+             model.win_early[p], model.win_last[p], request, model.win_low[p] - request, errors_in_window);
+    if (errors_in_window < model.win_last[p] - model.win_early[p])
+      fail($sformatf("pair %0d: only %0d valid errors in the CONTROL write's completion window", p, errors_in_window));
+    if (model.win_high[p] < model.win_early[p] || model.win_low[p] > model.win_last[p])
+      fail($sformatf("pair %0d: the CONTROL write took effect for errors from edge %0d to %0d on, outside its completion window %0d to %0d",
+                     p, model.win_low[p], model.win_high[p], model.win_early[p], model.win_last[p]));
+  endtask
+
+  task automatic run_control();
+    int steps[PAIRS] = '{9, 9, 9, 9};
+    int frozen[PAIRS] = '{0, 0, 0, 0};
+    int delays[PAIRS] = '{20, 20, 20, 20};
+    int unsigned zeros[PAIRS] = '{0, 0, 0, 0};
+    int unsigned ones[PAIRS] = '{1, 1, 1, 1};
+    int unsigned none[$];
+    int unsigned first[$];
+    int unsigned second[$];
+    phase("phase setup");
+    interference_mix();
+    set_delays(delays);
+
+    // reset value, bit 0 alone
+    phase("phase CONTROL reset value and width");
+    expect_control(zeros, "CONTROL after the first core reset");
+    begin
+      int nodes[$] = '{1, 1, 2, 2, 3, 3, 4, 4, 0};
+      int unsigned addrs[$] = '{5, 3, 5, 3, 5, 3, 5, 3, CONTROL_ADDR};
+      int unsigned expected[$] = '{0, TAPS, 0, TAPS, 0, TAPS, 0, TAPS, 0};
+      expect_list(nodes, addrs, expected, "CONTROL's neighbours");
+    end
+    write_control(ones);
+    expect_control(ones, "CONTROL written 1");
+    begin
+      int unsigned all[PAIRS] = '{32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff};
+      write_control(all);
+      expect_control(ones, "CONTROL written ffffffff");
+    end
+    begin
+      int unsigned mixed[PAIRS] = '{32'hffff_fffe, 32'h8000_0000, 32'h0000_0003, 32'h5555_5555};
+      int unsigned bit0[PAIRS] = '{0, 0, 1, 1};
+      write_control(mixed);
+      expect_control(bit0, "CONTROL written fffffffe, 80000000, 3, 55555555");
+    end
+    write_control(zeros);
+    expect_control(zeros, "CONTROL written 0");
+
+    // adapt with random errors, so that the coefficients are not zero
+    phase("phase adaptation at ERROR_INVERT 0");
+    for (int p = 0; p < PAIRS; p++) begin
+      error_mode[p] = ERROR_RANDOM;
+      error_on[p] = 1;
+    end
+    steps_job(steps);
+    wait_cycles(400);
+
+    // zero errors at either polarity, and a CONTROL write among them
+    phase("phase zero errors at both settings");
+    for (int p = 0; p < PAIRS; p++) begin
+      error_mode[p] = ERROR_FIXED;
+      error_value[p] = 0;
+    end
+    wait_cycles(50);
+    coef_snapshot("zero errors at ERROR_INVERT 0, first read", none, first);
+    wait_cycles(200);
+    coef_snapshot("zero errors at ERROR_INVERT 0", first, second);
+    write_control(ones);
+    wait_cycles(200);
+    coef_snapshot("zero errors across a CONTROL write to 1 and at ERROR_INVERT 1", first, second);
+    expect_control(ones, "CONTROL written 1 under zero errors");
+
+    // step 0 at ERROR_INVERT 1, with nonzero errors and CONTROL writes
+    phase("phase step 0 at ERROR_INVERT 1");
+    steps_job(frozen);
+    for (int p = 0; p < PAIRS; p++)
+      error_mode[p] = ERROR_RANDOM;
+    wait_cycles(50);
+    coef_snapshot("step 0 at ERROR_INVERT 1, first read", none, first);
+    wait_cycles(200);
+    write_control(zeros);
+    write_control(ones);
+    wait_cycles(200);
+    coef_snapshot("step 0 with nonzero errors at ERROR_INVERT 1, across two CONTROL writes", first, second);
+    expect_control(ones, "CONTROL written 0 and 1 at step 0");
+
+    // Errors at the ends of the range at ERROR_INVERT 1: -2048 must give +x, which
+    // a design that negated the 12-bit error would get wrong. The model checks every
+    // sample.
+    phase("phase full-scale errors at ERROR_INVERT 1");
+    begin
+      int extremes[PAIRS] = '{-2048, 2047, -1, 1};
+      for (int p = 0; p < PAIRS; p++) begin
+        error_mode[p] = ERROR_FIXED;
+        error_value[p] = extremes[p];
+      end
+      steps_job(steps);
+      wait_cycles(300);
+      for (int p = 0; p < PAIRS; p++) begin
+        error_value[p] = extremes[(p + 1) % PAIRS];
+        if (model.coef_moves[p][0] == 0)
+          fail($sformatf("pair %0d never adapted under a fixed error of %0d", p, extremes[p]));
+      end
+      wait_cycles(300);
+    end
+
+    // the edge of effect under valid errors every cycle
+    phase("phase edge of effect under valid errors");
+    for (int p = 0; p < PAIRS; p++)
+      error_mode[p] = ERROR_RANDOM;
+    wait_cycles(100);
+    for (int round = 0; round < 2; round++)
+      for (int p = 0; p < PAIRS; p++)
+        control_edge_of_effect(p, round);
+    steps_job(frozen);
+    wait_cycles(50);
+    coef_snapshot("coefficients after the edges of effect", none, first, 1);
+    expect_control(ones, "CONTROL after the edges of effect");
+
+    // core reset in mid-traffic at ERROR_INVERT 1, with a read of CONTROL at K3
+    phase("phase core reset in mid-traffic");
+    steps_job(steps);
+    wait_cycles(300);
+    begin
+      rfc_frame status_frame;
+      core_reset_access(2, 2, CONTROL_ADDR, 0, 1, status_frame);
+      if (status_frame.status() !== (TAKEN | DONE) || status_frame.data() !== 0)
+        fail($sformatf("read of CONTROL starting at ring edge K3 after a core reset returned status %02h data %08h, expected %02h data 0",
+                       status_frame.status(), status_frame.data(), TAKEN | DONE));
+    end
+    expect_control(zeros, "CONTROL after a core reset in mid-traffic");
+
+    // the polarity after the reset is 0 again: the model checks every sample
+    phase("phase adaptation after the core reset");
+    steps_job(steps);
+    wait_cycles(300);
+
+    // a CONTROL write that starts at K2 is withdrawn, one at K3 is served
+    phase("phase core resets with a CONTROL write at K2 and at K3");
+    begin
+      int unsigned expected[PAIRS] = '{0, 0, 1, 0};
+      rfc_frame status_frame;
+      core_reset_access(3, 1, CONTROL_ADDR, 1, 0, status_frame);
+      if (status_frame.status() !== (TAKEN | LOST))
+        fail($sformatf("write of CONTROL starting at ring edge K2 returned status %02h, expected %02h",
+                       status_frame.status(), TAKEN | LOST));
+      expect_control(zeros, "CONTROL written at K2");
+      wait_cycles(100);
+      core_reset_access(3, 1, CONTROL_ADDR, 1, 1, status_frame);
+      if (status_frame.status() !== (TAKEN | DONE))
+        fail($sformatf("write of CONTROL starting at ring edge K3 returned status %02h, expected %02h",
+                       status_frame.status(), TAKEN | DONE));
+      expect_control(expected, "CONTROL written at K3");
+    end
+
+    // A write in the refill hold: DELAY 128 at K3 holds the coefficients until
+    // C3 + 142, and the CONTROL write right behind it lands before then.
+    phase("phase CONTROL write in the refill hold");
+    wait_cycles(100);
+    begin
+      int unsigned expected[PAIRS] = '{1, 0, 0, 0};
+      int k0 = ring_cycle + 6;
+      int start = byte6_edge(k0, 1) + 1;
+      int k1 = start - 2;
+      rfc_frame write_frame;
+      rfc_frame status_frame;
+      void'(post(1, 1, 1, 128, k0));
+      write_frame = post(1, 1, CONTROL_ADDR, 1);
+      status_frame = post(1, 0, 0, 0);
+      @(negedge clk);
+      #0.45;
+      assert_core_reset();
+      release_core_reset(c1_for_ring_edge(k1));
+      check_k1(k1);
+      wait_frame(status_frame);
+      if (write_frame.started == null)
+        fail("the CONTROL write behind the DELAY write at K3 did not start");
+      else begin
+        int c3 = model.last_c3();
+        int last = write_frame.started.last_edge;
+        $display("tb: CONTROL write to u_pair0 lands from edge C3 + %0d to C3 + %0d, the refill hold lasts to C3 + %0d; status %02h",
+                 write_frame.started.early_edge - c3, last - c3, 128 + REFILL - 1, status_frame.status());
+        if (!model.in_refill(0, last + 1))
+          model.guard("the CONTROL write does not land in the refill hold");
+      end
+      if (status_frame.status() !== (TAKEN | DONE))
+        fail($sformatf("CONTROL write in the refill hold returned status %02h, expected %02h", status_frame.status(),
+                       TAKEN | DONE));
+      expect_control(expected, "CONTROL written in the refill hold");
+      begin
+        rfc_frame last;
+        last = post(1, 1, 1, 20);
+        wait_frame(last);
+      end
+    end
+
+    // ring reset in mid-traffic at ERROR_INVERT 1, with a read of CONTROL at Q3
+    phase("phase ring reset in mid-traffic");
+    write_control(ones);
+    steps_job(steps);
+    wait_cycles(300);
+    wait_queue_empty();
+    wait_ring(20);
+    begin
+      int q1;
+      rfc_frame first_frame;
+      rfc_frame reply;
+      #0.3;
+      assert_ring_reset();
+      q1 = ring_cycle + 4;
+      first_frame = post(1, 2, CONTROL_ADDR, 0, q1 + 2);
+      reply = post(1, 0, 0, 0);
+      release_ring_reset(q1);
+      wait_frame(reply);
+      $display("tb: ring reset, Q1 = %0d; read of CONTROL of u_pair0 with byte 0 at Q3: status %02h, then %02h data %08h",
+               q1, first_frame.status(), reply.status(), reply.data());
+      if (first_frame.status() !== TAKEN)
+        fail($sformatf("first frame after a ring reset returned status %02h, expected %02h", first_frame.status(), TAKEN));
+      if (reply.status() !== (TAKEN | DONE) || reply.data() !== 1)
+        fail($sformatf("read of CONTROL at Q3 after a ring reset returned status %02h data %08h, expected %02h data 1",
+                       reply.status(), reply.data(), TAKEN | DONE));
+    end
+    expect_control(ones, "CONTROL after a ring reset in mid-traffic");
+    wait_cycles(300);
+
+    // last look at the coefficients
+    phase("phase coefficients at the end");
+    steps_job(frozen);
+    wait_cycles(50);
+    coef_snapshot("coefficients at the end", none, first);
+    for (int p = 0; p < PAIRS; p++)
+      error_on[p] = 0;
+  endtask
+
   // Slice the port's sample to the nearest PAM level. The equalizer sees the
   // partition's own output, not the model's, so the loop closes through the design.
   function automatic int equalizer_error(int p, int launched);
@@ -2205,7 +2642,11 @@
     end
   endtask
 
-  task automatic run_converge();
+  // The run converge_inverted is converge with the other PHY variant's equalizer,
+  // which returns a(t) - y(t). It sets ERROR_INVERT to 1 in every partition before
+  // the step schedules start; +error_invert=0 leaves it at 0, to show that the
+  // loop then fails.
+  task automatic run_converge(bit inverted);
     int delays[PAIRS] = '{0, 23, 64, 128};
     real gains[PAIRS][PAIRS] = '{'{0.20, -0.10, 0.08, -0.12}, '{-0.15, 0.18, -0.05, 0.10},
                                  '{0.09, -0.19, 0.14, 0.06}, '{-0.11, 0.04, -0.16, 0.21}};
@@ -2221,6 +2662,7 @@
     int elapsed;
     int misses = 0;
     bit over;
+    int error_invert = 1;
 
     // couple every reference into every pair
     phase("phase setup");
@@ -2234,6 +2676,13 @@
       error_mode[p] = ERROR_EQUALIZER;
     end
     set_delays(delays);
+    if (inverted) begin
+      if (!$value$plusargs("error_invert=%d", error_invert))
+        error_invert = 1;
+      for (int p = 0; p < PAIRS; p++)
+        error_negate[p] = 1;
+      $display("tb: the equalizer returns a(t) - y(t); ERROR_INVERT is %s", error_invert ? "written to 1" : "left at 0");
+    end
     for (int p = 0; p < PAIRS; p++) begin
       void'(post(0, 1, 'h20 + 4 * p, step_init));
       void'(post(0, 1, 'h21 + 4 * p, step_final));
@@ -2242,6 +2691,15 @@
     wait_queue_empty();
     for (int p = 0; p < PAIRS; p++)
       error_on[p] = 1;
+
+    // The CONTROL writes use the ring while it idles at step 0, so that the
+    // schedules start at the same edge as in converge and every sample can be
+    // compared with that run.
+    if (inverted && error_invert) begin
+      for (int p = 0; p < PAIRS; p++)
+        void'(post(p + 1, 1, CONTROL_ADDR, 1));
+      idle_draws_owed = tx_data.size();
+    end
     wait_cycles(200);
 
     // measure the residual at step 0
@@ -2254,6 +2712,8 @@
 
     // start the schedules and follow the residual
     phase("phase adaptation");
+    if (inverted && tx_data.size() > 0)
+      model.guard("the CONTROL writes still wait on the ring when the step schedules start");
     begin
       rfc_frame last;
       for (int p = 0; p < PAIRS; p++)
@@ -2323,16 +2783,71 @@
       end
     end
 
-    $display("FIGURE loop_settle_samples %0d", settled);
-    $display("FIGURE loop_residual_ms %0.1f", worst_square);
-    $display("FIGURE loop_residual_peak %0d", worst_peak);
+    if (inverted) begin
+      if (error_invert)
+        $display("tb: the CONTROL frames kept the random stream of converge (sum of their draws %08h)", idle_draw_sum);
+      $display("tb: inverted loop settle samples %0d", settled);
+      $display("tb: inverted loop residual mean square %0.1f", worst_square);
+      $display("tb: inverted loop residual peak %0d", worst_peak);
+    end else begin
+      $display("FIGURE loop_settle_samples %0d", settled);
+      $display("FIGURE loop_residual_ms %0.1f", worst_square);
+      $display("FIGURE loop_residual_peak %0d", worst_peak);
+    end
     $display("tb: residual mean square before adaptation %0.0f %0.0f %0.0f %0.0f", first[0], first[1], first[2],
              first[3]);
+    if (inverted) begin
+      int unsigned settings[PAIRS];
+      for (int p = 0; p < PAIRS; p++)
+        settings[p] = error_invert ? 1 : 0;
+      expect_control(settings, "ERROR_INVERT after the closed loop");
+    end
     if (misses > 0)
       $error("closed loop: %0d convergence checks failed", misses);
   endtask
 
   // run the selected test
+  // cycles that each test may take
+  function automatic int test_limit(string name);
+    case (name)
+      "workload": return 14000;
+      "core_reset": return 24000;
+      "ring_reset": return 12000;
+      "ring": return 20000;
+      "coef": return 25000;
+      "capture": return 12000;
+      "gaps": return 20000;
+      "delay": return 12000;
+      "sweep": return 8000;
+      "reset_phase": return 30000;
+      "slots": return 12000;
+      "converge": return 16000;
+      "control": return 70000;
+      "converge_inverted": return 16000;
+      default: return 0;
+    endcase
+  endfunction
+
+  // one test by name
+  task automatic run_test(string name);
+    case (name)
+      "workload": run_workload();
+      "core_reset": run_core_reset();
+      "ring_reset": run_ring_reset();
+      "ring": run_ring();
+      "coef": run_coef();
+      "capture": run_capture();
+      "gaps": run_gaps();
+      "delay": run_delay();
+      "sweep": run_sweep();
+      "reset_phase": run_reset_phase();
+      "slots": run_slots();
+      "converge", "converge_inverted": run_converge(name == "converge_inverted");
+      "control": run_control();
+      default: ;
+    endcase
+  endtask
+
   initial begin
     running = 0;
     cycle = 0;
@@ -2380,6 +2895,8 @@
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    if (!$value$plusargs("then=%s", then_name))
+      then_name = "";
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 1.0;
     if (!$value$plusargs("show=%d", show_limit))
@@ -2391,25 +2908,14 @@
     model.ring_reset_assert(0);
     $display("tb: run %s, clk period %0d ps, ring_clk period %0d ps", test_name, 2 * half_ps, 2 * RING_HALF_PS);
 
-    case (test_name)
-      "workload": limit_cycles = 14000;
-      "core_reset": limit_cycles = 24000;
-      "ring_reset": limit_cycles = 12000;
-      "ring": limit_cycles = 20000;
-      "coef": limit_cycles = 25000;
-      "capture": limit_cycles = 12000;
-      "gaps": limit_cycles = 20000;
-      "delay": limit_cycles = 12000;
-      "sweep": limit_cycles = 8000;
-      "reset_phase": limit_cycles = 30000;
-      "slots": limit_cycles = 12000;
-      "converge": limit_cycles = 16000;
-      default: begin
-        $display("tb: unknown test %s", test_name);
-        $display("BENCH FAIL");
-        $finish;
-      end
-    endcase
+    limit_cycles = test_limit(test_name);
+    if (then_name != "")
+      limit_cycles += test_limit(then_name) + 1000;
+    if (limit_cycles == 0) begin
+      $display("tb: unknown test %s %s", test_name, then_name);
+      $display("BENCH FAIL");
+      $finish;
+    end
 
     running = 1;
     run_clocks();
@@ -2423,21 +2929,16 @@
     join_none
 
     bring_up();
-    case (test_name)
-      "workload": run_workload();
-      "core_reset": run_core_reset();
-      "ring_reset": run_ring_reset();
-      "ring": run_ring();
-      "coef": run_coef();
-      "capture": run_capture();
-      "gaps": run_gaps();
-      "delay": run_delay();
-      "sweep": run_sweep();
-      "reset_phase": run_reset_phase();
-      "slots": run_slots();
-      "converge": run_converge();
-      default: ;
-    endcase
+    run_test(test_name);
+
+    // A second test follows the first one's checks, after both resets.
+    if (then_name != "") begin
+      wait_queue_empty();
+      wait_ring(20);
+      restart();
+      $display("tb: run %s follows", then_name);
+      run_test(then_name);
+    end
 
     // drain the last checks
     wait_queue_empty();
@@ -2450,4 +2951,21 @@
     $finish;
   end
 
+  // The process that runs the ring jobs of the CONTROL runs. It is the last process
+  // of the module, so that the processes above keep the random seeds that they
+  // had before it was added.
+  initial
+    forever begin
+      wait (job_kind != JOB_NONE);
+      case (job_kind)
+        JOB_EXPECT_CONTROL: expect_control_now(job_values, job_label);
+        JOB_WRITE_CONTROL: write_control_now(job_values);
+        JOB_SNAPSHOT: coef_snapshot_now(job_label, job_earlier, job_result, job_all);
+        JOB_STEPS: set_steps(job_steps);
+        JOB_RESET_ACCESS: core_reset_access_now(job_node, job_command, job_addr, job_data, job_served, job_frame);
+        default: ;
+      endcase
+      job_kind = JOB_NONE;
+    end
+
 endmodule
