// Reference conditioning lane

module rfc_lane (
  input  logic       clk,
  input  logic       reset_n,
  input  logic [7:0] cm,
  input  logic       cm_valid,
  input  logic [3:0] dc_shift,
  input  logic [7:0] gain,
  output logic [7:0] reference,
  output logic       reference_valid
);

  logic [3:0]         shift;
  logic [7:0]         lane_gain;
  logic signed [7:0]  sample;
  logic               sample_valid;
  logic signed [19:0] mean;
  logic signed [19:0] target;
  logic signed [19:0] target_shifted;
  logic signed [19:0] mean_shifted;
  logic [19:0]        low_mask;
  logic               borrow;
  logic signed [8:0]  dc;
  logic               dc_valid;
  logic signed [17:0] product;
  logic signed [13:0] scaled;
  logic [7:0]         saturated;

  // Copy the configuration into the lane
  always_ff @(posedge clk) begin
    shift     <= dc_shift;
    lane_gain <= gain;
  end

  // Register the common-mode sample
  always_ff @(posedge clk) begin
    sample <= cm;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= cm_valid;
    end
  end

  // Track the mean, 12 fraction bits
  assign target = {sample, 12'd0};

  // Shift the operands apart so that no carry chain runs ahead of the shift
  // in this loop. The step (target - mean) >>> shift equals
  // (target >>> shift) - (mean >>> shift) - borrow, where borrow is set when
  // the bits shifted out of the target are below those of the mean. An
  // invalid sample zeroes the operands rather than holding the register, so
  // the valid acts beside the shift and not after the adder.
  assign low_mask       = ~(20'hfffff << shift);
  assign target_shifted = sample_valid ? target >>> shift : 20'sd0;
  assign mean_shifted   = sample_valid ? mean >>> shift : 20'sd0;
  assign borrow         = sample_valid && (target & low_mask) < (mean & low_mask);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mean <= 20'sd0;
    end else begin
      mean <= mean + target_shifted - mean_shifted - 20'(borrow);
    end
  end

  // Remove the mean's integer part
  always_ff @(posedge clk) begin
    dc <= {sample[7], sample} - {mean[19], mean[19:12]};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dc_valid <= 1'b0;
    end else begin
      dc_valid <= sample_valid;
    end
  end

  // Scale by the gain, 16 is unity
  assign product = dc * $signed({1'b0, lane_gain});
  assign scaled  = 14'((product + 18'sd8) >>> 4);

  // Saturate to 8 bits
  always_comb begin
    if (scaled > 14'sd127) begin
      saturated = 8'h7f;
    end else if (scaled < -14'sd128) begin
      saturated = 8'h80;
    end else begin
      saturated = scaled[7:0];
    end
  end

  // Drive the broadcast straight from these flops
  always_ff @(posedge clk) begin
    reference <= saturated;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reference_valid <= 1'b0;
    end else begin
      reference_valid <= dc_valid;
    end
  end

endmodule
