// Pair input stations

module rfc_pair_input #(
  parameter int REFERENCE_STAGES = 6
) (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       open,
  input  logic [9:0] adc_diff,
  input  logic       adc_diff_valid,
  input  logic [7:0] adc_cm,
  input  logic       adc_cm_valid,
  output logic [7:0] cm_out,
  output logic       cm_out_valid,
  output logic [9:0] differential,
  output logic       differential_valid
);

  logic [7:0] cm_q;
  logic       cm_valid_q;

  logic [REFERENCE_STAGES:0][9:0] differential_q;
  logic [REFERENCE_STAGES:0]      differential_valid_q;

  // Capture the pins, closed during the sweep
  always_ff @(posedge clk) begin
    differential_q[0] <= adc_diff;
    cm_q              <= adc_cm;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      differential_valid_q[0] <= 1'b0;
      cm_valid_q              <= 1'b0;
    end else begin
      differential_valid_q[0] <= adc_diff_valid & open;
      cm_valid_q              <= adc_cm_valid & open;
    end
  end

  // Forward the common-mode sample at the north edge
  always_ff @(posedge clk) begin
    cm_out <= cm_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cm_out_valid <= 1'b0;
    end else begin
      cm_out_valid <= cm_valid_q;
    end
  end

  // Delay the differential sample by the depth of the reference path
  for (genvar stage = 1; stage <= REFERENCE_STAGES; stage++) begin : delay
    always_ff @(posedge clk) begin
      differential_q[stage] <= differential_q[stage-1];
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        differential_valid_q[stage] <= 1'b0;
      end else begin
        differential_valid_q[stage] <= differential_valid_q[stage-1];
      end
    end
  end

  assign differential       = differential_q[REFERENCE_STAGES];
  assign differential_valid = differential_valid_q[REFERENCE_STAGES];

endmodule
