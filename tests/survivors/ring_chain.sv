// Ring nodes of u_pair1 to u_pair3 against the mutant of u_pair2's node

// Three partitions' nodes in ring order, each with its partition's ring reset
// synchronizer, as the top connects them. MUTANT picks u_pair2's node.
module ring_chain_nodes #(
  parameter bit MUTANT = 1'b0
) (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [7:0]       ring_in_data,
  input  logic             ring_in_frame,
  output logic [7:0]       ring_out_data,
  output logic             ring_out_frame,
  output logic [2:0]       access_req,
  output logic [2:0]       access_write,
  output logic [2:0][15:0] access_addr,
  output logic [2:0][31:0] access_wdata,
  input  logic [2:0]       access_ack,
  input  logic [2:0][31:0] access_rdata,
  input  logic [2:0]       access_busy
);

  logic [2:0]       ring_reset_n;
  logic [3:0][7:0]  ring_data;
  logic [3:0]       ring_frame;

  assign ring_data[0]  = ring_in_data;
  assign ring_frame[0] = ring_in_frame;

  for (genvar p = 0; p < 3; p++) begin : pair
    rfc_reset_sync u_ring_reset (
      .clk         (ring_clk),
      .async_rst_n (ring_rst_n),
      .test_mode   (test_mode),
      .reset_n     (ring_reset_n[p])
    );

    if (MUTANT && p == 1) begin : node
      rfc_ring_node_mutant u_ring_node (
        .ring_clk       (ring_clk),
        .reset_n        (ring_reset_n[p]),
        .core_rst_n     (rst_n),
        .test_mode      (test_mode),
        .ring_in_data   (ring_data[p]),
        .ring_in_frame  (ring_frame[p]),
        .ring_out_data  (ring_data[p + 1]),
        .ring_out_frame (ring_frame[p + 1]),
        .access_req     (access_req[p]),
        .access_write   (access_write[p]),
        .access_addr    (access_addr[p]),
        .access_wdata   (access_wdata[p]),
        .access_ack     (access_ack[p]),
        .access_rdata   (access_rdata[p]),
        .access_busy    (access_busy[p])
      );
    end else begin : node
      rfc_ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .reset_n        (ring_reset_n[p]),
        .core_rst_n     (rst_n),
        .test_mode      (test_mode),
        .ring_in_data   (ring_data[p]),
        .ring_in_frame  (ring_frame[p]),
        .ring_out_data  (ring_data[p + 1]),
        .ring_out_frame (ring_frame[p + 1]),
        .access_req     (access_req[p]),
        .access_write   (access_write[p]),
        .access_addr    (access_addr[p]),
        .access_wdata   (access_wdata[p]),
        .access_ack     (access_ack[p]),
        .access_rdata   (access_rdata[p]),
        .access_busy    (access_busy[p])
      );
    end
  end

  assign ring_out_data  = ring_data[3];
  assign ring_out_frame = ring_frame[3];

endmodule

module ring_chain (
  input logic             ring_clk,
  input logic             ring_rst_n,
  input logic             rst_n,
  input logic             test_mode,
  input logic [7:0]       ring_in_data,
  input logic             ring_in_frame,
  input logic [2:0]       access_ack,
  input logic [2:0][31:0] access_rdata,
  input logic [2:0]       access_busy
);

  logic [7:0]       gold_ring_out_data;
  logic             gold_ring_out_frame;
  logic [2:0]       gold_access_req;
  logic [2:0]       gold_access_write;
  logic [2:0][15:0] gold_access_addr;
  logic [2:0][31:0] gold_access_wdata;
  logic [7:0]       gate_ring_out_data;
  logic             gate_ring_out_frame;
  logic [2:0]       gate_access_req;
  logic [2:0]       gate_access_write;
  logic [2:0][15:0] gate_access_addr;
  logic [2:0][31:0] gate_access_wdata;

  ring_chain_nodes #(
    .MUTANT (1'b0)
  ) gold (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (gold_ring_out_data),
    .ring_out_frame (gold_ring_out_frame),
    .access_req     (gold_access_req),
    .access_write   (gold_access_write),
    .access_addr    (gold_access_addr),
    .access_wdata   (gold_access_wdata),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata),
    .access_busy    (access_busy)
  );

  ring_chain_nodes #(
    .MUTANT (1'b1)
  ) gate (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (gate_ring_out_data),
    .ring_out_frame (gate_ring_out_frame),
    .access_req     (gate_access_req),
    .access_write   (gate_access_write),
    .access_addr    (gate_access_addr),
    .access_wdata   (gate_access_wdata),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata),
    .access_busy    (access_busy)
  );

  logic first = 1'b1;

  always_ff @(posedge ring_clk) begin
    first <= 1'b0;
  end

  // Hold test_mode at 0, as in use. A rise of test_mode during a ring reset
  // lets u_pair3 forward a strobe that the mutant passed on in reset.
`ifndef TEST_MODE_FREE
  always_comb begin
    assume (!test_mode);
  end
`endif

  // Reset the ring before its first frame
  always_comb begin
    if (first) begin
      assume (!ring_rst_n);
    end
  end

`define SAME(path) (gold.path == gate.path)
`define NODE(p) pair[p].node.u_ring_node
`define SYNC(p) pair[p].u_ring_reset
`define NODE_SAME(p) ( \
    `SAME(`NODE(p).frame_active) && `SAME(`NODE(p).byte_index) && `SAME(`NODE(p).taken) \
 && `SAME(`NODE(p).frame_addr) && `SAME(`NODE(p).frame_data) && `SAME(`NODE(p).snapshot_data) \
 && `SAME(`NODE(p).snapshot_pending) && `SAME(`NODE(p).snapshot_outcome) \
 && `SAME(`NODE(p).ring_out_data) && `SAME(`NODE(p).access_write) && `SAME(`NODE(p).access_addr) \
 && `SAME(`NODE(p).access_wdata) && `SAME(`NODE(p).access_req) && `SAME(`NODE(p).access_open) \
 && `SAME(`NODE(p).outcome) && `SAME(`NODE(p).read_buffer) \
 && `SAME(`NODE(p).u_core_reset_flag.stage1) && `SAME(`NODE(p).u_core_reset_flag.stage2) \
 && `SAME(`NODE(p).u_ack_sync.stage1) && `SAME(`NODE(p).u_ack_sync.stage2) \
 && `SAME(`SYNC(p).stage1) && `SAME(`SYNC(p).stage2))

  // Registers that agree in every state, u_pair2's outgoing strobe and
  // u_pair3's command aside
  logic same;

  assign same = `NODE_SAME(0) && `NODE_SAME(1) && `NODE_SAME(2)
             && `SAME(`NODE(0).ring_out_frame) && `SAME(`NODE(2).ring_out_frame)
             && `SAME(`NODE(0).command) && `SAME(`NODE(1).command);

  // The three ring reset synchronizers move together once the first reset
  // has acted, and the second stage never leads the first
  logic syncs_together;

  assign syncs_together = gold.`SYNC(0).stage1 == gold.`SYNC(1).stage1
                       && gold.`SYNC(0).stage1 == gold.`SYNC(2).stage1
                       && gold.`SYNC(0).stage2 == gold.`SYNC(1).stage2
                       && gold.`SYNC(0).stage2 == gold.`SYNC(2).stage2
                       && (!gold.`SYNC(0).stage2 || gold.`SYNC(0).stage1);

  // The mutant's strobe differs only in reset, with u_pair1's strobe cleared
  // and u_pair3 in reset at the next edge. u_pair3's command differs only
  // while it holds no taken frame.
  logic differences_unused;

  assign differences_unused = (`SAME(`NODE(1).ring_out_frame)
                               || (!gold.`SYNC(2).stage2 && !gold.`NODE(0).ring_out_frame))
                           && (`SAME(`NODE(2).command) || !gold.`NODE(2).taken);

  // Start both copies in one state
  always_comb begin
    if (first) begin
      assume (same && `SAME(`NODE(1).ring_out_frame) && `SAME(`NODE(2).command));
    end
  end

  // Compare every output, then the invariant
  always_comb begin
    assert (gold_ring_out_data == gate_ring_out_data);
    assert (gold_ring_out_frame == gate_ring_out_frame);
    assert (gold_access_req == gate_access_req);
    assert (gold_access_write == gate_access_write);
    assert (gold_access_addr == gate_access_addr);
    assert (gold_access_wdata == gate_access_wdata);
`ifndef OUTPUTS_ONLY
    assert (same);
    if (!first) begin
      assert (syncs_together);
      assert (differences_unused);
    end
`endif
  end

endmodule
