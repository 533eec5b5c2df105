// Register ring node

module rfc_ring_node (
  input  logic        ring_clk,
  input  logic        reset_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic        access_req,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_ack,
  input  logic [31:0] access_rdata,
  input  logic        access_busy
);

  typedef enum logic [1:0] {
    OUTCOME_NONE,
    OUTCOME_DONE,
    OUTCOME_BUSY,
    OUTCOME_LOST
  } outcome_t;

  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_READ  = 2'd2;

  logic        frame_active;
  logic [2:0]  byte_index;
  logic        frame_byte;
  logic        taken;
  logic [1:0]  command;
  logic [15:0] frame_addr;
  logic [31:0] frame_data;
  logic [7:0]  out_next;
  logic [7:0]  status_byte;

  logic [31:0] read_buffer;
  logic [23:0] snapshot_data;
  logic        snapshot_pending;
  outcome_t    snapshot_outcome;

  logic        core_running;
  logic        ack_sync;
  logic        access_open;
  outcome_t    outcome;
  logic        asks_access;
  logic        in_progress;
  logic        refused;
  logic        start;
  logic        complete;
  logic        withdrawn;

  // Core reset flag
  rfc_reset_sync u_core_reset_flag (
    .clk         (ring_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .reset_n     (core_running)
  );

  // Acknowledge synchronizer
  rfc_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk     (ring_clk),
    .reset_n (reset_n),
    .d       (access_ack),
    .q       (ack_sync)
  );

  // Track the byte position
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      frame_active <= 1'b0;
      byte_index   <= 3'd0;
    end else if (ring_in_frame) begin
      frame_active <= 1'b1;
      byte_index   <= 3'd1;
    end else if (frame_active) begin
      frame_active <= (byte_index != 3'd7);
      byte_index   <= byte_index + 3'd1;
    end
  end

  assign frame_byte = frame_active && !ring_in_frame;

  // Take a frame received with count 0
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      taken <= 1'b0;
    end else if (ring_in_frame) begin
      taken <= (ring_in_data[7:5] == 3'd0);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_frame) begin
      command <= ring_in_data[1:0];
    end
  end

  // Collect address and data of a taken frame
  always_ff @(posedge ring_clk) begin
    if (frame_byte && taken) begin
      case (byte_index)
        3'd1: frame_addr[7:0]   <= ring_in_data;
        3'd2: frame_addr[15:8]  <= ring_in_data;
        3'd3: frame_data[7:0]   <= ring_in_data;
        3'd4: frame_data[15:8]  <= ring_in_data;
        3'd5: frame_data[23:16] <= ring_in_data;
        3'd6: frame_data[31:24] <= ring_in_data;
        default: ;
      endcase
    end
  end

  // Freeze buffer and status as byte 3 leaves
  always_ff @(posedge ring_clk) begin
    if (frame_byte && taken && byte_index == 3'd3) begin
      snapshot_data    <= read_buffer[31:8];
      snapshot_pending <= access_open;
      snapshot_outcome <= outcome;
    end
  end

  // Access start and refusal
  assign asks_access = (command == COMMAND_WRITE) || (command == COMMAND_READ);
  assign in_progress = access_open || ack_sync;
  assign refused     = asks_access && in_progress;
  assign start       = frame_byte && taken && byte_index == 3'd7 && asks_access && !in_progress;
  assign complete    = access_req && ack_sync;
  assign withdrawn   = access_open && !access_req;

  // Status byte
  assign status_byte[0] = 1'b1;
  assign status_byte[1] = !snapshot_pending && snapshot_outcome == OUTCOME_DONE;
  assign status_byte[2] = !snapshot_pending && snapshot_outcome == OUTCOME_BUSY;
  assign status_byte[3] = !snapshot_pending && snapshot_outcome == OUTCOME_LOST;
  assign status_byte[4] = refused;
  assign status_byte[5] = snapshot_pending;
  assign status_byte[7:6] = 2'b00;

  // Select the outgoing byte
  always_comb begin
    out_next = ring_in_data;
    if (ring_in_frame) begin
      out_next[7:5] = ring_in_data[7:5] - 3'd1;
    end else if (frame_byte && taken) begin
      case (byte_index)
        3'd3: out_next = read_buffer[7:0];
        3'd4: out_next = snapshot_data[7:0];
        3'd5: out_next = snapshot_data[15:8];
        3'd6: out_next = snapshot_data[23:16];
        3'd7: out_next = status_byte;
        default: out_next = ring_in_data;
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      ring_out_data  <= 8'd0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data  <= out_next;
      ring_out_frame <= ring_in_frame;
    end
  end

  // Hold the access for the core side
  always_ff @(posedge ring_clk) begin
    if (start) begin
      access_write <= (command == COMMAND_WRITE);
      access_addr  <= frame_addr;
      access_wdata <= frame_data;
    end
  end

  // Gate only the request with the core-reset flag. The flag asserts without
  // waiting for an edge, so no request rises once a core reset has begun, and
  // a reset that lands on an edge splits no decision, because the outcome
  // follows from the request one edge later.
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      access_req <= 1'b0;
    end else begin
      access_req <= core_running && (start || (access_req && !ack_sync));
    end
  end

  // Record the outcome of the last access
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      access_open <= 1'b0;
      outcome     <= OUTCOME_NONE;
    end else if (start) begin
      access_open <= 1'b1;
    end else if (complete) begin
      access_open <= 1'b0;
      outcome     <= access_busy ? OUTCOME_BUSY : OUTCOME_DONE;
    end else if (withdrawn) begin
      access_open <= 1'b0;
      outcome     <= OUTCOME_LOST;
    end
  end

  // Load the read buffer from a completed read
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      read_buffer <= 32'd0;
    end else if (complete && !access_write && !access_busy) begin
      read_buffer <= access_rdata;
    end
  end

endmodule
