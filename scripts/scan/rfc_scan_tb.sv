// Scan shift bench

module rfc_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int SHIFTS = `SCAN_SHIFTS;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [SHIFTS];
  string stimulus_file;

  // Only the scan, clock and reset ports are driven, since the other inputs reach no chain in shift.
  `SCAN_DUT dut (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Both clocks at the shift period of 10 ns
  always #5.0 begin
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      $fatal(1, "scan: no +stimulus=FILE");
    end
    $readmemb(stimulus_file, stimulus);
    $display("scan: %0d chains, %0d shifts with scan_en and test_mode at 1", CHAINS, SHIFTS);

    // Shift one bit into every chain and record the outputs
    for (int shift = 0; shift < SHIFTS; shift++) begin
      scan_in = stimulus[shift];
      @(posedge clk);
      @(negedge clk);
      $display("scan_out %0d %b", shift + 1, scan_out);
    end
    $display("scan: shifted");
    $finish;
  end

endmodule
