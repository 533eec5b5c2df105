// Titicaca-RFC top-level testbench

module rfc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rfc_model_pkg::*;

  localparam int CM_RANDOM = 0;
  localparam int CM_CONSTANT = 1;
  localparam int ERROR_SLICER = 0;
  localparam int ERROR_FIXED = 1;
  localparam int ERROR_RANDOM = 2;
  localparam int ERROR_PARITY = 3;
  localparam int ERROR_EQUALIZER = 4;
  localparam int SEEN = 512;
  localparam longint RING_HALF_PS = 5015;
  localparam longint RING_PHASE_PS = 3700;

  // clocks and resets
  real period_ns;
  longint period_ps;
  longint high_ps;
  longint low_ps;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  int cycle;
  int ring_cycle;
  bit running;

  // ports
  logic scan_en;
  logic test_mode;
  logic [27:0] scan_in;
  wire [27:0] scan_out;
  logic [9:0] adc_diff [PAIRS];
  logic adc_diff_valid [PAIRS];
  logic [7:0] adc_cm [PAIRS];
  logic adc_cm_valid [PAIRS];
  wire [11:0] eq_sample [PAIRS];
  wire eq_sample_valid [PAIRS];
  logic [11:0] eq_error [PAIRS];
  logic eq_error_valid [PAIRS];
  logic [7:0] ring_in_data;
  logic ring_in_frame;
  wire [7:0] ring_out_data;
  wire ring_out_frame;

  rfc_top dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .adc0_diff(adc_diff[0]),
    .adc0_diff_valid(adc_diff_valid[0]),
    .adc0_cm(adc_cm[0]),
    .adc0_cm_valid(adc_cm_valid[0]),
    .adc1_diff(adc_diff[1]),
    .adc1_diff_valid(adc_diff_valid[1]),
    .adc1_cm(adc_cm[1]),
    .adc1_cm_valid(adc_cm_valid[1]),
    .adc2_diff(adc_diff[2]),
    .adc2_diff_valid(adc_diff_valid[2]),
    .adc2_cm(adc_cm[2]),
    .adc2_cm_valid(adc_cm_valid[2]),
    .adc3_diff(adc_diff[3]),
    .adc3_diff_valid(adc_diff_valid[3]),
    .adc3_cm(adc_cm[3]),
    .adc3_cm_valid(adc_cm_valid[3]),
    .eq0_sample(eq_sample[0]),
    .eq0_sample_valid(eq_sample_valid[0]),
    .eq0_error(eq_error[0]),
    .eq0_error_valid(eq_error_valid[0]),
    .eq1_sample(eq_sample[1]),
    .eq1_sample_valid(eq_sample_valid[1]),
    .eq1_error(eq_error[1]),
    .eq1_error_valid(eq_error_valid[1]),
    .eq2_sample(eq_sample[2]),
    .eq2_sample_valid(eq_sample_valid[2]),
    .eq2_error(eq_error[2]),
    .eq2_error_valid(eq_error_valid[2]),
    .eq3_sample(eq_sample[3]),
    .eq3_sample_valid(eq_sample_valid[3]),
    .eq3_error(eq_error[3]),
    .eq3_error_valid(eq_error_valid[3]),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame)
  );

  rfc_model model;

  // stimulus settings
  int cm_mode [PAIRS];
  int cm_level [PAIRS];
  int cm_percent [PAIRS];
  int cm_from [PAIRS];
  int cm_to [PAIRS];
  int cm_parity [PAIRS];
  int diff_percent [PAIRS];
  int data_level;
  int data_pam;
  int noise_level;
  real mix [PAIRS][PAIRS][TAPS];
  int error_mode [PAIRS];
  int error_value [PAIRS];
  int error_period [PAIRS];
  int error_pattern [PAIRS];
  bit error_on [PAIRS];
  int error_from [PAIRS];
  int error_to [PAIRS];
  int round_trip [PAIRS];
  bit toggle_scan;

  // inputs for the next edge
  int drive_diff [PAIRS];
  bit drive_diff_valid [PAIRS];
  int drive_cm [PAIRS];
  bit drive_cm_valid [PAIRS];
  int drive_error [PAIRS];
  bit drive_error_valid [PAIRS];
  int data_history [DEPTH][PAIRS];

  // observed outputs
  logic [11:0] seen_sample [SEEN][PAIRS];
  bit measuring;
  int measured_cycles;
  int measured_samples;
  bit tracking;
  longint residual_sum;
  int residual_count;

  // ring transmit queue
  bit [7:0] tx_data [$];
  bit tx_frame [$];
  rfc_frame tx_record [$];
  int tx_edge [$];
  bit [7:0] ring_drive_data;
  bit ring_drive_frame;
  rfc_frame ring_drive_record;
  int frame_count;

  string test_name;
  int limit_cycles;
  int show_limit;

  // Scan (interface document, "After scan"): no output is judged from the first
  // shift edge until the resets after it act, and the model then judges every
  // output as after any reset.
  bit core_blind;
  int ring_judged_from;
  bit scanning;
  logic [27:0] scan_out_seen;
  int scan_out_changes;
  bit scan_counting;
  int scan_checked;

  // Exact instants. Verilator evaluates $realtime * 1000.0 on the time in whole
  // ns, so the bench never reads the time: it counts each instant that it hands
  // the model from the model's own time of the clock edge that it waited for,
  // plus the delays that it waits itself in whole ps.
  function automatic longint core_fall_ps(int c);
    return model.core_time(c) + high_ps;
  endfunction

  function automatic longint ring_fall_ps(int k);
    return model.ring_time(k) + RING_HALF_PS;
  endfunction

  // wait a delay given in ps, as one delay
  task automatic wait_ps(longint delay_ps);
    #(real'(delay_ps) / 1000.0);
  endtask

  // wait for the next falling clk edge, then delay_ps; return that instant
  task automatic after_core_fall(longint delay_ps, output longint at_ps);
    @(negedge clk);
    at_ps = core_fall_ps(cycle) + delay_ps;
    if (delay_ps > 0)
      wait_ps(delay_ps);
  endtask

  // wait for falling clk edges up to the first at or after from_ps, then
  // delay_ps; return that instant
  task automatic core_fall_from(longint from_ps, longint delay_ps, output longint at_ps);
    if (model.core_time(cycle + 1) > from_ps)
      model.guard($sformatf("the bench waits for %0d ps, which clk edge %0d may have passed", from_ps, cycle + 1));
    do
      @(negedge clk);
    while (core_fall_ps(cycle) < from_ps);
    at_ps = core_fall_ps(cycle) + delay_ps;
    if (delay_ps > 0)
      wait_ps(delay_ps);
  endtask

  // wait for the next falling ring_clk edge, then delay_ps; return that instant
  task automatic after_ring_fall(longint delay_ps, output longint at_ps);
    @(negedge ring_clk);
    at_ps = ring_fall_ps(ring_cycle) + delay_ps;
    if (delay_ps > 0)
      wait_ps(delay_ps);
  endtask

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  function automatic bit chance(int percent);
    if (percent >= 100)
      return 1;
    if (percent <= 0)
      return 0;
    return $urandom_range(99, 0) < percent;
  endfunction

  // Avoid recursion here, because the simulator's split output rejects it
  function automatic int random_between(int low, int high);
    int first;
    int last;
    first = (high < low) ? high : low;
    last = (high < low) ? low : high;
    return int'($urandom_range(last - first, 0)) + first;
  endfunction

  // generate both clocks
  task automatic run_clocks();
    fork
      forever begin
        #(low_ps / 1000.0);
        clk = ~clk;
        #(high_ps / 1000.0);
        clk = ~clk;
      end
      begin
        #(RING_PHASE_PS / 1000.0);
        forever begin
          #(RING_HALF_PS / 1000.0);
          ring_clk = ~ring_clk;
        end
      end
    join_none
  endtask

  always @(posedge clk)
    cycle = cycle + 1;

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (running)
      model.ring_edge(ring_cycle, ring_drive_data, ring_drive_frame, ring_drive_record);
  end

  // check and drive each clk cycle
  always @(negedge clk)
    if (running && cycle > 0) begin
      model.core_edge(cycle, drive_diff, drive_diff_valid, drive_cm, drive_cm_valid, drive_error, drive_error_valid);
      check_samples(cycle);
      next_inputs(cycle + 1);
    end

  function automatic void check_samples(int m);
    if (scanning && scan_out !== scan_out_seen)
      scan_out_changes++;
    scan_out_seen = scan_out;
    for (int p = 0; p < PAIRS; p++) begin
      if (!core_blind)
        model.core_check(m, p, eq_sample[p], eq_sample_valid[p]);
      if (scan_counting && model.data_checked(m))
        scan_checked++;
      seen_sample[m % SEEN][p] = eq_sample[p];
      if (measuring && eq_sample_valid[p] === 1'b1 && eq_sample[p] === 12'(model.y_at(m, p)))
        measured_samples++;
      if (tracking && model.data_checked(m)) begin
        int residual = model.y_at(m, p) - 4 * data_history[(m - 10) & MASK][p];
        residual_sum += (residual < 0) ? -residual : residual;
        residual_count++;
      end
    end
    if (measuring)
      measured_cycles++;
  endfunction

  function automatic void next_inputs(int n);
    int x_now [PAIRS];
    for (int r = 0; r < PAIRS; r++) begin
      bit valid;
      int value;
      if (cm_from[r] <= cm_to[r])
        valid = n >= cm_from[r] && n <= cm_to[r];
      else
        valid = chance(cm_percent[r]);
      if (cm_parity[r] >= 0 && (n & 1) != cm_parity[r])
        valid = 0;
      if (cm_mode[r] == CM_CONSTANT)
        value = cm_level[r];
      else
        value = random_between(-cm_level[r], cm_level[r]);
      value = saturate(value, 127);
      drive_cm[r] = value;
      drive_cm_valid[r] = valid;
      x_now[r] = model.peek_reference(r, value, valid);
    end
    for (int p = 0; p < PAIRS; p++) begin
      int symbol = (2 * int'($urandom_range(data_pam - 1, 0)) - data_pam + 1) * data_level;
      real interference = 0.0;
      int diff;
      int launched = n - 1 - round_trip[p];
      int y = model.y_at(launched, p);
      int error;
      bit valid;
      for (int r = 0; r < PAIRS; r++)
        for (int k = 0; k < TAPS; k++)
          if (mix[p][r][k] != 0.0)
            interference += mix[p][r][k] * real'((k == 0) ? x_now[r] : model.x_at(n - k, r));
      diff = symbol + int'(interference);
      if (noise_level > 0)
        diff += random_between(-noise_level, noise_level);
      drive_diff[p] = saturate(diff, 511);
      drive_diff_valid[p] = chance(diff_percent[p]);
      data_history[n & MASK][p] = symbol;

      // answer as the equalizer
      case (error_mode[p])
        ERROR_SLICER: error = y - ((y >= 0) ? 4 * data_level : -4 * data_level);
        ERROR_FIXED: error = error_value[p];
        ERROR_PARITY: error = (((launched - 10) & 1) == error_value[p]) ? y - ((y >= 0) ? 4 * data_level : -4 * data_level) : 0;
        ERROR_EQUALIZER: error = equalizer_error(p, launched);
        default: error = random_between(-2048, 2047);
      endcase
      valid = error_on[p] && ((error_pattern[p] >> (n % error_period[p])) & 1);
      if (error_from[p] <= error_to[p])
        valid = n >= error_from[p] && n <= error_to[p];
      if (valid && !model.increment_sure(p))
        valid = 0;
      if (!valid)
        error = random_between(-2048, 2047);
      drive_error[p] = saturate(error, 2047);
      drive_error_valid[p] = valid;

      adc_diff[p] = 10'(drive_diff[p]);
      adc_diff_valid[p] = drive_diff_valid[p];
      adc_cm[p] = 8'(drive_cm[p]);
      adc_cm_valid[p] = drive_cm_valid[p];
      eq_error[p] = 12'(drive_error[p]);
      eq_error_valid[p] = drive_error_valid[p];
    end
    if (toggle_scan)
      scan_in = 28'($urandom());
  endfunction

  // Check and drive each ring cycle. Skip the first three ring edges, because a
  // netlist may still be loading its reset synchronizer there.
  always @(negedge ring_clk)
    if (running) begin
      if (ring_cycle > 3 && ring_cycle >= ring_judged_from)
        model.ring_check(ring_out_data, ring_out_frame);
      if (tx_data.size() > 0 && tx_edge[0] <= ring_cycle + 1) begin
        ring_drive_data = tx_data.pop_front();
        ring_drive_frame = tx_frame.pop_front();
        ring_drive_record = tx_record.pop_front();
        void'(tx_edge.pop_front());
      end else begin
        ring_drive_data = 8'($urandom());
        ring_drive_frame = 0;
        ring_drive_record = null;
      end
      ring_in_data = ring_drive_data;
      ring_in_frame = ring_drive_frame;
    end

  function automatic void push_byte(bit [7:0] data, bit frame, rfc_frame record, int at_edge);
    tx_data.push_back(data);
    tx_frame.push_back(frame);
    tx_record.push_back(record);
    tx_edge.push_back(at_edge);
  endfunction

  function automatic bit [7:0] [7:0] frame_bytes(int hop, int command, int unsigned addr, int unsigned data);
    bit [7:0] [7:0] bytes;
    bytes[0] = {3'(hop), 3'b000, 2'(command)};
    bytes[1] = addr[7:0];
    bytes[2] = addr[15:8];
    bytes[3] = data[7:0];
    bytes[4] = data[15:8];
    bytes[5] = data[23:16];
    bytes[6] = data[31:24];
    bytes[7] = 0;
    return bytes;
  endfunction

  // queue one frame
  function automatic rfc_frame post(int hop, int command, int unsigned addr, int unsigned data, int at_edge = 0);
    bit [7:0] [7:0] packed_bytes = frame_bytes(hop, command, addr, data);
    bit [7:0] bytes [8];
    rfc_frame record;
    for (int i = 0; i < 8; i++)
      bytes[i] = packed_bytes[i];
    record = model.new_frame(frame_count, bytes);
    frame_count++;
    for (int i = 0; i < 8; i++)
      push_byte(bytes[i], i == 0, (i == 0) ? record : null, (i == 0) ? at_edge : 0);
    return record;
  endfunction

  function automatic void post_idle(int count);
    for (int i = 0; i < count; i++)
      push_byte(8'($urandom()), 0, null, 0);
  endfunction

  function automatic bit is_coef(int node, int unsigned addr);
    return node != 0 && addr >= 'h100 && addr < 'h100 + COEFS;
  endfunction

  task automatic wait_frame(rfc_frame f);
    int limit = ring_cycle + 400;
    while (!f.complete) begin
      @(negedge ring_clk);
      if (ring_cycle > limit) begin
        fail($sformatf("frame %0d did not return", f.id));
        f.complete = 1;
        f.dropped = 1;
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_queue_empty();
    while (tx_data.size() > 0)
      @(negedge ring_clk);
  endtask

  function automatic void phase(string text);
    $display("tb: %s at edge %0d (%0d mismatches so far)", text, cycle, model.errors);
  endfunction

  // register access tasks
  function automatic rfc_frame post_write(int node, int unsigned addr, int unsigned data);
    rfc_frame f = post(node, 1, addr, data);
    if (is_coef(node, addr))
      post_idle(8);
    return f;
  endfunction

  task automatic ring_write(int node, int unsigned addr, int unsigned data);
    rfc_frame f = post_write(node, addr, data);
    wait_frame(f);
  endtask

  task automatic ring_read(int node, int unsigned addr, output int unsigned data, output bit [7:0] status);
    rfc_frame request = post(node, 2, addr, 0);
    rfc_frame reply;
    if (is_coef(node, addr))
      post_idle(8);
    reply = post(node, 0, 0, 0);
    wait_frame(reply);
    data = reply.data();
    status = reply.status();
  endtask

  task automatic expect_read(int node, int unsigned addr, int unsigned expected, string label);
    int unsigned data;
    bit [7:0] status;
    ring_read(node, addr, data, status);
    if (status !== (TAKEN | DONE))
      fail($sformatf("%s: node %0d address %04h read status %02h, expected %02h", label, node, addr, status, TAKEN | DONE));
    else if (data !== expected)
      fail($sformatf("%s: node %0d address %04h reads %08h, expected %08h", label, node, addr, data, expected));
  endtask

  // Read a list back to back. Each frame returns the data of the previous read to
  // its node, so one status frame per node ends the list.
  task automatic read_list(int nodes[$], int unsigned addrs[$], output int unsigned values[$], output bit [7:0] statuses[$]);
    rfc_frame frames[$];
    int last[NODES];
    for (int j = 0; j < NODES; j++)
      last[j] = -1;
    values.delete();
    statuses.delete();
    foreach (addrs[i]) begin
      frames.push_back(post(nodes[i], 2, addrs[i], 0));
      if (is_coef(nodes[i], addrs[i]) && (i + 1 >= nodes.size() || nodes[i + 1] == nodes[i]))
        post_idle(8);
    end
    for (int j = 0; j < NODES; j++)
      foreach (nodes[i])
        if (nodes[i] == j)
          last[j] = i;
    for (int j = 0; j < NODES; j++)
      if (last[j] >= 0)
        frames.push_back(post(j, 0, 0, 0));
    foreach (frames[i])
      wait_frame(frames[i]);
    foreach (addrs[i]) begin
      int follower = -1;
      for (int f = i + 1; f < frames.size() && follower < 0; f++)
        if (frames[f].sent[0][7:5] == 3'(nodes[i]))
          follower = f;
      if (follower < 0) begin
        values.push_back(0);
        statuses.push_back(0);
      end else begin
        values.push_back(frames[follower].data());
        statuses.push_back(frames[follower].status());
      end
    end
  endtask

  task automatic expect_list(int nodes[$], int unsigned addrs[$], int unsigned expected[$], string label);
    int unsigned values[$];
    bit [7:0] statuses[$];
    read_list(nodes, addrs, values, statuses);
    foreach (addrs[i])
      if (statuses[i] !== (TAKEN | DONE))
        fail($sformatf("%s: node %0d address %04h read status %02h", label, nodes[i], addrs[i], statuses[i]));
      else if (values[i] !== expected[i])
        fail($sformatf("%s: node %0d address %04h reads %08h, expected %08h", label, nodes[i], addrs[i], values[i],
                       expected[i]));
  endtask

  // Hold references invalid around a write. The ring does not show the cycle in
  // which a write lands, so nothing that meets it may depend on that cycle.
  task automatic blank_references(int mask, int settle);
    for (int r = 0; r < PAIRS; r++)
      if ((mask >> r) & 1) begin
        cm_percent[r] = 0;
        cm_from[r] = 1;
        cm_to[r] = 0;
      end
    wait_cycles(settle);
  endtask

  task automatic restore_references(int mask, int percent);
    wait_ring(14);
    for (int r = 0; r < PAIRS; r++)
      if ((mask >> r) & 1)
        cm_percent[r] = percent;
  endtask

  function automatic int longest_delay();
    int longest = 0;
    for (int p = 0; p < PAIRS; p++)
      if (model.delay[p] > longest)
        longest = model.delay[p];
    return longest;
  endfunction

  // write coefficients quietly
  task automatic quiet_coef_writes(int pairs[$], int indexes[$], int unsigned values[$]);
    int mask = 0;
    rfc_frame last;
    foreach (indexes[i])
      mask |= 1 << (indexes[i] / TAPS);
    blank_references(mask, longest_delay() + 30);
    foreach (indexes[i])
      last = post_write(pairs[i] + 1, 'h100 + indexes[i], values[i]);
    wait_frame(last);
    restore_references(mask, 100);
  endtask

  task automatic set_steps(int steps[PAIRS]);
    rfc_frame last;
    for (int p = 0; p < PAIRS; p++) begin
      last = post(0, 1, 'h20 + 4 * p, steps[p]);
      last = post(0, 1, 'h21 + 4 * p, steps[p]);
      last = post(0, 1, 'h23 + 4 * p, 1);
    end
    wait_frame(last);
    wait_ring(6);
  endtask

  task automatic set_delays(int delays[PAIRS]);
    rfc_frame last;
    for (int p = 0; p < PAIRS; p++)
      last = post(p + 1, 1, 1, delays[p]);
    wait_frame(last);
    wait_ring(6);
    for (int p = 0; p < PAIRS; p++)
      round_trip[p] = delays[p];
  endtask

  // drive the resets
  task automatic assert_core_reset(longint at_ps);
    rst_n = 0;
    model.core_reset_assert(at_ps);
  endtask

  // release rst_n at the falling clk edge before C1
  task automatic release_core_reset(int c1);
    if (cycle >= c1 - 1)
      model.guard($sformatf("rst_n is released for C1 = %0d at clk edge %0d", c1, cycle));
    while (cycle < c1 - 1)
      @(negedge clk);
    rst_n = 1;
    model.core_reset_release(c1, core_fall_ps(c1 - 1));
  endtask

  task automatic assert_ring_reset(longint at_ps);
    ring_rst_n = 0;
    model.ring_reset_assert(at_ps);
  endtask

  task automatic release_ring_reset(int q1);
    while (ring_cycle < q1 - 1)
      @(negedge ring_clk);
    ring_rst_n = 1;
    model.ring_reset_release(q1);
  endtask

  // pulse the core reset
  task automatic core_reset_pulse(int hold);
    longint at_ps;
    int c1;
    after_core_fall(300, at_ps);
    assert_core_reset(at_ps);
    c1 = cycle + hold;
    release_core_reset(c1);
  endtask

  function automatic int byte6_edge(int k0, int node);
    return k0 + 6 + node;
  endfunction

  // Release rst_n about 4 ns before ring edge K1, clear of the ring edges on
  // either side, so that K1 does not depend on a race.
  function automatic int c1_for_ring_edge(int k1);
    return model.core_edge_after(model.ring_time(k1) - 4000);
  endfunction

  // Place a write of DELAY 128 to u_pair0 that starts at ring edge K3 after a
  // core reset, and a register frame right behind it, so that the second
  // frame's completion window, 4 ring_clk cycles from its byte 6, ends inside
  // the refill hold: its last edge at most C3 + 128 + REFILL - 2. The window
  // ends 13 ring_clk cycles after K1 and the hold 142 clk cycles after C3, so
  // at a 909 ps clk only a release of rst_n at most 52 ps before K1 serves.
  // That is exact in zero-delay simulation only, not with cell delays. Take
  // the usual release, about 4 ns before K1, where it serves; else each later
  // falling clk edge before K1; else a later frame. Each frame moves K1 by
  // 10,030 ps modulo the period against the clk edges, as little as 2 ps at
  // 912 ps, so up to 215 frames are needed. Return K0 of the DELAY frame and
  // C1, or 0 with the usual placement if none serves.
  function automatic bit place_behind_delay(int from_k0, output int k0_found, output int c1_found);
    k0_found = from_k0;
    c1_found = c1_for_ring_edge(byte6_edge(from_k0, 1) - 1);
    for (int k0 = from_k0; k0 < from_k0 + 256; k0++) begin
      int k1 = byte6_edge(k0, 1) - 1;
      int last = model.core_edge_before(model.ring_time(byte6_edge(k0 + 8, 1) + REGISTER_CYCLES));
      for (int c1 = c1_for_ring_edge(k1); core_fall_ps(c1 - 1) < model.ring_time(k1); c1++)
        if (last - (c1 + 2) <= 128 + REFILL - 2) begin
          k0_found = k0;
          c1_found = c1;
          return 1;
        end
    end
    return 0;
  endfunction

  // the guard of a frame placed by place_behind_delay
  function automatic void check_behind_delay(rfc_frame second, string text);
    if (second.started == null)
      model.guard($sformatf("%s behind the DELAY write did not start", text));
    else if (second.started.last_edge - model.last_c3() > 128 + REFILL - 2)
      model.guard($sformatf("%s behind the DELAY write may land after the refill hold of DELAY 128 (C3 + %0d to C3 + %0d)",
                            text, second.started.early_edge - model.last_c3(), second.started.last_edge - model.last_c3()));
  endfunction

  function automatic void check_k1(int k1);
    if (model.last_k1() != k1)
      model.guard($sformatf("rst_n was released for ring edge K1 = %0d but reaches it at %0d", k1, model.last_k1()));
  endfunction

  // set default stimulus
  task automatic default_stimulus();
    data_level = 64;
    data_pam = 2;
    noise_level = 3;
    toggle_scan = 0;
    for (int p = 0; p < PAIRS; p++) begin
      cm_mode[p] = CM_RANDOM;
      cm_level[p] = 60;
      cm_percent[p] = 100;
      cm_from[p] = 1;
      cm_to[p] = 0;
      cm_parity[p] = -1;
      diff_percent[p] = 100;
      error_mode[p] = ERROR_SLICER;
      error_value[p] = 0;
      error_period[p] = 1;
      error_pattern[p] = 1;
      error_on[p] = 0;
      error_from[p] = 1;
      error_to[p] = 0;
      round_trip[p] = 0;
      for (int r = 0; r < PAIRS; r++)
        for (int k = 0; k < TAPS; k++)
          mix[p][r][k] = 0.0;
    end
  endtask

  // mix in cancellable interference
  task automatic interference_mix();
    for (int p = 0; p < PAIRS; p++) begin
      mix[p][p][0] = 0.5;
      mix[p][(p + 1) % PAIRS][1] = -0.25;
      mix[p][(p + 2) % PAIRS][2] = 0.25;
      mix[p][(p + 3) % PAIRS][3] = 0.125;
    end
  endtask

  // reset both domains at start
  task automatic bring_up();
    int c1;
    default_stimulus();
    c1 = 24;
    fork
      release_core_reset(c1);
      release_ring_reset(5);
    join
    while (cycle < c1 + 2 + WORDS + 24)
      @(negedge clk);
    phase("phase ports open");
  endtask

  // runs

  task automatic run_workload();
    int delays[PAIRS] = '{40, 57, 64, 90};
    int busy_from;
    int best_lag;
    int seen_edge;
    int error_latency;
    longint early_residual;
    longint late_residual;
    int early_count;
    int late_count;
    bit late_window;
    phase("phase setup");
    blank_references(15, 20);
    ring_write(0, 1, 9);
    void'(post(0, 1, 'h10, 19));
    void'(post(0, 1, 'h11, 21));
    void'(post(0, 1, 'h12, 13));
    ring_write(0, 'h13, 27);
    set_delays(delays);
    for (int p = 0; p < PAIRS; p++) begin
      void'(post(0, 1, 'h20 + 4 * p, 11));
      void'(post(0, 1, 'h21 + 4 * p, 7));
      void'(post(0, 1, 'h22 + 4 * p, 999));
    end
    wait_queue_empty();
    restore_references(15, 100);
    interference_mix();
    toggle_scan = 1;
    for (int p = 0; p < PAIRS; p++)
      error_on[p] = 1;
    wait_cycles(200);

    phase("phase adaptation starts");
    for (int p = 0; p < PAIRS; p++)
      void'(post(0, 1, 'h23 + 4 * p, 1));
    wait_queue_empty();
    tracking = 1;
    residual_sum = 0;
    residual_count = 0;
    wait_cycles(800);
    early_residual = residual_sum;
    early_count = residual_count;

    // keep the ring busy
    phase("phase sustained traffic");
    busy_from = cycle;
    measuring = 1;
    measured_cycles = 0;
    measured_samples = 0;
    late_window = 0;
    while (cycle < busy_from + 4200) begin
      int unsigned values[$];
      bit [7:0] statuses[$];
      int nodes[$];
      int unsigned addrs[$];
      for (int p = 0; p < PAIRS; p++) begin
        nodes.push_back(p + 1);
        addrs.push_back('h100 + $urandom_range(COEFS - 1, 0));
      end
      nodes.push_back(0);
      addrs.push_back('h23 + 4 * $urandom_range(3, 0));
      read_list(nodes, addrs, values, statuses);
      post_idle($urandom_range(6, 0));
      if (cycle > busy_from + 3300 && !late_window) begin
        residual_sum = 0;
        residual_count = 0;
        late_window = 1;
      end
    end
    measuring = 0;
    late_residual = residual_sum;
    late_count = residual_count;
    tracking = 0;

    // measure the sample latency
    @(negedge clk);
    best_lag = 0;
    for (int lag = 1; lag <= 20 && best_lag == 0; lag++) begin
      bit matched = 1;
      for (int m = cycle - 300; m < cycle; m++)
        for (int p = 0; p < PAIRS; p++)
          if (seen_sample[m % SEEN][p] !== 12'(model.y_at(m - lag + 11, p)))
            matched = 0;
      if (matched)
        best_lag = lag;
    end

    // measure the error latency
    phase("phase error latency probe");
    model.probe_arm(0);
    while (!model.probe_ready() && cycle < busy_from + 6000)
      @(negedge clk);
    error_latency = 0;
    if (!model.probe_ready())
      fail("no error in the probe window changed a coefficient copy");
    else begin
      seen_edge = 0;
      for (int m = model.probe_edge; m <= model.probe_edge + 14 && seen_edge == 0; m++)
        if (seen_sample[m % SEEN][0] !== 12'(model.probe_alternative(m)))
          seen_edge = m - model.probe_edge + 1;
      if (seen_edge == 0)
        fail($sformatf("the error captured at edge %0d never reached eq0_sample", model.probe_edge));
      else
        error_latency = seen_edge - 4;
    end

    $display("tb: mean residual %0.1f over the first %0d samples, %0.1f over the last %0d",
             real'(early_residual) / real'(early_count > 0 ? early_count : 1), early_count,
             real'(late_residual) / real'(late_count > 0 ? late_count : 1), late_count);
    if (late_count == 0 || early_count == 0 || late_residual * early_count * 3 > early_residual * late_count)
      fail("adaptation did not reduce the residual interference threefold");
    $display("FIGURE pair_samples_per_cycle %0.3f",
             real'(measured_samples) / real'(PAIRS * (measured_cycles > 0 ? measured_cycles : 1)));
    $display("FIGURE sample_latency_cycles %0d", best_lag);
    $display("FIGURE error_latency_cycles %0d", error_latency);
    if (best_lag != 11)
      fail($sformatf("sample latency %0d, the interface document gives 11", best_lag));
    if (error_latency != 3)
      fail($sformatf("error latency %0d, the interface document gives 3", error_latency));
    if (measured_samples != PAIRS * measured_cycles)
      fail("not every cycle gave a corrected sample on every pair");
  endtask

  task automatic run_core_reset();
    int steps[PAIRS] = '{8, 9, 10, 8};
    int delays[PAIRS] = '{20, 20, 20, 20};
    phase("phase setup");
    interference_mix();
    set_delays(delays);
    begin
      int pairs[$] = '{0, 1, 2, 3, 0, 2};
      int indexes[$] = '{0, 6, 12, 18, 3, 9};
      int unsigned values[$] = '{32'h0010_0000, 32'h0008_1234, 32'h7f_0000, 32'h0040_0000, 32'h003f_ffff, 32'h0123_4567};
      quiet_coef_writes(pairs, indexes, values);
    end
    set_steps(steps);
    for (int p = 0; p < PAIRS; p++)
      error_on[p] = 1;
    wait_cycles(400);

    // reset with errors invalid
    phase("phase core reset with errors invalid");
    for (int p = 0; p < PAIRS; p++)
      error_on[p] = 0;
    wait_cycles(10);

    // start schedules that the reset must stop
    begin
      rfc_frame last;
      for (int p = 0; p < PAIRS; p++) begin
        void'(post(0, 1, 'h20 + 4 * p, 2 + p));
        void'(post(0, 1, 'h21 + 4 * p, 12 - p));
        void'(post(0, 1, 'h22 + 4 * p, 400));
        last = post(0, 1, 'h23 + 4 * p, 1);
      end
      wait_frame(last);
    end
    wait_cycles(500);
    core_reset_pulse(16);
    wait_cycles(40);
    begin
      int nodes[$] = '{0, 0, 0, 0, 0, 0, 0, 0, 1, 2, 3, 4, 1, 4};
      int unsigned addrs[$] = '{1, 'h12, 'h22, 'h23, 'h24, 'h27, 'h2b, 'h2f, 1, 2, 'h100, 'h113, 3, 0};
      int unsigned expected[$] = '{6, 16, 0, 0, 0, 0, 0, 0, 0, 3, 0, 0, TAPS, PAIR_ID};
      expect_list(nodes, addrs, expected, "register after core reset");
    end
    wait_cycles(100);

    // check the first accepted edges
    phase("phase first edges after core reset");
    begin
      longint at_ps;
      int k0;
      int c1;
      int c3;
      rfc_frame status_frame;
      k0 = ring_cycle + 6;
      c1 = c1_for_ring_edge(k0 + 5);
      c3 = c1 + 2;
      for (int r = 0; r < PAIRS; r++) begin
        cm_from[r] = c3 + WORDS - 1;
        cm_to[r] = c3 + WORDS;
        cm_mode[r] = CM_CONSTANT;
        cm_level[r] = (r % 2) ? 127 : -128;
      end
      for (int p = 0; p < PAIRS; p++) begin
        error_from[p] = c3 + WORDS - 2;
        error_to[p] = c3 + WORDS - 1;
        error_mode[p] = ERROR_FIXED;
        error_value[p] = 100;
      end
      void'(post(0, 1, 'h22, 'h1234, k0));
      status_frame = post(0, 0, 0, 0);
      after_core_fall(600, at_ps);
      assert_core_reset(at_ps);
      release_core_reset(c1);
      check_k1(k0 + 5);
      $display("tb: core reset C1 = %0d, C3 = %0d, K1 = %0d; the write to the top node starts at ring edge %0d", c1, c3,
               model.last_k1(), k0 + 7);
      wait_frame(status_frame);
      if (status_frame.status() !== (TAKEN | DONE))
        fail($sformatf("top write starting at ring edge K3 returned status %02h", status_frame.status()));
      for (int r = 0; r < PAIRS; r++) begin
        cm_level[r] = 60 - 40 * r;
        cm_mode[r] = CM_CONSTANT;
      end
      expect_read(0, 'h22, 'h1234, "top write starting at ring edge K3");

      // expose the mean and pointer
      begin
        for (int p = 0; p < PAIRS; p++)
          void'(post_write(p + 1, 'h100 + p * TAPS, 32'h0010_0000));
        wait_queue_empty();
        wait_ring(20);
      end
      for (int r = 0; r < PAIRS; r++) begin
        cm_mode[r] = CM_RANDOM;
        cm_from[r] = 1;
        cm_to[r] = 0;
      end
      for (int p = 0; p < PAIRS; p++) begin
        error_from[p] = 1;
        error_to[p] = 0;
        error_mode[p] = ERROR_RANDOM;
        error_on[p] = 1;
      end
      set_steps(steps);
      wait_cycles(300);
      for (int p = 0; p < PAIRS; p++)
        error_mode[p] = ERROR_SLICER;
    end

    // start accesses at K2 and K3
    phase("phase ring accesses at K2 and K3");
    for (int p = 0; p < PAIRS; p++)
      error_on[p] = 0;
    blank_references(1, longest_delay() + 30);
    for (int attempt = 0; attempt < 5; attempt++) begin
      longint at_ps;
      int nodes[5] = '{0, 2, 2, 4, 4};
      int unsigned addrs[5] = '{'h22, 1, 1, 'h103, 'h103};
      int unsigned values[5] = '{'h4321, 77, 78, 32'h0012_3456, 32'h0065_4321};
      int served[5] = '{0, 1, 0, 1, 0};
      int node = nodes[attempt];
      int k0 = ring_cycle + 6;
      int start = byte6_edge(k0, node) + 1;
      int k1 = start - (served[attempt] ? 2 : 1);
      int unsigned expected = served[attempt] ? 32'(extend23(values[attempt])) : 0;
      bit [7:0] expected_status = TAKEN | (served[attempt] ? DONE : LOST);
      string edge_name = served[attempt] ? "K3" : "K2";
      rfc_frame status_frame;
      void'(post(node, 1, addrs[attempt], values[attempt], k0));
      if (is_coef(node, addrs[attempt]))
        post_idle(8);
      status_frame = post(node, 0, 0, 0);
      after_core_fall(450, at_ps);
      assert_core_reset(at_ps);
      release_core_reset(c1_for_ring_edge(k1));
      check_k1(k1);
      wait_frame(status_frame);
      $display("tb: write to node %0d starting at ring edge %s returned status %02h", node, edge_name,
               status_frame.status());
      if (status_frame.status() !== expected_status)
        fail($sformatf("write to node %0d starting at ring edge %s returned status %02h, expected %02h", node, edge_name,
                       status_frame.status(), expected_status));
      expect_read(node, addrs[attempt], expected, $sformatf("write starting at ring edge %s", edge_name));
      wait_cycles(50);
    end
    restore_references(1, 100);

    // reset at each handshake phase
    phase("phase core reset during ring accesses");
    for (int p = 0; p < PAIRS; p++) begin
      cm_mode[p] = CM_RANDOM;
      cm_level[p] = 60;
      error_on[p] = 1;
    end
    blank_references(1, longest_delay() + 30);
    for (int attempt = 0; attempt < 10; attempt++) begin
      longint at_ps;
      int k0 = ring_cycle + 4;
      int node = (attempt % 3 == 0) ? 0 : (attempt % 3 == 1) ? 3 : 4;
      int unsigned addr = (node == 0) ? 'h2a : (attempt % 2) ? 'h104 : 1;
      bit read = attempt == 7;
      real offset_ns = 0.2 + 4.1 * attempt;
      rfc_frame status_frame;
      longint byte6_ps;
      void'(post(node, read ? 2 : 1, addr, 'h55 + attempt, k0));
      byte6_ps = model.ring_time(byte6_edge(k0, node)) + longint'(offset_ns * 1000.0);
      core_fall_from(byte6_ps, 200, at_ps);
      assert_core_reset(at_ps);
      release_core_reset(cycle + 16);
      wait_ring(6);
      status_frame = post(node, 0, 0, 0);
      wait_frame(status_frame);
      $display("tb: core reset %0.1f ns after byte 6 left node %0d: status %02h", offset_ns, node,
               status_frame.status());
      if (!read)
        expect_read(node, addr, 0, "register after a core reset withdrew its write");
      wait_cycles(50);
    end

    // Release a short reset before the ring side drops the request. The core then
    // sees a request of a withdrawn access, which it must not serve.
    phase("phase short core reset as an access starts");
    for (int attempt = 0; attempt < 2; attempt++) begin
      longint at_ps;
      int node = attempt ? 4 : 0;
      int unsigned addr = attempt ? 1 : 'h2a;
      int k0 = ring_cycle + 4;
      longint start_ps;
      longint offset_ps;
      rfc_frame status_frame;
      void'(post(node, 1, addr, 'h66 + attempt, k0));
      start_ps = model.ring_time(byte6_edge(k0, node) + 1);
      core_fall_from(start_ps, 50, at_ps);
      assert_core_reset(at_ps);
      offset_ps = at_ps - start_ps;
      release_core_reset(cycle + 4);
      wait_ring(6);
      status_frame = post(node, 0, 0, 0);
      wait_frame(status_frame);
      $display("tb: core reset %0d ps after the access to node %0d started: status %02h", offset_ps, node,
               status_frame.status());
      expect_read(node, addr, 0, "register after a short core reset withdrew its write");
      wait_cycles(50);
    end

    restore_references(1, 100);

    // reset once more
    phase("phase last core reset");
    for (int p = 0; p < PAIRS; p++)
      error_on[p] = 0;
    core_reset_pulse(20);
    wait_cycles(600);
  endtask

  task automatic run_ring_reset();
    int steps[PAIRS] = '{9, 9, 9, 9};
    int delays[PAIRS] = '{30, 30, 30, 30};
    int unsigned period_value;
    int unsigned coef_value;
    phase("phase setup");
    interference_mix();
    set_delays(delays);
    set_steps(steps);
    for (int p = 0; p < PAIRS; p++)
      error_on[p] = 1;
    blank_references(2, longest_delay() + 30);
    ring_write(0, 'h2e, 'h0101);
    ring_write(3, 'h107, 'h000123);
    wait_cycles(300);
    period_value = 'h0101;
    coef_value = 'h000123;

    for (int attempt = 0; attempt < 8; attempt++) begin
      longint at_ps;
      bit on_coef = attempt % 2;
      int node = on_coef ? 3 : 0;
      int unsigned addr = on_coef ? 'h107 : 'h2e;
      int unsigned value = on_coef ? 32'h0002_0000 + attempt : 'h0200 + attempt;
      int k0 = ring_cycle + 4;
      int k6;
      int q1;
      rfc_frame first_frame;
      rfc_frame reply;
      int unsigned data;
      bit [7:0] status;
      phase($sformatf("phase ring reset %0d, %0d ring cycles after byte 6", attempt, attempt % 5));
      void'(post(node, 1, addr, value, k0));
      k6 = byte6_edge(k0, node);
      while (ring_cycle < k6 + attempt % 5)
        @(negedge ring_clk);
      at_ps = ring_fall_ps(ring_cycle) + 400 + 550 * attempt;
      wait_ps(400 + 550 * attempt);
      assert_ring_reset(at_ps);
      tx_data.delete();
      tx_frame.delete();
      tx_record.delete();
      tx_edge.delete();
      q1 = ring_cycle + 4;

      // send at Q2 or Q3
      if (attempt % 3 == 2) begin
        rfc_frame ignored = post(node, 2, 0, 0, q1 + 1);
        ignored.dropped = 1;
        ignored.complete = 1;
        first_frame = post(node, 2, addr, 0, q1 + 10);
      end else
        first_frame = post(node, 2, addr, 0, q1 + 2);
      if (on_coef)
        post_idle(8);
      reply = post(node, 0, 0, 0);
      release_ring_reset(q1);
      wait_frame(reply);
      if (first_frame.status() & REFUSED) begin
        $display("tb: the first frame after the ring reset was refused");
        ring_read(node, addr, data, status);
      end else begin
        data = reply.data();
        status = reply.status();
      end
      if (first_frame.status() & (DONE | BUSY | LOST | PENDING))
        fail($sformatf("first frame after a ring reset reports a previous access: %02h", first_frame.status()));
      if (data !== value && data !== (on_coef ? coef_value : period_value))
        fail($sformatf("half access: node %0d address %04h reads %08h after a ring reset during its write", node,
                       addr, data));
      $display("tb: ring reset during a write to node %0d left %s", node, (data == value) ? "the new value" : "the old value");
      if (on_coef)
        coef_value = data;
      else
        period_value = data;
      expect_read(0, 'h2a, 0, "neighbour register after a ring reset");
      wait_cycles(100);
    end

    // reset during a read
    phase("phase ring reset during a read");
    begin
      longint at_ps;
      int k0 = ring_cycle + 4;
      int q1;
      rfc_frame reply;
      void'(post(1, 2, 0, 0, k0));
      while (ring_cycle < byte6_edge(k0, 1) + 1)
        @(negedge ring_clk);
      at_ps = ring_fall_ps(ring_cycle) + 700;
      wait_ps(700);
      assert_ring_reset(at_ps);
      tx_data.delete();
      tx_frame.delete();
      tx_record.delete();
      tx_edge.delete();
      q1 = ring_cycle + 5;
      release_ring_reset(q1);
      wait_ring(12);
      reply = post(1, 0, 0, 0);
      wait_frame(reply);
      if (reply.data() !== 0)
        fail($sformatf("read buffer after a ring reset holds %08h", reply.data()));
    end
    restore_references(2, 100);
    wait_cycles(500);

    // scan shift and capture in mid-traffic, and the return through both resets
    phase("phase scan shift and capture");
    scan_capture();
  endtask

  // DR-61: shift a few hundred cycles with scan_en and test_mode at 1 while the
  // pairs adapt, capture with scan_en at 0 across a rising edge of each clock,
  // shift again, and return to use as the interface document gives under "After
  // scan": scan_en at 0, both resets asserted, test_mode at 0 while they are
  // held. In a netlist the chains then hold the shifted data and the regfiles
  // whatever the shift wrote. From the resets on the model judges every output
  // as after any reset, and the registers are read back at their reset values.
  task automatic scan_capture();
    int steps[PAIRS] = '{9, 9, 9, 9};
    int gains[PAIRS] = '{20, 12, 24, 9};
    int shift_cycles = 0;
    int capture_edges = 0;
    int capture_ring_edges = 0;
    int unload_cycles = 0;
    int registers = 0;
    int statuses_checked = 0;
    int from_cycle;
    int from_ring;
    int c1;
    int q1;
    longint at_ps;
    rfc_frame last;

    // leave the top's registers away from their reset values, with schedules running
    blank_references(15, longest_delay() + 30);
    void'(post(0, 1, 1, 5));
    for (int r = 0; r < PAIRS; r++)
      void'(post(0, 1, 'h10 + r, gains[r]));
    for (int p = 0; p < PAIRS; p++) begin
      void'(post(0, 1, 'h20 + 4 * p, steps[p]));
      void'(post(0, 1, 'h21 + 4 * p, 3 + p));
      last = post(0, 1, 'h22 + 4 * p, 150 + 7 * p);
    end
    wait_frame(last);
    restore_references(15, 100);
    for (int p = 0; p < PAIRS; p++) begin
      error_on[p] = 1;
      error_mode[p] = ERROR_SLICER;
      last = post(0, 1, 'h23 + 4 * p, 1);
    end
    wait_frame(last);
    wait_cycles(300);
    wait_queue_empty();
    wait_ring(20);

    // shift, capture, shift
    @(negedge clk);
    core_blind = 1;
    ring_judged_from = NEVER;
    scan_en = 1;
    test_mode = 1;
    toggle_scan = 1;
    scanning = 1;
    while (shift_cycles < 300) begin
      @(negedge clk);
      shift_cycles++;
    end
    @(negedge ring_clk);
    @(negedge clk);
    scan_en = 0;
    from_cycle = cycle;
    from_ring = ring_cycle;
    while (ring_cycle == from_ring)
      @(negedge clk);
    capture_edges = cycle - from_cycle;
    capture_ring_edges = ring_cycle - from_ring;
    scan_en = 1;
    while (unload_cycles < 100) begin
      @(negedge clk);
      unload_cycles++;
    end
    scan_en = 0;
    toggle_scan = 0;
    scanning = 0;

    // both resets, asserted in test mode; they act as test_mode falls
    after_core_fall(300, at_ps);
    rst_n = 0;
    after_ring_fall(0, at_ps);
    ring_rst_n = 0;
    after_core_fall(300, at_ps);
    test_mode = 0;
    model.core_reset_assert(at_ps);
    model.ring_reset_assert(at_ps);
    core_blind = 0;
    ring_judged_from = model.ring_edge_after(at_ps);
    c1 = cycle + 24;
    q1 = ring_cycle + 5;
    fork
      release_core_reset(c1);
      release_ring_reset(q1);
    join
    // the capture RAM holds what the shift left until a capture completes
    model.capture_known = 0;
    scan_counting = 1;
    while (cycle < c1 + 2 + WORDS + 24)
      @(negedge clk);
    phase("phase ports open after scan");

    // no node reports a previous access, and every buffer is empty
    begin
      rfc_frame frames[NODES];
      for (int j = 0; j < NODES; j++)
        frames[j] = post(j, 0, 0, 0);
      for (int j = 0; j < NODES; j++) begin
        wait_frame(frames[j]);
        statuses_checked++;
        if (frames[j].status() !== TAKEN || frames[j].data() !== 0)
          fail($sformatf("node %0d after scan and both resets: status %02h data %08h, expected 01 and 0", j,
                         frames[j].status(), frames[j].data()));
      end
    end

    // every register at its reset value
    begin
      int nodes[$];
      int unsigned addrs[$];
      int unsigned expected[$];
      int unsigned top_addrs[$] = '{0, 1, 2};
      int unsigned pair_addrs[$] = '{1, 2, 'h100, 'h100 + COEFS - 1};
      for (int r = 0; r < PAIRS; r++)
        top_addrs.push_back('h10 + r);
      for (int a = 'h20; a < 'h30; a++)
        top_addrs.push_back(a);
      foreach (top_addrs[i]) begin
        nodes.push_back(0);
        addrs.push_back(top_addrs[i]);
      end
      for (int a = 0; a < 4; a++) begin
        nodes.push_back(1);
        addrs.push_back(a);
      end
      for (int i = 0; i < COEFS; i++) begin
        nodes.push_back(1);
        addrs.push_back('h100 + i);
      end
      for (int p = 1; p < PAIRS; p++)
        foreach (pair_addrs[i]) begin
          nodes.push_back(p + 1);
          addrs.push_back(pair_addrs[i]);
        end
      foreach (addrs[i])
        expected.push_back(reset_value(nodes[i], addrs[i]));
      expect_list(nodes, addrs, expected, "register after scan and both resets");
      registers = addrs.size();
    end

    // valid errors at step 0 leave every coefficient at 0, then the pairs adapt
    wait_cycles(300);
    set_steps(steps);
    wait_cycles(400);
    scan_counting = 0;
    $display("tb: scan: %0d shift cycles, capture over %0d clk and %0d ring_clk edges, %0d more shift cycles, %0d scan_out changes",
             shift_cycles, capture_edges, capture_ring_edges, unload_cycles, scan_out_changes);
    $display("tb: scan: after both resets %0d corrected samples, %0d status frames and %0d registers checked", scan_checked,
             statuses_checked, registers);
    if (shift_cycles < 300 || unload_cycles < 100 || capture_edges < 1 || capture_ring_edges < 1 || scan_checked == 0 ||
        statuses_checked < NODES || registers < 63)
      fail("scan: the case did not shift, capture and return as it claims");
  endtask

  task automatic run_ring();
    phase("phase setup");
    blank_references(15, 20);

    // write address 1 everywhere
    phase("phase one address in every node");
    begin
      int nodes[$] = '{0, 1, 2, 3, 4};
      int unsigned addrs[$] = '{1, 1, 1, 1, 1};
      int unsigned expected[$] = '{9, 17, 33, 65, 100};
      rfc_frame last;
      foreach (nodes[i])
        last = post(nodes[i], 1, addrs[i], expected[i]);
      wait_frame(last);
      expect_list(nodes, addrs, expected, "DR-1 address 0001");
    end
    begin
      int nodes[$] = '{1, 2, 3, 4};
      int unsigned addrs[$] = '{'h103, 'h103, 'h103, 'h103};
      int unsigned written[$] = '{32'h0000_1111, 32'h0012_2222, 32'h0043_3333, 32'h007f_4444};
      int unsigned expected[$] = '{32'h0000_1111, 32'h0012_2222, 32'hffc3_3333, 32'hffff_4444};
      rfc_frame last;
      foreach (nodes[i])
        last = post(nodes[i], 1, addrs[i], written[i]);
      post_idle(8);
      wait_frame(last);
      expect_list(nodes, addrs, expected, "DR-1 coefficient 3");
    end

    // read twice back to back
    phase("phase back-to-back reads");
    void'(post(3, 2, 0, 0));
    begin
      rfc_frame second = post(3, 2, 1, 0);
      rfc_frame third = post(3, 0, 0, 0);
      wait_frame(third);
      if (second.status() !== (TAKEN | DONE) || second.data() !== PAIR_ID)
        fail($sformatf("DR-13: second read returned status %02h data %08h", second.status(), second.data()));
      if (third.status() !== (TAKEN | DONE) || third.data() !== 65)
        fail($sformatf("DR-13: third frame returned status %02h data %08h", third.status(), third.data()));
    end

    // write then read back
    begin
      rfc_frame reply;
      void'(post(0, 1, 'h12, 'h5a));
      void'(post(0, 2, 'h12, 0));
      reply = post(0, 0, 0, 0);
      wait_frame(reply);
      if (reply.data() !== 'h5a)
        fail($sformatf("read after write returned %08h", reply.data()));
    end

    // check register widths
    phase("phase register widths");
    begin
      int nodes[$] = '{0, 0, 0, 0, 0, 0, 1, 2, 3, 4, 0, 1, 1, 1};
      int unsigned addrs[$] = '{1, 'h10, 'h24, 'h25, 'h26, 'h2c, 1, 1, 1, 'h113, 0, 0, 2, 3};
      int unsigned written[$] = '{32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff,
                                  32'h5a5a_a5a5, 200, 32'h0000_0181, 32'h0000_0105, 32'hffff_ffff, 0, 0, 0, 0};
      int unsigned expected[$] = '{15, 255, 15, 15, 32'hffff, 5, 128, 128, 5, 32'hffff_ffff, TOP_ID, PAIR_ID, 3, TAPS};
      rfc_frame last;
      foreach (nodes[i])
        last = post(nodes[i], 1, addrs[i], written[i]);
      post_idle(8);
      wait_frame(last);
      expect_list(nodes, addrs, expected, "register width");
    end
    begin
      int nodes[$] = '{0, 0, 0, 1, 2};
      int unsigned addrs[$] = '{1, 'h10, 'h26, 'h113, 1};
      int unsigned written[$] = '{32'h0000_0a5a, 32'h0000_a5a5, 32'h5a5a_a5a5, 32'h5a5a_5a5a, 32'h0000_0042};
      int unsigned expected[$] = '{10, 'ha5, 'ha5a5, 32'hffda_5a5a, 'h42};
      rfc_frame last;
      foreach (nodes[i])
        last = post(nodes[i], 1, addrs[i], written[i]);
      post_idle(8);
      wait_frame(last);
      expect_list(nodes, addrs, expected, "register pattern");
    end

    // check unlisted addresses
    phase("phase unlisted addresses");
    begin
      int nodes[$] = '{0, 0, 0, 0, 0, 0, 1, 1, 1, 1};
      int unsigned addrs[$] = '{3, 'h14, 'h30, 'h1400, 'h8001, 'h9000, 4, 'h100 + COEFS, 'h8001, 'h8100};
      int unsigned zeros[$];
      rfc_frame last;
      foreach (nodes[i]) begin
        zeros.push_back(0);
        last = post(nodes[i], 1, addrs[i], 32'h0000_0003);
      end
      wait_frame(last);
      expect_list(nodes, addrs, zeros, "unlisted address");
    end
    begin
      int nodes[$] = '{0, 1, 1};
      int unsigned addrs[$] = '{1, 1, 'h100};
      int unsigned expected[$] = '{10, 128, 0};
      expect_list(nodes, addrs, expected, "register after unlisted writes");
    end

    // send frames to no node
    phase("phase hop counts 5 to 7");
    for (int hop = 5; hop <= 7; hop++) begin
      rfc_frame f = post(hop, 1, 1, 11);
      wait_frame(f);
      if (f.status() !== 0 || f.got[0][7:5] !== 3'(hop - 5))
        fail($sformatf("frame with hop count %0d returned count %0d status %02h", hop, f.got[0][7:5], f.status()));
    end
    begin
      int nodes[$] = '{0, 1, 2, 3, 4};
      int unsigned addrs[$] = '{1, 1, 1, 1, 1};
      int unsigned expected[$] = '{10, 128, 'h42, 5, 100};
      expect_list(nodes, addrs, expected, "register after frames that reached no node");
    end

    // interrupt frames with a strobe
    phase("phase frame strobe inside a frame");
    for (int cut = 1; cut <= 7; cut++) begin
      bit [7:0] [7:0] bytes = frame_bytes(4, 1, 1, 60 + cut);
      rfc_frame reply;
      bit [7:0] unpacked [8];
      rfc_frame interrupted;
      for (int i = 0; i < 8; i++)
        unpacked[i] = bytes[i];
      interrupted = model.new_frame(frame_count, unpacked);
      frame_count++;
      for (int i = 0; i < cut; i++)
        push_byte(bytes[i], i == 0, (i == 0) ? interrupted : null, 0);
      reply = post(4, 0, 0, 0);
      wait_frame(reply);
      post_idle(2);
    end
    expect_read(4, 1, 100, "register after interrupted writes");

    // provoke refused frames
    phase("phase refused frames");
    error_on[1] = 1;
    error_mode[1] = ERROR_RANDOM;
    for (int attempt = 0; attempt < 4; attempt++) begin
      rfc_frame follower;
      rfc_frame reply;
      void'(post(2, (attempt % 2) ? 1 : 2, 'h100 + 2 * attempt, 'h100 * attempt));
      follower = post(2, 1, 1, 20 + attempt);
      post_idle(10);
      reply = post(2, 2, 1, 0);
      post_idle(2);
      reply = post(2, 0, 0, 0);
      wait_frame(reply);
      $display("tb: frame after a coefficient access returned status %02h", follower.status());
      if ((follower.status() & REFUSED) && reply.data() === 20 + attempt)
        fail("a refused write took effect");
      if (!(follower.status() & REFUSED) && reply.data() !== 20 + attempt)
        fail("a write that was not refused had no effect");
    end
    error_on[1] = 0;
    restore_references(15, 100);
    wait_cycles(200);
  endtask

  task automatic run_coef();
    int steps[PAIRS] = '{9, 9, 9, 9};
    int delays[PAIRS] = '{25, 25, 25, 25};
    phase("phase setup");
    set_delays(delays);
    interference_mix();
    for (int p = 0; p < PAIRS; p++) begin
      error_on[p] = 1;
      error_mode[p] = ERROR_RANDOM;
      error_period[p] = 3;
      error_pattern[p] = 'b011;
    end

    // access coefficients at step 0
    phase("phase coefficient access at step 0");
    begin
      int pairs[$];
      int indexes[$];
      int unsigned values[$];
      for (int i = 0; i < COEFS; i += 3) begin
        pairs.push_back(i % PAIRS);
        indexes.push_back(i);
        values.push_back(32'h0001_0000 * (i + 1) + 32'h0000_0800 * i);
      end
      blank_references(15, longest_delay() + 30);
      foreach (indexes[i])
        void'(post(pairs[i] + 1, 1, 'h100 + indexes[i], values[i]));
      wait_queue_empty();
      wait_ring(20);
      begin
        int nodes[$];
        int unsigned addrs[$];
        int unsigned expected[$];
        foreach (indexes[i]) begin
          nodes.push_back(pairs[i] + 1);
          addrs.push_back('h100 + indexes[i]);
          expected.push_back(32'(extend23(values[i])));
        end
        expect_list(nodes, addrs, expected, "DR-2 coefficient at step 0");
      end

      // write each half alone
      void'(post(1, 1, 'h10a, 32'h0055_aaaa));
      post_idle(8);
      void'(post(1, 1, 'h10b, 32'h0022_5555));
      post_idle(8);
      void'(post(1, 1, 'h10a, 32'h0011_1111));
      post_idle(8);
      wait_queue_empty();
      wait_ring(20);
      begin
        int nodes[$] = '{1, 1};
        int unsigned addrs[$] = '{'h10a, 'h10b};
        int unsigned expected[$] = '{32'h0011_1111, 32'h0022_5555};
        expect_list(nodes, addrs, expected, "half-word write");
      end
      restore_references(15, 100);
    end
    wait_cycles(200);

    // Write under sustained errors. Reference 1 is valid on even samples only, and the
    // errors of the samples that would move the written lag are zero. Its word
    // partner then adapts while the written coefficient stays put, whatever slot
    // the write takes. The written value keeps the copy's upper bits.
    phase("phase ring writes under sustained errors");
    for (int p = 0; p < PAIRS; p++) begin
      error_period[p] = 1;
      error_pattern[p] = 1;
      error_mode[p] = ERROR_SLICER;
    end
    set_steps(steps);
    wait_cycles(150);
    begin
      int lags[PAIRS] = '{0, 3, TAPS - 1, 2};
      int nodes[$];
      int unsigned addrs[$];
      int unsigned written[$];
      cm_parity[1] = 0;
      for (int p = 0; p < PAIRS; p++) begin
        error_mode[p] = ERROR_PARITY;
        error_value[p] = (lags[p] + 1) % 2;
      end
      wait_cycles(longest_delay() + 40);
      for (int p = 0; p < PAIRS; p++) begin
        int i = TAPS + lags[p];
        int partner = i ^ 1;
        int unsigned value = (model.coef_of(p, i) & 32'hffff_f800) | 32'(random_between(0, 2047));
        void'(post(p + 1, 2, 'h100 + partner, 0));
        nodes.push_back(p + 1);
        addrs.push_back('h100 + i);
        written.push_back(value & 32'h007f_ffff);
      end
      for (int p = 0; p < PAIRS; p++)
        void'(post(p + 1, 1, addrs[p], written[p]));
      post_idle(8);
      wait_queue_empty();
      wait_ring(20);
      foreach (written[i])
        written[i] = 32'(extend23(written[i]));
      expect_list(nodes, addrs, written, "DR-9 ring write under sustained errors");
      for (int p = 0; p < PAIRS; p++)
        if (model.coef_moves[p][(TAPS + lags[p]) ^ 1] == 0)
          fail($sformatf("DR-9: the word partner of coefficient %0d of pair %0d never adapted", TAPS + lags[p], p));
      cm_parity[1] = -1;
      for (int p = 0; p < PAIRS; p++)
        error_mode[p] = ERROR_SLICER;
      wait_cycles(100);
    end

    // clamp at full scale
    phase("phase full-scale coefficients");
    begin
      int full_steps[PAIRS] = '{15, 15, 1, 1};
      int unsigned written[PAIRS] = '{32'h003f_ffff, 32'h0040_0000, 32'h003f_ffec, 32'h0040_0014};
      int unsigned expected[PAIRS] = '{32'h003f_ffff, 32'hffc0_0000, 32'h003f_ffff, 32'hffc0_0000};
      rfc_frame last;
      for (int p = 0; p < PAIRS; p++)
        error_on[p] = 0;
      blank_references(15, longest_delay() + 30);
      ring_write(0, 1, 15);
      for (int p = 0; p < PAIRS; p++)
        last = post(p + 1, 1, 'h100, written[p]);
      post_idle(8);
      wait_frame(last);
      set_steps(full_steps);
      for (int p = 0; p < PAIRS; p++) begin
        error_on[p] = 1;
        error_mode[p] = ERROR_FIXED;
        error_value[p] = (p % 2) ? -5 : 5;
        error_period[p] = 1;
        error_pattern[p] = 1;
      end
      cm_mode[0] = CM_CONSTANT;
      cm_level[0] = 100;
      restore_references(1, 100);
      wait_cycles(250);
      begin
        int nodes[$] = '{1, 2, 3, 4};
        int unsigned addrs[$] = '{'h100, 'h100, 'h100, 'h100};
        int unsigned values[$];
        foreach (expected[i])
          values.push_back(expected[i]);
        expect_list(nodes, addrs, values, "DR-5 clamp");
      end
      blank_references(15, longest_delay() + 30);
      ring_write(0, 1, 6);
      cm_mode[0] = CM_RANDOM;
      cm_level[0] = 60;
      restore_references(15, 100);
    end

    // freeze during adaptation
    phase("phase freeze during adaptation");
    for (int p = 0; p < PAIRS; p++) begin
      error_mode[p] = ERROR_SLICER;
      error_on[p] = 1;
    end
    set_steps(steps);
    wait_cycles(300);
    begin
      int frozen[PAIRS] = '{0, 0, 0, 0};
      int nodes[$];
      int unsigned addrs[$];
      int unsigned first[$];
      int unsigned second[$];
      bit [7:0] statuses[$];
      set_steps(frozen);
      wait_cycles(100);
      for (int i = 0; i < COEFS; i++) begin
        nodes.push_back((i % 2) ? 3 : 1);
        addrs.push_back('h100 + i);
      end
      read_list(nodes, addrs, first, statuses);
      wait_cycles(300);
      read_list(nodes, addrs, second, statuses);
      foreach (first[i])
        if (first[i] !== second[i])
          fail($sformatf("coefficient %0d of u_pair%0d moved from %08h to %08h at step 0", addrs[i] - 'h100,
                         nodes[i] - 1, first[i], second[i]));

      // write halves after adaptation
      begin
        int lower = 2 * TAPS;
        int unsigned kept_upper = 32'(model.coef_of(0, lower + 1));
        int halves[$] = '{0, 2};
        int unsigned values[$];
        bit [7:0] statuses[$];
        blank_references(1 << (lower / TAPS), 30);
        for (int h = 0; h < 2; h++) begin
          int node = halves[h] + 1;
          int nodes[$] = '{node, node};
          int unsigned addrs[$] = '{'h100 + lower, 'h100 + lower + 1};
          void'(post(node, 1, 'h100 + lower, 32'h0013_5790 + h));
          post_idle(8);
          read_list(nodes, addrs, values, statuses);
          if (values[0] !== 32'h0013_5790 + h)
            fail($sformatf("DR-17: coefficient %0d of u_pair%0d reads %08h after a write at step 0", lower, halves[h],
                           values[0]));
          if (h == 0 && values[1] !== kept_upper)
            fail($sformatf("DR-17: coefficient %0d of u_pair0 changed from %08h to %08h when its word partner was written",
                           lower + 1, kept_upper, values[1]));
        end
        restore_references(1 << (lower / TAPS), 100);
      end
      set_steps(steps);
      wait_cycles(300);
    end

    // DR-16 and DR-17 at the exact edge of each fall
    phase("phase step falls to 0 under valid errors in every cycle");
    step_falls();
  endtask

  // DR-62: the step of each pair rises and falls to 0 while valid errors arrive
  // in every cycle, so that the last error under the old step is valid with a
  // nonzero increment and valid errors follow at step 0. Pairs 0 and 2 fall at
  // once by a start with STEP_INIT_P 0, pairs 1 and 3 by their schedule, 2, 1, 0.
  // Ring writes then go to each half of a word, in its word's LMS slot. The
  // model places each step change on its exact edge and each write in its exact
  // slot, so every corrected sample checks the edge.
  task automatic step_falls();
    int highs[PAIRS] = '{3, 5, 7, 9};
    int falls = 0;
    int errors_after = 0;
    int least = NEVER;
    model.exact_steps = 1;
    model.exact_slots = 1;
    for (int p = 0; p < PAIRS; p++) begin
      error_on[p] = 1;
      error_mode[p] = ERROR_RANDOM;
      error_period[p] = 1;
      error_pattern[p] = 1;
      error_from[p] = 1;
      error_to[p] = 0;
    end
    for (int round = 0; round < 3; round++) begin
      rfc_frame starts[PAIRS];
      int nodes[$];
      int unsigned addrs[$];
      int unsigned expected[$];

      // rise
      for (int p = 0; p < PAIRS; p++) begin
        void'(post(0, 1, 'h20 + 4 * p, highs[p]));
        void'(post(0, 1, 'h21 + 4 * p, highs[p]));
      end
      for (int p = 0; p < PAIRS; p++)
        starts[p] = post(0, 1, 'h23 + 4 * p, 1);
      wait_frame(starts[PAIRS - 1]);
      wait_cycles(150);

      // fall
      for (int p = 0; p < PAIRS; p++) begin
        void'(post(0, 1, 'h20 + 4 * p, (p % 2) ? 2 : 0));
        void'(post(0, 1, 'h21 + 4 * p, 0));
        void'(post(0, 1, 'h22 + 4 * p, 19));
      end
      for (int p = 0; p < PAIRS; p++)
        starts[p] = post(0, 1, 'h23 + 4 * p, 1);
      wait_frame(starts[PAIRS - 1]);
      for (int p = 0; p < PAIRS; p++)
        if (starts[p].started == null || starts[p].started.step_edge == 0)
          model.guard($sformatf("the start of step schedule %0d is not placed on an exact edge", p));
      while (model.sched_run[0][0] || model.sched_run[0][1] || model.sched_run[0][2] || model.sched_run[0][3] ||
             model.sched_step[0][0] != 0 || model.sched_step[0][1] != 0 || model.sched_step[0][2] != 0 ||
             model.sched_step[0][3] != 0)
        @(negedge clk);
      wait_cycles(30);

      // ring writes to each half of one word of each pair at step 0
      for (int p = 0; p < PAIRS; p++) begin
        int w = (5 * round + 3 * p) % WORDS;
        for (int h = 0; h < 2; h++) begin
          int unsigned value = 32'($urandom()) & 32'h007f_ffff;
          void'(post_write(p + 1, 'h100 + 2 * w + h, value));
          nodes.push_back(p + 1);
          addrs.push_back('h100 + 2 * w + h);
          expected.push_back(32'(extend23(value)));
        end
      end
      wait_queue_empty();
      wait_ring(20);
      expect_list(nodes, addrs, expected, "DR-17: word written half by half at step 0 under valid errors");
      wait_cycles(100);
    end
    model.exact_steps = 0;
    model.exact_slots = 0;
    for (int p = 0; p < PAIRS; p++) begin
      falls += model.dr16_falls[p];
      errors_after += model.dr16_errors[p];
      if (model.dr16_falls[p] < least)
        least = model.dr16_falls[p];
    end
    $display("tb: DR-16: %0d falls to step 0 whose last error had a nonzero increment (at least %0d a pair), %0d valid errors at step 0 after them",
             falls, least, errors_after);
    $display("tb: DR-17: ring writes at step 0 after such a fall: %0d and %0d to the lower and upper half in the LMS slot, %0d and %0d in a free slot",
             model.dr16_writes[1][0], model.dr16_writes[1][1], model.dr16_writes[0][0], model.dr16_writes[0][1]);
    if (least < 1 || errors_after == 0 || model.dr16_writes[1][0] == 0 || model.dr16_writes[1][1] == 0)
      fail("DR-16: the falls did not reach the case they claim");
  endtask

  task automatic run_capture();
    int gains[PAIRS] = '{200, 100, 77, 160};
    phase("phase setup");
    interference_mix();

    // set large gains on small references
    blank_references(15, 20);
    for (int r = 0; r < PAIRS - 1; r++)
      void'(post(0, 1, 'h10 + r, gains[r]));
    ring_write(0, 'h10 + PAIRS - 1, gains[PAIRS - 1]);
    for (int r = 0; r < PAIRS; r++)
      cm_level[r] = 9;
    restore_references(15, 90);

    for (int round = 0; round < 2; round++) begin
      rfc_frame start;
      int started_at;
      phase($sformatf("phase capture %0d", round));
      start = post(0, 1, 2, 1);
      wait_frame(start);
      started_at = cycle;
      expect_read(0, 2, round ? 3 : 1, "CAPTURE while running");

      // restart and read while running
      void'(post(0, 1, 2, 1));
      begin
        int nodes[$] = '{0, 0, 0, 0};
        int unsigned addrs[$] = '{'h1000, 'h1001, 'h13ff, 'h1200};
        int unsigned values[$];
        bit [7:0] statuses[$];
        read_list(nodes, addrs, values, statuses);
      end
      while (cycle < started_at + 1200)
        @(negedge clk);
      expect_read(0, 2, 2, "CAPTURE after the capture");
      begin
        int nodes[$];
        int unsigned addrs[$];
        int unsigned values[$];
        bit [7:0] statuses[$];
        int entries[$] = '{0, 1, 2, 3, 100, 511, 512, 513, 700, 1000, 1022, 1023};
        foreach (entries[i]) begin
          nodes.push_back(0);
          addrs.push_back('h1000 + entries[i]);
        end
        read_list(nodes, addrs, values, statuses);
        if (model.capture_start_found() < 0)
          fail("the captured entries do not fix one start in the write's window");
        else
          $display("tb: capture %0d started with the sample captured at edge %0d", round, model.capture_start_found());
      end
    end
    expect_read(0, 'h1400, 0, "address past the capture buffer");
    wait_cycles(200);
  endtask

  task automatic run_gaps();
    int steps[PAIRS] = '{9, 9, 9, 9};
    int delays[PAIRS] = '{33, 33, 33, 33};
    phase("phase setup");
    set_delays(delays);
    interference_mix();
    error_period = '{2, 2, 5, 5};
    error_pattern = '{'b01, 'b10, 'b01001, 'b00100};
    for (int p = 0; p < PAIRS; p++)
      error_on[p] = 1;
    set_steps(steps);

    // adapt through error gaps
    phase("phase error gaps");
    wait_cycles(1000);
    for (int p = 0; p < PAIRS; p++)
      for (int i = 0; i < COEFS; i++)
        if (model.coef_moves[p][i] == 0)
          fail($sformatf("DR-4: coefficient %0d of pair %0d was never updated", i, p));
    begin
      int nodes[$];
      int unsigned addrs[$];
      int unsigned values[$];
      bit [7:0] statuses[$];
      for (int i = 0; i < COEFS; i++)
        for (int p = 0; p < PAIRS; p += 2) begin
          nodes.push_back(p + 1);
          addrs.push_back('h100 + i);
        end
      read_list(nodes, addrs, values, statuses);
    end

    // run step schedules
    phase("phase step schedules");
    begin
      int inits[PAIRS] = '{12, 2, 3, 5};
      int finals[PAIRS] = '{4, 9, 13, 10};
      int periods[PAIRS] = '{299, 199, 499, 149};
      rfc_frame last;
      for (int p = 0; p < PAIRS; p++) begin
        void'(post(0, 1, 'h20 + 4 * p, inits[p]));
        void'(post(0, 1, 'h21 + 4 * p, finals[p]));
        void'(post(0, 1, 'h22 + 4 * p, periods[p]));
      end
      for (int p = 0; p < PAIRS; p++)
        last = post(0, 1, 'h23 + 4 * p, 1);
      wait_frame(last);
    end
    for (int round = 0; round < 5; round++) begin
      int nodes[$] = '{0, 0, 0, 0};
      int unsigned addrs[$] = '{'h23, 'h27, 'h2b, 'h2f};
      int unsigned values[$];
      bit [7:0] statuses[$];
      wait_cycles(150);
      read_list(nodes, addrs, values, statuses);
      $display("tb: current steps %0d %0d %0d %0d", values[0] & 15, values[1] & 15, values[2] & 15, values[3] & 15);
      if (round == 1) begin
        while (model.sched_count[0][2] < 100 || model.sched_count[0][2] > 200 ||
               model.sched_count[1][2] < 100 || model.sched_count[1][2] > 200)
          @(negedge clk);
        void'(post(0, 1, 'h2b, 0));
      end
      if (round == 2) begin
        while (model.sched_step[0][3] == 5 || model.sched_step[0][3] != model.sched_step[1][3])
          @(negedge clk);
        void'(post(0, 1, 'h2f, 1));
      end
    end
    while (model.sched_run[1][0] || model.sched_run[1][1])
      @(negedge clk);
    wait_cycles(50);
    begin
      int nodes[$] = '{0, 0};
      int unsigned addrs[$] = '{'h23, 'h27};
      int unsigned expected[$] = '{4, 9};
      expect_list(nodes, addrs, expected, "step schedule at its end");
    end

    // Run each schedule the other way. The ends sit on either side of bit
    // boundaries, so a wrong carry or direction shows as a wrong step.
    phase("phase reversed step schedules");
    begin
      int inits[PAIRS] = '{1, 14, 13, 0};
      int finals[PAIRS] = '{11, 9, 2, 6};
      int periods[PAIRS] = '{99, 129, 79, 119};
      int nodes[$] = '{0, 0, 0, 0};
      int unsigned addrs[$] = '{'h23, 'h27, 'h2b, 'h2f};
      int unsigned expected[$];
      rfc_frame last;
      for (int p = 0; p < PAIRS; p++) begin
        void'(post(0, 1, 'h20 + 4 * p, inits[p]));
        void'(post(0, 1, 'h21 + 4 * p, finals[p]));
        void'(post(0, 1, 'h22 + 4 * p, periods[p]));
        expected.push_back(finals[p]);
      end
      for (int p = 0; p < PAIRS; p++)
        last = post(0, 1, 'h23 + 4 * p, 1);
      wait_frame(last);
      for (int round = 0; round < 3; round++) begin
        int unsigned values[$];
        bit [7:0] statuses[$];
        wait_cycles(300);
        read_list(nodes, addrs, values, statuses);
        $display("tb: current steps %0d %0d %0d %0d", values[0] & 15, values[1] & 15, values[2] & 15, values[3] & 15);
      end
      while (model.sched_run[1][0] || model.sched_run[1][1] || model.sched_run[1][2] || model.sched_run[1][3])
        @(negedge clk);
      wait_cycles(50);
      expect_list(nodes, addrs, expected, "reversed step schedule at its end");
    end
  endtask

  task automatic run_delay();
    int steps[PAIRS] = '{9, 9, 9, 9};
    int frozen[PAIRS] = '{0, 0, 0, 0};
    int longest[PAIRS] = '{128, 128, 128, 200};
    phase("phase setup");
    interference_mix();

    // answer within the cycle
    phase("phase round trip 0");
    for (int p = 0; p < PAIRS; p++) begin
      round_trip[p] = 0;
      error_on[p] = 1;
    end
    set_steps(steps);
    wait_cycles(1500);

    // use the longest round trip
    phase("phase round trip 128");
    set_steps(frozen);
    set_delays(longest);
    for (int p = 0; p < PAIRS; p++)
      round_trip[p] = 128;
    begin
      int nodes[$] = '{1, 2, 3, 4};
      int unsigned addrs[$] = '{1, 1, 1, 1};
      int unsigned expected[$] = '{128, 128, 128, 128};
      expect_list(nodes, addrs, expected, "DR-11 DELAY at its limit");
    end
    set_steps(steps);
    wait_cycles(1800);

    // cancel lag-0 interference
    phase("phase lag-0 cancellation");
    for (int p = 0; p < PAIRS; p++)
      error_on[p] = 0;
    core_reset_pulse(16);
    wait_cycles(40);
    for (int p = 0; p < PAIRS; p++) begin
      round_trip[p] = 0;
      for (int r = 0; r < PAIRS; r++)
        for (int k = 0; k < TAPS; k++)
          mix[p][r][k] = 0.0;
    end
    noise_level = 0;
    begin
      int pairs[$] = '{0, 1};
      int indexes[$] = '{0, 1};
      int unsigned values[$] = '{32'h0010_0000, 32'h0010_0000};
      quiet_coef_writes(pairs, indexes, values);
    end
    blank_references(14, 10);
    mix[0][0][0] = 1.0;
    mix[1][0][0] = 1.0;
    wait_cycles(20);
    begin
      int residual_zero = 0;
      int residual_other = 0;
      for (int i = 0; i < 300; i++) begin
        @(negedge clk);
        if (model.data_checked(cycle)) begin
          if (eq_sample[0] !== 12'(4 * data_history[(cycle - 10) & MASK][0]))
            residual_zero++;
          if (eq_sample[1] !== 12'(4 * data_history[(cycle - 10) & MASK][1]))
            residual_other++;
        end
      end
      $display("tb: lag-0 coefficient left %0d uncancelled samples, lag-1 coefficient %0d", residual_zero,
               residual_other);
      if (residual_zero != 0)
        fail("DR-10: interference equal to the reference at lag 0 was not cancelled");
      if (residual_other == 0)
        fail("DR-10: a lag-1 coefficient cancelled lag-0 interference");
    end
    restore_references(14, 100);
    wait_cycles(100);
  endtask

  task automatic run_sweep();
    int steps[PAIRS] = '{9, 9, 9, 9};
    int frozen[PAIRS] = '{0, 0, 0, 0};
    int delays[PAIRS] = '{60, 60, 60, 60};
    phase("phase setup");
    interference_mix();
    set_delays(delays);
    set_steps(steps);
    for (int p = 0; p < PAIRS; p++) begin
      error_on[p] = 1;
    end
    wait_cycles(500);

    // reset at step 0
    phase("phase core reset at step 0");
    set_steps(frozen);
    core_reset_pulse(16);
    wait_cycles(30);
    begin
      int nodes[$] = '{1, 2, 3, 4, 1, 2, 3, 4};
      int unsigned addrs[$] = '{2, 2, 2, 2, 'h100, 'h10b, 'h10d, 'h113};
      int unsigned expected[$] = '{3, 3, 3, 3, 0, 0, 0, 0};
      expect_list(nodes, addrs, expected, "DR-2 sweep at step 0");
    end

    // write a step at the first served ring edge
    phase("phase step write at ring edge K3");
    begin
      longint at_ps;
      int k0 = ring_cycle + 6;
      rfc_frame last;
      void'(post(0, 1, 'h20, 15, k0));
      void'(post(0, 1, 'h21, 15));
      last = post(0, 1, 'h23, 1);
      after_core_fall(350, at_ps);
      assert_core_reset(at_ps);
      release_core_reset(c1_for_ring_edge(k0 + 5));
      check_k1(k0 + 5);
      wait_frame(last);
      wait_ring(6);
      expect_read(0, 'h23, 15, "DR-12 step written at ring edge K3");
    end
    wait_cycles(400);

    // hold FILLED low
    phase("phase refill hold");
    begin
      longint at_ps;
      int k0;
      int c1;
      rfc_frame status_frame;
      rfc_frame reply;
      if (!place_behind_delay(ring_cycle + 6, k0, c1))
        model.guard("no placement puts the STATUS read behind DELAY 128 inside the refill hold");
      void'(post(1, 1, 1, 128, k0));
      status_frame = post(1, 2, 2, 0);
      reply = post(1, 0, 0, 0);
      after_core_fall(550, at_ps);
      assert_core_reset(at_ps);
      release_core_reset(c1);
      check_k1(k0 + 6);
      wait_frame(reply);
      check_behind_delay(status_frame, "the STATUS read");
      if (reply.data() !== 1)
        fail($sformatf("STATUS of u_pair0 reads %0d during the refill hold, expected READY alone", reply.data()));
      expect_read(1, 2, 3, "STATUS after the refill hold");
    end
    wait_cycles(300);

    // ring accesses to a coefficient in the refill hold
    phase("phase coefficient access in the refill hold");
    coef_in_refill();
  endtask

  // Place a DELAY 128 write to u_pair0 that starts at ring edge K3 and a
  // coefficient access right behind it, so that the access is served in the
  // refill hold of DELAY 128, at C3 + 128 + REFILL - 1 at the latest, and after
  // the DELAY write's completion window. The access turns pending three clk
  // edges after the core side samples its request; a free slot loads the copies
  // two edges later, and with a valid error in every cycle its word's LMS slot
  // comes within WORDS + 1 edges. Return K0 of the DELAY frame and C1.
  function automatic bit place_coef_in_refill(int from_k0, int slack, output int k0_found, output int c1_found);
    k0_found = from_k0;
    c1_found = c1_for_ring_edge(byte6_edge(from_k0, 1) - 1);
    for (int k0 = from_k0; k0 < from_k0 + 256; k0++) begin
      int k1 = byte6_edge(k0, 1) - 1;
      int pending = model.request_edge(model.ring_time(byte6_edge(k0 + 8, 1) + 1)) + 3;
      int delay_last = model.core_edge_before(model.ring_time(byte6_edge(k0, 1) + REGISTER_CYCLES));
      for (int c1 = c1_for_ring_edge(k1); core_fall_ps(c1 - 1) < model.ring_time(k1); c1++)
        if (pending + slack - (c1 + 2) <= 128 + REFILL - 1 && delay_last < pending) begin
          k0_found = k0;
          c1_found = c1;
          return 1;
        end
    end
    return 0;
  endfunction

  // DR-66: after a core reset, DELAY 128 written at ring edge K3 holds the
  // increments for 142 cycles (DR-33), and a ring access to a coefficient of
  // u_pair0 right behind it is served in that hold: a write in a free slot, a
  // write in its word's LMS slot under valid errors in every cycle, and a read.
  // The interface document's row for a ring write to a coefficient under valid
  // errors and its refill hold give the outcome: the written value stands from
  // the slot on, and the other half keeps its zero increment.
  task automatic coef_in_refill();
    int free_slots = 0;
    int lms_slots = 0;
    int reads = 0;
    model.exact_slots = 1;
    for (int attempt = 0; attempt < 3; attempt++) begin
      bit errors_valid = attempt != 0;
      bit read = attempt == 2;
      int indexes[3] = '{2, 9, 13};
      int i = indexes[attempt];
      int unsigned value = 32'h0015_0000 + 32'h0002_3000 * attempt;
      int slack = errors_valid ? WORDS + 1 : 2;
      int k0;
      int c1;
      int c3;
      int served_at;
      string kind;
      string errors_text;
      string slot_text;
      longint at_ps;
      rfc_frame access;
      rfc_frame reply;
      for (int p = 0; p < PAIRS; p++)
        error_on[p] = 0;
      error_mode[0] = ERROR_RANDOM;
      error_period[0] = 1;
      error_pattern[0] = 1;
      error_on[0] = errors_valid;
      wait_queue_empty();
      wait_ring(4);
      if (!place_coef_in_refill(ring_cycle + 6, slack, k0, c1))
        model.guard("no placement serves the coefficient access behind DELAY 128 inside the refill hold");
      void'(post(1, 1, 1, 128, k0));
      access = post(1, read ? 2 : 1, 'h100 + i, value);
      post_idle(8);
      reply = post(1, 0, 0, 0);
      after_core_fall(550, at_ps);
      assert_core_reset(at_ps);
      release_core_reset(c1);
      check_k1(byte6_edge(k0, 1) - 1);
      wait_frame(reply);
      c3 = model.last_c3();
      served_at = 0;
      if (access.started == null)
        model.guard("the coefficient access behind the DELAY write did not start");
      else if (read)
        served_at = model.request_edge(access.started.start_ps) + 3 + WORDS + 1;
      else
        served_at = access.started.landing_edge;
      kind = read ? "read" : "write";
      errors_text = errors_valid ? "a valid error in every cycle" : "no valid error";
      slot_text = read ? "served" : (access.started != null && access.started.rider) ? "LMS slot" : "free slot";
      $display("tb: %s of coefficient %0d of u_pair0 behind DELAY 128, %s: %s by edge C3 + %0d, the refill hold lasts to C3 + %0d; status %02h",
               kind, i, errors_text, slot_text, served_at - c3, 128 + REFILL - 1, reply.status());
      if (served_at == 0 || served_at - c3 > 128 + REFILL - 1)
        model.guard("the coefficient access is not served inside the refill hold of DELAY 128");
      else if (read)
        reads++;
      else if (access.started.rider)
        lms_slots++;
      else
        free_slots++;
      if (reply.status() !== (TAKEN | DONE) || (read && reply.data() !== 0))
        fail($sformatf("coefficient %0d %s in the refill hold returned status %02h data %08h", i, read ? "read" : "write",
                       reply.status(), reply.data()));
      while (cycle < c3 + 128 + REFILL + 10)
        @(negedge clk);
      begin
        int nodes[$] = '{1, 1, 1};
        int unsigned addrs[$] = '{'h100 + i, 'h100 + (i ^ 1), 2};
        int unsigned expected[$] = '{read ? 0 : 32'(extend23(value)), 0, 3};
        expect_list(nodes, addrs, expected, "coefficient access in the refill hold");
      end
      wait_cycles(50);
    end
    model.exact_slots = 0;
    error_on[0] = 0;
    $display("tb: DR-66: coefficient accesses served in the refill hold: %0d writes in a free slot, %0d in the LMS slot, %0d reads",
             free_slots, lms_slots, reads);
    if (free_slots < 1 || lms_slots < 1 || reads < 1)
      fail("DR-66: the accesses in the refill hold did not reach the slots they claim");
  endtask

  // Reset values of the registers read back after a core reset
  function automatic int unsigned reset_value(int node, int unsigned addr);
    if (node == 0) begin
      if (addr == 0)
        return TOP_ID;
      if (addr == 1)
        return 6;
      if (addr >= 'h10 && addr < 'h14)
        return 16;
      return 0;
    end
    if (addr == 0)
      return PAIR_ID;
    if (addr == 2)
      return 3;
    if (addr == 3)
      return TAPS;
    return 0;
  endfunction

  // Pull rst_n low at an exact instant for three clk edges. Count the delay
  // from a falling clk edge in steps given in ps, because the bench never reads
  // the time.
  task automatic short_core_reset_at(longint at_ps, output int c1);
    longint from_ps;
    @(negedge clk);
    while (core_fall_ps(cycle + 1) <= at_ps)
      @(negedge clk);
    from_ps = core_fall_ps(cycle);
    if (from_ps > at_ps)
      model.guard($sformatf("core reset meant for %0d ps comes at %0d ps", at_ps, from_ps));
    repeat ((at_ps - from_ps) / 100)
      #100ps;
    repeat ((at_ps - from_ps) % 100)
      #1ps;
    rst_n = 0;
    model.core_reset_assert(at_ps);
    c1 = model.core_edge_after(at_ps) + 3;
    release_core_reset(c1);
  endtask

  // Place one short core reset at one phase of the handshake of one access.
  // The core side serves a request two clk edges after it first samples it,
  // and raises the acknowledge 3 edges later at the top, 4 at a partition
  // register and 7 at a coefficient in a free slot. The node takes two
  // ring_clk edges to see the acknowledge. A reset before it sees it withdraws
  // the access, so the node reports LOST up to the acknowledge rise.
  task automatic reset_phase_attempt(int node, int phase_index, bit read_access, int unsigned addr,
                                     int unsigned data);
    string names[6] = '{"request rise", "core copy", "acknowledge rise", "acknowledge synchronized",
                        "request fall", "acknowledge fall"};
    bit coef = is_coef(node, addr);
    int unsigned read_before;
    int k0;
    int start;
    int request;
    int answer;
    int seen;
    int fall;
    int c1;
    longint at_ps;
    bit [7:0] expected;
    rfc_frame setup_read;
    rfc_frame test_frame;
    rfc_frame status_frame;

    // set up a running step, or a coefficient and DELAY, and read one back
    wait_queue_empty();
    wait_ring(4);
    if (node == 0) begin
      void'(post(0, 1, 'h20, 5));
      void'(post(0, 1, 'h22, 'hffff));
      void'(post(0, 1, 'h23, 1));
      void'(post(0, 1, 1, 9));
      setup_read = post(0, 2, 'h23, 0);
      read_before = 'h105;
    end else begin
      void'(post(node, 1, 'h100 + 2 * phase_index + 1, 32'h0012_3400 + phase_index));
      post_idle(8);
      void'(post(node, 1, 1, 40 + phase_index));
      setup_read = post(node, 2, 1, 0);
      read_before = 40 + phase_index;
    end
    wait_queue_empty();
    k0 = ring_cycle + 3;
    test_frame = post(node, read_access ? 2 : 1, addr, data, k0);

    // place the reset
    start = byte6_edge(k0, node) + 1;
    request = model.request_edge(model.ring_time(start));
    answer = request + ((node == 0) ? 3 : coef ? 7 : 4);
    seen = model.ring_edge_after(model.core_time(answer));
    fall = model.request_edge(model.ring_time(seen + 2));
    case (phase_index)
      0: at_ps = model.ring_time(start) + 300;
      1: at_ps = model.core_time(request + (coef ? 4 : 2)) + 250;
      2: at_ps = model.core_time(answer) + 250;
      3: at_ps = model.ring_time(seen + 1) + 2000;
      4: at_ps = model.ring_time(seen + 2) + 300;
      default: at_ps = model.core_time(fall + 2) + 250;
    endcase
    expected = TAKEN | ((phase_index <= 2) ? LOST : DONE);
    short_core_reset_at(at_ps, c1);
    $display("tb: node %0d %s %04h, access starts at ring edge %0d, core reset at %0d ps (%s), C1 = %0d",
             node, read_access ? "read" : "write", addr, start, at_ps, names[phase_index], c1);

    // read the outcome and the registers
    wait_frame(test_frame);
    if (test_frame.status() !== (TAKEN | DONE) || test_frame.data() !== read_before)
      fail($sformatf("node %0d before the reset: status %02h data %08h, expected %02h data %08h", node,
                     test_frame.status(), test_frame.data(), TAKEN | DONE, read_before));
    wait_ring(6);
    status_frame = post(node, 0, 0, 0);
    wait_frame(status_frame);
    $display("tb: node %0d after a core reset at %s: status %02h data %08h", node, names[phase_index],
             status_frame.status(), status_frame.data());
    if (status_frame.status() !== expected)
      fail($sformatf("node %0d: core reset at %s gave status %02h, expected %02h", node, names[phase_index],
                     status_frame.status(), expected));
    else if (read_access && phase_index > 2 && status_frame.data() !== (node == 0 ? 9 : 40 + phase_index))
      fail($sformatf("node %0d: read answered before the reset returned %08h", node, status_frame.data()));
    else if (read_access && phase_index <= 2 && status_frame.data() !== read_before)
      fail($sformatf("node %0d: lost read changed the buffer to %08h", node, status_frame.data()));
    begin
      int nodes[$];
      int unsigned addrs[$];
      int unsigned expected_values[$];
      if (node == 0)
        addrs = '{addr, 'h23, 'h20, 'h22, 1};
      else
        addrs = '{addr, 'h100 + 2 * phase_index + 1, 1, 2};
      foreach (addrs[i]) begin
        nodes.push_back(node);
        expected_values.push_back(reset_value(node, addrs[i]));
      end
      expect_list(nodes, addrs, expected_values, $sformatf("register after a core reset at %s", names[phase_index]));
    end
  endtask

  task automatic run_reset_phase();
    int unsigned top_addrs[6] = '{'h21, 'h11, 1, 'h26, 'h2c, 'h12};
    int unsigned top_data[6] = '{9, 99, 3, 'h1234, 11, 200};
    phase("phase setup");
    blank_references(15, 20);

    // the top's node
    phase("phase core reset at each handshake phase of the top's node");
    for (int i = 0; i < 6; i++)
      reset_phase_attempt(0, i, 0, top_addrs[i], top_data[i]);
    reset_phase_attempt(0, 2, 1, 1, 0);
    reset_phase_attempt(0, 3, 1, 1, 0);

    // a partition's node, register and coefficient accesses
    phase("phase core reset at each handshake phase of u_pair0's node");
    for (int i = 0; i < 6; i++)
      if (i >= 1 && i <= 3)
        reset_phase_attempt(1, i, 0, 'h100 + 2 * i, 32'h0055_0000 + i);
      else
        reset_phase_attempt(1, i, 0, 1, 70 + i);

    // read every register of both nodes
    phase("phase every register after the resets");
    begin
      int nodes[$];
      int unsigned addrs[$];
      int unsigned expected[$];
      int unsigned top_list[$] = '{0, 1, 2, 'h10, 'h11, 'h12, 'h13};
      int unsigned pair_list[$] = '{0, 1, 2, 3};
      for (int a = 'h20; a < 'h30; a++)
        top_list.push_back(a);
      for (int i = 0; i < COEFS; i++)
        pair_list.push_back('h100 + i);
      for (int i = 0; i < pair_list.size(); i++) begin
        if (i < top_list.size()) begin
          nodes.push_back(0);
          addrs.push_back(top_list[i]);
          expected.push_back(reset_value(0, top_list[i]));
        end
        nodes.push_back(1);
        addrs.push_back(pair_list[i]);
        expected.push_back(reset_value(1, pair_list[i]));
      end
      expect_list(nodes, addrs, expected, "register after the last core reset");
    end
  endtask

  // Read STATUS of u_pair0 at an exact edge of its refill hold. The register
  // block samples the read at the third clk edge after the synchronized
  // request, which places FILLED exactly against C3 + DELAY + TAPS + 8.
  task automatic refill_status_read();
    longint at_ps;
    int k1 = ring_cycle + 10;
    int k0_delay = k1 - 6;
    int c1 = 0;
    int c3;
    int k0_read = 0;
    int read_edge = 0;
    longint release_ps;
    rfc_frame reply;
    wait_queue_empty();
    for (int shift = 0; shift < 6 && k0_read == 0; shift++)
      for (int k0 = k0_delay + 8; k0 < k0_delay + 24 && k0_read == 0; k0++) begin
        int candidate = model.core_edge_after(model.ring_time(k1) - 4000 - 1000 * shift);
        int read_at = model.request_edge(model.ring_time(byte6_edge(k0, 1) + 1)) + 3;
        if (read_at - (candidate + 2) >= 139 && read_at - (candidate + 2) <= 141) begin
          c1 = candidate;
          k0_read = k0;
          read_edge = read_at;
        end
      end

    // Near 950 ps the releases above leave a gap of edges, so try every falling
    // clk edge from 9.5 ns to 1 ns before K1.
    for (int k0 = k0_delay + 8; k0 < k0_delay + 24 && k0_read == 0; k0++) begin
      int read_at = model.request_edge(model.ring_time(byte6_edge(k0, 1) + 1)) + 3;
      for (int candidate = model.core_edge_after(model.ring_time(k1) - 9500);
           core_fall_ps(candidate - 1) <= model.ring_time(k1) - 1000 && k0_read == 0; candidate++)
        if (core_fall_ps(candidate - 1) >= model.ring_time(k1) - 9500 && read_at - (candidate + 2) >= 139 &&
            read_at - (candidate + 2) <= 141) begin
          c1 = candidate;
          k0_read = k0;
          read_edge = read_at;
        end
    end
    if (k0_read == 0) begin
      model.guard("no read frame places STATUS 139 to 141 edges after C3");
      return;
    end
    c3 = c1 + 2;
    void'(post(1, 1, 1, 128, k0_delay));
    void'(post(1, 2, 2, 0, k0_read));
    reply = post(1, 0, 0, 0);
    after_core_fall(400, at_ps);
    assert_core_reset(at_ps);
    release_core_reset(c1);
    check_k1(k1);
    wait_frame(reply);
    $display("tb: STATUS of u_pair0 sampled at edge %0d, C3 + %0d, with DELAY 128: %0d", read_edge, read_edge - c3,
             reply.data());
    if (reply.status() !== (TAKEN | DONE) || reply.data() !== 1)
      fail($sformatf("STATUS at C3 + %0d with DELAY 128 reads %0d status %02h, expected READY alone", read_edge - c3,
                     reply.data(), reply.status()));
    expect_read(1, 2, 3, "STATUS after the refill hold");
  endtask

  // Case 3: a coefficient read that waits for its slot, and a frame right behind it
  task automatic back_to_back_reads(int p, int rounds);
    int node = p + 1;
    int pending = 0;
    int done = 0;
    error_on[p] = 1;
    error_mode[p] = ERROR_RANDOM;
    error_period[p] = 1;
    error_pattern[p] = 1;
    expect_read(node, 0, PAIR_ID, "ID before the back-to-back frames");
    for (int round = 0; round < rounds; round++) begin
      int i = (5 * round + 3) % COEFS;
      rfc_frame first;
      rfc_frame second;
      rfc_frame third;
      wait_queue_empty();
      first = post(node, 2, 'h100 + i, 0);
      second = post(node, 2, 0, 0);
      post_idle(8);
      third = post(node, 0, 0, 0);
      wait_frame(third);
      if ((second.status() & PENDING) && !(second.status() & DONE) && second.data() === PAIR_ID) begin
        pending++;
        $display("tb: round %0d, coefficient %0d: second frame PENDING with the older buffer %08h%s", round, i,
                 second.data(), (second.status() & REFUSED) ? ", refused" : "");
      end else if ((second.status() & DONE) && !(second.status() & (PENDING | REFUSED)) && second.data() !== PAIR_ID) begin
        done++;
        $display("tb: round %0d, coefficient %0d: second frame DONE with %08h", round, i, second.data());
      end else
        fail($sformatf("round %0d: the frame behind a read of coefficient %0d returned status %02h data %08h", round, i,
                       second.status(), second.data()));
      if (third.status() !== (TAKEN | DONE) || ((second.status() & REFUSED) ? third.data() === PAIR_ID : third.data() !== PAIR_ID))
        fail($sformatf("round %0d: the third frame returned status %02h data %08h", round, third.status(), third.data()));
      post_idle(round % 4);
    end
    $display("tb: %0d second frames PENDING, %0d DONE", pending, done);
    error_on[p] = 0;
  endtask

  // Case 5: the slot of a pending ring write when the pointer's error is held
  // valid or invalid by the top's register
  task automatic slot_choice(int p, bit held_valid);
    int node = p + 1;
    int word = 7;
    int i = 2 * word;
    int pointer_word = 3;
    int unsigned value = 32'h000c_0000 + 32'h0001_0000 * held_valid;
    int k0;
    int start;
    int pending;
    int moves;
    int landing;
    int first_move;
    rfc_frame write_frame;

    // stop the errors, then move the pointer to word 3
    error_on[p] = 0;
    error_from[p] = 1;
    error_to[p] = 0;
    error_mode[p] = ERROR_FIXED;
    error_value[p] = held_valid ? 300 : -300;
    wait_queue_empty();
    wait_cycles(8);
    k0 = ring_cycle + 14;
    start = byte6_edge(k0, node) + 1;
    pending = model.request_edge(model.ring_time(start)) + 3;
    moves = (pointer_word - model.pointer[p] + WORDS) % WORDS;
    first_move = pending - 40;
    if (first_move < cycle + 4)
      model.guard("too little time to move the pointer before the write turns pending");
    if (moves > 0) begin
      error_from[p] = first_move;
      error_to[p] = first_move + moves - 1;
    end
    write_frame = post(node, 1, 'h100 + i, value, k0);
    post_idle(8);
    while (cycle < first_move + moves + 2)
      @(negedge clk);
    if (model.pointer[p] != pointer_word)
      model.guard($sformatf("pointer of pair %0d at word %0d, not %0d", p, model.pointer[p], pointer_word));

    // the pointer's error at the edge the write turns pending
    if (held_valid) begin
      error_from[p] = pending;
      error_to[p] = pending;
    end else begin
      error_from[p] = 1;
      error_to[p] = 0;
    end
    while (cycle < pending + 3)
      @(negedge clk);

    // errors on every cycle, so that word 7 soon takes its LMS slot
    error_from[p] = pending + 4;
    error_to[p] = pending + 60;
    while (cycle < pending + 70)
      @(negedge clk);
    error_from[p] = 1;
    error_to[p] = 0;
    wait_frame(write_frame);
    landing = (write_frame.started != null) ? write_frame.started.landing_edge : 0;
    $display("tb: pair %0d, pointer at word %0d, write to coefficient %0d pending from edge %0d, error there %s:",
             p, pointer_word, i, pending, held_valid ? "valid" : "invalid");
    $display("tb:   %s, copies of word %0d loaded at edge %0d (model %0d, %s slot)",
             held_valid ? "word 3 takes the slot, the write the next free one" : "the write takes the free slot", word,
             pending + (held_valid ? 3 : 2), landing,
             (write_frame.started != null && write_frame.started.rider) ? "LMS" : "free");
    if (landing != pending + (held_valid ? 3 : 2))
      fail($sformatf("the model serves the write at edge %0d, the slot rule gives %0d", landing,
                     pending + (held_valid ? 3 : 2)));
    wait_cycles(10);
    begin
      int nodes[$] = '{node, node, node, node};
      int unsigned addrs[$] = '{'h100 + 2 * pointer_word, 'h100 + 2 * pointer_word + 1, 'h100 + i, 'h100 + i + 1};
      int unsigned expected[$];
      foreach (addrs[k])
        expected.push_back(32'(model.coef_of(p, addrs[k] - 'h100)));
      $display("tb:   model coefficients %0d, %0d, %0d, %0d: %08h %08h %08h %08h", 2 * pointer_word,
               2 * pointer_word + 1, i, i + 1, expected[0], expected[1], expected[2], expected[3]);
      expect_list(nodes, addrs, expected, $sformatf("coefficients after the slot choice (error %s)",
                                                     held_valid ? "valid" : "invalid"));
    end
  endtask

  task automatic run_slots();
    int steps[PAIRS] = '{9, 9, 9, 9};
    int delays[PAIRS] = '{20, 20, 20, 20};
    phase("phase setup");

    // FILLED against the refill hold
    phase("phase STATUS in the refill hold");
    refill_status_read();
    wait_cycles(200);

    // adapt first, so that the coefficients are not zero
    interference_mix();
    set_delays(delays);
    set_steps(steps);
    for (int p = 0; p < PAIRS; p++)
      error_on[p] = 1;
    wait_cycles(400);
    for (int p = 0; p < PAIRS; p++)
      error_on[p] = 0;

    phase("phase back-to-back frames behind a coefficient read");
    back_to_back_reads(0, 12);

    phase("phase slot choice, error held valid");
    model.exact_slots = 1;
    slot_choice(0, 1);
    phase("phase slot choice, error held invalid");
    slot_choice(0, 0);
    model.exact_slots = 0;
    wait_cycles(100);
  endtask

  // Slice the port's sample to the nearest PAM level. The equalizer sees the
  // partition's own output, not the model's, so the loop closes through the design.
  function automatic int equalizer_error(int p, int launched);
    logic [11:0] sample = seen_sample[launched & (SEEN - 1)][p];
    int spacing = 8 * data_level;
    int level;
    int y;
    if ($isunknown(sample))
      return 0;
    y = int'($signed(sample));
    level = (y >= 0) ? y / spacing : -((-y - 1) / spacing) - 1;
    if (level < -data_pam / 2)
      level = -data_pam / 2;
    if (level > data_pam / 2 - 1)
      level = data_pam / 2 - 1;
    return y - (2 * level + 1) * 4 * data_level;
  endfunction

  // closed-loop residual
  localparam int LOOP_WINDOW = 256;
  localparam int LOOP_SETTLE = 5120;
  localparam int LOOP_HOLD = 2048;
  localparam int LOOP_BOUND = 150;
  bit loop_on = 0;
  longint loop_square [PAIRS];
  int loop_peak [PAIRS];
  int loop_count;

  always @(negedge clk)
    if (running && loop_on && model.data_checked(cycle)) begin
      for (int p = 0; p < PAIRS; p++) begin
        // count an unknown sample as full scale
        int residual;
        residual = 4096;
        if (!$isunknown(eq_sample[p]))
          residual = int'($signed(eq_sample[p])) - 4 * data_history[(cycle - 10) & MASK][p];
        if (residual < 0)
          residual = -residual;
        loop_square[p] += longint'(residual) * residual;
        if (residual > loop_peak[p])
          loop_peak[p] = residual;
      end
      loop_count++;
    end

  task automatic loop_window(output real square[PAIRS], output int peak[PAIRS]);
    for (int p = 0; p < PAIRS; p++) begin
      loop_square[p] = 0;
      loop_peak[p] = 0;
    end
    loop_count = 0;
    loop_on = 1;
    wait_cycles(LOOP_WINDOW);
    loop_on = 0;
    if (loop_count < LOOP_WINDOW / 2)
      fail($sformatf("only %0d of %0d samples in a residual window were checked", loop_count, LOOP_WINDOW));
    for (int p = 0; p < PAIRS; p++) begin
      square[p] = real'(loop_square[p]) / real'((loop_count > 0) ? loop_count : 1);
      peak[p] = loop_peak[p];
    end
  endtask

  task automatic run_converge();
    int delays[PAIRS] = '{0, 23, 64, 128};
    real gains[PAIRS][PAIRS] = '{'{0.20, -0.10, 0.08, -0.12}, '{-0.15, 0.18, -0.05, 0.10},
                                 '{0.09, -0.19, 0.14, 0.06}, '{-0.11, 0.04, -0.16, 0.21}};
    int step_init = 7;
    int step_final = 4;
    int step_period = 999;
    real square[PAIRS];
    int peak[PAIRS];
    real first[PAIRS];
    real worst_square;
    int worst_peak;
    int settled;
    int elapsed;
    int misses = 0;
    bit over;

    // couple every reference into every pair
    phase("phase setup");
    data_pam = 4;
    noise_level = 2;
    for (int r = 0; r < PAIRS; r++)
      cm_level[r] = 100;
    for (int p = 0; p < PAIRS; p++) begin
      for (int r = 0; r < PAIRS; r++)
        mix[p][r][(p + r) % 4] = gains[p][r];
      error_mode[p] = ERROR_EQUALIZER;
    end
    set_delays(delays);
    for (int p = 0; p < PAIRS; p++) begin
      void'(post(0, 1, 'h20 + 4 * p, step_init));
      void'(post(0, 1, 'h21 + 4 * p, step_final));
      void'(post(0, 1, 'h22 + 4 * p, step_period));
    end
    wait_queue_empty();
    for (int p = 0; p < PAIRS; p++)
      error_on[p] = 1;
    wait_cycles(200);

    // measure the residual at step 0
    phase("phase residual before adaptation");
    loop_window(square, peak);
    for (int p = 0; p < PAIRS; p++)
      first[p] = square[p];
    $display("tb: residual at step 0, mean square %0.0f %0.0f %0.0f %0.0f, peak %0d %0d %0d %0d", square[0], square[1],
             square[2], square[3], peak[0], peak[1], peak[2], peak[3]);

    // start the schedules and follow the residual
    phase("phase adaptation");
    begin
      rfc_frame last;
      for (int p = 0; p < PAIRS; p++)
        last = post(0, 1, 'h23 + 4 * p, 1);
      wait_frame(last);
    end
    settled = -1;
    elapsed = 0;
    while (elapsed < LOOP_SETTLE + LOOP_HOLD) begin
      loop_window(square, peak);
      elapsed += LOOP_WINDOW;
      over = 0;
      worst_square = 0.0;
      worst_peak = 0;
      for (int p = 0; p < PAIRS; p++) begin
        if (square[p] > LOOP_BOUND)
          over = 1;
        if (square[p] > worst_square)
          worst_square = square[p];
        if (peak[p] > worst_peak)
          worst_peak = peak[p];
      end
      $display("tb: residual after %0d samples, mean square %0.0f %0.0f %0.0f %0.0f, peak %0d %0d %0d %0d", elapsed,
               square[0], square[1], square[2], square[3], peak[0], peak[1], peak[2], peak[3]);
      if (over)
        settled = -1;
      else if (settled < 0)
        settled = elapsed;
      if (over && elapsed > LOOP_SETTLE) begin
        fail($sformatf("closed loop: residual mean square %0.0f after %0d samples, bound %0d", worst_square, elapsed,
                       LOOP_BOUND));
        misses++;
      end
    end
    if (settled < 0 || settled > LOOP_SETTLE) begin
      fail($sformatf("closed loop did not settle below a mean square of %0d within %0d samples", LOOP_BOUND,
                     LOOP_SETTLE));
      misses++;
    end

    // read back the coupling coefficients
    phase("phase coupling coefficients");
    begin
      int nodes[$];
      int unsigned addrs[$];
      int unsigned values[$];
      bit [7:0] statuses[$];
      for (int p = 0; p < PAIRS; p++)
        for (int r = 0; r < PAIRS; r++) begin
          nodes.push_back(p + 1);
          addrs.push_back('h100 + r * TAPS + (p + r) % 4);
        end
      read_list(nodes, addrs, values, statuses);
      for (int p = 0; p < PAIRS; p++) begin
        string line = "";
        for (int r = 0; r < PAIRS; r++) begin
          int copy = int'(values[4 * p + r]) >>> 11;
          int ideal = int'(512.0 * gains[p][r]);
          line = {line, $sformatf(" %0d/%0d", copy, ideal)};
          if ((copy < 0) != (ideal < 0) || copy - ideal > 10 || ideal - copy > 10) begin
            fail($sformatf("closed loop: pair %0d reference %0d has copy %0d for a coupling of %0d", p, r, copy,
                           ideal));
            misses++;
          end
        end
        $display("tb: pair %0d copies against couplings:%s", p, line);
      end
    end

    $display("FIGURE loop_settle_samples %0d", settled);
    $display("FIGURE loop_residual_ms %0.1f", worst_square);
    $display("FIGURE loop_residual_peak %0d", worst_peak);
    $display("tb: residual mean square before adaptation %0.0f %0.0f %0.0f %0.0f", first[0], first[1], first[2],
             first[3]);
    if (misses > 0)
      $error("closed loop: %0d convergence checks failed", misses);
  endtask

  // run the selected test
  initial begin
    running = 0;
    cycle = 0;
    ring_cycle = 0;
    clk = 0;
    ring_clk = 0;
    rst_n = 0;
    ring_rst_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    ring_in_data = 0;
    ring_in_frame = 0;
    ring_drive_data = 0;
    ring_drive_frame = 0;
    ring_drive_record = null;
    frame_count = 0;
    measuring = 0;
    tracking = 0;
    measured_cycles = 0;
    measured_samples = 0;
    residual_sum = 0;
    residual_count = 0;
    core_blind = 0;
    ring_judged_from = 0;
    scanning = 0;
    scan_out_seen = 0;
    scan_out_changes = 0;
    scan_counting = 0;
    scan_checked = 0;
    for (int i = 0; i < DEPTH; i++)
      for (int p = 0; p < PAIRS; p++)
        data_history[i][p] = 0;
    for (int i = 0; i < SEEN; i++)
      for (int p = 0; p < PAIRS; p++)
        seen_sample[i][p] = 0;
    for (int p = 0; p < PAIRS; p++) begin
      drive_diff[p] = 0;
      drive_diff_valid[p] = 0;
      drive_cm[p] = 0;
      drive_cm_valid[p] = 0;
      drive_error[p] = 0;
      drive_error_valid[p] = 0;
      adc_diff[p] = 0;
      adc_diff_valid[p] = 0;
      adc_cm[p] = 0;
      adc_cm_valid[p] = 0;
      eq_error[p] = 0;
      eq_error_valid[p] = 0;
    end
    default_stimulus();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("show=%d", show_limit))
      show_limit = 40;
    // the configured period in whole ps, split into a high and a low phase
    period_ps = longint'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    model = new(low_ps, period_ps, RING_PHASE_PS + RING_HALF_PS, 2 * RING_HALF_PS);
    model.show_limit = show_limit;
    model.core_reset_assert(0);
    model.ring_reset_assert(0);
    $display("tb: run %s, clk period %0d ps, ring_clk period %0d ps", test_name, period_ps, 2 * RING_HALF_PS);

    case (test_name)
      "workload": limit_cycles = 14000;
      "core_reset": limit_cycles = 24000;
      "ring_reset": limit_cycles = 25000;
      "ring": limit_cycles = 20000;
      "coef": limit_cycles = 42000;
      "capture": limit_cycles = 12000;
      "gaps": limit_cycles = 20000;
      "delay": limit_cycles = 12000;
      "sweep": limit_cycles = 12000;
      "reset_phase": limit_cycles = 30000;
      "slots": limit_cycles = 12000;
      "converge": limit_cycles = 16000;
      default: begin
        $display("tb: unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase

    running = 1;
    run_clocks();
    // Give each run the time that its limit gives at a 1.0 ns clk. The runs wait
    // mostly for ring traffic, whose time does not follow the clk period.
    fork
      begin
        #(real'(limit_cycles));
        $display("tb: watchdog: run %s still going after %0d ns", test_name, limit_cycles);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    bring_up();
    case (test_name)
      "workload": run_workload();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "ring": run_ring();
      "coef": run_coef();
      "capture": run_capture();
      "gaps": run_gaps();
      "delay": run_delay();
      "sweep": run_sweep();
      "reset_phase": run_reset_phase();
      "slots": run_slots();
      "converge": run_converge();
      default: ;
    endcase

    // drain the last checks
    wait_queue_empty();
    wait_ring(20);
    phase("done");
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches", model.errors);
    $finish;
  end

endmodule
