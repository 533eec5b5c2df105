// Coefficient update

module rfc_lms #(
  parameter int TAPS = 5
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,
  input  logic [11:0]               eq_error,
  input  logic                      eq_error_valid,
  input  logic [3:0]                lms_step,
  input  logic [TAPS-1:0][3:0][7:0] update_taps,
  input  logic [7:0]                delay,
  input  logic                      access_start,
  input  logic                      access_write,
  input  logic [4:0]                access_index,
  input  logic [22:0]               access_data,
  output logic                      access_done,
  output logic [22:0]               access_read_data,
  output logic [4*TAPS-1:0][11:0]   coefficients,
  output logic                      sweeping,
  output logic                      filled
);

  localparam int         WORDS     = 2 * TAPS;
  localparam logic [4:0] LAST_WORD = 5'(WORDS - 1);

  logic [4:0] sweep_word;
  logic [7:0] fill_count;
  logic       holding;

  logic       move;
  logic       update_q;
  logic [4:0] pointer;
  logic [4:0] next_pointer;
  logic [4:0] word_q;

  logic [3:0]       step_q;
  logic             gate_enable;
  logic             increment_clk;
  logic             zero;
  logic [1:0][7:0]  sample;
  logic [1:0][22:0] magnitude;
  logic [1:0][22:0] increment;
  logic             increment_carry;

  logic [1:0][22:0] current;
  logic [1:0][23:0] sum;
  logic [1:0][22:0] updated;

  logic       access_pending;
  logic       access_fetched;
  logic [4:0] access_word;
  logic       access_half;
  logic       current_hit;
  logic       rider;
  logic       served;
  logic       fetch;

  logic             read_enable;
  logic [4:0]       read_address;
  logic [4:0]       read_address_q;
  logic [45:0]      read_data;
  logic [1:0][22:0] fetched;

  logic [1:0][22:0] update_word;
  logic [1:0][22:0] access_word_data;
  logic             write_valid;
  logic [4:0]       write_address;
  logic [1:0][22:0] write_data;
  logic             write_enable_q;
  logic [4:0]       write_address_q;
  logic [1:0][22:0] write_data_q;
  logic             previous_enable_q;
  logic [4:0]       previous_address_q;
  logic [1:0][22:0] previous_data_q;

  // Sweep the words to zero after a core reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweeping   <= 1'b1;
      sweep_word <= '0;
    end else if (sweeping) begin
      sweep_word <= sweep_word + 5'd1;
      if (sweep_word == LAST_WORD) begin
        sweeping <= 1'b0;
      end
    end
  end

  // Count cycles since the reset for the refill hold
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_count <= '0;
    end else if (fill_count != 8'hff) begin
      fill_count <= fill_count + 8'd1;
    end
  end

  assign holding = fill_count < delay + 8'(TAPS + 8);
  assign filled  = ~holding;

  // Move the pointer on each valid error
  assign move         = eq_error_valid & ~sweeping;
  assign next_pointer = (pointer == LAST_WORD) ? 5'd0 : pointer + 5'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_q <= 1'b0;
      pointer  <= '0;
      step_q   <= '0;
    end else begin
      update_q <= move;
      step_q   <= lms_step;
      if (move) begin
        pointer <= next_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    word_q <= pointer;
  end

  // Pick the delayed reference of each coefficient of the pointer's word
  for (genvar h = 0; h < 2; h++) begin : half
    logic [WORDS-1:0][7:0] candidate;

    for (genvar w = 0; w < WORDS; w++) begin : word
      assign candidate[w] = update_taps[(2*w + h) % TAPS][(2*w + h) / TAPS];
    end

    always_comb begin
      sample[h] = '0;
      for (int w = 0; w < WORDS; w++) begin
        if (pointer == 5'(w)) begin
          sample[h] = candidate[w];
        end
      end
    end

    // Shift by the step, then halve
    assign magnitude[h] = 23'(({{16{sample[h][7]}}, sample[h]} << lms_step) >> 1);
  end

  // Keep the gate open for one cycle after the step falls to 0, and through the sweep, so that the
  // increment is loaded with zero before the gate closes; a held increment would be added to every
  // later valid error.
  assign gate_enable = (lms_step != 4'd0) | (step_q != 4'd0) | sweeping;

  rfc_clock_gate u_increment_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (increment_clk)
  );

  // Register the signed increment with the error
  assign zero = ~move | holding | (eq_error == 12'd0) | (lms_step == 4'd0);

  always_ff @(posedge increment_clk) begin
    if (zero) begin
      increment       <= '0;
      increment_carry <= 1'b0;
    end else begin
      increment[0]    <= magnitude[0] ^ {23{eq_error[11]}};
      increment[1]    <= magnitude[1] ^ {23{eq_error[11]}};
      increment_carry <= eq_error[11];
    end
  end

  // Add and clamp
  for (genvar h = 0; h < 2; h++) begin : adder
    assign sum[h] = {current[h][22], current[h]} + {increment[h][22], increment[h]} + 24'(increment_carry);

    always_comb begin
      if (sum[h][23] != sum[h][22]) begin
        updated[h] = {sum[h][23], {22{~sum[h][23]}}};
      end else begin
        updated[h] = sum[h][22:0];
      end
    end
  end

  // Serve a ring access in its word's slot or in a fetched free slot
  // Hold the access's word at 0 while none is pending, since the bus address is unknown before the first access
  assign access_word = access_pending ? {1'b0, access_index[4:1]} : 5'd0;
  assign access_half = access_pending & access_index[0];
  assign current_hit = (access_word == word_q);
  assign rider       = access_pending & update_q & current_hit;
  assign served      = rider | access_fetched;
  assign fetch       = access_pending & ~served & ~move;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_pending <= 1'b0;
      access_fetched <= 1'b0;
      access_done    <= 1'b0;
    end else begin
      access_pending <= access_start | (access_pending & ~served);
      access_fetched <= fetch;
      access_done    <= served;
    end
  end

  // Return the coefficient as the slot leaves it
  always_ff @(posedge clk) begin
    if (served) begin
      if (rider) begin
        access_read_data <= updated[access_half];
      end else begin
        access_read_data <= fetched[access_half];
      end
    end
  end

  // Read ahead the word after the pointer, or the access's word when the pointer stays. The choice
  // comes from the eq_error_valid pin, since the word must be read in the cycle the error is registered.
  assign read_enable  = move | fetch;
  assign read_address = fetch ? access_word : next_pointer;

  always_ff @(posedge clk) begin
    read_address_q <= read_address;
  end

  rfc_coef_ram u_coef_ram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable_q),
    .write_address (write_address_q),
    .write_data    (write_data_q)
  );

  // Bypass the two writes that the read did not see
  always_comb begin
    if (write_enable_q && write_address_q == read_address_q) begin
      fetched = write_data_q;
    end else if (previous_enable_q && previous_address_q == read_address_q) begin
      fetched = previous_data_q;
    end else begin
      fetched = read_data;
    end
  end

  // Hold the pointer's word, refreshed when the pointer moves or a free slot writes it
  always_ff @(posedge clk) begin
    if (sweeping) begin
      current <= '0;
    end else if (update_q) begin
      current <= fetched;
    end else if (access_fetched && access_write && current_hit) begin
      current <= access_word_data;
    end
  end

  // Merge a ring write into the word
  for (genvar h = 0; h < 2; h++) begin : merge
    assign update_word[h]      = (rider && access_write && access_half == h) ? access_data : updated[h];
    assign access_word_data[h] = (access_half == h) ? access_data : fetched[h];
  end

  // Choose the slot's write
  assign write_valid = sweeping | update_q | (access_fetched & access_write);

  always_comb begin
    if (sweeping) begin
      write_address = sweep_word;
      write_data    = '0;
    end else if (update_q) begin
      write_address = word_q;
      write_data    = update_word;
    end else begin
      write_address = access_word;
      write_data    = access_word_data;
    end
  end

  // Register the write, which drives the memory, and keep the one before it for the bypass
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable_q    <= 1'b0;
      previous_enable_q <= 1'b0;
    end else begin
      write_enable_q    <= write_valid;
      previous_enable_q <= write_enable_q;
    end
  end

  always_ff @(posedge clk) begin
    write_address_q    <= write_address;
    write_data_q       <= write_data;
    previous_address_q <= write_address_q;
    previous_data_q    <= write_data_q;
  end

  // Load the copies with every write into the memory
  for (genvar w = 0; w < WORDS; w++) begin : copy
    always_ff @(posedge clk) begin
      if (write_valid && write_address == 5'(w)) begin
        coefficients[2*w]     <= write_data[0][22:11];
        coefficients[2*w + 1] <= write_data[1][22:11];
      end
    end
  end

endmodule
