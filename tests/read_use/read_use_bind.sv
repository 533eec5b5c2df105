// Read-use assertions

module rfc_lms_read_use (
  input logic       clk,
  input logic       reset_n,
  input logic       sweeping,
  input logic       update_q,
  input logic       access_fetched,
  input logic       access_write,
  input logic       rider,
  input logic       current_hit,
  input logic       read_enable,
  input logic [4:0] read_address_q,
  input logic       write_enable_q,
  input logic [4:0] write_address_q,
  input logic       previous_enable_q,
  input logic [4:0] previous_address_q
);

  localparam int KINDS = 4;
  localparam int MESSAGES = 20;

  string            names [KINDS] = '{"current on update", "returned coefficient", "merged word",
                                  "current in fetched slot"};
  logic             released = 1'b0;
  logic             read_before = 1'b0;
  int               cycle = 0;
  int               checked [KINDS] = '{default: 0};
  int               violations = 0;
  logic             from_memory;
  logic [KINDS-1:0] uses;

  // Count a use only when fetched comes from the regfile. A bypassed write
  // needs no read edge.
  assign from_memory = !(write_enable_q && write_address_q == read_address_q) &&
                       !(previous_enable_q && previous_address_q == read_address_q);

  // decode the uses of fetched, as the registers load it
  assign uses[0] = !sweeping && update_q;
  assign uses[1] = access_fetched && !rider;
  assign uses[2] = !sweeping && !update_q && access_fetched && access_write;
  assign uses[3] = uses[2] && current_hit;

  // Check each use against the read enable of the edge before. An unknown use
  // counts as a use, so that it cannot pass unseen. Only the first MESSAGES
  // violations are reported, to keep the logs small, and all are counted.
  always @(posedge clk) begin
    if (released && reset_n === 1'b1 && from_memory !== 1'b0) begin
      for (int kind = 0; kind < KINDS; kind++) begin
        if (uses[kind] !== 1'b0) begin
          checked[kind]++;
          if (read_before !== 1'b1) begin
            violations++;
            if (violations <= MESSAGES)
              $error("read_use: %m: %s takes read data at clk cycle %0d without a read edge before it",
                     names[kind], cycle);
          end
        end
      end
    end
  end

  // track the reset and the read enable
  always @(posedge clk) begin
    cycle <= cycle + 1;
    read_before <= read_enable;
    if (reset_n === 1'b1) begin
      released <= 1'b1;
    end
  end

  // report the counts
  final begin
    $display("read_use: %m: %0d uses checked (%0d %s, %0d %s, %0d %s, %0d %s), %0d violations",
             checked.sum(), checked[0], names[0], checked[1], names[1], checked[2], names[2],
             checked[3], names[3], violations);
  end

endmodule

module rfc_ref_line_read_use (
  input logic clk,
  input logic reset_n,
  input logic read_enable,
  input logic word_clk
);

  localparam int MESSAGES = 20;

  logic released = 1'b0;
  logic read_before = 1'b0;
  int   cycle = 0;
  int   checked = 0;
  int   violations = 0;

  // track the reset and the read enable
  always @(posedge clk) begin
    cycle <= cycle + 1;
    read_before <= read_enable;
    if (reset_n === 1'b1) begin
      released <= 1'b1;
    end
  end

  // Check every edge of the word's gated clock rather than read_loaded, so
  // that an edit of the gate's enable is seen. The edge comes a delta after
  // clk, before the nonblocking updates above.
  always @(posedge word_clk) begin
    if (released && reset_n === 1'b1) begin
      checked++;
      if (read_before !== 1'b1) begin
        violations++;
        if (violations <= MESSAGES)
          $error("read_use: %m: read_word takes read data at clk cycle %0d without a read edge before it", cycle);
      end
    end
  end

  // report the counts
  final begin
    $display("read_use: %m: %0d uses checked (%0d read word), %0d violations", checked, checked, violations);
  end

endmodule

// bind into every partition's two users of regfile data
bind rfc_lms rfc_lms_read_use u_read_use (.*);
bind rfc_ref_line rfc_ref_line_read_use u_read_use (.*);
