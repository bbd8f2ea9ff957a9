// Unit testbench of both memory wrappers: functional access, BIST access, collar flags and scan bypass.
module tb_sram_wrappers;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic bist_active = 1'b0;
  logic bist_valid = 1'b0;
  logic bist_write = 1'b0;
  logic [7:0] bist_addr = '0;
  logic bist_data = 1'b0;
  logic bist_invert = 1'b0;
  logic bist_clear = 1'b0;

  // 1R1W wrapper
  logic        ren = 1'b0;
  logic [5:0]  raddr = '0;
  logic [63:0] rdata;
  logic        wen = 1'b0;
  logic [5:0]  waddr = '0;
  logic [63:0] wdata = '0;
  logic        fail_1r1w;

  sram_1r1w_64x64 u_1r1w (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .ren         (ren),
    .raddr       (raddr),
    .rdata       (rdata),
    .wen         (wen),
    .waddr       (waddr),
    .wdata       (wdata),
    .bist_active (bist_active),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr[5:0]),
    .bist_data   (bist_data),
    .bist_invert (bist_invert),
    .bist_clear  (bist_clear),
    .bist_fail   (fail_1r1w)
  );

  // 1RW wrapper
  logic         en = 1'b0;
  logic         we = 1'b0;
  logic [7:0]   addr = '0;
  logic [127:0] wdata_1rw = '0;
  logic [127:0] rdata_1rw;
  logic         fail_1rw;

  sram_1rw_256x128 u_1rw (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .en          (en),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata_1rw),
    .rdata       (rdata_1rw),
    .bist_active (bist_active),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_invert (bist_invert),
    .bist_clear  (bist_clear),
    .bist_fail   (fail_1rw)
  );

  always #5 clk = ~clk;

  int errors = 0;
  bit break_expected = $test$plusargs("break_expected");  // negative run

  task automatic expect_bits(string what, logic [127:0] actual, logic [127:0] expected);
    if (actual !== expected) begin
      $error("%s: %h, expected %h", what, actual, expected);
      errors++;
    end
  endtask

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  // BIST OPERATION ON BOTH WRAPPERS
  task automatic bist_op(bit write, int address, bit data, bit invert);
    bist_valid = 1'b1;
    bist_write = write;
    bist_addr = 8'(address);
    bist_data = data;
    bist_invert = invert;
    tick();
    bist_valid = 1'b0;
  endtask

  logic [63:0]  words_1r1w [64];
  logic [127:0] words_1rw [256];
  logic [63:0]  bypass_word;

  initial begin
    tick();
    tick();
    rst = 1'b0;
    expect_bits("1R1W fail flag after reset", 128'(fail_1r1w), 128'd0);
    expect_bits("1RW fail flag after reset", 128'(fail_1rw), 128'd0);

    // FUNCTIONAL WRITE AND READ
    for (int a = 0; a < 64; a++) begin
      words_1r1w[a] = {$urandom, $urandom};
      wen = 1'b1;
      waddr = 6'(a);
      wdata = words_1r1w[a];
      tick();
    end
    wen = 1'b0;
    for (int a = 0; a < 256; a++) begin
      words_1rw[a] = {$urandom, $urandom, $urandom, $urandom};
      en = 1'b1;
      we = 1'b1;
      addr = 8'(a);
      wdata_1rw = words_1rw[a];
      tick();
    end
    en = 1'b0;
    we = 1'b0;
    for (int a = 0; a < 64; a++) begin
      ren = 1'b1;
      raddr = 6'(63 - a);
      tick();
      ren = 1'b0;
      expect_bits("1R1W functional read", 128'(rdata), 128'(words_1r1w[63 - a]) ^ 128'(break_expected && a == 0));
    end
    for (int a = 0; a < 256; a++) begin
      en = 1'b1;
      addr = 8'(255 - a);
      tick();
      en = 1'b0;
      expect_bits("1RW functional read", rdata_1rw, words_1rw[255 - a]);
    end

    // Read data holds until the next read
    tick();
    tick();
    expect_bits("1R1W read data held", 128'(rdata), 128'(words_1r1w[0]));
    expect_bits("1RW read data held", rdata_1rw, words_1rw[0]);

    // Read and write of one address in one cycle return the old word
    ren = 1'b1;
    raddr = 6'd9;
    wen = 1'b1;
    waddr = 6'd9;
    wdata = ~words_1r1w[9];
    tick();
    ren = 1'b0;
    wen = 1'b0;
    expect_bits("1R1W read beside write, old word", 128'(rdata), 128'(words_1r1w[9]));
    words_1r1w[9] = ~words_1r1w[9];
    ren = 1'b1;
    tick();
    ren = 1'b0;
    expect_bits("1R1W read after write, new word", 128'(rdata), 128'(words_1r1w[9]));

    // BIST WRITE AND READ, FUNCTIONAL PORTS IGNORED
    bist_active = 1'b1;
    wen = 1'b1;
    waddr = 6'd3;
    wdata = '0;
    en = 1'b1;
    we = 1'b1;
    addr = 8'd3;
    wdata_1rw = '0;
    for (int a = 0; a < 256; a++) begin
      bist_op(1'b1, a, 1'b1, 1'b0);
    end
    for (int a = 0; a < 256; a++) begin
      bist_op(1'b0, a, 1'b1, 1'b0);
    end
    tick();
    expect_bits("1R1W fail flag after a clean BIST pass", 128'(fail_1r1w), 128'd0);
    expect_bits("1RW fail flag after a clean BIST pass", 128'(fail_1rw), 128'd0);
    expect_bits("1R1W BIST read data", 128'(rdata), 128'({64{1'b1}}));
    expect_bits("1RW BIST read data", rdata_1rw, {128{1'b1}});

    // Planted mismatch through the inverted expectation. The 1RW collar
    // compares in registered groups and sets its flag a cycle later.
    bist_op(1'b0, 17, 1'b1, 1'b1);
    expect_bits("1R1W fail flag one cycle after the read", 128'(fail_1r1w), 128'd0);
    tick();
    expect_bits("1R1W fail flag after an inverted compare", 128'(fail_1r1w), 128'd1);
    expect_bits("1RW fail flag two cycles after the read", 128'(fail_1rw), 128'd0);
    tick();
    expect_bits("1RW fail flag after an inverted compare", 128'(fail_1rw), 128'd1);
    for (int a = 0; a < 4; a++) begin
      bist_op(1'b0, a, 1'b1, 1'b0);
    end
    tick();
    expect_bits("1R1W fail flag is sticky", 128'(fail_1r1w), 128'd1);
    bist_clear = 1'b1;
    tick();
    bist_clear = 1'b0;
    expect_bits("1R1W fail flag after clear", 128'(fail_1r1w), 128'd0);
    expect_bits("1RW fail flag after clear", 128'(fail_1rw), 128'd0);

    // A write by BIST of zeros read back as ones fails, as a stuck cell would
    bist_op(1'b1, 40, 1'b0, 1'b0);
    bist_op(1'b0, 40, 1'b1, 1'b0);
    tick();
    tick();
    expect_bits("1R1W fail flag on a data mismatch", 128'(fail_1r1w), 128'd1);
    expect_bits("1RW fail flag on a data mismatch", 128'(fail_1rw), 128'd1);
    rst = 1'b1;
    tick();
    rst = 1'b0;
    expect_bits("1R1W fail flag after reset", 128'(fail_1r1w), 128'd0);
    expect_bits("1RW fail flag after reset", 128'(fail_1rw), 128'd0);
    bist_active = 1'b0;
    wen = 1'b0;
    en = 1'b0;
    we = 1'b0;

    // Functional writes were ignored during BIST
    ren = 1'b1;
    raddr = 6'd3;
    en = 1'b1;
    addr = 8'd3;
    tick();
    ren = 1'b0;
    en = 1'b0;
    expect_bits("1R1W word 3 after BIST", 128'(rdata), 128'({64{1'b1}}));
    expect_bits("1RW word 3 after BIST", rdata_1rw, {128{1'b1}});

    // SCAN BYPASS
    // The 1R1W copy is registered, so it takes the write data at the clock
    // edge as the macro's read data would, and the 1RW bypass is a mux. Its
    // clock gate sees test_mode a cycle late, as test_mode is static.
    test_mode = 1'b1;
    tick();
    wdata = {$urandom, $urandom};
    tick();
    expect_bits("1R1W bypass, first word", 128'(rdata), 128'(wdata));
    for (int n = 0; n < 8; n++) begin
      bypass_word = wdata;
      wdata = {$urandom, $urandom};
      wdata_1rw = {$urandom, $urandom, $urandom, $urandom};
      #1;
      expect_bits("1R1W bypass held until the edge", 128'(rdata), 128'(bypass_word));
      expect_bits("1RW bypass", rdata_1rw, wdata_1rw);
      tick();
      expect_bits("1R1W bypass", 128'(rdata), 128'(wdata));
    end

    // The copy keeps its word while test mode is low
    bypass_word = wdata;
    test_mode = 1'b0;
    #1;
    expect_bits("1R1W macro output after test mode", 128'(rdata), 128'({64{1'b1}}));
    tick();
    for (int n = 0; n < 4; n++) begin
      wdata = {$urandom, $urandom};
      tick();
      expect_bits("1R1W read data with the write data moving", 128'(rdata), 128'({64{1'b1}}));
    end
    test_mode = 1'b1;
    #1;
    expect_bits("1R1W copy kept through functional cycles", 128'(rdata), 128'(bypass_word));
    test_mode = 1'b0;

    // Functional write and read after test mode
    wen = 1'b1;
    waddr = 6'd5;
    wdata = {$urandom, $urandom};
    words_1r1w[5] = wdata;
    tick();
    wen = 1'b0;
    ren = 1'b1;
    raddr = 6'd5;
    tick();
    ren = 1'b0;
    expect_bits("1R1W functional read after test mode", 128'(rdata), 128'(words_1r1w[5]));

    $display("memory wrappers: errors %0d", errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
