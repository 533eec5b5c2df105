// LMS step schedule

module rfc_step_schedule (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        start,
  input  logic        stop,
  input  logic [3:0]  step_init,
  input  logic [3:0]  step_final,
  input  logic [15:0] step_period,
  output logic [3:0]  step,
  output logic        running
);

  logic [15:0] period_count;
  logic        move;
  logic [3:0]  step_next;

  // Count the cycles between moves
  always_ff @(posedge clk) begin
    if (start || move) begin
      period_count <= 16'd0;
    end else if (running) begin
      period_count <= period_count + 16'd1;
    end
  end

  assign move = running && period_count == step_period;

  // Move one toward the final step
  always_comb begin
    if (step < step_final) begin
      step_next = step + 4'd1;
    end else if (step > step_final) begin
      step_next = step - 4'd1;
    end else begin
      step_next = step;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step    <= 4'd0;
      running <= 1'b0;
    end else if (start) begin
      step    <= step_init;
      running <= (step_init != step_final);
    end else if (stop) begin
      running <= 1'b0;
    end else if (move) begin
      step    <= step_next;
      running <= (step_next != step_final);
    end
  end

endmodule
