// Clocks and resets of the clock-ratio proofs

module ratio_clocks #(
  parameter integer CORE_RESET_EDGES = 3,
  parameter integer RING_RESET_EDGES = 3
) (
  input  wire [3:0] ring_half_min,
  input  wire [3:0] ring_half_max,
  input  wire ring_long,
  input  wire rst_n_request,
  input  wire ring_rst_n_request,
  output reg  first,
  output reg  clk,
  output reg  ring_clk,
  output reg  rst_n,
  output reg  ring_rst_n
);

  reg [3:0] ring_steps;
  reg [2:0] core_low_edges;
  reg [2:0] ring_low_edges;
  wire      clk_rises;
  wire      ring_turns;
  wire      ring_rises;

  // Start with both resets asserted
  initial begin
    first          = 1'b1;
    clk            = 1'b0;
    ring_clk       = 1'b0;
    ring_steps     = 4'd0;
    rst_n          = 1'b0;
    ring_rst_n     = 1'b0;
    core_low_edges = 3'd0;
    ring_low_edges = 3'd0;
  end

  // One step is half a clk period. ring_clk turns after ring_half_min to
  // ring_half_max steps, the choice free in every half period. The harness
  // gives them as constant ports, because its reader does not pass
  // parameters into this module.
  assign clk_rises  = !clk;
  assign ring_turns = ring_steps + 4'd1 >= ring_half_max
                   || (ring_steps + 4'd1 >= ring_half_min && !ring_long);
  assign ring_rises = ring_turns && !ring_clk;

  always @($global_clock) begin
    first <= 1'b0;
    clk   <= !clk;
    if (ring_turns) begin
      ring_clk   <= !ring_clk;
      ring_steps <= 4'd0;
    end else begin
      ring_steps <= ring_steps + 4'd1;
    end
  end

  // Assert each reset at any step, and release it after enough edges of its
  // own clock
  always @($global_clock) begin
    if (rst_n) begin
      rst_n          <= rst_n_request;
      core_low_edges <= 3'd0;
    end else begin
      if (clk_rises && core_low_edges != 3'd7) begin
        core_low_edges <= core_low_edges + 3'd1;
      end
      if (core_low_edges >= CORE_RESET_EDGES) begin
        rst_n <= rst_n_request;
      end
    end
    if (ring_rst_n) begin
      ring_rst_n     <= ring_rst_n_request;
      ring_low_edges <= 3'd0;
    end else begin
      if (ring_rises && ring_low_edges != 3'd7) begin
        ring_low_edges <= ring_low_edges + 3'd1;
      end
      if (ring_low_edges >= RING_RESET_EDGES) begin
        ring_rst_n <= ring_rst_n_request;
      end
    end
  end

endmodule
