// Pair partition

module rfc_pair #(
  parameter int TAPS       = 6,
  parameter int TOP_STAGES = 4
) (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out,
  input  logic [9:0]  adc_diff,
  input  logic        adc_diff_valid,
  input  logic [7:0]  adc_cm,
  input  logic        adc_cm_valid,
  output logic [7:0]  cm_out,
  output logic        cm_out_valid,
  input  logic [31:0] ref_in,
  input  logic [3:0]  ref_in_valid,
  input  logic [3:0]  lms_step,
  output logic [11:0] eq_sample,
  output logic        eq_sample_valid,
  input  logic [11:0] eq_error,
  input  logic        eq_error_valid,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame
);

  // Registers from the input register to ref_in: the common-mode station, the top's stages and ref_in itself
  localparam int REFERENCE_STAGES = TOP_STAGES + 2;

  logic reset_n;
  logic ring_reset_n;

  logic        access_req;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_ack;
  logic [31:0] access_rdata;
  logic        access_busy;

  logic        bus_valid;
  logic        bus_write;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_done;
  logic [31:0] bus_rdata;
  logic        bus_busy;

  logic        sweeping;
  logic        filled;
  logic [7:0]  delay;
  logic        coefficient_start;
  logic        coefficient_write;
  logic [4:0]  coefficient_index;
  logic [22:0] coefficient_data;
  logic        coefficient_done;
  logic [22:0] coefficient_read_data;

  logic [9:0]                differential;
  logic                      differential_valid;
  logic [TAPS-1:0][3:0][11:0] filter_digits;
  logic [TAPS-1:0][3:0][7:0]  update_taps;
  logic [4*TAPS-1:0][11:0]    coefficients;

  // Chains are stitched in layout
  assign scan_out = 6'd0;

  // Synchronize the resets
  rfc_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .reset_n     (reset_n)
  );

  rfc_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (test_mode),
    .reset_n     (ring_reset_n)
  );

  // Ring node and its core side
  rfc_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .reset_n        (ring_reset_n),
    .core_rst_n     (rst_n),
    .test_mode      (test_mode),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .access_req     (access_req),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata),
    .access_busy    (access_busy)
  );

  rfc_cfg_port u_cfg_port (
    .clk          (clk),
    .reset_n      (reset_n),
    .access_req   (access_req),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_ack   (access_ack),
    .access_rdata (access_rdata),
    .access_busy  (access_busy),
    .bus_valid    (bus_valid),
    .bus_write    (bus_write),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .bus_done     (bus_done),
    .bus_rdata    (bus_rdata),
    .bus_busy     (bus_busy)
  );

  rfc_pair_regs #(
    .TAPS (TAPS)
  ) u_regs (
    .clk              (clk),
    .reset_n          (reset_n),
    .bus_valid        (bus_valid),
    .bus_write        (bus_write),
    .bus_addr         (bus_addr),
    .bus_wdata        (bus_wdata),
    .bus_done         (bus_done),
    .bus_rdata        (bus_rdata),
    .bus_busy         (bus_busy),
    .sweeping         (sweeping),
    .filled           (filled),
    .delay            (delay),
    .access_start     (coefficient_start),
    .access_write     (coefficient_write),
    .access_index     (coefficient_index),
    .access_data      (coefficient_data),
    .access_done      (coefficient_done),
    .access_read_data (coefficient_read_data)
  );

  // Sample path
  rfc_pair_input #(
    .REFERENCE_STAGES (REFERENCE_STAGES)
  ) u_input (
    .clk                (clk),
    .reset_n            (reset_n),
    .open               (~sweeping),
    .adc_diff           (adc_diff),
    .adc_diff_valid     (adc_diff_valid),
    .adc_cm             (adc_cm),
    .adc_cm_valid       (adc_cm_valid),
    .cm_out             (cm_out),
    .cm_out_valid       (cm_out_valid),
    .differential       (differential),
    .differential_valid (differential_valid)
  );

  rfc_ref_line #(
    .TAPS (TAPS)
  ) u_ref_line (
    .clk           (clk),
    .reset_n       (reset_n),
    .sweeping      (sweeping),
    .ref_in        (ref_in),
    .ref_in_valid  (ref_in_valid),
    .delay         (delay),
    .filter_digits (filter_digits),
    .update_taps   (update_taps)
  );

  rfc_fir #(
    .TAPS (TAPS)
  ) u_fir (
    .clk                (clk),
    .reset_n            (reset_n),
    .digits             (filter_digits),
    .coefficients       (coefficients),
    .differential       (differential),
    .differential_valid (differential_valid),
    .corrected          (eq_sample),
    .corrected_valid    (eq_sample_valid)
  );

  // Adaptation
  rfc_lms #(
    .TAPS (TAPS)
  ) u_lms (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .eq_error         (eq_error),
    .eq_error_valid   (eq_error_valid),
    .lms_step         (lms_step),
    .update_taps      (update_taps),
    .delay            (delay),
    .access_start     (coefficient_start),
    .access_write     (coefficient_write),
    .access_index     (coefficient_index),
    .access_data      (coefficient_data),
    .access_done      (coefficient_done),
    .access_read_data (coefficient_read_data),
    .coefficients     (coefficients),
    .sweeping         (sweeping),
    .filled           (filled)
  );

endmodule
