// Reference tap lines

module rfc_ref_line #(
  parameter int TAPS = 5
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       sweeping,
  input  logic [31:0]                ref_in,
  input  logic [3:0]                 ref_in_valid,
  input  logic [7:0]                 delay,
  output logic [TAPS-1:0][3:0][11:0] filter_digits,
  output logic [TAPS-1:0][3:0][7:0]  update_taps
);

  logic [3:0][7:0]            reference;
  logic [3:0][7:0]            reference_q;
  logic [TAPS-1:0][3:0][11:0] digits_q;
  logic [TAPS-1:1][3:0][7:0]  update_q;

  logic [3:0][7:0] held;
  logic            write_now;
  logic [5:0]      write_address;
  logic            read_enable;
  logic [5:0]      read_address;
  logic            read_loaded;
  logic            read_fresh;
  logic [63:0]     read_data;
  logic [63:0]     read_word;
  logic [3:0][7:0] delayed;
  logic [3:0][7:0] delayed_late;

  logic [6:0] short_delay;
  logic       long_delay;

  // Encode -x as four radix-4 Booth digits, each {negative, two, one}. The tap line carries the
  // digits, which takes the encoder out of the filter's first stage.
  function automatic logic [11:0] booth_digits(logic [7:0] x);
    logic [8:0]  bits;
    logic [11:0] digits;
    bits = {x, 1'b0};
    for (int j = 0; j < 4; j++) begin
      digits[3*j]     = bits[2*j+1] ^ bits[2*j];
      digits[3*j + 1] = (bits[2*j+2] ^ bits[2*j+1]) & ~(bits[2*j+1] ^ bits[2*j]);
      digits[3*j + 2] = ~bits[2*j+2];
    end
    return digits;
  endfunction

  // Zero the references when invalid or sweeping
  for (genvar r = 0; r < 4; r++) begin : reference_gate
    assign reference[r] = (ref_in_valid[r] && !sweeping) ? ref_in[8*r +: 8] : 8'd0;
  end

  // Register the references for the delay line, and their digits for the filter
  always_ff @(posedge clk) begin
    reference_q <= reference;
  end

  for (genvar r = 0; r < 4; r++) begin : reference_digits
    always_ff @(posedge clk) begin
      digits_q[0][r] <= booth_digits(reference[r]);
    end
  end

  // Shift the filter's tap line
  for (genvar k = 1; k < TAPS; k++) begin : filter_lag
    always_ff @(posedge clk) begin
      digits_q[k] <= digits_q[k-1];
    end
  end

  assign filter_digits = digits_q;

  // Pair two sample times into one word, written every other cycle
  always_ff @(posedge clk) begin
    if (!write_now) begin
      held <= reference_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_now     <= 1'b0;
      write_address <= '0;
    end else begin
      write_now     <= ~write_now;
      write_address <= write_address + 6'(write_now);
    end
  end

  // Take a round trip of 128 as 127 and one more stage, because the memory holds 128 sample times
  assign long_delay  = delay[7];
  assign short_delay = long_delay ? 7'd127 : delay[6:0];

  // Address the word written the round trip ago, so that delayed trails reference_q by the round
  // trip plus 5 cycles, where an error registered by the partition finds its sample's references
  always_ff @(posedge clk) begin
    read_address <= write_address + 6'(write_now) + ~short_delay[6:1];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_enable <= 1'b0;
      read_loaded <= 1'b0;
      read_fresh  <= 1'b0;
    end else begin
      read_enable <= write_now ^ short_delay[0];
      read_loaded <= read_enable;
      read_fresh  <= read_loaded;
    end
  end

  rfc_delay_ram u_delay_ram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_now),
    .write_address (write_address),
    .write_data    ({reference_q, held})
  );

  // Register the word, then send its older half first
  always_ff @(posedge clk) begin
    if (read_loaded) begin
      read_word <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (read_fresh) begin
      delayed <= read_word[31:0];
    end else begin
      delayed <= read_word[63:32];
    end
    delayed_late <= delayed;
  end

  // Shift the update's tap line
  assign update_taps[0] = long_delay ? delayed_late : delayed;

  for (genvar k = 1; k < TAPS; k++) begin : update_lag
    always_ff @(posedge clk) begin
      update_q[k] <= update_taps[k-1];
    end

    assign update_taps[k] = update_q[k];
  end

endmodule
