// Unit testbench of the AHB-Lite register slave and its clk-domain crossing.
`timescale 1ns/1ps
module tb_top_ahb;

  localparam logic [31:0] ID_VALUE = {28'h1DBF010, 4'(dbf_pkg::FILTER_UNITS)};

  logic        hclk = 1'b0;
  logic        clk = 1'b0;
  logic        hresetn = 1'b0;
  logic        rst = 1'b1;
  logic        hsel = 1'b0;
  logic [7:0]  haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        ctrl_enable;
  logic        clk_req;
  logic [1:0]  clk_select;
  logic        clk_ack;
  logic        clk_up;
  logic [31:0] clk_rdata;
  logic        enable_sync;
  logic [3:0]  sts_idle = 4'hF;
  logic [3:0]  sts_mb_done = '0;
  logic        bist_running = 1'b0;
  logic [3:0]  pic_id = '0;
  logic        picture_done = 1'b0;
  int          errors = 0;
  bit          break_expected = $test$plusargs("break_expected");  // negative run

  top_ahb_regs u_ahb (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hburst      (3'b000),
    .hprot       (4'b0011),
    .hwdata      (hwdata),
    .hready      (hreadyout),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .ctrl_enable (ctrl_enable),
    .clk_req     (clk_req),
    .clk_select  (clk_select),
    .clk_ack     (clk_ack),
    .clk_up      (clk_up),
    .clk_rdata   (clk_rdata)
  );

  top_clk_regs u_clk (
    .clk          (clk),
    .rst          (rst),
    .clk_req      (clk_req),
    .clk_select   (clk_select),
    .clk_ack      (clk_ack),
    .clk_up       (clk_up),
    .clk_rdata    (clk_rdata),
    .ctrl_enable  (ctrl_enable),
    .enable_sync  (enable_sync),
    .sts_idle     (sts_idle),
    .sts_mb_done  (sts_mb_done),
    .bist_running (bist_running),
    .pic_id       (pic_id),
    .picture_done (picture_done)
  );

  always #1 hclk = ~hclk;
  always #0.34 clk = ~clk;

  // MASTER
  // One transfer at a time. Inputs change just after the rising edge.
  task automatic transfer(input logic write, input logic [7:0] address, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output logic error,
                          output int waits);
    #0.1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = size;
    @(posedge hclk);
    while (!hreadyout) @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    waits = 0;
    error = 1'b0;
    @(posedge hclk);
    while (!hreadyout) begin
      if (hresp) error = 1'b1;
      waits++;
      @(posedge hclk);
    end
    if (hresp) error = 1'b1;
    rdata = hrdata;
  endtask

  task automatic expect_read(input string what, input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    logic        error;
    int          waits;
    transfer(1'b0, address, 3'b010, '0, value, error, waits);
    if (error || value !== expected) begin
      $display("error: %s: read %h error %b, expected %h", what, value, error, expected);
      errors++;
    end
  endtask

  task automatic expect_write(input string what, input logic [7:0] address, input logic [31:0] wdata);
    logic [31:0] value;
    logic        error;
    int          waits;
    transfer(1'b1, address, 3'b010, wdata, value, error, waits);
    if (error) begin
      $display("error: %s: write ended with ERROR", what);
      errors++;
    end
  endtask

  task automatic expect_error(input string what, input logic write, input logic [7:0] address,
                              input logic [2:0] size);
    logic [31:0] value;
    logic        error;
    int          waits;
    transfer(write, address, size, 32'hFFFF_FFFF, value, error, waits);
    if (!error) begin
      $display("error: %s: OKAY where ERROR was expected", what);
      errors++;
    end
  endtask

  // ERROR RESPONSE SHAPE
  // An ERROR must take exactly two cycles, the first with hreadyout low.
  logic hresp_q = 1'b0;
  logic hreadyout_q = 1'b1;

  always @(posedge hclk) begin
    hresp_q <= hresp;
    hreadyout_q <= hreadyout;
    if (hresp && hreadyout && !(hresp_q && !hreadyout_q)) begin
      $display("error: ERROR completed without its first cycle");
      errors++;
    end
    if (hresp_q && !hreadyout_q && !(hresp && hreadyout)) begin
      $display("error: ERROR first cycle not followed by the second");
      errors++;
    end
  end

  // TESTS
  logic [31:0] value;
  logic        error;
  int          waits;

  initial begin
    repeat (4) @(posedge hclk);
    rst = 1'b0;

    // First cycle after hresetn release: a write in the address phase
    // right after the edge that samples hresetn high.
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    @(posedge hclk);
    #0.1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = 8'h14;
    hsize = 3'b010;
    @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'hA5A5_0001;
    @(posedge hclk);
    if (!hreadyout || hresp) begin
      $display("error: first write after release not completed with OKAY");
      errors++;
    end
    expect_read("SCRATCH after first write", 8'h14, 32'hA5A5_0001 ^ 32'(break_expected));

    // hclk registers
    expect_read("ID", 8'h00, ID_VALUE);
    expect_read("CTRL reset", 8'h04, 32'h0);
    expect_write("CTRL", 8'h04, 32'hFFFF_FFFF);
    expect_read("CTRL", 8'h04, 32'h1);
    expect_write("SCRATCH", 8'h14, 32'h1234_5678);
    expect_read("SCRATCH", 8'h14, 32'h1234_5678);
    expect_write("ID is read only", 8'h00, 32'h0);
    expect_read("ID after write", 8'h00, ID_VALUE);

    // Unmapped offsets read 0 with OKAY and ignore writes
    expect_write("unmapped", 8'h40, 32'hDEAD_BEEF);
    expect_read("unmapped", 8'h40, 32'h0);
    expect_read("unmapped top", 8'hFC, 32'h0);

    // CTRL.enable reaches clk
    repeat (4) @(posedge clk);
    if (enable_sync !== 1'b1) begin
      $display("error: enable_sync %b after CTRL.enable", enable_sync);
      errors++;
    end

    // hsize other than word
    expect_error("byte write to SCRATCH", 1'b1, 8'h14, 3'b000);
    expect_read("SCRATCH unchanged by ERROR", 8'h14, 32'h1234_5678);
    expect_error("halfword read of ID", 1'b0, 8'h00, 3'b001);
    expect_error("doubleword write of CTRL", 1'b1, 8'h04, 3'b011);
    expect_read("CTRL unchanged by ERROR", 8'h04, 32'h1);

    // clk registers
    pic_id = 4'd5;
    bist_running = 1'b1;
    sts_idle = 4'b1010;
    repeat (4) @(posedge clk);
    transfer(1'b0, 8'h08, 3'b010, '0, value, error, waits);
    if (error || value !== 32'h0000_051A) begin
      $display("error: STATUS read %h error %b", value, error);
      errors++;
    end
    $display("STATUS read with %0d wait states", waits);
    sts_idle = 4'hF;
    bist_running = 1'b0;
    pic_id = 4'd0;

    for (int i = 0; i < 3; i++) begin
      @(posedge clk);
      picture_done <= 1'b1;
      sts_mb_done <= 4'b1011;
    end
    @(posedge clk);
    picture_done <= 1'b0;
    sts_mb_done <= 4'b0000;
    expect_read("PICTURES", 8'h0C, 32'd3);
    expect_read("MBS", 8'h10, 32'd9);
    expect_write("write to STATUS ignored", 8'h08, 32'hFFFF_FFFF);
    expect_read("STATUS after write", 8'h08, 32'h0000_000F);

    // clk register while clk is in reset
    rst = 1'b1;
    repeat (8) @(posedge hclk);
    expect_error("STATUS during clk reset", 1'b0, 8'h08, 3'b010);
    expect_error("write to MBS during clk reset", 1'b1, 8'h10, 3'b010);
    expect_read("SCRATCH during clk reset", 8'h14, 32'h1234_5678);
    rst = 1'b0;
    repeat (8) @(posedge hclk);
    expect_read("MBS after clk reset", 8'h10, 32'd0);

    // clk domain enters reset during the access, with a one-cycle reset pulse
    fork
      transfer(1'b0, 8'h0C, 3'b010, '0, value, error, waits);
      begin
        wait (clk_req === 1'b1);
        @(posedge clk);
        rst = 1'b1;
        @(posedge clk);
        #0.1;
        rst = 1'b0;
      end
    join
    if (!error) begin
      $display("error: access caught by a clk reset ended with OKAY");
      errors++;
    end
    expect_read("PICTURES after short clk reset", 8'h0C, 32'd0);

    // Back-to-back pipelined write then read of SCRATCH
    #0.1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = 8'h14;
    @(posedge hclk);
    #0.1;
    hwdata = 32'h0BAD_F00D;
    hwrite = 1'b0;
    @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    @(posedge hclk);
    if (hrdata !== 32'h0BAD_F00D || hresp) begin
      $display("error: pipelined read after write gave %h", hrdata);
      errors++;
    end

    // hresetn in mid-traffic resets CTRL and SCRATCH, and clk is unaffected
    fork
      transfer(1'b0, 8'h10, 3'b010, '0, value, error, waits);
      begin
        wait (clk_req === 1'b1);
        #0.3;
        hresetn = 1'b0;
      end
    join_any
    repeat (3) @(posedge hclk);
    disable fork;
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    if (!hreadyout || hresp) begin
      $display("error: slave not idle in hresetn");
      errors++;
    end
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    @(posedge hclk);
    expect_read("STATUS in the first cycle after hresetn", 8'h08, 32'h0000_000F);
    expect_read("CTRL after hresetn", 8'h04, 32'h0);
    expect_read("SCRATCH after hresetn", 8'h14, 32'h0);
    expect_read("MBS after hresetn", 8'h10, 32'd0);
    repeat (4) @(posedge clk);
    if (enable_sync !== 1'b0) begin
      $display("error: enable_sync %b after hresetn", enable_sync);
      errors++;
    end

    $display("tb_top_ahb errors %0d", errors);
    if (errors != 0) begin
      $error("tb_top_ahb FAILED");
    end else begin
      $display("tb_top_ahb PASSED");
    end
    $finish;
  end

  initial begin
    #20000;
    $error("tb_top_ahb timed out");
    $finish;
  end

endmodule
