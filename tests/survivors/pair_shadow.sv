// Partition against a mutant of one of its ring modules, at the specified clock ratio

// A step is half a clk period. A ring_clk half period of 5 ns is 10 steps at
// the 1.0 ns clock and 11.0 at 909 ps, and 9 to 12 steps also cover the slow
// drift of the two unrelated clocks.
module pair_shadow #(
  parameter integer RING_HALF_MIN = 9,
  parameter integer RING_HALF_MAX = 12
) (
  input logic        ring_long,
  input logic        rst_n_request,
  input logic        ring_rst_n_request,
  input logic [5:0]  scan_in,
  input logic [9:0]  adc_diff,
  input logic        adc_diff_valid,
  input logic [7:0]  adc_cm,
  input logic        adc_cm_valid,
  input logic [31:0] ref_in,
  input logic [3:0]  ref_in_valid,
  input logic [3:0]  lms_step,
  input logic [11:0] eq_error,
  input logic        eq_error_valid,
  input logic [7:0]  ring_in_data,
  input logic        ring_in_frame
);

  logic first;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  ratio_clocks u_clocks (
    .ring_half_min      (4'(RING_HALF_MIN)),
    .ring_half_max      (4'(RING_HALF_MAX)),
    .first              (first),
    .ring_long          (ring_long),
    .rst_n_request      (rst_n_request),
    .ring_rst_n_request (ring_rst_n_request),
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (rst_n),
    .ring_rst_n         (ring_rst_n)
  );

  // Launch the core ports from clk and the ring ports from ring_clk
  logic [9:0]  adc_diff_q;
  logic        adc_diff_valid_q;
  logic [7:0]  adc_cm_q;
  logic        adc_cm_valid_q;
  logic [31:0] ref_in_q;
  logic [3:0]  ref_in_valid_q;
  logic [3:0]  lms_step_q;
  logic [11:0] eq_error_q;
  logic        eq_error_valid_q;
  logic [7:0]  ring_in_data_q;
  logic        ring_in_frame_q;

  always_ff @(posedge clk) begin
    adc_diff_q       <= adc_diff;
    adc_diff_valid_q <= adc_diff_valid;
    adc_cm_q         <= adc_cm;
    adc_cm_valid_q   <= adc_cm_valid;
    ref_in_q         <= ref_in;
    ref_in_valid_q   <= ref_in_valid;
    lms_step_q       <= lms_step;
    eq_error_q       <= eq_error;
    eq_error_valid_q <= eq_error_valid;
  end

  always_ff @(posedge ring_clk) begin
    ring_in_data_q  <= ring_in_data;
    ring_in_frame_q <= ring_in_frame;
  end

  logic [5:0]  scan_out;
  logic [7:0]  cm_out;
  logic        cm_out_valid;
  logic [11:0] eq_sample;
  logic        eq_sample_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;

  // Scan shift and test mode off, as in use
  rfc_pair dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .adc_diff        (adc_diff_q),
    .adc_diff_valid  (adc_diff_valid_q),
    .adc_cm          (adc_cm_q),
    .adc_cm_valid    (adc_cm_valid_q),
    .cm_out          (cm_out),
    .cm_out_valid    (cm_out_valid),
    .ref_in          (ref_in_q),
    .ref_in_valid    (ref_in_valid_q),
    .lms_step        (lms_step_q),
    .eq_sample       (eq_sample),
    .eq_sample_valid (eq_sample_valid),
    .eq_error        (eq_error_q),
    .eq_error_valid  (eq_error_valid_q),
    .ring_in_data    (ring_in_data_q),
    .ring_in_frame   (ring_in_frame_q),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame)
  );

`ifdef SHADOW_NODE
  // Mutated node beside the partition's own, fed by the same nets
`define NODE dut.u_ring_node
  logic [7:0]  shadow_ring_out_data;
  logic        shadow_ring_out_frame;
  logic        shadow_access_req;
  logic        shadow_access_write;
  logic [15:0] shadow_access_addr;
  logic [31:0] shadow_access_wdata;

  rfc_ring_node_mutant shadow (
    .ring_clk       (ring_clk),
    .reset_n        (`NODE.reset_n),
    .core_rst_n     (`NODE.core_rst_n),
    .test_mode      (`NODE.test_mode),
    .ring_in_data   (`NODE.ring_in_data),
    .ring_in_frame  (`NODE.ring_in_frame),
    .ring_out_data  (shadow_ring_out_data),
    .ring_out_frame (shadow_ring_out_frame),
    .access_req     (shadow_access_req),
    .access_write   (shadow_access_write),
    .access_addr    (shadow_access_addr),
    .access_wdata   (shadow_access_wdata),
    .access_ack     (`NODE.access_ack),
    .access_rdata   (`NODE.access_rdata),
    .access_busy    (`NODE.access_busy)
  );

`define SAME(name) (shadow.name == `NODE.name)

  // Start both nodes in one state
  always_comb begin
    if (first) begin
      assume (`SAME(frame_active) && `SAME(byte_index) && `SAME(taken) && `SAME(command)
              && `SAME(frame_addr) && `SAME(frame_data) && `SAME(snapshot_data)
              && `SAME(snapshot_pending) && `SAME(snapshot_outcome) && `SAME(ring_out_data)
              && `SAME(ring_out_frame) && `SAME(access_write) && `SAME(access_addr)
              && `SAME(access_wdata) && `SAME(access_req) && `SAME(access_open) && `SAME(outcome)
              && `SAME(read_buffer) && `SAME(u_core_reset_flag.stage1)
              && `SAME(u_core_reset_flag.stage2) && `SAME(u_ack_sync.stage1)
              && `SAME(u_ack_sync.stage2));
    end
  end

  // Edges of the running node at which the mutated term takes effect
  logic mutant_acts;

`ifdef MUTANT_BUSY
  assign mutant_acts = `NODE.reset_n && `NODE.complete && `NODE.access_busy;
`else
  assign mutant_acts = `NODE.reset_n && `NODE.access_open && !`NODE.ack_sync && `NODE.frame_byte
                    && `NODE.taken && `NODE.byte_index == 3'd7 && `NODE.asks_access;
`endif

  // Prove first that the original never reaches such an edge, then, with
  // that as an assumption, that the two nodes agree. The core port reads
  // the held access only as it starts.
`ifdef CONDITION
  always_comb begin
    assert (!mutant_acts);
  end
`else
  always_comb begin
    assume (!mutant_acts);
  end

  // The busy mutant leaves every register of the node as it was, and the
  // whole state is compared so that the comparison holds by induction. The
  // other node mutant may load the held access differently in reset.
  always_comb begin
`ifdef MUTANT_BUSY
`ifndef OUTPUTS_ONLY
    assert (`SAME(frame_active) && `SAME(byte_index) && `SAME(taken) && `SAME(command)
            && `SAME(frame_addr) && `SAME(frame_data) && `SAME(snapshot_data)
            && `SAME(snapshot_pending) && `SAME(snapshot_outcome) && `SAME(ring_out_data)
            && `SAME(ring_out_frame) && `SAME(access_write) && `SAME(access_addr)
            && `SAME(access_wdata) && `SAME(access_req) && `SAME(access_open) && `SAME(outcome)
            && `SAME(read_buffer) && `SAME(u_core_reset_flag.stage1)
            && `SAME(u_core_reset_flag.stage2) && `SAME(u_ack_sync.stage1)
            && `SAME(u_ack_sync.stage2));
`endif
`endif
    assert (shadow_ring_out_data == `NODE.ring_out_data);
    assert (shadow_ring_out_frame == `NODE.ring_out_frame);
    assert (shadow_access_req == `NODE.access_req);
    assert (!dut.u_cfg_port.start || shadow_access_write == `NODE.access_write);
    assert (!dut.u_cfg_port.start || shadow_access_addr == `NODE.access_addr);
    assert (!dut.u_cfg_port.start || shadow_access_wdata == `NODE.access_wdata);
  end
`endif
`endif

`ifdef SHADOW_PORT
  // Mutated core port and a register block behind it, beside the
  // partition's own, fed by the same nets
`define PORT dut.u_cfg_port
`define REGS dut.u_regs
  logic        shadow_access_ack;
  logic [31:0] shadow_access_rdata;
  logic        shadow_access_busy;
  logic        shadow_bus_valid;
  logic        shadow_bus_write;
  logic [15:0] shadow_bus_addr;
  logic [31:0] shadow_bus_wdata;
  logic        shadow_bus_done;
  logic [31:0] shadow_bus_rdata;
  logic        shadow_bus_busy;
  logic [7:0]  shadow_delay;
  logic        shadow_error_invert;
  logic        shadow_adapt_hold;
  logic        shadow_access_start;
  logic        shadow_access_write;
  logic [4:0]  shadow_access_index;
  logic [22:0] shadow_access_data;

  rfc_cfg_port_mutant shadow (
    .clk          (clk),
    .reset_n      (`PORT.reset_n),
    .access_req   (`PORT.access_req),
    .access_write (`PORT.access_write),
    .access_addr  (`PORT.access_addr),
    .access_wdata (`PORT.access_wdata),
    .access_ack   (shadow_access_ack),
    .access_rdata (shadow_access_rdata),
    .access_busy  (shadow_access_busy),
    .bus_valid    (shadow_bus_valid),
    .bus_write    (shadow_bus_write),
    .bus_addr     (shadow_bus_addr),
    .bus_wdata    (shadow_bus_wdata),
    .bus_done     (shadow_bus_done),
    .bus_rdata    (shadow_bus_rdata),
    .bus_busy     (shadow_bus_busy)
  );

  rfc_pair_regs #(
    .TAPS (6)
  ) shadow_regs (
    .clk              (clk),
    .reset_n          (`REGS.reset_n),
    .bus_valid        (shadow_bus_valid),
    .bus_write        (shadow_bus_write),
    .bus_addr         (shadow_bus_addr),
    .bus_wdata        (shadow_bus_wdata),
    .bus_done         (shadow_bus_done),
    .bus_rdata        (shadow_bus_rdata),
    .bus_busy         (shadow_bus_busy),
    .sweeping         (`REGS.sweeping),
    .filled           (`REGS.filled),
    .delay            (shadow_delay),
    .error_invert     (shadow_error_invert),
    .adapt_hold       (shadow_adapt_hold),
    .access_start     (shadow_access_start),
    .access_write     (shadow_access_write),
    .access_index     (shadow_access_index),
    .access_data      (shadow_access_data),
    .access_done      (`REGS.access_done),
    .access_read_data (`REGS.access_read_data)
  );

`define SAME(name) (shadow.name == `PORT.name)
`define SAME_REGS(name) (shadow_regs.name == `REGS.name)

  // Start both copies in one state
  always_comb begin
    if (first) begin
      assume (`SAME(u_request_sync.stage1) && `SAME(u_request_sync.stage2) && `SAME(sync_filled)
              && `SAME(armed) && `SAME(bus_write) && `SAME(bus_addr) && `SAME(bus_wdata)
              && `SAME(bus_valid) && `SAME(bus_pending) && `SAME(access_rdata)
              && `SAME(access_busy) && `SAME(access_ack)
              && `SAME_REGS(delay) && `SAME_REGS(error_invert) && `SAME_REGS(adapt_hold)
              && `SAME_REGS(bus_done) && `SAME_REGS(bus_busy) && `SAME_REGS(bus_rdata));
    end
  end

  // Compare what leaves the two copies. The update reads the coefficient
  // index only while its access is pending (access_word and access_half).
  always_comb begin
    assert (shadow_access_ack == `PORT.access_ack);
    assert (shadow_access_rdata == `PORT.access_rdata);
    assert (shadow_access_busy == `PORT.access_busy);
    assert (shadow_delay == `REGS.delay);
    assert (shadow_error_invert == `REGS.error_invert);
    assert (shadow_adapt_hold == `REGS.adapt_hold);
    assert (shadow_access_start == `REGS.access_start);
    assert (shadow_access_write == `REGS.access_write);
    assert (shadow_access_data == `REGS.access_data);
    assert (!dut.u_lms.access_pending || shadow_access_index == `REGS.access_index);
  end
`endif

endmodule
