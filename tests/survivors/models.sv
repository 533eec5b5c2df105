// Cell and regfile models for the survivor proofs

// Clock gate, from the Liberty statetable and the GCLK function
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  // Pass the enable while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// Coefficient regfile, one read and one write port
module fakeregfile_32x46 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [4:0]  raddr_in,
  output logic [45:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in
);

  logic [31:0][45:0] words;

  // Left undriven, so that a read edge without its enable may give any
  // value in the proof, where the sources' model gives x
  logic [45:0] unknown;

  // Write the masked bits
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      words[waddr_in] <= (words[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read the old word when the same edge writes it
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= words[raddr_in];
    end else begin
      rdata_out <= unknown;
    end
  end

endmodule

// Delay regfile, of which the ratio proofs use no data
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  // Left undriven, so that the read data is free in the proof
  logic [63:0] unknown;

  assign rdata_out = unknown;

endmodule
