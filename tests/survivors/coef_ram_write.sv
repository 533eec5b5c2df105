// Coefficient memory against its write-enable mutant

module coef_ram_write (
  input logic        clk,
  input logic        scan_en,
  input logic        read_enable,
  input logic [4:0]  read_address,
  input logic        write_enable,
  input logic [4:0]  write_address,
  input logic [45:0] write_data
);

  logic [45:0] gold_read_data;
  logic [45:0] gate_read_data;

  rfc_coef_ram gold (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (gold_read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  rfc_coef_ram_mutant gate (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (gate_read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // Hold scan_en at 0, as in use. With scan_en at 1 the write gate stands
  // open, and the mutant writes in every cycle.
`ifndef SCAN_FREE
  always_comb begin
    assume (!scan_en);
  end
`endif

  // Start both copies in one state
  always_comb begin
    if (first) begin
      assume (gold.u_macro.words == gate.u_macro.words);
      assume (gold.u_macro.rdata_out == gate.u_macro.rdata_out);
      assume (gold.u_read_gate.u_icg.enable_latch == gate.u_read_gate.u_icg.enable_latch);
      assume (gold.u_write_gate.u_icg.enable_latch == gate.u_write_gate.u_icg.enable_latch);
    end
  end

  // Compare the read data, and the words as the invariant
  always_comb begin
    assert (gold_read_data == gate_read_data);
`ifndef OUTPUTS_ONLY
    assert (gold.u_macro.words == gate.u_macro.words);
`endif
  end

endmodule
