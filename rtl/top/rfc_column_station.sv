// Column station

module rfc_column_station (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [31:0] reference,
  input  logic [3:0]  reference_valid,
  input  logic [3:0]  step,
  output logic [31:0] ref_in,
  output logic [3:0]  ref_in_valid,
  output logic [3:0]  lms_step
);

  // Retime the broadcast above the partition
  always_ff @(posedge clk) begin
    ref_in <= reference;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ref_in_valid <= 4'd0;
      lms_step     <= 4'd0;
    end else begin
      ref_in_valid <= reference_valid;
      lms_step     <= step;
    end
  end

endmodule
