// Lockstep testbench of the gated partition

module lockstep_tb;
  timeunit 1ns;
  timeprecision 100fs;

  localparam int TAPS         = 6;
  localparam int COEFFICIENTS = 4 * TAPS;
  localparam int RING_HALF_PS = 5000;
  localparam int HISTORY      = 16;

  typedef enum int {ADAPTATION, BURSTS, GAPS, HOLD, DELAYS, CORE_RESET, RING_RESET, SHIFT} phase_kind;

  // One stream of numbers for each process, so that a seed gives the same
  // stimulus in whatever order the simulator runs processes of one instant.
  class random_stream;
    bit [63:0] state;

    function new(int unsigned seed, int unsigned index);
      state = {32'(seed), 32'(index)};
    endfunction

    function bit [31:0] next();
      bit [63:0] mixed;
      state = state + 64'h9e37_79b9_7f4a_7c15;
      mixed = state;
      mixed = (mixed ^ (mixed >> 30)) * 64'hbf58_476d_1ce4_e5b9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94d0_49bb_1331_11eb;
      mixed = mixed ^ (mixed >> 31);
      return mixed[63:32];
    endfunction

    function int between(int low, int high);
      if (high < low)
        $fatal(1, "lockstep: FAIL the bench asked for a number from %0d to %0d", low, high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return between(0, 99) < percent;
    endfunction
  endclass

  // A valid bit with runs of every cycle and gaps
  class valid_source;
    int percent;
    int run_percent;
    int run_left;
    bit run_value;

    function void set(int percent_now, int run_percent_now);
      percent     = percent_now;
      run_percent = run_percent_now;
      run_left    = 0;
    endfunction

    function bit next(random_stream draw);
      if (run_left > 0) begin
        run_left--;
        return run_value;
      end
      if (draw.chance(run_percent)) begin
        run_left  = draw.between(8, 80);
        run_value = draw.chance(50);
        return run_value;
      end
      return draw.chance(percent);
    endfunction
  endclass

  // ports
  logic        clk            = 1'b0;
  logic        ring_clk       = 1'b0;
  logic        rst_n          = 1'b0;
  logic        ring_rst_n     = 1'b0;
  logic        scan_en        = 1'b0;
  logic        test_mode      = 1'b0;
  logic [5:0]  scan_in        = '0;
  logic [9:0]  adc_diff       = '0;
  logic        adc_diff_valid = 1'b0;
  logic [7:0]  adc_cm         = '0;
  logic        adc_cm_valid   = 1'b0;
  logic [31:0] ref_in         = '0;
  logic [3:0]  ref_in_valid   = '0;
  logic [3:0]  lms_step       = '0;
  logic [11:0] eq_error       = '0;
  logic        eq_error_valid = 1'b0;
  logic [7:0]  ring_in_data   = '0;
  logic        ring_in_frame  = 1'b0;

  wire [5:0]  r15_scan_out;
  wire [7:0]  r15_cm_out;
  wire        r15_cm_out_valid;
  wire [11:0] r15_eq_sample;
  wire        r15_eq_sample_valid;
  wire [7:0]  r15_ring_out_data;
  wire        r15_ring_out_frame;

  wire [5:0]  r14_scan_out;
  wire [7:0]  r14_cm_out;
  wire        r14_cm_out_valid;
  wire [11:0] r14_eq_sample;
  wire        r14_eq_sample_valid;
  wire [7:0]  r14_ring_out_data;
  wire        r14_ring_out_frame;

  // gated partition
  rfc_pair u_r15 (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (r15_scan_out),
    .adc_diff        (adc_diff),
    .adc_diff_valid  (adc_diff_valid),
    .adc_cm          (adc_cm),
    .adc_cm_valid    (adc_cm_valid),
    .cm_out          (r15_cm_out),
    .cm_out_valid    (r15_cm_out_valid),
    .ref_in          (ref_in),
    .ref_in_valid    (ref_in_valid),
    .lms_step        (lms_step),
    .eq_sample       (r15_eq_sample),
    .eq_sample_valid (r15_eq_sample_valid),
    .eq_error        (eq_error),
    .eq_error_valid  (eq_error_valid),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (r15_ring_out_data),
    .ring_out_frame  (r15_ring_out_frame)
  );

  // ungated partition
  r14_rfc_pair u_r14 (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (r14_scan_out),
    .adc_diff        (adc_diff),
    .adc_diff_valid  (adc_diff_valid),
    .adc_cm          (adc_cm),
    .adc_cm_valid    (adc_cm_valid),
    .cm_out          (r14_cm_out),
    .cm_out_valid    (r14_cm_out_valid),
    .ref_in          (ref_in),
    .ref_in_valid    (ref_in_valid),
    .lms_step        (lms_step),
    .eq_sample       (r14_eq_sample),
    .eq_sample_valid (r14_eq_sample_valid),
    .eq_error        (eq_error),
    .eq_error_valid  (eq_error_valid),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (r14_ring_out_data),
    .ring_out_frame  (r14_ring_out_frame)
  );

  // run settings
  int seed;
  int cycles;
  int period_ps;
  int ring_phase_ps;
  int cycle;
  int ring_cycle;

  random_stream plan_draw;
  random_stream core_draw;
  random_stream ring_draw;

  // core stimulus
  valid_source diff_source      = new();
  valid_source cm_source        = new();
  valid_source error_source     = new();
  valid_source reference_source [4];
  int          reference_level;
  int          error_zero_percent;
  int          error_small_percent;
  int          step_change_percent;
  int          step_zero_percent;
  int          step_max;
  int          error_streak;

  // ring stimulus
  bit [7:0] ring_bytes [$];
  bit       ring_frames [$];
  int       coefficient_deck [$];
  bit       ring_traffic;
  bit       reset_frames_wanted;
  bit       release_planned;
  realtime  release_at;
  int       coefficient_weight;
  int       control_weight;
  int       delay_weight;
  int       register_weight;
  int       unlisted_weight;
  int       passing_weight;
  int       write_percent;
  int       no_access_percent;
  int       back_to_back_percent;
  int       cut_percent;
  int       idle_max;
  int       hold_percent;
  int       invert_percent;

  // phases and results
  int    phase_number;
  string phase_title;
  string history [$];
  int    compared_edges;
  int    mismatch_edges;
  bit    unspecified;
  // the core reset synchronizer's two stages and one more edge
  localparam int RESET_SYNC_CYCLES = 3;
  int    unspecified_edges;
  int    phase_mismatch_edges;
  string mismatch_phases;
  string last_mismatch;
  int    port_mismatches [string];

  // coverage
  int coefficient_served [COEFFICIENTS][2];
  int coefficient_in_adaptation;
  int coefficient_in_refill;
  int coefficient_under_hold;
  int coefficient_in_reset;
  int starts_in_reset;
  int control_writes;
  int control_in_refill;
  int delay_writes;
  int step_falls;
  int core_resets;
  int ring_resets;
  int shift_cycles;
  int frames_sent;
  int frames_cut;
  int frames_passing;

  function automatic string phase_name(phase_kind kind);
    case (kind)
      ADAPTATION: return "adaptation";
      BURSTS:     return "error bursts and step falls";
      GAPS:       return "valid gaps";
      HOLD:       return "adaptation hold";
      DELAYS:     return "delay changes";
      CORE_RESET: return "core reset";
      RING_RESET: return "ring reset";
      default:    return "scan shift";
    endcase
  endfunction

  function automatic void note(string text);
    history.push_back($sformatf("%t clk cycle %0d: %s", $realtime, cycle, text));
    if (history.size() > HISTORY)
      void'(history.pop_front());
  endfunction

  // clocks
  always @(posedge clk)
    cycle++;

  always @(posedge ring_clk)
    ring_cycle++;

  // Compare every port at every edge of both clocks
  function automatic void differ(string port, string gated, string plain, ref string differences [$]);
    differences.push_back($sformatf("%s gated %s, ungated %s", port, gated, plain));
    port_mismatches[port]++;
  endfunction

  // The interface defines no output in scan shift, where the netlist's chains
  // rewrite every flop and the gates stand open on their test enable, so
  // shift and the core reset that ends it are left out.
  function automatic void compare(string edge_name);
    string differences [$];
    if (unspecified) begin
      unspecified_edges++;
      return;
    end
    compared_edges++;
    if (r15_scan_out !== r14_scan_out)
      differ("scan_out", $sformatf("%b", r15_scan_out), $sformatf("%b", r14_scan_out), differences);
    if (r15_cm_out !== r14_cm_out)
      differ("cm_out", $sformatf("%h", r15_cm_out), $sformatf("%h", r14_cm_out), differences);
    if (r15_cm_out_valid !== r14_cm_out_valid)
      differ("cm_out_valid", $sformatf("%b", r15_cm_out_valid), $sformatf("%b", r14_cm_out_valid), differences);
    if (r15_eq_sample !== r14_eq_sample)
      differ("eq_sample", $sformatf("%h", r15_eq_sample), $sformatf("%h", r14_eq_sample), differences);
    if (r15_eq_sample_valid !== r14_eq_sample_valid)
      differ("eq_sample_valid", $sformatf("%b", r15_eq_sample_valid), $sformatf("%b", r14_eq_sample_valid),
             differences);
    if (r15_ring_out_data !== r14_ring_out_data)
      differ("ring_out_data", $sformatf("%h", r15_ring_out_data), $sformatf("%h", r14_ring_out_data), differences);
    if (r15_ring_out_frame !== r14_ring_out_frame)
      differ("ring_out_frame", $sformatf("%b", r15_ring_out_frame), $sformatf("%b", r14_ring_out_frame),
             differences);
    if (differences.size() == 0)
      return;

    // Show the first differing edge of each phase, and count the rest
    mismatch_edges++;
    phase_mismatch_edges++;
    last_mismatch = $sformatf("%t, clk cycle %0d", $realtime, cycle);
    if (phase_mismatch_edges > 1)
      return;
    mismatch_phases = {mismatch_phases, $sformatf(" %0d", phase_number)};
    foreach (differences[i])
      $display("lockstep: MISMATCH seed %0d at %t, %s edge, clk cycle %0d, ring cycle %0d, phase %0d %s: %s",
               seed, $realtime, edge_name, cycle, ring_cycle, phase_number, phase_title, differences[i]);
    if (mismatch_edges == 1)
      foreach (history[i])
        $display("lockstep: before it, %s", history[i]);
  endfunction

  always @(posedge clk)
    compare("clk rising");

  always @(negedge clk)
    compare("clk falling");

  always @(posedge ring_clk)
    compare("ring_clk rising");

  always @(negedge ring_clk)
    compare("ring_clk falling");

  // Drive the core inputs after each falling clk edge
  always @(negedge clk) begin
    if (core_draw != null) begin
      scan_in        = scan_en ? 6'(core_draw.next()) : 6'd0;
      adc_diff       = 10'(core_draw.next());
      adc_diff_valid = diff_source.next(core_draw);
      adc_cm         = 8'(core_draw.next());
      adc_cm_valid   = cm_source.next(core_draw);
      for (int r = 0; r < 4; r++) begin
        ref_in[8*r +: 8] = 8'(core_draw.between(-reference_level, reference_level));
        ref_in_valid[r]  = reference_source[r].next(core_draw);
      end

      eq_error_valid = error_source.next(core_draw);
      if (core_draw.chance(error_zero_percent))
        eq_error = 12'd0;
      else if (core_draw.chance(error_small_percent))
        eq_error = 12'(core_draw.between(-3, 3));
      else
        eq_error = 12'(core_draw.next());
      error_streak = eq_error_valid ? error_streak + 1 : 0;

      // Change the step now and then, down to 0 too
      if (core_draw.chance(step_change_percent)) begin
        if (core_draw.chance(step_zero_percent)) begin
          if (lms_step != 4'd0 && error_streak >= 8)
            step_falls++;
          lms_step = 4'd0;
        end else begin
          lms_step = 4'(core_draw.between(1, step_max));
        end
      end
    end
  end

  // ring frames
  function automatic void push_byte(bit [7:0] data, bit frame);
    ring_bytes.push_back(data);
    ring_frames.push_back(frame);
  endfunction

  function automatic void push_idle(int count);
    for (int i = 0; i < count; i++)
      push_byte(8'(ring_draw.next()), 1'b0);
  endfunction

  function automatic string command_name(int command);
    case (command)
      1:       return "write";
      2:       return "read";
      default: return $sformatf("command %0d", command);
    endcase
  endfunction

  // Queue a frame, or its first bytes alone when a new frame cuts it short
  function automatic void push_frame(int hop, int command, bit [15:0] address, bit [31:0] data, int length);
    bit [7:0] bytes [8];
    bytes[0] = {3'(hop), 3'b000, 2'(command)};
    bytes[1] = address[7:0];
    bytes[2] = address[15:8];
    bytes[3] = data[7:0];
    bytes[4] = data[15:8];
    bytes[5] = data[23:16];
    bytes[6] = data[31:24];
    bytes[7] = 8'd0;
    for (int i = 0; i < length; i++)
      push_byte(bytes[i], i == 0);
    frames_sent++;
    if (hop != 0)
      frames_passing++;
    if (length < 8)
      frames_cut++;
    note($sformatf("frame hop %0d, %s of %h, data %h%s", hop, command_name(command), address, data,
                   (length < 8) ? $sformatf(", cut after byte %0d", length - 1) : ""));
  endfunction

  // Take the next coefficient access from a shuffled deck of every index, read and write
  function automatic int next_coefficient_access();
    if (coefficient_deck.size() == 0) begin
      for (int i = 0; i < 2 * COEFFICIENTS; i++)
        coefficient_deck.push_back(i);
      for (int i = 2 * COEFFICIENTS - 1; i > 0; i--) begin
        int j = ring_draw.between(0, i);
        int kept = coefficient_deck[i];
        coefficient_deck[i] = coefficient_deck[j];
        coefficient_deck[j] = kept;
      end
    end
    return coefficient_deck.pop_front();
  endfunction

  function automatic bit [31:0] control_data();
    bit [31:0] data = ring_draw.next();
    data[0] = ring_draw.chance(invert_percent);
    data[1] = ring_draw.chance(hold_percent);
    return data;
  endfunction

  function automatic bit [31:0] delay_data();
    bit [31:0] data = ring_draw.next();
    case (ring_draw.between(0, 3))
      0:       data[7:0] = 8'd0;
      1:       data[7:0] = 8'd128;
      default: data[7:0] = 8'(ring_draw.between(0, 255));
    endcase
    return data;
  endfunction

  function automatic void push_random_frame(int length);
    int        coefficient_end = coefficient_weight;
    int        control_end     = coefficient_end + control_weight;
    int        delay_end       = control_end + delay_weight;
    int        register_end    = delay_end + register_weight;
    int        unlisted_end    = register_end + unlisted_weight;
    int        pick            = ring_draw.between(1, unlisted_end + passing_weight);
    int        command         = ring_draw.chance(write_percent) ? 1 : 2;
    int        hop             = 0;
    int        access;
    bit [15:0] address;
    bit [31:0] data            = ring_draw.next();

    if (pick <= coefficient_end) begin
      access  = next_coefficient_access();
      address = 16'h0100 + 16'(access / 2);
      command = (access % 2) ? 1 : 2;
    end else if (pick <= control_end) begin
      address = 16'h0004;
      data    = control_data();
    end else if (pick <= delay_end) begin
      address = 16'h0001;
      data    = delay_data();
    end else if (pick <= register_end) begin
      address = 16'(ring_draw.between(0, 3));
    end else if (pick <= unlisted_end) begin
      case (ring_draw.between(0, 2))
        0:       address = 16'(ring_draw.between(5, 255));
        1:       address = 16'h0100 + 16'(ring_draw.between(COEFFICIENTS, 255));
        default: address = 16'(ring_draw.next());
      endcase
    end else begin
      hop     = ring_draw.between(1, 7);
      address = 16'(ring_draw.next());
    end
    if (ring_draw.chance(no_access_percent))
      command = ring_draw.chance(50) ? 0 : 3;
    push_frame(hop, command, address, data, length);
  endfunction

  // A coefficient or CONTROL access, for the frames around a core reset
  function automatic void push_reset_access();
    int access;
    if (ring_draw.chance(35)) begin
      push_frame(0, 1, 16'h0004, control_data(), 8);
    end else begin
      access = next_coefficient_access();
      push_frame(0, (access % 2) ? 1 : 2, 16'h0100 + 16'(access / 2), ring_draw.next(), 8);
    end
  endfunction

  // Queue three frames back to back that meet a core reset. The plan
  // releases rst_n at release_at, which puts K3 on the first frame's byte 7
  // or up to two ring_clk edges before it, so that the access is served, or
  // one edge after it, so that the access starts at K2 and is lost. A first
  // frame that writes DELAY with 128 stretches the refill hold to 142 cycles,
  // so that the access behind it lands in the hold.
  function automatic void push_reset_frames();
    int pick  = ring_draw.between(0, 99);
    int align = (pick < 10) ? 2 : (pick < 40) ? 1 : (pick < 80) ? 0 : -1;
    if (ring_draw.chance(85))
      push_frame(0, 1, 16'h0001, 32'(ring_draw.between(128, 255)), 8);
    else
      push_reset_access();
    push_reset_access();
    push_reset_access();
    release_at = $realtime + (45000 - 10000 * align + ring_draw.between(100, 9800) + 0.7) * 1ps;
    release_planned = 1'b1;
    reset_frames_wanted = 1'b0;
  endfunction

  // Refill the ring queue
  function automatic void ring_fill();
    if (reset_frames_wanted) begin
      push_reset_frames();
    end else if (!ring_traffic) begin
      push_idle(1);
    end else begin
      if (!ring_draw.chance(back_to_back_percent))
        push_idle(ring_draw.between(1, idle_max));
      if (ring_draw.chance(cut_percent))
        push_random_frame(ring_draw.between(1, 7));
      push_random_frame(8);
    end
  endfunction

  // Drive the ring inputs after each falling ring_clk edge
  always @(negedge ring_clk) begin
    if (ring_draw != null) begin
      if (ring_bytes.size() == 0)
        ring_fill();
      ring_in_data  = ring_bytes.pop_front();
      ring_in_frame = ring_frames.pop_front();
    end
  end

  // Count the cases met at the core side of the gated partition
  always @(negedge clk) begin
    if (u_r15.coefficient_start === 1'b1) begin
      coefficient_served[u_r15.coefficient_index][u_r15.coefficient_write]++;
      if (u_r15.u_lms.holding)
        coefficient_in_refill++;
      else if (u_r15.adapt_hold)
        coefficient_under_hold++;
      else if (u_r15.u_lms.step_q != 4'd0)
        coefficient_in_adaptation++;
    end
    if (u_r15.u_regs.register_write === 1'b1 && u_r15.bus_addr == 16'h0004) begin
      control_writes++;
      if (u_r15.u_lms.holding)
        control_in_refill++;
    end
    if (u_r15.u_regs.register_write === 1'b1 && u_r15.bus_addr == 16'h0001)
      delay_writes++;
  end

  // Count accesses that start while the core is in reset or sweeping
  always @(posedge ring_clk) begin
    if (u_r15.u_ring_node.start === 1'b1 && (u_r15.u_ring_node.core_running !== 1'b1 || u_r15.sweeping !== 1'b0)) begin
      starts_in_reset++;
      if (u_r15.u_ring_node.frame_addr[15:8] == 8'h01)
        coefficient_in_reset++;
    end
  end

  // plan
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Move off the edges. clk edges fall on whole ps and ring_clk edges on half
  // ps, and the plan changes its inputs 0.2 ps (0.3 ps for ring_rst_n) past a
  // whole ps, so that no reset or mode input meets a clock edge of either level.
  task automatic off_edge();
    @(negedge clk);
    #((plan_draw.between(20, 400) + 0.2) * 1ps);
  endtask

  function automatic void set_profile(phase_kind kind);
    diff_source.set(90, 2);
    cm_source.set(90, 2);
    foreach (reference_source[r])
      reference_source[r].set(85, 2);
    error_source.set(70, 2);
    reference_level      = plan_draw.between(4, 128);
    error_zero_percent   = 10;
    error_small_percent  = 20;
    step_change_percent  = 1;
    step_zero_percent    = 25;
    step_max             = plan_draw.between(2, 15);
    coefficient_weight   = 40;
    control_weight       = 12;
    delay_weight         = 5;
    register_weight      = 12;
    unlisted_weight      = 5;
    passing_weight       = 8;
    write_percent        = 50;
    no_access_percent    = 5;
    back_to_back_percent = 30;
    cut_percent          = 3;
    idle_max             = 12;
    hold_percent         = 15;
    invert_percent       = 30;
    case (kind)
      BURSTS: begin
        error_source.set(100, 0);
        step_change_percent  = 5;
        step_zero_percent    = 40;
        coefficient_weight   = 70;
        back_to_back_percent = 60;
      end
      GAPS: begin
        diff_source.set(50, 6);
        cm_source.set(50, 6);
        foreach (reference_source[r])
          reference_source[r].set(50, 6);
        error_source.set(40, 6);
        idle_max = 40;
      end
      HOLD: begin
        error_source.set(85, 3);
        control_weight = 40;
        hold_percent   = 60;
        write_percent  = 70;
      end
      DELAYS: begin
        delay_weight        = 35;
        step_change_percent = 2;
      end
      default: ;
    endcase
  endfunction

  task automatic core_reset(bit with_frames);
    off_edge();
    rst_n = 1'b0;
    core_resets++;
    note("rst_n asserted");
    if (with_frames) begin
      release_planned     = 1'b0;
      reset_frames_wanted = 1'b1;
      wait (release_planned);
      #(release_at - $realtime);
    end else begin
      wait_cycles(plan_draw.between(3, 40));
      off_edge();
    end
    rst_n = 1'b1;
    note("rst_n released");
    $display("lockstep: core reset released at %t, clk cycle %0d%s", $realtime, cycle,
             with_frames ? ", with frames around K3" : "");
  endtask

  task automatic ring_reset();
    off_edge();
    #(0.1ps);
    ring_rst_n = 1'b0;
    ring_resets++;
    note("ring_rst_n asserted");
    repeat (plan_draw.between(4, 9))
      @(posedge ring_clk);
    #((plan_draw.between(100, 4000) + 0.8) * 1ps);
    ring_rst_n = 1'b1;
    note("ring_rst_n released");
    $display("lockstep: ring reset released at %t, clk cycle %0d", $realtime, cycle);
  endtask

  // Let the ring run dry, so that no access is in flight
  task automatic drain_ring();
    ring_traffic = 1'b0;
    while (ring_bytes.size() != 0 || reset_frames_wanted)
      wait_cycles(1);
    wait_cycles(400);
  endtask

  // Shift for some hundreds of cycles, then leave through a core reset
  task automatic shift();
    int length = plan_draw.between(200, 600);
    drain_ring();
    off_edge();
    unspecified = 1'b1;
    scan_en     = 1'b1;
    test_mode   = 1'b1;
    note("scan_en and test_mode set");
    $display("lockstep: shifting for %0d cycles from clk cycle %0d", length, cycle);
    wait_cycles(length);
    shift_cycles += length;
    off_edge();
    rst_n = 1'b0;
    core_resets++;
    note("rst_n asserted");
    off_edge();
    scan_en   = 1'b0;
    test_mode = 1'b0;
    note("scan_en and test_mode cleared");
    wait_cycles(plan_draw.between(3, 20));
    off_edge();
    rst_n = 1'b1;
    note("rst_n released");
    $display("lockstep: back to functional, core reset released at %t, clk cycle %0d", $realtime, cycle);
    wait_cycles(RESET_SYNC_CYCLES);
    unspecified = 1'b0;
    ring_traffic = 1'b1;
  endtask

  function automatic void begin_phase(string title);
    phase_number++;
    phase_title          = title;
    phase_mismatch_edges = 0;
    port_mismatches.delete();
    note($sformatf("phase %0d %s", phase_number, phase_title));
  endfunction

  function automatic void end_phase();
    string ports = "";
    if (phase_mismatch_edges == 0)
      return;
    foreach (port_mismatches[port])
      ports = {ports, (ports == "") ? "" : ", ", $sformatf("%s %0d", port, port_mismatches[port])};
    $display("lockstep: phase %0d %s ends with %0d differing edges (%s), the last at %s", phase_number,
             phase_title, phase_mismatch_edges, ports, last_mismatch);
  endfunction

  task automatic run_phase(phase_kind kind, int length);
    int start = cycle;
    off_edge();
    begin_phase(phase_name(kind));
    if (kind == CORE_RESET || kind == RING_RESET || kind == SHIFT)
      set_profile(phase_kind'(plan_draw.between(ADAPTATION, DELAYS)));
    else
      set_profile(kind);
    $display("lockstep: phase %0d %s from clk cycle %0d, %0d cycles, step up to %0d, references up to %0d",
             phase_number, phase_title, cycle, length, step_max, reference_level);
    case (kind)
      CORE_RESET: begin
        wait_cycles(plan_draw.between(length / 8, length / 3));
        core_reset(plan_draw.chance(85));
      end
      RING_RESET: begin
        wait_cycles(plan_draw.between(length / 8, length / 3));
        ring_reset();
      end
      SHIFT: begin
        wait_cycles(plan_draw.between(length / 8, length / 4));
        shift();
      end
      default: ;
    endcase
    while (cycle < start + length)
      wait_cycles(1);
    end_phase();
  endtask

  function automatic string index_mask(int write);
    bit [COEFFICIENTS-1:0] mask;
    for (int i = 0; i < COEFFICIENTS; i++)
      mask[i] = coefficient_served[i][write] > 0;
    return $sformatf("%h", mask);
  endfunction

  initial begin
    phase_kind deck [$];
    phase_kind kept;
    int        phases_left;
    int        length;
    int        pick;

    $timeformat(-12, 1, " ps", 0);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 20000;
    if (!$value$plusargs("clk_period_ps=%d", period_ps))
      period_ps = 909;
    foreach (reference_source[r])
      reference_source[r] = new();
    plan_draw = new(seed, 1);
    core_draw = new(seed, 2);
    ring_draw = new(seed, 3);
    ring_phase_ps = plan_draw.between(0, 2 * RING_HALF_PS - 1);
    set_profile(ADAPTATION);
    $display("lockstep: seed %0d, %0d clk cycles of %0d ps, ring_clk of %0d ps from %0d.5 ps", seed, cycles,
             period_ps, 2 * RING_HALF_PS, ring_phase_ps);

    // Run both clocks, clk on whole ps and ring_clk on half ps
    fork
      forever begin
        #((period_ps - period_ps / 2) * 1ps);
        clk = 1'b1;
        #((period_ps / 2) * 1ps);
        clk = 1'b0;
      end
      begin
        #((ring_phase_ps + 0.5) * 1ps);
        forever begin
          ring_clk = 1'b1;
          #(RING_HALF_PS * 1ps);
          ring_clk = 1'b0;
          #(RING_HALF_PS * 1ps);
        end
      end
    join_none

    // Hold both resets from the start
    phase_title = "resets";
    note("rst_n and ring_rst_n asserted");
    $display("lockstep: phase 0 resets from clk cycle 0");
    wait_cycles(plan_draw.between(30, 60));
    off_edge();
    if (plan_draw.chance(50))
      rst_n = 1'b1;
    wait_cycles(plan_draw.between(1, 20));
    off_edge();
    #(0.1ps);
    ring_rst_n = 1'b1;
    wait_cycles(plan_draw.between(1, 20));
    off_edge();
    rst_n = 1'b1;
    note("both resets released");
    $display("lockstep: both resets released by clk cycle %0d", cycle);
    ring_traffic = 1'b1;

    // Adaptation first, then the other phases in a shuffled order
    deck = {BURSTS, GAPS, HOLD, DELAYS, ADAPTATION, CORE_RESET, CORE_RESET, CORE_RESET, CORE_RESET, RING_RESET,
            RING_RESET, SHIFT};
    for (int i = deck.size() - 1; i > 0; i--) begin
      pick       = plan_draw.between(0, i);
      kept       = deck[i];
      deck[i]    = deck[pick];
      deck[pick] = kept;
    end
    deck.push_front(ADAPTATION);
    end_phase();
    phases_left = deck.size();
    foreach (deck[i]) begin
      length = (cycles - cycle) / phases_left;
      length = (length < 200) ? 200 : plan_draw.between(length * 3 / 4, length * 5 / 4);
      run_phase(deck[i], length);
      phases_left--;
    end

    // Let the last frames return
    off_edge();
    begin_phase("drain");
    $display("lockstep: phase %0d drain from clk cycle %0d", phase_number, cycle);
    drain_ring();
    end_phase();

    $display("lockstep: coverage coefficient_written=%s coefficient_read=%s", index_mask(1), index_mask(0),
             $sformatf(" coefficient_in_adaptation=%0d coefficient_in_refill=%0d", coefficient_in_adaptation,
                       coefficient_in_refill),
             $sformatf(" coefficient_under_hold=%0d coefficient_in_reset=%0d starts_in_reset=%0d",
                       coefficient_under_hold, coefficient_in_reset, starts_in_reset),
             $sformatf(" control_writes=%0d control_in_refill=%0d delay_writes=%0d step_falls=%0d", control_writes,
                       control_in_refill, delay_writes, step_falls),
             $sformatf(" core_resets=%0d ring_resets=%0d shift_cycles=%0d", core_resets, ring_resets,
                       shift_cycles),
             $sformatf(" frames=%0d frames_cut=%0d frames_passing=%0d", frames_sent, frames_cut, frames_passing));
    if (mismatch_edges == 0)
      $display("lockstep: PASS seed %0d, %0d clk cycles, %0d ring cycles, %0d edges compared, %0d in shift left out",
               seed, cycle, ring_cycle, compared_edges, unspecified_edges);
    else
      $display("lockstep: FAIL seed %0d, %0d clk cycles, %0d of %0d compared edges differ, in phases%s", seed,
               cycle, mismatch_edges, compared_edges, mismatch_phases);
    $finish;
  end

endmodule
