// Step schedule against its mutant without the reset of running

module step_reset (
  input logic        clk,
  input logic        reset_n,
  input logic        start,
  input logic        stop,
  input logic [3:0]  step_init,
  input logic        final_write,
  input logic [3:0]  final_data,
  input logic        period_write,
  input logic [15:0] period_data
);

  logic [3:0]  step_final;
  logic [15:0] step_period;
  logic [3:0]  gold_step;
  logic        gold_running;
  logic [3:0]  gate_step;
  logic        gate_running;

  // STEP_FINAL_P and STEP_PERIOD_P as the register block keeps them, cleared
  // by the same core reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step_final  <= 4'd0;
      step_period <= 16'd0;
    end else begin
      if (final_write) begin
        step_final <= final_data;
      end
      if (period_write) begin
        step_period <= period_data;
      end
    end
  end

  rfc_step_schedule gold (
    .clk         (clk),
    .reset_n     (reset_n),
    .start       (start),
    .stop        (stop),
    .step_init   (step_init),
    .step_final  (step_final),
    .step_period (step_period),
    .step        (gold_step),
    .running     (gold_running)
  );

  rfc_step_schedule_mutant gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .start       (start),
    .stop        (stop),
    .step_init   (step_init),
    .step_final  (step_final),
    .step_period (step_period),
    .step        (gate_step),
    .running     (gate_running)
  );

  logic       first = 1'b1;
  logic [1:0] low_edges = 2'd0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // Count the edges of a core reset, up to 2
  always_ff @(posedge clk) begin
    if (reset_n) begin
      low_edges <= 2'd0;
    end else if (low_edges != 2'd2) begin
      low_edges <= low_edges + 2'd1;
    end
  end

  // No start or stop while the register block is in reset
  always_comb begin
    if (!reset_n) begin
      assume (!start && !stop);
    end
  end

  // Hold a core reset for two edges or more. The top holds it for five: three
  // cycles of rst_n and two synchronizer stages.
`ifndef SHORT_RESET
  always_comb begin
    if (low_edges == 2'd1) begin
      assume (!reset_n);
    end
  end
`endif

  // Registers that agree in every state. The mutant may still run after the
  // first edge of a reset, and the counts differ only while both are stopped.
  logic same;

  assign same = gold.step == gate.step
             && (gold.running == gate.running || low_edges == 2'd1)
             && (!gold.running || !gate.running || gold.period_count == gate.period_count)
             && (low_edges == 2'd0 || (step_final == 4'd0 && step_period == 16'd0 && gold.step == 4'd0));

  // Start both copies in one state
  always_comb begin
    if (first) begin
      assume (gold.step == gate.step && gold.running == gate.running && gold.period_count == gate.period_count);
    end
  end

  // Compare the step always and RUNNING once the reset has ended, since the
  // register block reads it back only then; then the invariant
  always_comb begin
    assert (gold_step == gate_step);
    if (reset_n) assert (gold_running == gate_running);
`ifndef OUTPUTS_ONLY
    assert (same);
`endif
  end

endmodule
