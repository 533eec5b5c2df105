// Equalizer port registers

module rfc_eq_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [11:0] pin_error,
  input  logic        pin_error_valid,
  output logic [11:0] pin_sample,
  output logic        pin_sample_valid,
  output logic [11:0] pair_error,
  output logic        pair_error_valid,
  input  logic [11:0] pair_sample,
  input  logic        pair_sample_valid
);

  // Capture the slicer error under its pins
  always_ff @(posedge clk) begin
    pair_error <= pin_error;
  end

  // Launch the corrected sample from under its pins
  always_ff @(posedge clk) begin
    pin_sample <= pair_sample;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_error_valid <= 1'b0;
      pin_sample_valid <= 1'b0;
    end else begin
      pair_error_valid <= pin_error_valid;
      pin_sample_valid <= pair_sample_valid;
    end
  end

endmodule
