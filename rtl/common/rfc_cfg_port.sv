// Register ring core port

module rfc_cfg_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        access_req,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_ack,
  output logic [31:0] access_rdata,
  output logic        access_busy,
  output logic        bus_valid,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic [31:0] bus_rdata,
  input  logic        bus_busy
);

  logic       request_sync;
  logic [1:0] sync_filled;
  logic       armed;
  logic       bus_pending;
  logic       start;
  logic       finish;

  // Request synchronizer
  rfc_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (access_req),
    .q       (request_sync)
  );

  // Mark the synchronizer as refilled after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sync_filled <= 2'b00;
    end else begin
      sync_filled <= {sync_filled[0], 1'b1};
    end
  end

  // A request that was high across a core reset belongs to a withdrawn access,
  // so serve only a request that rises after the port has seen it low. The
  // synchronizer reads low while it refills, and those two samples do not count.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed <= 1'b0;
    end else if (start) begin
      armed <= 1'b0;
    end else if (sync_filled[1] && !request_sync && !bus_pending) begin
      armed <= 1'b1;
    end
  end

  assign start  = armed && request_sync;
  assign finish = bus_pending && bus_done;

  // Copy the access as the request rises
  always_ff @(posedge clk) begin
    if (start) begin
      bus_write <= access_write;
      bus_addr  <= access_addr;
      bus_wdata <= access_wdata;
    end
  end

  // Run the access on the register bus
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bus_valid   <= 1'b0;
      bus_pending <= 1'b0;
    end else begin
      bus_valid <= start;
      if (start) begin
        bus_pending <= 1'b1;
      end else if (bus_done) begin
        bus_pending <= 1'b0;
      end
    end
  end

  // Keep the result out of reset. The ring side may still sample it after a
  // core reset has dropped the acknowledge, and it must not move under it.
  always_ff @(posedge clk) begin
    if (finish) begin
      access_rdata <= bus_rdata;
      access_busy  <= bus_busy;
    end
  end

  // Raise the acknowledge, lower it after the request falls
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_ack <= 1'b0;
    end else if (finish) begin
      access_ack <= 1'b1;
    end else if (!request_sync) begin
      access_ack <= 1'b0;
    end
  end

endmodule
