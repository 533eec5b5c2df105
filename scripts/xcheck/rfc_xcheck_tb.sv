// Four-state reset check

module rfc_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PAIRS = 4;
  localparam int TAPS = 6;
  localparam int RESET_CYCLES = 40;

  // The sweep ends at C3 + 2 x TAPS and the sample path takes 11 edges, so
  // eqP_sample must be known from C3 + 2 x TAPS + 11 (interface document,
  // "Resets" and "Filter").
  localparam int SAMPLE_KNOWN_AFTER_C1 = 2 + 2 * TAPS + 11;
  localparam int RUN_AFTER_C1 = SAMPLE_KNOWN_AFTER_C1 + 30;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic scan_en;
  logic test_mode;
  logic [27:0] scan_in;
  wire [27:0] scan_out;
  logic [PAIRS-1:0][9:0] adc_diff;
  logic [PAIRS-1:0] adc_diff_valid;
  logic [PAIRS-1:0][7:0] adc_cm;
  logic [PAIRS-1:0] adc_cm_valid;
  wire [PAIRS-1:0][11:0] eq_sample;
  wire [PAIRS-1:0] eq_sample_valid;
  logic [PAIRS-1:0][11:0] eq_error;
  logic [PAIRS-1:0] eq_error_valid;
  logic [7:0] ring_in_data;
  logic ring_in_frame;
  wire [7:0] ring_out_data;
  wire ring_out_frame;

  rfc_top dut (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .adc0_diff        (adc_diff[0]),
    .adc0_diff_valid  (adc_diff_valid[0]),
    .adc0_cm          (adc_cm[0]),
    .adc0_cm_valid    (adc_cm_valid[0]),
    .adc1_diff        (adc_diff[1]),
    .adc1_diff_valid  (adc_diff_valid[1]),
    .adc1_cm          (adc_cm[1]),
    .adc1_cm_valid    (adc_cm_valid[1]),
    .adc2_diff        (adc_diff[2]),
    .adc2_diff_valid  (adc_diff_valid[2]),
    .adc2_cm          (adc_cm[2]),
    .adc2_cm_valid    (adc_cm_valid[2]),
    .adc3_diff        (adc_diff[3]),
    .adc3_diff_valid  (adc_diff_valid[3]),
    .adc3_cm          (adc_cm[3]),
    .adc3_cm_valid    (adc_cm_valid[3]),
    .eq0_sample       (eq_sample[0]),
    .eq0_sample_valid (eq_sample_valid[0]),
    .eq0_error        (eq_error[0]),
    .eq0_error_valid  (eq_error_valid[0]),
    .eq1_sample       (eq_sample[1]),
    .eq1_sample_valid (eq_sample_valid[1]),
    .eq1_error        (eq_error[1]),
    .eq1_error_valid  (eq_error_valid[1]),
    .eq2_sample       (eq_sample[2]),
    .eq2_sample_valid (eq_sample_valid[2]),
    .eq2_error        (eq_error[2]),
    .eq2_error_valid  (eq_error_valid[2]),
    .eq3_sample       (eq_sample[3]),
    .eq3_sample_valid (eq_sample_valid[3]),
    .eq3_error        (eq_error[3]),
    .eq3_error_valid  (eq_error_valid[3]),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame)
  );

  // Partition control outputs, seen through the ports of each u_pairP
  wire [PAIRS-1:0] pair_cm_out_valid;
  wire [PAIRS-1:0] pair_eq_sample_valid;
  assign pair_cm_out_valid = {dut.u_pair3.cm_out_valid, dut.u_pair2.cm_out_valid,
                              dut.u_pair1.cm_out_valid, dut.u_pair0.cm_out_valid};
  assign pair_eq_sample_valid = {dut.u_pair3.eq_sample_valid, dut.u_pair2.eq_sample_valid,
                                 dut.u_pair1.eq_sample_valid, dut.u_pair0.eq_sample_valid};

  // Clocks
  always #0.5 clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;

  int edge_count = 0;
  int ring_edge_count = 0;
  always @(posedge clk) edge_count <= edge_count + 1;
  always @(posedge ring_clk) ring_edge_count <= ring_edge_count + 1;

  int reset_edge = -1;
  int ring_reset_edge = -1;
  int c1_edge = -1;
  int failures = 0;
  int samples = 0;

  int unknown_count[string];
  int first_unknown_edge[string];

  // Count an unknown value and show the first one of each output
  task automatic unknown(string name, int pair, string value, int edge_number, string clock_name);
    string output_name;
    output_name = pair >= 0 ? $sformatf("%s of pair %0d", name, pair) : name;
    failures++;
    if (!unknown_count.exists(output_name)) begin
      unknown_count[output_name] = 0;
      first_unknown_edge[output_name] = edge_number;
      $display("xcheck: FAIL %s is %s after %s edge %0d", output_name, value, clock_name, edge_number);
    end
    unknown_count[output_name]++;
  endtask

  // Check the core outputs between clk edges
  always @(negedge clk) begin
    if (reset_edge >= 0 && edge_count > reset_edge) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        samples++;
        if ($isunknown(eq_sample_valid[pair])) begin
          unknown("eqP_sample_valid", pair, $sformatf("%b", eq_sample_valid[pair]), edge_count, "clk");
        end
        if ($isunknown(pair_cm_out_valid[pair])) begin
          unknown("cm_out_valid", pair, $sformatf("%b", pair_cm_out_valid[pair]), edge_count, "clk");
        end
        if ($isunknown(pair_eq_sample_valid[pair])) begin
          unknown("eq_sample_valid", pair, $sformatf("%b", pair_eq_sample_valid[pair]), edge_count, "clk");
        end
        if (c1_edge >= 0 && edge_count >= c1_edge + SAMPLE_KNOWN_AFTER_C1 && $isunknown(eq_sample[pair])) begin
          unknown("eqP_sample", pair, $sformatf("%b", eq_sample[pair]), edge_count, "clk");
        end
      end
    end
  end

  // Check the ring outputs between ring_clk edges
  always @(negedge ring_clk) begin
    if (ring_reset_edge >= 0 && ring_edge_count > ring_reset_edge) begin
      samples++;
      if ($isunknown(ring_out_frame)) begin
        unknown("ring_out_frame", -1, $sformatf("%b", ring_out_frame), ring_edge_count, "ring_clk");
      end
      if ($isunknown(ring_out_data)) begin
        unknown("ring_out_data", -1, $sformatf("%b", ring_out_data), ring_edge_count, "ring_clk");
      end
    end
  end

  // Find C1, the first clk edge that samples rst_n high
  always @(posedge clk) begin
    if (c1_edge < 0 && reset_edge >= 0 && rst_n === 1'b1) begin
      c1_edge = edge_count + 1;
      $display("xcheck: rst_n sampled high at clk edge %0d (C1), eqP_sample checked from edge %0d", c1_edge,
               c1_edge + SAMPLE_KNOWN_AFTER_C1);
    end
  end

  initial begin
    // Start with every input unknown
    {rst_n, ring_rst_n, scan_en, test_mode, scan_in} = 'x;
    {adc_diff, adc_diff_valid, adc_cm, adc_cm_valid, eq_error, eq_error_valid} = 'x;
    {ring_in_data, ring_in_frame} = 'x;
    $timeformat(-9, 1, " ns", 0);
    $display("xcheck: every register and input starts unknown");
    #3.2;

    // Assert both resets and hold the data inputs at known values
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      adc_diff[pair] = 10'h2a5 ^ 10'(pair);
      adc_diff_valid[pair] = 1'b1;
      adc_cm[pair] = 8'h5a + 8'(pair);
      adc_cm_valid[pair] = 1'b1;
      eq_error[pair] = 12'h0f3;
      eq_error_valid[pair] = 1'b1;
    end
    ring_in_data = 8'h00;
    ring_in_frame = 1'b0;
    reset_edge = edge_count;
    ring_reset_edge = ring_edge_count;
    $display("xcheck: resets asserted at %0t, core outputs checked from clk edge %0d", $realtime, reset_edge + 1);
    $display("xcheck: ring outputs checked from ring_clk edge %0d", ring_reset_edge + 1);

    // Release both resets away from the edges
    #(RESET_CYCLES * 1.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("xcheck: resets released at %0t", $realtime);

    wait (c1_edge >= 0);
    wait (edge_count >= c1_edge + RUN_AFTER_C1);
    @(negedge clk);
    #0.1;
    if (failures == 0) begin
      $display("xcheck: PASS no X or Z in %0d samples, up to clk edge %0d (C1 + %0d)", samples, edge_count,
               RUN_AFTER_C1);
    end else begin
      foreach (unknown_count[output_name]) begin
        $display("xcheck: %s unknown %0d times from edge %0d", output_name, unknown_count[output_name],
                 first_unknown_edge[output_name]);
      end
      $display("xcheck: FAIL %0d unknown values in %0d samples", failures, samples);
      $error("xcheck: unknown control outputs after reset");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #2000;
    $display("xcheck: FAIL time-out at %0t", $realtime);
    $fatal(1, "xcheck: time-out");
  end

endmodule
