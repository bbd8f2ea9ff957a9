// Unit testbench of the synchronizer and clock gate wrappers.
module tb_cell_wrappers;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic d = 1'b0;
  logic q_low;
  logic q_high;
  logic enable = 1'b0;
  logic scan_en = 1'b0;
  logic gated_clk;

  dbf_sync2 u_sync_low (
    .clk (clk),
    .rst (rst),
    .d   (d),
    .q   (q_low)
  );

  dbf_sync2 #(.RESET_VALUE(1'b1)) u_sync_high (
    .clk (clk),
    .rst (rst),
    .d   (d),
    .q   (q_high)
  );

  dbf_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always #5 clk = ~clk;

  int errors = 0;
  bit break_expected = $test$plusargs("break_expected");  // negative run
  int gated_edges = 0;

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic check(string what, bit condition);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  initial begin
    tick();
    tick();
    check("reset values", q_low === 1'b0 && q_high === 1'b1);
    rst = 1'b0;
    d = 1'b1;
    tick();
    check("one edge after d rises", q_low === 1'b0);
    tick();
    check("two edges after d rises", q_low === 1'b1 && q_high === 1'b1);
    d = 1'b0;
    tick();
    tick();
    check("two edges after d falls", q_low === 1'b0 && q_high === 1'b0);

    // Clock gate: off, on, then forced on by scan_en
    gated_edges = 0;
    repeat (4) tick();
    check("no gated edges while disabled", gated_edges == 0);
    @(negedge clk);
    enable = 1'b1;
    repeat (4) tick();
    check("four gated edges while enabled", gated_edges == 4 + int'(break_expected));
    @(negedge clk);
    enable = 1'b0;
    scan_en = 1'b1;
    gated_edges = 0;
    repeat (4) tick();
    check("four gated edges under scan_en", gated_edges == 4);

    $display("cell wrappers: errors %0d", errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
