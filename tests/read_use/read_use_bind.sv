// Read-use assertions

module rfc_lms_read_use (
  input logic       clk,
  input logic       reset_n,
  input logic       scan_en,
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

  localparam int MESSAGES = 20;

  logic       released = 1'b0;
  logic       scanned = 1'b0;
  logic       read_before = 1'b0;
  int         cycle = 0;
  int         checked_update = 0;
  int         checked_returned = 0;
  int         checked_merged = 0;
  int         checked_fetched = 0;
  int         violations = 0;
  logic       judged;
  logic       from_memory;
  logic [3:0] uses;

  // Count a use only when fetched comes from the regfile. A bypassed write
  // needs no read edge.
  assign from_memory = !(write_enable_q && write_address_q == read_address_q) &&
                       !(previous_enable_q && previous_address_q == read_address_q);
  assign judged      = released && reset_n === 1'b1 && scan_en === 1'b0 && from_memory !== 1'b0;

  // decode the uses of fetched, as the registers load it
  assign uses[0] = !sweeping && update_q;
  assign uses[1] = access_fetched && !rider;
  assign uses[2] = !sweeping && !update_q && access_fetched && access_write;
  assign uses[3] = uses[2] && current_hit;

  // Check each use against the read enable of the edge before. An unknown use
  // counts as a use, so that it cannot pass unseen. Only the first MESSAGES
  // violations are reported, to keep the logs small, and all are counted.
  always @(posedge clk) begin
    if (judged && uses[0] !== 1'b0) begin
      checked_update++;
      assert (read_before === 1'b1)
        else begin
          violations++;
          if (violations <= MESSAGES)
            $error("read_use: %m: current on update takes read data at clk cycle %0d without a read edge before it", cycle);
        end
    end
    if (judged && uses[1] !== 1'b0) begin
      checked_returned++;
      assert (read_before === 1'b1)
        else begin
          violations++;
          if (violations <= MESSAGES)
            $error("read_use: %m: returned coefficient takes read data at clk cycle %0d without a read edge before it", cycle);
        end
    end
    if (judged && uses[2] !== 1'b0) begin
      checked_merged++;
      assert (read_before === 1'b1)
        else begin
          violations++;
          if (violations <= MESSAGES)
            $error("read_use: %m: merged word takes read data at clk cycle %0d without a read edge before it", cycle);
        end
    end
    if (judged && uses[3] !== 1'b0) begin
      checked_fetched++;
      assert (read_before === 1'b1)
        else begin
          violations++;
          if (violations <= MESSAGES)
            $error("read_use: %m: current in fetched slot takes read data at clk cycle %0d without a read edge before it", cycle);
        end
    end
  end

  // Track the reset and the read enable. A scan shift leaves every value
  // undefined until a reset acts, so the check rests from the shift to the
  // next release.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    read_before <= read_enable;
    if (scan_en !== 1'b0) begin
      released <= 1'b0;
      scanned  <= 1'b1;
    end else if (reset_n !== 1'b1) begin
      scanned <= 1'b0;
    end else if (!scanned) begin
      released <= 1'b1;
    end
  end

  // report the counts
  final begin
    $info("read_use: %m: %0d uses checked (%0d current on update, %0d returned coefficient, %0d merged word, %0d current in fetched slot), %0d violations",
          checked_update + checked_returned + checked_merged + checked_fetched, checked_update, checked_returned,
          checked_merged, checked_fetched, violations);
  end

endmodule

module rfc_ref_line_read_use (
  input logic clk,
  input logic reset_n,
  input logic scan_en,
  input logic read_enable,
  input logic word_clk
);

  localparam int MESSAGES = 20;

  logic released = 1'b0;
  logic scanned = 1'b0;
  logic read_before = 1'b0;
  int   cycle = 0;
  int   checked = 0;
  int   violations = 0;

  // Track the reset and the read enable. A scan shift leaves every value
  // undefined until a reset acts, so the check rests from the shift to the
  // next release.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    read_before <= read_enable;
    if (scan_en !== 1'b0) begin
      released <= 1'b0;
      scanned  <= 1'b1;
    end else if (reset_n !== 1'b1) begin
      scanned <= 1'b0;
    end else if (!scanned) begin
      released <= 1'b1;
    end
  end

  // Check every edge of the word's gated clock rather than read_loaded, so
  // that an edit of the gate's enable is seen. The edge comes a delta after
  // clk, before the nonblocking updates above.
  always @(posedge word_clk) begin
    if (released && reset_n === 1'b1 && scan_en === 1'b0) begin
      checked++;
      assert (read_before === 1'b1)
        else begin
          violations++;
          if (violations <= MESSAGES)
            $error("read_use: %m: read_word takes read data at clk cycle %0d without a read edge before it", cycle);
        end
    end
  end

  // report the counts
  final begin
    $info("read_use: %m: %0d uses checked (%0d read word), %0d violations", checked, checked, violations);
  end

endmodule

// bind into every partition's two users of regfile data
bind rfc_lms rfc_lms_read_use u_read_use (.*);
bind rfc_ref_line rfc_ref_line_read_use u_read_use (.*);
