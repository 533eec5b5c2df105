// Top register block

module rfc_top_regs (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             bus_valid,
  input  logic             bus_write,
  input  logic [15:0]      bus_addr,
  input  logic [31:0]      bus_wdata,
  output logic             bus_done,
  output logic [31:0]      bus_rdata,
  output logic             bus_busy,
  output logic [3:0]       dc_shift,
  output logic [3:0][7:0]  gain,
  output logic [3:0][3:0]  step_init,
  output logic [3:0][3:0]  step_final,
  output logic [3:0][15:0] step_period,
  output logic [3:0]       step_start,
  output logic [3:0]       step_stop,
  input  logic [3:0][3:0]  step,
  input  logic [3:0]       step_running,
  output logic             capture_start,
  output logic             capture_read,
  input  logic             capture_running,
  input  logic             capture_done,
  input  logic             capture_read_done,
  input  logic [31:0]      capture_read_data
);

  localparam logic [31:0] IDENTITY = 32'h5246_4354;

  localparam logic [15:0] ADDRESS_ID       = 16'h0000;
  localparam logic [15:0] ADDRESS_DC_SHIFT = 16'h0001;
  localparam logic [15:0] ADDRESS_CAPTURE  = 16'h0002;

  localparam logic [1:0] FIELD_INIT    = 2'd0;
  localparam logic [1:0] FIELD_FINAL   = 2'd1;
  localparam logic [1:0] FIELD_PERIOD  = 2'd2;
  localparam logic [1:0] FIELD_CONTROL = 2'd3;

  logic       write_strobe;
  logic       gain_select;
  logic       step_select;
  logic       capture_data_select;
  logic [1:0] pair;
  logic [1:0] field;

  // Decode the address
  assign write_strobe        = bus_valid && bus_write;
  assign gain_select         = bus_addr[15:2] == 14'h0004;
  assign step_select         = bus_addr[15:4] == 12'h002;
  assign capture_data_select = bus_addr[15:10] == 6'b000100;
  assign pair                = bus_addr[3:2];
  assign field               = bus_addr[1:0];

  // Write the configuration
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dc_shift <= 4'd6;
    end else if (write_strobe && bus_addr == ADDRESS_DC_SHIFT) begin
      dc_shift <= bus_wdata[3:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (!reset_n) begin
        gain[r] <= 8'd16;
      end else if (write_strobe && gain_select && bus_addr[1:0] == 2'(r)) begin
        gain[r] <= bus_wdata[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!reset_n) begin
        step_init[p]   <= 4'd0;
        step_final[p]  <= 4'd0;
        step_period[p] <= 16'd0;
      end else if (write_strobe && step_select && pair == 2'(p)) begin
        case (field)
          FIELD_INIT:   step_init[p]   <= bus_wdata[3:0];
          FIELD_FINAL:  step_final[p]  <= bus_wdata[3:0];
          FIELD_PERIOD: step_period[p] <= bus_wdata[15:0];
          default: ;
        endcase
      end
    end
  end

  // Pass on the commands
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      step_start[p] = write_strobe && step_select && pair == 2'(p) && field == FIELD_CONTROL && bus_wdata[0];
      step_stop[p]  = write_strobe && step_select && pair == 2'(p) && field == FIELD_CONTROL && !bus_wdata[0];
    end
  end

  assign capture_start = write_strobe && bus_addr == ADDRESS_CAPTURE && bus_wdata[0];
  assign capture_read  = bus_valid && !bus_write && capture_data_select;

  // Answer at once, or when the capture buffer returns its word
  assign bus_done = (bus_valid && !capture_read) || capture_read_done;
  assign bus_busy = 1'b0;

  // Select the read data
  always_comb begin
    bus_rdata = 32'd0;
    if (capture_data_select) begin
      bus_rdata = capture_read_data;
    end else if (gain_select) begin
      bus_rdata[7:0] = gain[field];
    end else if (step_select) begin
      case (field)
        FIELD_INIT:   bus_rdata[3:0]  = step_init[pair];
        FIELD_FINAL:  bus_rdata[3:0]  = step_final[pair];
        FIELD_PERIOD: bus_rdata[15:0] = step_period[pair];
        default: begin
          bus_rdata[3:0] = step[pair];
          bus_rdata[8]   = step_running[pair];
        end
      endcase
    end else begin
      case (bus_addr)
        ADDRESS_ID:       bus_rdata = IDENTITY;
        ADDRESS_DC_SHIFT: bus_rdata[3:0] = dc_shift;
        ADDRESS_CAPTURE:  bus_rdata[1:0] = {capture_done, capture_running};
        default: ;
      endcase
    end
  end

endmodule
