// Carry-save adder tree

module rfc_carry_save #(
  parameter int WIDTH   = 24,
  parameter int INPUTS  = 3,
  parameter int OUTPUTS = 2
) (
  input  logic [INPUTS-1:0][WIDTH-1:0]  rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] sums
);

  // Rows left after a number of 3:2 levels
  function automatic int remaining(int count, int levels);
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  // Levels needed to reach the output count
  function automatic int depth(int count, int limit);
    int levels;
    levels = 0;
    while (count > limit) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  // First row of a level in the heap
  function automatic int offset(int count, int levels);
    int total;
    total = 0;
    for (int level = 0; level < levels; level++) begin
      total += remaining(count, level);
    end
    return total;
  endfunction

  localparam int LEVELS = depth(INPUTS, OUTPUTS);
  localparam int LAST   = remaining(INPUTS, LEVELS);
  localparam int TOTAL  = offset(INPUTS, LEVELS + 1);

  logic [TOTAL-1:0][WIDTH-1:0] heap;

  assign heap[INPUTS-1:0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : level_adders
    localparam int BASE   = offset(INPUTS, level);
    localparam int COUNT  = remaining(INPUTS, level);
    localparam int NEXT   = BASE + COUNT;
    localparam int GROUPS = COUNT / 3;

    // Compress each group of three rows into a sum and a carry row
    for (genvar group = 0; group < GROUPS; group++) begin : full_adders
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-2:0] majority;

      assign first    = heap[BASE + 3*group];
      assign second   = heap[BASE + 3*group + 1];
      assign third    = heap[BASE + 3*group + 2];
      assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0])
                      | (first[WIDTH-2:0] & third[WIDTH-2:0])
                      | (second[WIDTH-2:0] & third[WIDTH-2:0]);

      assign heap[NEXT + 2*group]     = first ^ second ^ third;
      assign heap[NEXT + 2*group + 1] = {majority, 1'b0};
    end

    // Pass the rows left over
    for (genvar row = 3*GROUPS; row < COUNT; row++) begin : spare_rows
      assign heap[NEXT + 2*GROUPS + row - 3*GROUPS] = heap[BASE + row];
    end
  end

  for (genvar row = 0; row < OUTPUTS; row++) begin : outputs
    if (row < LAST) begin : used
      assign sums[row] = heap[TOTAL - LAST + row];
    end else begin : empty
      assign sums[row] = '0;
    end
  end

endmodule
