// Reference capture

module rfc_capture (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [31:0] reference,
  input  logic [3:0]  reference_valid,
  input  logic        start,
  input  logic        read_request,
  input  logic [9:0]  read_index,
  output logic        read_done,
  output logic [31:0] read_data,
  output logic        running,
  output logic        done
);

  logic             capture_clk;
  logic             clock_enable;
  logic [31:0]      stored_reference;
  logic [31:0]      sample;
  logic [31:0]      previous_sample;
  logic [9:0]       sample_index;
  logic             write_slot;
  logic             read_outstanding;
  logic [1:0]       read_phase;
  logic             read_waiting;
  logic             read_issue;
  logic [1:0]       ram_enable;
  logic             ram_write;
  logic [7:0]       ram_address;
  logic [1:0][63:0] ram_data;
  logic [63:0]      read_word;

  // Open the gate while capturing, reading or finishing a write
  assign clock_enable = running || read_outstanding || ram_enable != 2'b00;

  rfc_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  // Store an invalid reference as zero
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      stored_reference[8*r +: 8] = reference_valid[r] ? reference[8*r +: 8] : 8'd0;
    end
  end

  // Pair up consecutive sample times
  always_ff @(posedge capture_clk) begin
    sample          <= stored_reference;
    previous_sample <= sample;
  end

  // Run 1,024 sample times
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      done    <= 1'b0;
    end else if (start && !running) begin
      running <= 1'b1;
    end else if (running && sample_index == 10'd1023) begin
      running <= 1'b0;
      done    <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start && !running) begin
      sample_index <= 10'd0;
    end else if (running) begin
      sample_index <= sample_index + 10'd1;
    end
  end

  // Write after each odd sample and read in the other cycles. A ring read is
  // issued in its own bus cycle, so that the acknowledge returns within one
  // ring cycle and a frame that follows with no idle byte finds it done.
  assign write_slot   = running && sample_index[0];
  assign read_waiting = read_request || (read_outstanding && read_phase == 2'd0);
  assign read_issue   = read_waiting && !write_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ram_enable <= 2'b00;
      ram_write  <= 1'b0;
    end else begin
      ram_write <= write_slot;
      if (write_slot) begin
        ram_enable <= sample_index[9] ? 2'b10 : 2'b01;
      end else if (read_issue) begin
        ram_enable <= read_index[9] ? 2'b10 : 2'b01;
      end else begin
        ram_enable <= 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_slot) begin
      ram_address <= sample_index[8:1];
    end else if (read_issue) begin
      ram_address <= read_index[8:1];
    end
  end

  rfc_capture_ram u_ram (
    .clk        (capture_clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data ({sample, previous_sample}),
    .read_data  (ram_data)
  );

  // Follow a ring read through the macro and its output flops
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_outstanding <= 1'b0;
    end else if (read_request) begin
      read_outstanding <= 1'b1;
    end else if (read_done) begin
      read_outstanding <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_phase <= 2'd0;
    end else if (read_issue || read_phase != 2'd0) begin
      read_phase <= read_phase + 2'd1;
    end
  end

  assign read_done = read_phase == 2'd3;

  // Pick the macro and the half
  assign read_word = ram_data[read_index[9]];
  assign read_data = read_index[0] ? read_word[63:32] : read_word[31:0];

endmodule
