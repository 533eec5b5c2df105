// Titicaca-RFC top level

module rfc_top (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [27:0] scan_in,
  output logic [27:0] scan_out,
  input  logic [9:0]  adc0_diff,
  input  logic        adc0_diff_valid,
  input  logic [7:0]  adc0_cm,
  input  logic        adc0_cm_valid,
  input  logic [9:0]  adc1_diff,
  input  logic        adc1_diff_valid,
  input  logic [7:0]  adc1_cm,
  input  logic        adc1_cm_valid,
  input  logic [9:0]  adc2_diff,
  input  logic        adc2_diff_valid,
  input  logic [7:0]  adc2_cm,
  input  logic        adc2_cm_valid,
  input  logic [9:0]  adc3_diff,
  input  logic        adc3_diff_valid,
  input  logic [7:0]  adc3_cm,
  input  logic        adc3_cm_valid,
  output logic [11:0] eq0_sample,
  output logic        eq0_sample_valid,
  input  logic [11:0] eq0_error,
  input  logic        eq0_error_valid,
  output logic [11:0] eq1_sample,
  output logic        eq1_sample_valid,
  input  logic [11:0] eq1_error,
  input  logic        eq1_error_valid,
  output logic [11:0] eq2_sample,
  output logic        eq2_sample_valid,
  input  logic [11:0] eq2_error,
  input  logic        eq2_error_valid,
  output logic [11:0] eq3_sample,
  output logic        eq3_sample_valid,
  input  logic [11:0] eq3_error,
  input  logic        eq3_error_valid,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame
);

  logic              core_reset_n;
  logic              ring_reset_n;

  logic [3:0][7:0]   cm;
  logic [3:0]        cm_valid;
  logic [31:0]       reference;
  logic [3:0]        reference_valid;
  logic [3:0][31:0]  ref_in;
  logic [3:0][3:0]   ref_in_valid;
  logic [3:0][3:0]   lms_step;
  logic [3:0][11:0]  eq_sample;
  logic [3:0]        eq_sample_valid;
  logic [3:0][11:0]  eq_error;
  logic [3:0]        eq_error_valid;

  logic [6:0][7:0]   ring_data;
  logic [6:0]        ring_frame;
  logic              access_req;
  logic              access_write;
  logic [15:0]       access_addr;
  logic [31:0]       access_wdata;
  logic              access_ack;
  logic [31:0]       access_rdata;
  logic              access_busy;
  logic              bus_valid;
  logic              bus_write;
  logic [15:0]       bus_addr;
  logic [31:0]       bus_wdata;
  logic              bus_done;
  logic [31:0]       bus_rdata;
  logic              bus_busy;

  logic [3:0]        dc_shift;
  logic [3:0][7:0]   gain;
  logic [3:0][3:0]   step_init;
  logic [3:0][3:0]   step_final;
  logic [3:0][15:0]  step_period;
  logic [3:0]        step_start;
  logic [3:0]        step_stop;
  logic [3:0][3:0]   step;
  logic [3:0]        step_running;
  logic              capture_start;
  logic              capture_read;
  logic              capture_running;
  logic              capture_done;
  logic              capture_read_done;
  logic [31:0]       capture_read_data;

  // Reset synchronizers
  rfc_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .reset_n     (core_reset_n)
  );

  rfc_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (test_mode),
    .reset_n     (ring_reset_n)
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[3:0] = 4'd0;

  // Pair partitions
  rfc_pair u_pair0 (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[9:4]),
    .scan_out        (scan_out[9:4]),
    .adc_diff        (adc0_diff),
    .adc_diff_valid  (adc0_diff_valid),
    .adc_cm          (adc0_cm),
    .adc_cm_valid    (adc0_cm_valid),
    .cm_out          (cm[0]),
    .cm_out_valid    (cm_valid[0]),
    .ref_in          (ref_in[0]),
    .ref_in_valid    (ref_in_valid[0]),
    .lms_step        (lms_step[0]),
    .eq_sample       (eq_sample[0]),
    .eq_sample_valid (eq_sample_valid[0]),
    .eq_error        (eq_error[0]),
    .eq_error_valid  (eq_error_valid[0]),
    .ring_in_data    (ring_data[1]),
    .ring_in_frame   (ring_frame[1]),
    .ring_out_data   (ring_data[2]),
    .ring_out_frame  (ring_frame[2])
  );

  rfc_pair u_pair1 (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:10]),
    .scan_out        (scan_out[15:10]),
    .adc_diff        (adc1_diff),
    .adc_diff_valid  (adc1_diff_valid),
    .adc_cm          (adc1_cm),
    .adc_cm_valid    (adc1_cm_valid),
    .cm_out          (cm[1]),
    .cm_out_valid    (cm_valid[1]),
    .ref_in          (ref_in[1]),
    .ref_in_valid    (ref_in_valid[1]),
    .lms_step        (lms_step[1]),
    .eq_sample       (eq_sample[1]),
    .eq_sample_valid (eq_sample_valid[1]),
    .eq_error        (eq_error[1]),
    .eq_error_valid  (eq_error_valid[1]),
    .ring_in_data    (ring_data[2]),
    .ring_in_frame   (ring_frame[2]),
    .ring_out_data   (ring_data[3]),
    .ring_out_frame  (ring_frame[3])
  );

  rfc_pair u_pair2 (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[21:16]),
    .scan_out        (scan_out[21:16]),
    .adc_diff        (adc2_diff),
    .adc_diff_valid  (adc2_diff_valid),
    .adc_cm          (adc2_cm),
    .adc_cm_valid    (adc2_cm_valid),
    .cm_out          (cm[2]),
    .cm_out_valid    (cm_valid[2]),
    .ref_in          (ref_in[2]),
    .ref_in_valid    (ref_in_valid[2]),
    .lms_step        (lms_step[2]),
    .eq_sample       (eq_sample[2]),
    .eq_sample_valid (eq_sample_valid[2]),
    .eq_error        (eq_error[2]),
    .eq_error_valid  (eq_error_valid[2]),
    .ring_in_data    (ring_data[3]),
    .ring_in_frame   (ring_frame[3]),
    .ring_out_data   (ring_data[4]),
    .ring_out_frame  (ring_frame[4])
  );

  rfc_pair u_pair3 (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[27:22]),
    .scan_out        (scan_out[27:22]),
    .adc_diff        (adc3_diff),
    .adc_diff_valid  (adc3_diff_valid),
    .adc_cm          (adc3_cm),
    .adc_cm_valid    (adc3_cm_valid),
    .cm_out          (cm[3]),
    .cm_out_valid    (cm_valid[3]),
    .ref_in          (ref_in[3]),
    .ref_in_valid    (ref_in_valid[3]),
    .lms_step        (lms_step[3]),
    .eq_sample       (eq_sample[3]),
    .eq_sample_valid (eq_sample_valid[3]),
    .eq_error        (eq_error[3]),
    .eq_error_valid  (eq_error_valid[3]),
    .ring_in_data    (ring_data[4]),
    .ring_in_frame   (ring_frame[4]),
    .ring_out_data   (ring_data[5]),
    .ring_out_frame  (ring_frame[5])
  );

  // Reference lanes
  rfc_lane u_lane0 (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .cm              (cm[0]),
    .cm_valid        (cm_valid[0]),
    .dc_shift        (dc_shift),
    .gain            (gain[0]),
    .reference       (reference[8*0 +: 8]),
    .reference_valid (reference_valid[0])
  );

  rfc_lane u_lane1 (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .cm              (cm[1]),
    .cm_valid        (cm_valid[1]),
    .dc_shift        (dc_shift),
    .gain            (gain[1]),
    .reference       (reference[8*1 +: 8]),
    .reference_valid (reference_valid[1])
  );

  rfc_lane u_lane2 (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .cm              (cm[2]),
    .cm_valid        (cm_valid[2]),
    .dc_shift        (dc_shift),
    .gain            (gain[2]),
    .reference       (reference[8*2 +: 8]),
    .reference_valid (reference_valid[2])
  );

  rfc_lane u_lane3 (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .cm              (cm[3]),
    .cm_valid        (cm_valid[3]),
    .dc_shift        (dc_shift),
    .gain            (gain[3]),
    .reference       (reference[8*3 +: 8]),
    .reference_valid (reference_valid[3])
  );

  // Column stations
  rfc_column_station u_column0 (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .reference       (reference),
    .reference_valid (reference_valid),
    .step            (step[0]),
    .ref_in          (ref_in[0]),
    .ref_in_valid    (ref_in_valid[0]),
    .lms_step        (lms_step[0])
  );

  rfc_column_station u_column1 (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .reference       (reference),
    .reference_valid (reference_valid),
    .step            (step[1]),
    .ref_in          (ref_in[1]),
    .ref_in_valid    (ref_in_valid[1]),
    .lms_step        (lms_step[1])
  );

  rfc_column_station u_column2 (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .reference       (reference),
    .reference_valid (reference_valid),
    .step            (step[2]),
    .ref_in          (ref_in[2]),
    .ref_in_valid    (ref_in_valid[2]),
    .lms_step        (lms_step[2])
  );

  rfc_column_station u_column3 (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .reference       (reference),
    .reference_valid (reference_valid),
    .step            (step[3]),
    .ref_in          (ref_in[3]),
    .ref_in_valid    (ref_in_valid[3]),
    .lms_step        (lms_step[3])
  );

  // Equalizer ports
  rfc_eq_port u_eq0 (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .pin_error         (eq0_error),
    .pin_error_valid   (eq0_error_valid),
    .pin_sample        (eq0_sample),
    .pin_sample_valid  (eq0_sample_valid),
    .pair_error        (eq_error[0]),
    .pair_error_valid  (eq_error_valid[0]),
    .pair_sample       (eq_sample[0]),
    .pair_sample_valid (eq_sample_valid[0])
  );

  rfc_eq_port u_eq1 (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .pin_error         (eq1_error),
    .pin_error_valid   (eq1_error_valid),
    .pin_sample        (eq1_sample),
    .pin_sample_valid  (eq1_sample_valid),
    .pair_error        (eq_error[1]),
    .pair_error_valid  (eq_error_valid[1]),
    .pair_sample       (eq_sample[1]),
    .pair_sample_valid (eq_sample_valid[1])
  );

  rfc_eq_port u_eq2 (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .pin_error         (eq2_error),
    .pin_error_valid   (eq2_error_valid),
    .pin_sample        (eq2_sample),
    .pin_sample_valid  (eq2_sample_valid),
    .pair_error        (eq_error[2]),
    .pair_error_valid  (eq_error_valid[2]),
    .pair_sample       (eq_sample[2]),
    .pair_sample_valid (eq_sample_valid[2])
  );

  rfc_eq_port u_eq3 (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .pin_error         (eq3_error),
    .pin_error_valid   (eq3_error_valid),
    .pin_sample        (eq3_sample),
    .pin_sample_valid  (eq3_sample_valid),
    .pair_error        (eq_error[3]),
    .pair_error_valid  (eq_error_valid[3]),
    .pair_sample       (eq_sample[3]),
    .pair_sample_valid (eq_sample_valid[3])
  );

  // Step schedules
  rfc_step_schedule u_step0 (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .start       (step_start[0]),
    .stop        (step_stop[0]),
    .step_init   (step_init[0]),
    .step_final  (step_final[0]),
    .step_period (step_period[0]),
    .step        (step[0]),
    .running     (step_running[0])
  );

  rfc_step_schedule u_step1 (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .start       (step_start[1]),
    .stop        (step_stop[1]),
    .step_init   (step_init[1]),
    .step_final  (step_final[1]),
    .step_period (step_period[1]),
    .step        (step[1]),
    .running     (step_running[1])
  );

  rfc_step_schedule u_step2 (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .start       (step_start[2]),
    .stop        (step_stop[2]),
    .step_init   (step_init[2]),
    .step_final  (step_final[2]),
    .step_period (step_period[2]),
    .step        (step[2]),
    .running     (step_running[2])
  );

  rfc_step_schedule u_step3 (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .start       (step_start[3]),
    .stop        (step_stop[3]),
    .step_init   (step_init[3]),
    .step_final  (step_final[3]),
    .step_period (step_period[3]),
    .step        (step[3]),
    .running     (step_running[3])
  );

  // Capture buffer
  rfc_capture u_capture (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .reference       (reference),
    .reference_valid (reference_valid),
    .start           (capture_start),
    .read_request    (capture_read),
    .read_index      (bus_addr[9:0]),
    .read_done       (capture_read_done),
    .read_data       (capture_read_data),
    .running         (capture_running),
    .done            (capture_done)
  );

  // Register ring, top node first
  assign ring_data[0]  = ring_in_data;
  assign ring_frame[0] = ring_in_frame;

  rfc_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .reset_n        (ring_reset_n),
    .core_rst_n     (rst_n),
    .test_mode      (test_mode),
    .ring_in_data   (ring_data[0]),
    .ring_in_frame  (ring_frame[0]),
    .ring_out_data  (ring_data[1]),
    .ring_out_frame (ring_frame[1]),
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
    .reset_n      (core_reset_n),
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

  rfc_top_regs u_regs (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .bus_valid         (bus_valid),
    .bus_write         (bus_write),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_done          (bus_done),
    .bus_rdata         (bus_rdata),
    .bus_busy          (bus_busy),
    .dc_shift          (dc_shift),
    .gain              (gain),
    .step_init         (step_init),
    .step_final        (step_final),
    .step_period       (step_period),
    .step_start        (step_start),
    .step_stop         (step_stop),
    .step              (step),
    .step_running      (step_running),
    .capture_start     (capture_start),
    .capture_read      (capture_read),
    .capture_running   (capture_running),
    .capture_done      (capture_done),
    .capture_read_done (capture_read_done),
    .capture_read_data (capture_read_data)
  );

  // Return stations
  rfc_ring_station u_ring_station0 (
    .ring_clk       (ring_clk),
    .reset_n        (ring_reset_n),
    .ring_in_data   (ring_data[5]),
    .ring_in_frame  (ring_frame[5]),
    .ring_out_data  (ring_data[6]),
    .ring_out_frame (ring_frame[6])
  );

  rfc_ring_station u_ring_station1 (
    .ring_clk       (ring_clk),
    .reset_n        (ring_reset_n),
    .ring_in_data   (ring_data[6]),
    .ring_in_frame  (ring_frame[6]),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

endmodule
