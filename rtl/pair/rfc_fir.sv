// Interference filter

module rfc_fir #(
  parameter int TAPS = 5
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic [TAPS-1:0][3:0][11:0] digits,
  input  logic [4*TAPS-1:0][11:0]    coefficients,
  input  logic [9:0]                 differential,
  input  logic                       differential_valid,
  output logic [11:0]                corrected,
  output logic                       corrected_valid
);

  localparam int PRODUCTS   = 4 * TAPS;
  localparam int WIDTH      = $clog2((PRODUCTS + 1) * 262144) + 1;
  localparam int ROWS       = 5 * PRODUCTS + 1;
  localparam int STAGE_ROWS = 10;

  // Sign offsets of all rows, taken out of the partial products and the differential row
  localparam logic [WIDTH-1:0] OFFSET = WIDTH'(-(85 * PRODUCTS * 4096) - 262144);

  logic [ROWS-1:0][WIDTH-1:0]       rows;
  logic [STAGE_ROWS-1:0][WIDTH-1:0] partial;
  logic [STAGE_ROWS-1:0][WIDTH-1:0] partial_q;
  logic [1:0][WIDTH-1:0]            reduced;
  logic [1:0][WIDTH-1:0]            reduced_q;
  logic [WIDTH-8:0]                 scaled;
  logic                             overflow;
  logic [1:0]                       valid_q;

  // Build the negated products as radix-4 Booth rows
  for (genvar r = 0; r < 4; r++) begin : reference
    for (genvar k = 0; k < TAPS; k++) begin : lag
      localparam int PRODUCT = r * TAPS + k;

      logic [11:0] q;
      logic [3:0]  negative;

      assign q = coefficients[PRODUCT];

      // Select each digit of -x times q, inverted when negative
      for (genvar j = 0; j < 4; j++) begin : digit
        logic        one;
        logic        two;
        logic [12:0] multiple;
        logic [12:0] selected;

        assign one         = digits[k][r][3*j];
        assign two         = digits[k][r][3*j + 1];
        assign negative[j] = digits[k][r][3*j + 2];
        assign multiple    = ({13{two}} & {q, 1'b0}) | ({13{one}} & {q[11], q});
        assign selected    = multiple ^ {13{negative[j]}};

        // Place the row with the previous digit's carry-in below it
        if (j == 0) begin : first
          assign rows[4*PRODUCT] = {{(WIDTH-13){1'b0}}, ~selected[12], selected[11:0]};
        end else begin : later
          logic [WIDTH-1:0] placed;

          assign placed = {{(WIDTH-15){1'b0}}, ~selected[12], selected[11:0], 1'b0, negative[j-1]};
          assign rows[4*PRODUCT + j] = placed << (2*j - 2);
        end
      end

      // Carry in the last digit on a row of its own, the first also holding the offsets and the rounding half
      if (PRODUCT == 0) begin : offset_row
        assign rows[4*PRODUCTS] = OFFSET | {{(WIDTH-8){1'b0}}, negative[3], ~negative[3], 6'b0};
      end else begin : carry_row
        assign rows[4*PRODUCTS + PRODUCT] = {{(WIDTH-7){1'b0}}, negative[3], 6'b0};
      end
    end
  end

  // Add the differential sample
  assign rows[5*PRODUCTS] = {{(WIDTH-19){1'b0}}, ~differential[9], differential[8:0], 9'b0};

  // Reduce to the stage registers
  rfc_carry_save #(
    .WIDTH   (WIDTH),
    .INPUTS  (ROWS),
    .OUTPUTS (STAGE_ROWS)
  ) u_first_tree (
    .rows (rows),
    .sums (partial)
  );

  always_ff @(posedge clk) begin
    partial_q <= partial;
  end

  // Reduce to a sum and a carry row
  rfc_carry_save #(
    .WIDTH   (WIDTH),
    .INPUTS  (STAGE_ROWS),
    .OUTPUTS (2)
  ) u_second_tree (
    .rows (partial_q),
    .sums (reduced)
  );

  always_ff @(posedge clk) begin
    reduced_q <= reduced;
  end

  // Add, drop the fraction and saturate
  assign scaled   = (WIDTH-7)'((reduced_q[0] + reduced_q[1]) >> 7);
  assign overflow = (scaled[WIDTH-8:11] != {(WIDTH-18){scaled[WIDTH-8]}});

  always_ff @(posedge clk) begin
    if (overflow) begin
      corrected <= {scaled[WIDTH-8], {11{~scaled[WIDTH-8]}}};
    end else begin
      corrected <= scaled[11:0];
    end
  end

  // Carry the valid along
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q         <= '0;
      corrected_valid <= 1'b0;
    end else begin
      valid_q         <= {valid_q[0], differential_valid};
      corrected_valid <= valid_q[1];
    end
  end

endmodule
