// Coefficient update against its read-enable mutant

module lms_read #(
  parameter int TAPS = 6
) (
  input logic                      clk,
  input logic                      reset_n,
  input logic                      scan_en,
  input logic [11:0]               eq_error,
  input logic                      eq_error_valid,
  input logic                      error_invert,
  input logic                      adapt_hold,
  input logic [3:0]                lms_step,
  input logic [TAPS-1:0][3:0][7:0] update_taps,
  input logic [7:0]                delay,
  input logic                      access_start,
  input logic                      access_write,
  input logic [4:0]                access_index,
  input logic [22:0]               access_data
);

  localparam int WORDS = 2 * TAPS;

  logic                    gold_access_done;
  logic [22:0]             gold_access_read_data;
  logic [4*TAPS-1:0][11:0] gold_coefficients;
  logic                    gold_sweeping;
  logic                    gold_filled;
  logic                    gate_access_done;
  logic [22:0]             gate_access_read_data;
  logic [4*TAPS-1:0][11:0] gate_coefficients;
  logic                    gate_sweeping;
  logic                    gate_filled;

  rfc_lms #(
    .TAPS (TAPS)
  ) gold (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .eq_error         (eq_error),
    .eq_error_valid   (eq_error_valid),
    .error_invert     (error_invert),
    .adapt_hold       (adapt_hold),
    .lms_step         (lms_step),
    .update_taps      (update_taps),
    .delay            (delay),
    .access_start     (access_start),
    .access_write     (access_write),
    .access_index     (access_index),
    .access_data      (access_data),
    .access_done      (gold_access_done),
    .access_read_data (gold_access_read_data),
    .coefficients     (gold_coefficients),
    .sweeping         (gold_sweeping),
    .filled           (gold_filled)
  );

  rfc_lms_mutant #(
    .TAPS (TAPS)
  ) gate (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .eq_error         (eq_error),
    .eq_error_valid   (eq_error_valid),
    .error_invert     (error_invert),
    .adapt_hold       (adapt_hold),
    .lms_step         (lms_step),
    .update_taps      (update_taps),
    .delay            (delay),
    .access_start     (access_start),
    .access_write     (access_write),
    .access_index     (access_index),
    .access_data      (access_data),
    .access_done      (gate_access_done),
    .access_read_data (gate_access_read_data),
    .coefficients     (gate_coefficients),
    .sweeping         (gate_sweeping),
    .filled           (gate_filled)
  );

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // Hold scan_en at 0, as in use. With scan_en at 1 the copy gates stand
  // open and load the read data of every cycle, which the mutant changes.
`ifndef SCAN_FREE
  always_comb begin
    assume (!scan_en);
  end
`endif

  // Registers that must agree in every state. The read gate's latch and the
  // regfile's read data are left out, because the mutant reads every cycle.
  logic same;

  assign same = gold.sweeping == gate.sweeping
             && gold.sweep_word == gate.sweep_word
             && gold.fill_count == gate.fill_count
             && gold.update_q == gate.update_q
             && gold.pointer == gate.pointer
             && gold.step_q == gate.step_q
             && gold.word_q == gate.word_q
             && gold.increment == gate.increment
             && gold.increment_carry == gate.increment_carry
             && gold.access_pending == gate.access_pending
             && gold.access_fetched == gate.access_fetched
             && gold.access_done == gate.access_done
             && gold.access_read_data == gate.access_read_data
             && gold.read_address_q == gate.read_address_q
             && gold.current == gate.current
             && gold.write_enable_q == gate.write_enable_q
             && gold.previous_enable_q == gate.previous_enable_q
             && gold.write_address_q == gate.write_address_q
             && gold.previous_address_q == gate.previous_address_q
             && gold.coefficients == gate.coefficients
             && gold.u_coef_ram.u_macro.words == gate.u_coef_ram.u_macro.words
             && gold.u_increment_gate.u_icg.enable_latch == gate.u_increment_gate.u_icg.enable_latch
             && gold.u_coef_ram.u_write_gate.u_icg.enable_latch == gate.u_coef_ram.u_write_gate.u_icg.enable_latch;

  // Registers that must agree whenever a later stage uses them
  logic used_same;

  assign used_same = (!(gold.update_q || gold.access_fetched)
                      || gold.u_coef_ram.u_macro.rdata_out == gate.u_coef_ram.u_macro.rdata_out)
                  && (!gold.write_enable_q || gold.write_data_q == gate.write_data_q)
                  && (!gold.previous_enable_q || gold.previous_data_q == gate.previous_data_q);

  // Copy gates of the words
  logic [WORDS-1:0] copy_same;

  for (genvar w = 0; w < WORDS; w++) begin : copy
    assign copy_same[w] = gold.copy[w].u_copy_gate.u_icg.enable_latch
                       == gate.copy[w].u_copy_gate.u_icg.enable_latch;
  end

  // Start both copies in one state
  always_comb begin
    if (first) begin
      assume (same && &copy_same);
      assume (gold.u_coef_ram.u_macro.rdata_out == gate.u_coef_ram.u_macro.rdata_out);
      assume (gold.write_data_q == gate.write_data_q);
      assume (gold.previous_data_q == gate.previous_data_q);
      assume (gold.u_coef_ram.u_read_gate.u_icg.enable_latch == gate.u_coef_ram.u_read_gate.u_icg.enable_latch);
    end
  end

  // Compare every output, then the invariant
  always_comb begin
    assert (gold_access_done == gate_access_done);
    assert (gold_access_read_data == gate_access_read_data);
    assert (gold_coefficients == gate_coefficients);
    assert (gold_sweeping == gate_sweeping);
    assert (gold_filled == gate_filled);
`ifndef OUTPUTS_ONLY
    assert (same && &copy_same);
    assert (used_same);
`endif
  end

endmodule
