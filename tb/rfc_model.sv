// Titicaca-RFC reference model

package rfc_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TAPS = 6;
  localparam int COEFS = 4 * TAPS;
  localparam int WORDS = 2 * TAPS;
  localparam int PAIRS = 4;
  localparam int NODES = 5;
  localparam int STAGES = 7;
  localparam int DEPTH = 8192;
  localparam int MASK = DEPTH - 1;
  localparam int RECENT = 16;
  localparam int NEVER = 32'h3fff_ffff;
  localparam int MAX_DELAY = 128;
  localparam int REFILL = TAPS + 8;
  localparam int REGISTER_CYCLES = 4;
  localparam int COEF_CYCLES = 12;
  localparam int COEF_MAX = (1 << 22) - 1;
  localparam int CAPTURE_SAMPLES = 1024;

  localparam bit [7:0] TAKEN = 8'h01;
  localparam bit [7:0] DONE = 8'h02;
  localparam bit [7:0] BUSY = 8'h04;
  localparam bit [7:0] LOST = 8'h08;
  localparam bit [7:0] REFUSED = 8'h10;
  localparam bit [7:0] PENDING = 8'h20;

  localparam int unsigned TOP_ID = 32'h5246_4354;
  localparam int unsigned PAIR_ID = 32'h5246_4350;

  function automatic int saturate(int value, int limit);
    if (value > limit)
      return limit;
    if (value < -limit - 1)
      return -limit - 1;
    return value;
  endfunction

  function automatic int sign_of(int value);
    if (value > 0)
      return 1;
    if (value < 0)
      return -1;
    return 0;
  endfunction

  function automatic int extend23(int unsigned value);
    bit [31:0] bits;
    bits = value;
    return int'({{9{bits[22]}}, bits[22:0]});
  endfunction

  // ring access
  class rfc_access;
    int node;
    bit write;
    bit coef;
    int unsigned addr;
    int unsigned data;
    longint leave_ps;
    longint start_ps;
    longint deadline_ps;
    bit withdrawn;
    bit sweep_risk;
    int early_edge;
    int first_edge;
    int last_edge;
    bit tentative;
    bit canceled;
    bit applied;
    bit deferred;
    bit orphan;
    bit exact;
    int pending_edge;
    int landing_edge;
    bit rider;
    int step_edge;
    bit [7:0] outcome;
    int unsigned old_value;
    bit any_value;
    int unsigned values[$];

    function void add_value(int unsigned value);
      foreach (values[i])
        if (values[i] == value)
          return;
      values.push_back(value);
    endfunction

    function bit holds(int unsigned value);
      if (any_value)
        return 1;
      foreach (values[i])
        if (values[i] == value)
          return 1;
      return 0;
    endfunction
  endclass

  // allowed node reply
  class rfc_choice;
    bit [7:0] status;
    bit [7:0] outcome;
    bit refused;
    bit apply_late;
    rfc_access source;
    int unsigned value;
    bit any_data;
    int generation;

    function bit accepts(bit [7:0] seen_status, int unsigned seen_data);
      if (seen_status != status)
        return 0;
      if (any_data)
        return 1;
      if (source != null)
        return source.holds(seen_data);
      return seen_data == value;
    endfunction

    function string text();
      if (any_data)
        return $sformatf("status %02h", status);
      if (source != null) begin
        string listed = "";
        foreach (source.values[i])
          if (i < 6)
            listed = {listed, $sformatf(" %08h", source.values[i])};
        return $sformatf("status %02h with one of %0d read values (%s%s)", status, source.values.size(), listed,
                         (source.values.size() > 6) ? " ..." : "");
      end
      return $sformatf("status %02h data %08h", status, value);
    endfunction
  endclass

  // ring frame
  class rfc_frame;
    int id;
    int node = -1;
    bit [7:0] sent[8];
    logic [7:0] got[8];
    bit complete;
    bit dropped;
    rfc_access previous;
    rfc_access started;
    rfc_choice choices[$];

    function logic [7:0] status();
      return got[7];
    endfunction

    function logic [31:0] data();
      return {got[6], got[5], got[4], got[3]};
    endfunction
  endclass

  class rfc_model;

    // clocks in ps
    longint core_first_ps;
    longint core_period_ps;
    longint ring_first_ps;
    longint ring_period_ps;

    int errors;
    int shown;
    int show_limit;

    // reset history
    longint core_reset_ps[$];
    int core_reset_edge[$];
    int core_reset_c1[$];
    int core_reset_k1[$];
    longint ring_reset_ps[$];
    int ring_reset_edge[$];
    int ring_reset_q1[$];

    // top registers
    int dc_shift;
    int gain[PAIRS];
    int step_init[PAIRS];
    int step_final[PAIRS];
    int step_period[PAIRS];

    // Copy 0 of each step schedule starts at the earliest instant a write can land,
    // copy 1 at the latest. A step is certain where the two agree.
    int sched_step[2][PAIRS];
    bit sched_run[2][PAIRS];
    int sched_count[2][PAIRS];
    int late_edge[PAIRS];
    int step_history[8][2][PAIRS];

    // partition registers
    int delay[PAIRS];
    int delay_unsure_from[PAIRS];
    int delay_unsure_until[PAIRS];
    int coef[PAIRS][COEFS];
    int coef_recent[RECENT][PAIRS][COEFS];
    int coef_moves[PAIRS][COEFS];
    int coef_unsure_from[PAIRS][COEFS];
    int coef_unsure_until[PAIRS][COEFS];
    int coef_copy_before[PAIRS][COEFS];
    int pointer[PAIRS];
    int mean[PAIRS];
    int condition_unsure_from[PAIRS];
    int condition_unsure_until[PAIRS];
    int unsigned replaced_value[int];
    int replaced_until[int];

    // histories by edge
    byte x_history[DEPTH][PAIRS];
    shortint d_history[DEPTH][PAIRS];
    bit dv_history[DEPTH][PAIRS];
    shortint e_history[DEPTH][PAIRS];
    bit ev_history[DEPTH][PAIRS];
    shortint y_history[DEPTH][PAIRS];
    bit v_history[DEPTH][PAIRS];
    int edge_now;

    // error latency probe
    int probe_state;
    int probe_pair;
    int probe_edge;
    int probe_word;
    int probe_old[2];
    shortint probe_y[DEPTH];

    // capture
    bit capture_active;
    bit capture_done;
    int capture_low;
    int capture_high;
    int capture_pushed;
    int capture_starts[$];
    int unsigned capture_stream[$];
    int unsigned capture_memory[CAPTURE_SAMPLES];
    bit capture_known;

    // accesses in flight
    rfc_access open_accesses[$];
    rfc_access orphans[$];

    // ring transport
    int ring_now;
    bit [7:0] stage_data[STAGES];
    bit stage_frame[STAGES];
    bit stage_known[STAGES];
    bit stage_wild[STAGES];
    int stage_index[STAGES];
    rfc_frame stage_frame_of[STAGES];

    // ring nodes
    int position[NODES];
    bit taken[NODES];
    bit [1:0] command[NODES];
    bit [15:0] address[NODES];
    bit [31:0] write_data[NODES];
    rfc_frame current[NODES];
    rfc_access previous[NODES];
    bit unresolved[NODES];
    longint blocked_until[NODES];
    rfc_access buffer_source[NODES];
    int unsigned buffer_value[NODES];
    bit buffer_any[NODES];
    int buffer_generation[NODES];

    // ring output
    rfc_frame out_frame;
    int out_position;

    // Place ring writes to coefficients in their exact slot, three clk edges
    // after the core side samples the request.
    bit exact_slots;

    // Start each step schedule by a STEP_CTRL_P write at its exact edge, three clk
    // edges after the top's core side samples the request, so that both copies
    // agree and each step change falls on one known edge.
    bit exact_steps;
    int step_start_edge[PAIRS];

    // DR-16: falls of a pair's step to 0 whose last error under the old step had a
    // nonzero increment, the valid errors at step 0 after such a fall until the
    // step rises, and the exact ring writes to a coefficient there, by slot
    // (rider) and half
    int dr16_falls[PAIRS];
    int dr16_errors[PAIRS];
    int dr16_writes[2][2];
    bit dr16_armed[PAIRS];
    bit dr16_last[PAIRS];

    // scratch lists
    bit [7:0] scratch_outcomes[$];
    bit scratch_late[$];

    function new(longint core_first, longint core_period, longint ring_first, longint ring_period);
      core_first_ps = core_first;
      core_period_ps = core_period;
      ring_first_ps = ring_first;
      ring_period_ps = ring_period;
      for (int i = 0; i < DEPTH; i++)
        for (int p = 0; p < PAIRS; p++) begin
          x_history[i][p] = 0;
          d_history[i][p] = 0;
          dv_history[i][p] = 0;
          e_history[i][p] = 0;
          ev_history[i][p] = 0;
          y_history[i][p] = 0;
          v_history[i][p] = 0;
        end
      for (int i = 0; i < DEPTH; i++)
        probe_y[i] = 0;
      for (int n = 0; n < CAPTURE_SAMPLES; n++)
        capture_memory[n] = 0;
      capture_known = 0;
      capture_active = 0;
      capture_done = 0;
      probe_state = 0;
      errors = 0;
      shown = 0;
      show_limit = 40;
      edge_now = 0;
      ring_now = 0;
      reset_core();
      for (int j = 0; j < STAGES; j++)
        clear_stage(j);
      for (int j = 0; j < NODES; j++) begin
        reset_node(j);
        blocked_until[j] = 0;
        buffer_generation[j] = 0;
      end
      out_frame = null;
      out_position = 8;
      exact_slots = 0;
      exact_steps = 0;
      for (int p = 0; p < PAIRS; p++) begin
        dr16_falls[p] = 0;
        dr16_errors[p] = 0;
      end
      for (int rider = 0; rider < 2; rider++)
        for (int h = 0; h < 2; h++)
          dr16_writes[rider][h] = 0;
    endfunction

    // report mismatches
    function void fail(string text);
      errors++;
      if (shown < show_limit) begin
        shown++;
        $display("tb: ERROR %s", text);
      end
    endfunction

    function void guard(string text);
      fail({"bench: ", text});
    endfunction

    // convert edges and time
    function longint core_time(int c);
      return core_first_ps + longint'(c - 1) * core_period_ps;
    endfunction

    function int core_edge_after(longint t);
      if (t < core_first_ps)
        return 1;
      return int'((t - core_first_ps) / core_period_ps) + 2;
    endfunction

    function int core_edge_before(longint t);
      return core_edge_after(t - 1) - 1;
    endfunction

    function longint ring_time(int k);
      return ring_first_ps + longint'(k - 1) * ring_period_ps;
    endfunction

    function int ring_edge_after(longint t);
      if (t < ring_first_ps)
        return 1;
      return int'((t - ring_first_ps) / ring_period_ps) + 2;
    endfunction

    // follow the core reset
    function void core_reset_assert(longint t);
      core_reset_ps.push_back(t);
      core_reset_edge.push_back(core_edge_after(t));
      core_reset_c1.push_back(0);
      core_reset_k1.push_back(0);
      probe_state = 0;
    endfunction

    function void core_reset_release(int c1, longint t);
      core_reset_c1[core_reset_c1.size() - 1] = c1;
      core_reset_k1[core_reset_k1.size() - 1] = ring_edge_after(t);
    endfunction

    // withdraw accesses up to K2
    function bit ring_withdraws(int k);
      longint t = ring_time(k);
      for (int i = core_reset_ps.size() - 1; i >= 0; i--)
        if (core_reset_ps[i] < t)
          return core_reset_k1[i] == 0 || k < core_reset_k1[i] + 2;
      return 0;
    endfunction

    function int last_k1();
      int i = core_reset_k1.size() - 1;
      if (i < 0)
        return 0;
      return core_reset_k1[i];
    endfunction

    function int reset_index(int c);
      for (int i = core_reset_edge.size() - 1; i >= 0; i--)
        if (core_reset_edge[i] <= c)
          return i;
      return -1;
    endfunction

    function int last_c3();
      int i = core_reset_c1.size() - 1;
      if (i < 0 || core_reset_c1[i] == 0)
        return NEVER;
      return core_reset_c1[i] + 2;
    endfunction

    function bit core_in_reset(int c);
      int i = reset_index(c);
      if (i < 0)
        return 0;
      return core_reset_c1[i] == 0 || c <= core_reset_c1[i] + 1;
    endfunction

    function bit sample_open(int c);
      int i = reset_index(c);
      if (i < 0)
        return 1;
      return core_reset_c1[i] != 0 && c >= core_reset_c1[i] + 2 + WORDS;
    endfunction

    function bit error_open(int c);
      int i = reset_index(c);
      if (i < 0)
        return 1;
      return core_reset_c1[i] != 0 && c >= core_reset_c1[i] + 2 + WORDS - 1;
    endfunction

    function bit core_ready(int node, int c);
      int i = reset_index(c);
      if (i < 0)
        return 1;
      if (core_reset_c1[i] == 0)
        return 0;
      return c >= core_reset_c1[i] + 2 + ((node == 0) ? 0 : WORDS);
    endfunction

    function bit reset_between(int from, int to);
      foreach (core_reset_edge[i])
        if (core_reset_edge[i] >= from && core_reset_edge[i] <= to)
          return 1;
      return 0;
    endfunction

    function bit valid_checked(int m);
      int i = reset_index(m);
      if (i < 0)
        return 1;
      if (core_reset_c1[i] == 0 || m < core_reset_c1[i])
        return 0;
      return m - 10 >= core_reset_edge[i];
    endfunction

    function bit data_checked(int m);
      int i = reset_index(m);
      if (i < 0)
        return 1;
      if (core_reset_c1[i] == 0)
        return 0;
      return m - 10 >= core_reset_c1[i] + 2 + WORDS;
    endfunction

    // reset core registers
    function void reset_core();
      dc_shift = 6;
      for (int p = 0; p < PAIRS; p++) begin
        gain[p] = 16;
        step_init[p] = 0;
        step_final[p] = 0;
        step_period[p] = 0;
        late_edge[p] = NEVER;
        step_start_edge[p] = NEVER;
        dr16_armed[p] = 0;
        dr16_last[p] = 0;
        for (int copy = 0; copy < 2; copy++) begin
          sched_step[copy][p] = 0;
          sched_run[copy][p] = 0;
          sched_count[copy][p] = 0;
        end
        for (int h = 0; h < 8; h++) begin
          step_history[h][0][p] = 0;
          step_history[h][1][p] = 0;
        end
        delay[p] = 0;
        delay_unsure_from[p] = NEVER;
        delay_unsure_until[p] = -1;
        pointer[p] = 0;
        mean[p] = 0;
        condition_unsure_from[p] = NEVER;
        condition_unsure_until[p] = -1;
        for (int i = 0; i < COEFS; i++) begin
          coef[p][i] = 0;
          coef_moves[p][i] = 0;
          coef_unsure_from[p][i] = NEVER;
          coef_unsure_until[p][i] = -1;
          for (int h = 0; h < RECENT; h++)
            coef_recent[h][p][i] = 0;
        end
      end
      replaced_value.delete();
      replaced_until.delete();
      if (capture_active) begin
        capture_known = 0;
        capture_stream.delete();
        capture_starts.delete();
      end else
        settle_capture();
      capture_active = 0;
      capture_done = 0;
      probe_state = 0;
    endfunction

    // condition one sample
    function int reference_of(int r, int cm, bit valid, bit update);
      int dc;
      int scaled;
      if (!valid)
        return 0;
      dc = cm - (mean[r] >>> 12);
      scaled = (dc * gain[r] + 8) >>> 4;
      if (update)
        mean[r] = mean[r] + (((cm <<< 12) - mean[r]) >>> dc_shift);
      return saturate(scaled, 127);
    endfunction

    // peek at the next reference
    function int peek_reference(int r, int cm, bit valid);
      if (!sample_open(edge_now + 1) || core_in_reset(edge_now + 1))
        return 0;
      return reference_of(r, cm, valid, 0);
    endfunction

    function int x_at(int t, int r);
      return x_history[t & MASK][r];
    endfunction

    function int y_at(int m, int p);
      return y_history[m & MASK][p];
    endfunction

    function int coef_of(int p, int i);
      return coef[p][i];
    endfunction

    // An error driven now is captured at the next edge and uses the step held after
    // this one. Its increment is certain only if no step or DELAY write may be landing.
    function bit increment_sure(int p);
      int c = edge_now;
      if (sched_step[0][p] != sched_step[1][p])
        return 0;
      if (sched_step[0][p] == 0)
        return 1;
      if (c + 3 >= delay_unsure_from[p] && c + 3 <= delay_unsure_until[p])
        return 0;
      return 1;
    endfunction

    function bit coef_unsure(int p, int i, int c);
      return c >= coef_unsure_from[p][i] && c <= coef_unsure_until[p][i];
    endfunction

    function bit in_refill(int p, int partition_edge);
      int c3 = last_c3();
      if (c3 == NEVER)
        return 1;
      return partition_edge - c3 < delay[p] + REFILL;
    endfunction

    // advance one clk edge
    function void core_edge(int c, int diff[PAIRS], bit diff_valid[PAIRS], int cm[PAIRS], bit cm_valid[PAIRS],
                            int error[PAIRS], bit error_valid[PAIRS]);
      int slot = c & MASK;
      edge_now = c;
      for (int p = 0; p < PAIRS; p++) begin
        d_history[slot][p] = shortint'(diff[p]);
        dv_history[slot][p] = diff_valid[p] && sample_open(c);
        e_history[slot][p] = shortint'(error[p]);
        ev_history[slot][p] = error_valid[p] && error_open(c);
      end

      // hold reset values
      if (core_in_reset(c)) begin
        reset_core();
        for (int p = 0; p < PAIRS; p++) begin
          x_history[slot][p] = 0;
          y_history[(c + 4) & MASK][p] = 0;
          v_history[(c + 4) & MASK][p] = 0;
        end
        remember_coefs(c);
        collect_reads(c);
        return;
      end

      // condition common-mode samples
      for (int r = 0; r < PAIRS; r++) begin
        bit valid = cm_valid[r] && sample_open(c);
        if (valid && c >= condition_unsure_from[r] && c <= condition_unsure_until[r])
          guard($sformatf("common-mode sample %0d valid at edge %0d while its gain or DC_SHIFT may change", r, c));
        x_history[slot][r] = byte'(reference_of(r, cm[r], valid, 1));
      end

      apply_accesses(c);
      for (int p = 0; p < PAIRS; p++)
        adapt(p, c);
      serve_exact(c);
      for (int p = 0; p < PAIRS; p++)
        filter(p, c);
      for (int p = 0; p < PAIRS; p++) begin
        tick(0, p);
        tick(1, p);
        if (step_start_edge[p] == c) begin
          start_copy(0, p);
          step_start_edge[p] = NEVER;
        end
        if (late_edge[p] == c) begin
          start_copy(1, p);
          late_edge[p] = NEVER;
        end
        step_history[c & 7][0][p] = sched_step[0][p];
        step_history[c & 7][1][p] = sched_step[1][p];
      end
      capture_edge(c);
      remember_coefs(c);
      collect_reads(c);
    endfunction

    function void remember_coefs(int c);
      for (int p = 0; p < PAIRS; p++)
        for (int i = 0; i < COEFS; i++)
          coef_recent[c % RECENT][p][i] = coef[p][i];
    endfunction

    // update one word
    function void adapt(int p, int c);
      int n = c - 2;
      int slot = n & MASK;
      int t;
      int w;
      int sign;
      bit hold;
      int step_early;
      int step_late;
      step_early = step_history[(n - 1) & 7][0][p];
      step_late = step_history[(n - 1) & 7][1][p];

      // the first error at step 0 after a fall whose last error had an increment
      if (step_early == 0 && step_late == 0) begin
        if (dr16_last[p] && (step_history[(n - 2) & 7][0][p] != 0 || step_history[(n - 2) & 7][1][p] != 0)) begin
          dr16_falls[p]++;
          dr16_armed[p] = 1;
        end
      end else
        dr16_armed[p] = 0;
      dr16_last[p] = 0;
      if (!ev_history[slot][p])
        return;
      if (dr16_armed[p])
        dr16_errors[p]++;
      hold = in_refill(p, n + 1);
      t = n - 11 - delay[p];
      w = pointer[p];
      sign = sign_of(e_history[slot][p]);
      for (int h = 0; h < 2; h++) begin
        int i = 2 * w + h;
        int r = i / TAPS;
        int k = i % TAPS;
        int x = x_history[(t - k) & MASK][r];
        int increment = 0;
        int increment_late = 0;
        if (!hold && step_early != 0)
          increment = sign * (x <<< (step_early - 1));
        if (!hold && step_late != 0)
          increment_late = sign * (x <<< (step_late - 1));
        if (increment != increment_late)
          guard($sformatf("pair %0d error at edge %0d uses a step that is not yet settled", p, n));
        if (increment != 0 && c >= delay_unsure_from[p] && c <= delay_unsure_until[p])
          guard($sformatf("pair %0d error at edge %0d adapts while DELAY may still be settling", p, n));
        if (increment != 0 && coef_unsure(p, i, c))
          guard($sformatf("pair %0d coefficient %0d adapts at edge %0d while a ring write to it may land", p, i, c));
        if (probe_state == 1 && p == probe_pair && h == 0) begin
          probe_old[0] = coef[p][2 * w];
          probe_old[1] = coef[p][2 * w + 1];
        end
        if (increment != 0) begin
          coef_moves[p][i]++;
          dr16_last[p] = 1;
        end
        coef[p][i] = saturate(coef[p][i] + increment, COEF_MAX);
      end
      if (probe_state == 1 && p == probe_pair) begin
        if ((probe_old[0] >>> 11) != (coef[p][2 * w] >>> 11) || (probe_old[1] >>> 11) != (coef[p][2 * w + 1] >>> 11)) begin
          probe_state = 2;
          probe_edge = n;
          probe_word = w;
        end
      end
      pointer[p] = (w + 1) % WORDS;
    endfunction

    // form one corrected sample
    function int filter_sum(int p, int t, bit use_probe);
      int sum = 0;
      for (int r = 0; r < PAIRS; r++)
        for (int k = 0; k < TAPS; k++) begin
          int i = r * TAPS + k;
          int value = coef[p][i];
          if (use_probe && (i >> 1) == probe_word)
            value = probe_old[i & 1];
          sum += int'(x_history[(t - k) & MASK][r]) * (value >>> 11);
        end
      return sum;
    endfunction

    function void filter(int p, int c);
      int t = c - 6;
      int d = d_history[t & MASK][p];
      int y;
      int m = c + 4;
      for (int r = 0; r < PAIRS; r++)
        for (int k = 0; k < TAPS; k++)
          if (x_history[(t - k) & MASK][r] != 0 && coef_unsure(p, r * TAPS + k, c) &&
              (coef[p][r * TAPS + k] >>> 11) != coef_copy_before[p][r * TAPS + k])
            guard($sformatf("pair %0d sample %0d meets coefficient %0d while a ring write to it may land", p, t, r * TAPS + k));
      y = saturate((((d <<< 9) + 64 - filter_sum(p, t, 0)) >>> 7), 2047);
      y_history[m & MASK][p] = shortint'(y);
      v_history[m & MASK][p] = dv_history[t & MASK][p];
      if (p == probe_pair) begin
        if (probe_state == 2 && c == probe_edge + 2) begin
          int other = saturate((((d <<< 9) + 64 - filter_sum(p, t, 1)) >>> 7), 2047);
          if (other == y)
            probe_state = 1;
          else
            probe_state = 3;
        end
        if (probe_state == 3 && c <= probe_edge + 10)
          probe_y[m & MASK] = shortint'(saturate((((d <<< 9) + 64 - filter_sum(p, t, 1)) >>> 7), 2047));
        else
          probe_y[m & MASK] = shortint'(y);
      end
    endfunction

    // error latency probe
    function void probe_arm(int p);
      probe_pair = p;
      probe_state = 1;
    endfunction

    function bit probe_ready();
      return probe_state == 3 && edge_now > probe_edge + 16;
    endfunction

    function int probe_alternative(int m);
      return probe_y[m & MASK];
    endfunction

    // step schedules
    function void start_copy(int copy, int p);
      sched_step[copy][p] = step_init[p];
      sched_count[copy][p] = 0;
      sched_run[copy][p] = step_init[p] != step_final[p];
    endfunction

    function void tick(int copy, int p);
      if (!sched_run[copy][p])
        return;
      if (sched_count[copy][p] >= step_period[p]) begin
        sched_count[copy][p] = 0;
        if (step_final[p] > sched_step[copy][p])
          sched_step[copy][p]++;
        else
          sched_step[copy][p]--;
        if (sched_step[copy][p] == step_final[p])
          sched_run[copy][p] = 0;
      end else
        sched_count[copy][p]++;
    endfunction

    function void control(int p, bit start, rfc_access a);
      if (start && a.step_edge != 0) begin
        if (a.step_edge <= edge_now)
          guard($sformatf("step schedule %0d starts at edge %0d, which has passed", p, a.step_edge));
        step_start_edge[p] = a.step_edge;
        late_edge[p] = a.step_edge;
      end else if (start) begin
        start_copy(0, p);
        for (int i = 0; i < 2 + a.first_edge - a.early_edge; i++)
          tick(0, p);
        late_edge[p] = a.last_edge + 2;
      end else begin
        int window = a.last_edge - a.early_edge + 6;
        if (sched_step[0][p] != sched_step[1][p] || late_edge[p] != NEVER)
          guard($sformatf("step schedule %0d stopped while its step is not settled", p));
        for (int copy = 0; copy < 2; copy++)
          if (sched_run[copy][p] && step_period[p] - sched_count[copy][p] < window)
            guard($sformatf("step schedule %0d stopped close to a step change", p));
        sched_run[0][p] = 0;
        sched_run[1][p] = 0;
      end
    endfunction

    // capture
    function int unsigned capture_word(int t);
      return {x_history[t & MASK][3], x_history[t & MASK][2], x_history[t & MASK][1], x_history[t & MASK][0]};
    endfunction

    function void settle_capture();
      if (capture_stream.size() == 0)
        return;
      if (capture_starts.size() == 1) begin
        for (int n = 0; n < CAPTURE_SAMPLES; n++)
          capture_memory[n] = capture_stream[capture_starts[0] - capture_low + n];
        capture_known = 1;
      end else
        capture_known = 0;
      capture_stream.delete();
      capture_starts.delete();
    endfunction

    function void capture_start(rfc_access a, int c);
      if (capture_active) begin
        if (a.early_edge >= capture_high + 8 && a.last_edge <= capture_low + 1020)
          return;
        if (a.early_edge <= capture_high + 1045) begin
          guard("capture started close to the end of a running capture");
          return;
        end
        capture_active = 0;
        capture_done = 1;
      end
      settle_capture();
      capture_active = 1;
      capture_low = a.early_edge - 10;
      capture_high = a.last_edge + 2;
      for (int s = capture_low; s <= capture_high; s++)
        capture_starts.push_back(s);
      for (int t = capture_low; t <= c; t++)
        capture_stream.push_back(capture_word(t));
      capture_pushed = c;
    endfunction

    function void capture_edge(int c);
      if (!capture_active)
        return;
      if (c > capture_pushed && c <= capture_high + CAPTURE_SAMPLES - 1) begin
        capture_stream.push_back(capture_word(c));
        capture_pushed = c;
      end
      if (c > capture_high + 1045) begin
        capture_active = 0;
        capture_done = 1;
      end
    endfunction

    function void capture_values(rfc_access a, int n, int c);
      if (capture_stream.size() == 0) begin
        if (capture_known)
          a.add_value(capture_memory[n]);
        else
          a.any_value = 1;
        return;
      end
      foreach (capture_starts[i]) begin
        int t = capture_starts[i] + n;
        bit maybe_written = !capture_active || t + 3 <= c;
        bit surely_written = !capture_active || t + 9 <= c;
        if (maybe_written && t - capture_low < capture_stream.size())
          a.add_value(capture_stream[t - capture_low]);
        if (!surely_written) begin
          if (capture_known)
            a.add_value(capture_memory[n]);
          else
            a.any_value = 1;
        end
      end
    endfunction

    function void capture_observe(rfc_access a, int unsigned seen);
      int n = a.addr - 'h1000;
      int kept[$];
      if (capture_active || capture_stream.size() == 0 || a.early_edge < capture_high + 1035)
        return;
      foreach (capture_starts[i])
        if (capture_stream[capture_starts[i] + n - capture_low] == seen)
          kept.push_back(capture_starts[i]);
      if (kept.size() == 0)
        fail($sformatf("capture entry %0d reads %08h, which no start in the write's window gives", n, seen));
      else
        capture_starts = kept;
    endfunction

    function int capture_start_found();
      if (capture_starts.size() == 1)
        return capture_starts[0];
      return -1;
    endfunction

    function void capture_flags(rfc_access a, int c);
      bit run_maybe;
      bit run_sure;
      bit done_maybe;
      bit done_sure;
      run_maybe = capture_active && c >= capture_low - 4 && c <= capture_high + 1040;
      run_sure = capture_active && c >= capture_high + 8 && c <= capture_low + 1026;
      done_sure = capture_done || (capture_active && c > capture_high + 1040);
      done_maybe = done_sure || (capture_active && c >= capture_low + 1020);
      for (int run = 0; run < 2; run++)
        for (int done = 0; done < 2; done++) begin
          if (run == 1 && !run_maybe)
            continue;
          if (run == 0 && run_sure)
            continue;
          if (done == 1 && !done_maybe)
            continue;
          if (done == 0 && done_sure)
            continue;
          a.add_value(run | (done << 1));
        end
    endfunction

    // register file
    function int unsigned current_value(int node, int unsigned addr);
      if (node == 0) begin
        if (addr == 0)
          return TOP_ID;
        if (addr == 1)
          return dc_shift;
        if (addr >= 'h10 && addr < 'h14)
          return gain[addr - 'h10];
        if (addr >= 'h20 && addr < 'h30) begin
          int p = (addr - 'h20) >> 2;
          case ((addr - 'h20) & 3)
            0: return step_init[p];
            1: return step_final[p];
            2: return step_period[p];
            default: return (sched_run[0][p] << 8) | sched_step[0][p];
          endcase
        end
        return 0;
      end else begin
        int p = node - 1;
        if (addr == 0)
          return PAIR_ID;
        if (addr == 1)
          return delay[p];
        if (addr == 3)
          return TAPS;
        if (addr >= 'h100 && addr < 'h100 + COEFS)
          return coef[p][addr - 'h100];
        return 0;
      end
    endfunction

    function void add_values(rfc_access a, int c);
      int key = (a.node << 16) | a.addr;
      if (a.node == 0 && a.addr == 2)
        capture_flags(a, c);
      else if (a.node == 0 && a.addr >= 'h20 && a.addr < 'h30 && ((a.addr - 'h20) & 3) == 3) begin
        int p = (a.addr - 'h20) >> 2;
        int low = sched_step[0][p] < sched_step[1][p] ? sched_step[0][p] : sched_step[1][p];
        int high = sched_step[0][p] < sched_step[1][p] ? sched_step[1][p] : sched_step[0][p];
        for (int s = low; s <= high; s++) begin
          a.add_value((sched_run[0][p] << 8) | s);
          a.add_value((sched_run[1][p] << 8) | s);
        end
      end else if (a.node == 0 && a.addr >= 'h1000 && a.addr < 'h1000 + CAPTURE_SAMPLES)
        capture_values(a, a.addr - 'h1000, c);
      else if (a.node != 0 && a.addr == 2) begin
        int p = a.node - 1;
        int since = c - last_c3();
        int delays[$];
        delays.push_back(delay[p]);
        if (replaced_value.exists(key - 1) && c <= replaced_until[key - 1])
          delays.push_back(replaced_value[key - 1]);
        foreach (delays[i]) begin
          int limit = delays[i] + REFILL;
          if (since >= limit + 1)
            a.add_value(3);
          else if (since < limit - 1)
            a.add_value(1);
          else begin
            a.add_value(1);
            a.add_value(3);
          end
        end
      end else
        a.add_value(current_value(a.node, a.addr));
      if (replaced_value.exists(key) && c <= replaced_until[key])
        a.add_value(replaced_value[key]);
      foreach (orphans[i])
        if (orphans[i].node == a.node && orphans[i].addr == a.addr && orphans[i].applied)
          a.add_value(orphans[i].old_value);
    endfunction

    function void apply_write(rfc_access a, int c);
      int unsigned d = a.data;
      int key = (a.node << 16) | a.addr;
      a.old_value = current_value(a.node, a.addr);
      a.applied = 1;
      a.deferred = 0;
      replaced_value[key] = a.old_value;
      replaced_until[key] = a.last_edge > c ? a.last_edge : c;
      if (a.node == 0) begin
        if (a.addr == 1) begin
          dc_shift = d & 15;
          for (int r = 0; r < PAIRS; r++) begin
            condition_unsure_from[r] = a.early_edge - 6;
            condition_unsure_until[r] = replaced_until[key] + 2;
          end
        end else if (a.addr == 2) begin
          if (d & 1)
            capture_start(a, c);
        end else if (a.addr >= 'h10 && a.addr < 'h14) begin
          int r = a.addr - 'h10;
          gain[r] = d & 255;
          condition_unsure_from[r] = a.early_edge - 6;
          condition_unsure_until[r] = replaced_until[key] + 2;
        end else if (a.addr >= 'h20 && a.addr < 'h30) begin
          int p = (a.addr - 'h20) >> 2;
          case ((a.addr - 'h20) & 3)
            0: step_init[p] = d & 15;
            1: step_final[p] = d & 15;
            2: step_period[p] = d & 'hffff;
            default: control(p, d & 1, a);
          endcase
        end
      end else begin
        int p = a.node - 1;
        if (a.addr == 1) begin
          delay[p] = ((d & 255) > MAX_DELAY) ? MAX_DELAY : (d & 255);
          delay_unsure_from[p] = a.early_edge;
          delay_unsure_until[p] = replaced_until[key] + MAX_DELAY + 16;
        end else if (a.addr >= 'h100 && a.addr < 'h100 + COEFS) begin
          int i = a.addr - 'h100;
          coef_copy_before[p][i] = coef[p][i] >>> 11;
          coef[p][i] = extend23(d);
          coef_unsure_from[p][i] = a.early_edge;
          coef_unsure_until[p][i] = a.orphan ? NEVER : replaced_until[key];
          if (a.exact && dr16_armed[p])
            dr16_writes[a.rider][i & 1]++;
        end
      end
    endfunction

    // serve arrived accesses
    function void apply_accesses(int c);
      rfc_access kept[$];
      foreach (open_accesses[i]) begin
        rfc_access a = open_accesses[i];
        if (a.canceled)
          continue;
        if (a.write && !a.applied && !a.deferred && !a.exact && c >= a.first_edge) begin
          if (a.tentative || a.withdrawn || a.sweep_risk || reset_between(a.early_edge, c))
            a.deferred = 1;
          else
            apply_write(a, c);
        end
        if (c <= a.last_edge + 2 || (a.exact && !a.applied))
          kept.push_back(a);
      end
      open_accesses = kept;
    endfunction

    function void collect_reads(int c);
      foreach (open_accesses[i]) begin
        rfc_access a = open_accesses[i];
        if (!a.write && !a.canceled && !a.withdrawn && c >= a.early_edge - 1 && c <= a.last_edge + 1 &&
            core_ready(a.node, c))
          add_values(a, c);
      end
    endfunction

    // follow the ring reset
    function void ring_reset_assert(longint t);
      ring_reset_ps.push_back(t);
      ring_reset_edge.push_back((t < ring_first_ps) ? 1 : int'((t - ring_first_ps) / ring_period_ps) + 2);
      ring_reset_q1.push_back(0);
      for (int j = 0; j < NODES; j++) begin
        rfc_access a = previous[j];
        bit open_access = 0;
        blocked_until[j] = 0;
        if (a != null)
          open_access = a.outcome == 0 && t < a.deadline_ps;
        if (open_access) begin
          blocked_until[j] = a.deadline_ps;
          if (a.write) begin
            a.orphan = 1;
            orphans.push_back(a);
            if (a.applied && a.node != 0 && a.addr >= 'h100 && a.addr < 'h100 + COEFS)
              coef_unsure_until[a.node - 1][a.addr - 'h100] = NEVER;
          end
        end
        if (current[j] != null && unresolved[j])
          guard($sformatf("ring reset while node %0d has an unresolved frame", j));
      end
      for (int j = 0; j < STAGES; j++)
        if (stage_frame_of[j] != null) begin
          stage_frame_of[j].complete = 1;
          stage_frame_of[j].dropped = 1;
        end
      if (out_frame != null) begin
        out_frame.complete = 1;
        out_frame.dropped = 1;
      end
      for (int j = 0; j < NODES; j++)
        if (current[j] != null) begin
          current[j].complete = 1;
          current[j].dropped = 1;
        end
    endfunction

    function void ring_reset_release(int q1);
      ring_reset_q1[ring_reset_q1.size() - 1] = q1;
    endfunction

    function bit ring_in_reset(int k);
      for (int i = ring_reset_edge.size() - 1; i >= 0; i--)
        if (ring_reset_edge[i] <= k)
          return ring_reset_q1[i] == 0 || k <= ring_reset_q1[i] + 1;
      return 0;
    endfunction

    function void clear_stage(int j);
      stage_data[j] = 0;
      stage_frame[j] = 0;
      stage_known[j] = 0;
      stage_wild[j] = 0;
      stage_index[j] = -1;
      stage_frame_of[j] = null;
    endfunction

    function void reset_node(int j);
      position[j] = 8;
      taken[j] = 0;
      command[j] = 0;
      address[j] = 0;
      write_data[j] = 0;
      current[j] = null;
      previous[j] = null;
      unresolved[j] = 0;
      buffer_source[j] = null;
      buffer_value[j] = 0;
      buffer_any[j] = 0;
      buffer_generation[j]++;
    endfunction

    function rfc_frame new_frame(int id, bit [7:0] bytes[8]);
      rfc_frame f = new();
      f.id = id;
      for (int i = 0; i < 8; i++) begin
        f.sent[i] = bytes[i];
        f.got[i] = 0;
      end
      return f;
    endfunction

    // advance one ring edge
    function void ring_edge(int k, bit [7:0] in_data, bit in_frame, rfc_frame in_record);
      longint t = ring_time(k);
      ring_now = k;
      if (ring_in_reset(k)) begin
        for (int j = 0; j < STAGES; j++)
          clear_stage(j);
        for (int j = 0; j < NODES; j++)
          reset_node(j);
        out_frame = null;
        out_position = 8;
        return;
      end
      for (int j = STAGES - 1; j >= 0; j--) begin
        bit [7:0] data;
        bit frame;
        bit known;
        bit wild;
        int index;
        rfc_frame record;
        if (j == 0) begin
          data = in_data;
          frame = in_frame;
          known = 1;
          wild = 0;
          index = -1;
          record = in_frame ? in_record : null;
        end else begin
          data = stage_data[j - 1];
          frame = stage_frame[j - 1];
          known = stage_known[j - 1];
          wild = stage_wild[j - 1];
          index = stage_index[j - 1];
          record = stage_frame_of[j - 1];
        end
        if (j < NODES)
          node_step(j, t, data, frame, known, wild, index, record);
        stage_data[j] = data;
        stage_frame[j] = frame;
        stage_known[j] = known;
        stage_wild[j] = wild;
        stage_index[j] = index;
        stage_frame_of[j] = record;
      end
    endfunction

    function void node_step(int j, longint t, inout bit [7:0] data, input bit frame, inout bit known, inout bit wild,
                            inout int index, inout rfc_frame record);
      if (frame) begin
        if (position[j] <= 6 && taken[j])
          unresolved[j] = 0;
        position[j] = 0;
        current[j] = record;
        taken[j] = data[7:5] == 0;
        command[j] = data[1:0];
        data[7:5] = data[7:5] - 3'd1;
        if (taken[j] && record != null)
          record.node = j;
        return;
      end
      if (position[j] < 8)
        position[j]++;
      if (position[j] > 7)
        return;
      case (position[j])
        1: address[j][7:0] = data;
        2: address[j][15:8] = data;
        3: write_data[j][7:0] = data;
        4: write_data[j][15:8] = data;
        5: write_data[j][23:16] = data;
        6: write_data[j][31:24] = data;
        default: ;
      endcase
      if (!taken[j] || position[j] < 3)
        return;
      if (position[j] == 3)
        make_choices(j, t);
      wild = 1;
      known = 1;
      index = position[j];
      record = current[j];
      if (position[j] == 7)
        start_access(j, t);
    endfunction

    // list possible outcomes
    function void possible_outcomes(rfc_access a, longint t);
      bit hit = 0;
      scratch_outcomes.delete();
      scratch_late.delete();
      if (a.withdrawn) begin
        scratch_outcomes.push_back(LOST);
        scratch_late.push_back(0);
        return;
      end
      if (t < a.deadline_ps) begin
        scratch_outcomes.push_back(PENDING);
        scratch_late.push_back(0);
      end

      // The core sees a request two clk edges after it rises, so a reset before
      // then finds the access unanswered.
      foreach (core_reset_ps[i])
        if (core_reset_ps[i] > a.start_ps && core_reset_ps[i] < a.deadline_ps) begin
          hit = 1;
          scratch_outcomes.push_back(LOST);
          scratch_late.push_back(0);
          if (core_reset_ps[i] > core_time(core_edge_after(a.start_ps) + 1)) begin
            scratch_outcomes.push_back(DONE);
            scratch_late.push_back(0);
          end
        end
      if (hit)
        return;
      if (a.sweep_risk) begin
        scratch_outcomes.push_back(BUSY);
        scratch_late.push_back(0);
      end
      scratch_outcomes.push_back(DONE);
      scratch_late.push_back(1);
    endfunction

    function void make_choices(int j, longint t);
      rfc_frame record = current[j];
      rfc_access a = previous[j];
      bit wants = command[j] == 1 || command[j] == 2;
      bit maybe_blocked = t < blocked_until[j];
      bit [7:0] outcomes[$];
      bit lates[$];
      if (record == null)
        return;
      if (unresolved[j])
        guard($sformatf("frame %0d reaches node %0d before the previous status there is resolved", record.id, j));
      if (a == null) begin
        outcomes.push_back(0);
        lates.push_back(0);
      end else if (a.outcome != 0) begin
        outcomes.push_back(a.outcome);
        lates.push_back(0);
      end else begin
        possible_outcomes(a, t);
        outcomes = scratch_outcomes;
        lates = scratch_late;
      end

      // load a completed read
      if (a != null && outcomes.size() == 1)
        if (outcomes[0] == DONE && !a.write && a.outcome == 0 && buffer_source[j] != a) begin
          buffer_source[j] = a;
          buffer_any[j] = 0;
          buffer_generation[j]++;
        end

      record.previous = a;
      record.choices.delete();
      foreach (outcomes[i])
        for (int refused = 0; refused < 2; refused++) begin
          rfc_choice choice;
          bit duplicate = 0;
          if (refused == 1 && !(wants && (outcomes[i] == PENDING || maybe_blocked)))
            continue;
          choice = new();
          choice.outcome = outcomes[i];
          choice.apply_late = lates[i];
          choice.refused = refused;
          choice.status = TAKEN | outcomes[i] | (choice.refused ? REFUSED : 8'h00);
          choice.generation = buffer_generation[j];
          choice.source = buffer_source[j];
          choice.value = buffer_value[j];
          choice.any_data = buffer_any[j];
          if (buffer_source[j] != null)
            choice.any_data = buffer_any[j] || buffer_source[j].any_value;
          if (a != null && outcomes[i] == DONE)
            if (!a.write) begin
              choice.source = a;
              choice.any_data = a.any_value;
            end
          foreach (record.choices[m])
            if (record.choices[m].status == choice.status)
              duplicate = 1;
          if (!duplicate)
            record.choices.push_back(choice);
        end
      unresolved[j] = record.choices.size() > 1;
    endfunction

    function void start_access(int j, longint t);
      rfc_frame record = current[j];
      rfc_access a;
      int refused = 0;
      int cycles;
      if (record == null || !(command[j] == 1 || command[j] == 2))
        return;
      foreach (record.choices[i])
        if (record.choices[i].refused)
          refused++;
      if (refused == record.choices.size())
        return;
      a = new();
      a.node = j;
      a.write = command[j] == 1;
      a.addr = address[j];
      a.data = write_data[j];
      a.coef = j != 0 && address[j] >= 'h100 && address[j] < 'h100 + COEFS;
      cycles = a.coef ? COEF_CYCLES : REGISTER_CYCLES;
      a.leave_ps = t - ring_period_ps;
      a.start_ps = t;
      a.deadline_ps = a.leave_ps + cycles * ring_period_ps;
      a.withdrawn = ring_withdraws(ring_now);
      a.sweep_risk = j != 0 && !a.withdrawn && !core_ready(j, core_edge_after(t) + 1);
      a.early_edge = core_edge_after(a.leave_ps);
      a.first_edge = core_edge_after(t);
      a.last_edge = core_edge_before(a.deadline_ps);
      a.tentative = refused != 0;
      if (exact_slots && a.coef && a.write && !a.withdrawn && !a.tentative) begin
        a.exact = 1;
        a.pending_edge = request_edge(t) + 3;
      end
      if (exact_steps && j == 0 && a.write && !a.withdrawn && !a.tentative && a.addr >= 'h20 && a.addr < 'h30 &&
          ((a.addr - 'h20) & 3) == 3)
        a.step_edge = request_edge(t) + 3;
      a.outcome = 0;
      record.started = a;
      if (!a.tentative)
        previous[j] = a;
      open_accesses.push_back(a);

      // The node may have raised the request as byte 6 left, before this edge, so
      // the coefficient values of those few core edges count too.
      if (!a.write && !a.withdrawn && a.coef) begin
        for (int c = a.early_edge - 1; c <= edge_now; c++)
          if (c > edge_now - RECENT && core_ready(j, c))
            a.add_value(coef_recent[c % RECENT][j - 1][a.addr - 'h100]);
      end
      if (!a.write && !a.withdrawn && core_ready(j, edge_now))
        add_values(a, edge_now);
    endfunction

    // first clk edge that samples a request raised at t
    function int request_edge(longint t);
      return core_edge_after(t);
    endfunction

    // Serve exact writes by the slot rule. The copies load one edge after the
    // word's LMS slot, or two edges after the edge that frees a slot.
    function void serve_exact(int c);
      foreach (open_accesses[i]) begin
        rfc_access a = open_accesses[i];
        int p;
        int word;
        if (!a.exact || a.applied || a.canceled)
          continue;
        p = a.node - 1;
        word = (a.addr - 'h100) >> 1;
        if (a.landing_edge == 0 && c >= a.pending_edge) begin
          if (ev_history[(c - 1) & MASK][p] && pointer[p] == word) begin
            a.landing_edge = c + 1;
            a.rider = 1;
          end else if (!ev_history[c & MASK][p]) begin
            a.landing_edge = c + 2;
            a.rider = 0;
          end
        end
        if (a.landing_edge == c) begin
          int i = a.addr - 'h100;
          apply_write(a, c);
          coef_unsure_from[p][i] = NEVER;
          coef_unsure_until[p][i] = -1;
        end
      end
    endfunction

    // check the ring output
    function void ring_check(logic [7:0] seen_data, logic seen_frame);
      if (seen_frame !== stage_frame[STAGES - 1]) begin
        fail($sformatf("ring_out_frame at ring edge %0d is %b, expected %b", ring_now, seen_frame, stage_frame[STAGES - 1]));
        return;
      end
      if (stage_frame[STAGES - 1]) begin
        if (out_frame != null)
          if (!out_frame.complete) begin
            out_frame.complete = 1;
            out_frame.dropped = 1;
          end
        out_frame = stage_frame_of[STAGES - 1];
        out_position = 0;
      end else if (out_position < 8)
        out_position++;
      if (!stage_wild[STAGES - 1] && stage_known[STAGES - 1] && seen_data !== stage_data[STAGES - 1])
        fail($sformatf("ring_out_data at ring edge %0d is %h, expected %h", ring_now, seen_data, stage_data[STAGES - 1]));
      if (out_frame != null)
        if (out_position <= 7) begin
          out_frame.got[out_position] = seen_data;
          if (out_position == 7) begin
            if (stage_wild[STAGES - 1])
              judge(out_frame);
            out_frame.complete = 1;
          end
        end
    endfunction

    function void judge(rfc_frame record);
      logic [7:0] status = record.status();
      logic [31:0] data = record.data();
      bit unknown = $isunknown(data);
      rfc_choice pick = null;
      string expected = "";

      // accept unknown data only where the content is unknown
      if (!$isunknown(status))
        foreach (record.choices[i])
          if (pick == null)
            if (unknown ? (record.choices[i].any_data && record.choices[i].status == status)
                        : record.choices[i].accepts(status, data))
              pick = record.choices[i];
      if (pick == null) begin
        foreach (record.choices[i])
          expected = {expected, (i == 0) ? "" : " or ", record.choices[i].text()};
        if (record.previous != null)
          expected = {expected, $sformatf(" (previous access %s %04h)", record.previous.write ? "write" : "read",
                                          record.previous.addr)};
        fail($sformatf("frame %0d at node %0d returned status %02h data %08h, expected %s", record.id, record.node,
                       status, data, expected));

        // Follow the node's own reply so that one fault is reported once.
        pick = new();
        pick.status = status;
        pick.outcome = status & (DONE | BUSY | LOST | PENDING);
        pick.refused = (status & REFUSED) != 0;
        pick.apply_late = 1;
        pick.generation = buffer_generation[record.node];
        if (record.previous != null)
          if (record.previous.write && record.previous.applied && (pick.outcome == LOST || pick.outcome == BUSY))
            undo_write(record.previous);
      end
      learn(record, pick, data);
    endfunction

    // learn from the reply
    function void learn(rfc_frame record, rfc_choice choice, int unsigned data);
      int j = record.node;
      rfc_access a = record.previous;
      rfc_access s = record.started;
      bit settles = 0;
      if (a != null)
        settles = a.outcome == 0 && choice.outcome != PENDING && choice.outcome != 0;
      if (settles) begin
        a.outcome = choice.outcome;
        if (a.write && a.deferred && !a.applied && !a.canceled && choice.outcome == DONE && choice.apply_late)
          apply_write(a, edge_now);
        if (!a.write && choice.outcome == DONE) begin
          if (a.node == 0 && a.addr >= 'h1000 && a.addr < 'h1000 + CAPTURE_SAMPLES)
            capture_observe(a, data);
          resolve_orphans(a, data);
        end
      end
      if (buffer_generation[j] == choice.generation) begin
        buffer_source[j] = null;
        buffer_value[j] = data;
        buffer_any[j] = 0;
      end
      if (s != null)
        if (s.tentative) begin
          s.tentative = 0;
          if (choice.refused)
            s.canceled = 1;
          else begin
            if (a != null)
              if (!a.write && a.outcome == 0) begin
                a.outcome = DONE;
                buffer_source[j] = a;
                buffer_any[j] = a.any_value;
                buffer_generation[j]++;
              end
            previous[j] = s;
            if (s.write && !s.applied && !s.withdrawn && !s.sweep_risk && !s.exact)
              apply_write(s, edge_now);
          end
        end
      unresolved[j] = 0;
    endfunction

    function void undo_write(rfc_access a);
      rfc_access undo = new();
      undo.node = a.node;
      undo.addr = a.addr;
      undo.data = a.old_value;
      undo.early_edge = edge_now;
      undo.first_edge = edge_now;
      undo.last_edge = edge_now;
      apply_write(undo, edge_now);
    endfunction

    function void resolve_orphans(rfc_access read, int unsigned data);
      rfc_access kept[$];
      foreach (orphans[i]) begin
        rfc_access a = orphans[i];
        if (a.node != read.node || a.addr != read.addr || !a.applied) begin
          kept.push_back(a);
          continue;
        end
        if (data == a.old_value)
          undo_write(a);
        if (a.node != 0 && a.addr >= 'h100 && a.addr < 'h100 + COEFS)
          coef_unsure_until[a.node - 1][a.addr - 'h100] = edge_now;
      end
      orphans = kept;
    endfunction

    // check one corrected sample
    function void core_check(int m, int p, logic [11:0] seen, logic seen_valid);
      int y = y_history[m & MASK][p];
      bit v = v_history[m & MASK][p];
      if (valid_checked(m) && seen_valid !== v)
        fail($sformatf("eq%0d_sample_valid at edge %0d is %b, expected %b", p, m, seen_valid, v));
      if (data_checked(m) && seen !== 12'(y))
        fail($sformatf("eq%0d_sample at edge %0d is %0d (%h), expected %0d", p, m, $signed(seen), seen, y));
    endfunction

  endclass

endpackage
