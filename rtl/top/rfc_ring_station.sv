// Ring return station

module rfc_ring_station (
  input  logic       ring_clk,
  input  logic       reset_n,
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic       ring_out_frame
);

  // Delay one byte, count unchanged
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      ring_out_data  <= 8'd0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data  <= ring_in_data;
      ring_out_frame <= ring_in_frame;
    end
  end

endmodule
