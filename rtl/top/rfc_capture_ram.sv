// Capture buffer memories

module rfc_capture_ram (
  input  logic            clk,
  input  logic [1:0]      enable,
  input  logic            write,
  input  logic [7:0]      address,
  input  logic [63:0]     write_data,
  output logic [1:0][63:0] read_data
);

  logic [1:0][63:0] macro_data;

  fakeram_256x64 u_ram0 (
    .clk     (clk),
    .ce_in   (enable[0]),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data[0])
  );

  fakeram_256x64 u_ram1 (
    .clk     (clk),
    .ce_in   (enable[1]),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data[1])
  );

  // The macros have typical timing only, so their outputs reach a flop
  // before any logic.
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
