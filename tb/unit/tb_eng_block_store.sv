// Unit testbench of the block store: bank data paths and the macro numbering of the BIST flags.
module tb_eng_block_store;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             test_mode = 1'b0;
  logic             scan_en = 1'b0;
  logic [7:0]       rd_en = '0;
  logic [8*6-1:0]   rd_addr = '0;
  logic [8*128-1:0] rd_data;
  logic [7:0]       wr_en = '0;
  logic [8*6-1:0]   wr_addr = '0;
  logic [8*128-1:0] wr_data = '0;
  logic             bist_active = 1'b0;
  logic             bist_valid = 1'b0;
  logic             bist_write = 1'b0;
  logic [5:0]       bist_addr = '0;
  logic             bist_data = 1'b0;
  logic [15:0]      bist_invert = '0;
  logic             bist_clear = 1'b0;
  logic [15:0]      bist_fail;

  eng_block_store dut (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .bist_active (bist_active),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_invert (bist_invert),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail)
  );

  always #5 clk = ~clk;

  int errors = 0;
  bit break_expected = $test$plusargs("break_expected");  // negative run
  logic [127:0] words [8][64];

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  initial begin
    tick();
    rst = 1'b0;

    // Every bank written and read at its own address
    for (int a = 0; a < 64; a++) begin
      for (int b = 0; b < 8; b++) begin
        words[b][(a + 7 * b) % 64] = {$urandom, $urandom, $urandom, $urandom};
        wr_addr[6*b +: 6] = 6'((a + 7 * b) % 64);
        wr_data[128*b +: 128] = words[b][(a + 7 * b) % 64];
      end
      wr_en = 8'hff;
      tick();
    end
    wr_en = '0;
    for (int a = 0; a < 64; a++) begin
      for (int b = 0; b < 8; b++) begin
        rd_addr[6*b +: 6] = 6'((a + 5 * b) % 64);
      end
      rd_en = 8'hff;
      tick();
      rd_en = '0;
      for (int b = 0; b < 8; b++) begin
        if (rd_data[128*b +: 128] !== words[b][(a + 5 * b) % 64]) begin
          $error("bank %0d address %0d: %h, expected %h", b, (a + 5 * b) % 64, rd_data[128*b +: 128], words[b][(a + 5 * b) % 64]);
          errors++;
        end
      end
    end

    // Fail flag of macro m follows bist_invert[m] alone
    bist_active = 1'b1;
    for (int m = 0; m < 16; m++) begin
      bist_clear = 1'b1;
      tick();
      bist_clear = 1'b0;
      bist_valid = 1'b1;
      bist_write = 1'b1;
      bist_addr = 6'(m);
      bist_data = 1'b0;
      tick();
      bist_write = 1'b0;
      bist_invert = 16'(1 << m);
      tick();
      bist_valid = 1'b0;
      bist_invert = '0;
      tick();
      if (bist_fail !== 16'((1 << m) ^ int'(break_expected && m == 0))) begin
        $error("macro %0d: bist_fail %b", m, bist_fail);
        errors++;
      end
    end

    $display("block store: errors %0d", errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
