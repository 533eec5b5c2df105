// Partition registers

module rfc_pair_regs #(
  parameter int TAPS = 5
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [15:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_done,
  output logic [31:0] bus_rdata,
  output logic        bus_busy,
  input  logic        sweeping,
  input  logic        filled,
  output logic [7:0]  delay,
  output logic        access_start,
  output logic        access_write,
  output logic [4:0]  access_index,
  output logic [22:0] access_data,
  input  logic        access_done,
  input  logic [22:0] access_read_data
);

  localparam logic [31:0] IDENTITY = 32'h5246_4350;

  logic        coefficient;
  logic        register_write;
  logic [31:0] register_data;

  // Decode the access
  assign coefficient    = (bus_addr[15:8] == 8'h01) && (bus_addr[7:0] < 8'(4 * TAPS));
  assign register_write = bus_valid & bus_write & ~sweeping;

  always_comb begin
    case (bus_addr)
      16'h0000: register_data = IDENTITY;
      16'h0001: register_data = {24'd0, delay};
      16'h0002: register_data = {30'd0, filled, ~sweeping};
      16'h0003: register_data = 32'(TAPS);
      default:  register_data = 32'd0;
    endcase
  end

  // Hand coefficient accesses to the update
  assign access_start = bus_valid & coefficient & ~sweeping;
  assign access_write = bus_write;
  assign access_index = bus_addr[4:0];
  assign access_data  = bus_wdata[22:0];

  // Store the round trip, limited to 128
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delay <= 8'd0;
    end else if (register_write && bus_addr == 16'h0001) begin
      if (bus_wdata[7] && bus_wdata[6:0] != 7'd0) begin
        delay <= 8'd128;
      end else begin
        delay <= bus_wdata[7:0];
      end
    end
  end

  // Complete the access, refused while the sweep runs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bus_done <= 1'b0;
      bus_busy <= 1'b0;
    end else begin
      bus_done <= (bus_valid & (sweeping | ~coefficient)) | access_done;
      bus_busy <= bus_valid & sweeping;
    end
  end

  always_ff @(posedge clk) begin
    if (access_done) begin
      bus_rdata <= {{9{access_read_data[22]}}, access_read_data};
    end else if (bus_valid) begin
      bus_rdata <= register_data;
    end
  end

endmodule
