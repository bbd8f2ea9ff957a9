localparam real CLK_PERIOD_NS = 0.6803;
localparam real HCLK_SKEW = 0.1;
localparam int RESET_CYCLES = 40;

localparam logic [3:0] IR_IDCODE = 4'h1;
localparam logic [3:0] IR_BIST_CTRL = 4'h8;
localparam logic [3:0] IR_BIST_STATUS = 4'h9;
localparam logic [31:0] IDCODE_VALUE = 32'h1DBF0001;

// A single slave, so the bus ready is its own.
assign hready = hreadyout;

// CLOCKS AND RESETS
// Every reset starts asserted. A run that outlives its limit fails.
task automatic start_clocks(input real limit_ns, input string word);
  quiet_inputs();
  clk = 1'b0;
  hclk = 1'b0;
  tck = 1'b0;
  rst_n = 1'b0;
  hresetn = 1'b0;
  trst_n = 1'b0;
  fork
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
    forever #1.0 hclk = ~hclk;
    forever #10.0 tck = ~tck;
    begin
      #(limit_ns);
      $display("%s FAIL: still running after %0.0f ns", word, limit_ns);
      $finish;
    end
  join_none
endtask

// AHB-LITE MASTER
task automatic hclk_drive_point();
  @(posedge hclk);
  #(HCLK_SKEW);
endtask

task automatic ahb_transfer(input bit write, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
  hclk_drive_point();
  hsel = 1'b1;
  htrans = 2'b10;
  hwrite = write;
  haddr = addr;
  hclk_drive_point();
  hsel = 1'b0;
  htrans = 2'b00;
  hwrite = 1'b0;
  hwdata = write ? wdata : 32'h0;
  for (int n = 0; n < 100; n++) begin
    @(posedge hclk);
    if (hreadyout !== 1'b0) break;
  end
  rdata = hrdata;
endtask

// TAP DRIVER
// TMS and TDI change on the falling edge of tck, and TDO is read on the
// rising edge.
bit tdo_enabled;                           // Shift-IR or Shift-DR, as driven

task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
  @(negedge tck);
  tms = tms_value;
  tdi = tdi_value;
  @(posedge tck);
  tdo_value = tdo;
endtask

task automatic tap_reset();
  logic unused;
  for (int n = 0; n < 6; n++) tap_step(1, 0, unused);
  tap_step(0, 0, unused);
endtask

// From Run-Test/Idle, shift length bits through IR or DR and return to
// Run-Test/Idle. The bits that TDO gave, X included, come back.
task automatic tap_shift(input bit ir, input int length, input logic [127:0] data_in, output logic [127:0] data_out);
  logic unused;
  logic bit_out;
  tap_step(1, 0, unused);
  if (ir) tap_step(1, 0, unused);
  tap_step(0, 0, unused);
  tap_step(0, 0, unused);
  data_out = '0;
  tdo_enabled = 1;
  for (int n = 0; n < length; n++) begin
    tap_step(n == length - 1, data_in[n], bit_out);
    data_out[n] = bit_out;
  end
  tdo_enabled = 0;
  tap_step(1, 0, unused);
  tap_step(0, 0, unused);
endtask

task automatic tap_ir(input logic [3:0] code, output bit good);
  logic [127:0] captured;
  tap_shift(1, 4, {124'b0, code}, captured);
  good = captured[3:0] === 4'b0001;
  if (!good) $display("Capture-IR gave %b, expected 0001", captured[3:0]);
endtask
