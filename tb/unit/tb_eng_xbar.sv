// Unit testbench of the read and write crossbars around a pass-through filter.
module tb_eng_xbar;

  localparam int FILTER_UNITS = 4;
  localparam int ROUNDS = 2000;

  logic                        clk = 1'b0;
  logic [8*128-1:0]            bank_data;
  logic [FILTER_UNITS*3-1:0]   p_bank;
  logic [FILTER_UNITS*3-1:0]   q_bank;
  logic [FILTER_UNITS-1:0]     horizontal;
  logic [FILTER_UNITS*128-1:0] unit_p;
  logic [FILTER_UNITS*128-1:0] unit_q;
  logic [FILTER_UNITS-1:0]     valid;
  logic [FILTER_UNITS*6-1:0]   p_addr;
  logic [FILTER_UNITS*6-1:0]   q_addr;
  logic [7:0]                  bank_wen;
  logic [8*6-1:0]              bank_waddr;
  logic [8*128-1:0]            bank_wdata;

  eng_read_xbar #(.FILTER_UNITS(FILTER_UNITS)) u_read (
    .clk        (clk),
    .bank_data  (bank_data),
    .p_bank     (p_bank),
    .q_bank     (q_bank),
    .horizontal (horizontal),
    .unit_p     (unit_p),
    .unit_q     (unit_q)
  );

  eng_write_xbar #(.FILTER_UNITS(FILTER_UNITS)) u_write (
    .valid      (valid),
    .p_bank     (p_bank),
    .q_bank     (q_bank),
    .p_addr     (p_addr),
    .q_addr     (q_addr),
    .horizontal (horizontal),
    .unit_p     (unit_p),
    .unit_q     (unit_q),
    .bank_wen   (bank_wen),
    .bank_waddr (bank_waddr),
    .bank_wdata (bank_wdata)
  );

  always #5 clk = ~clk;

  int errors = 0;
  bit break_expected = $test$plusargs("break_expected");  // negative run

  function automatic logic [7:0] sample(logic [127:0] block, int column, int row);
    return block[8*(4*row+column) +: 8];
  endfunction

  // Operand layout, written from the edge geometry
  task automatic check_operands(int u, logic [8*128-1:0] data);
    logic [127:0] p_block;
    logic [127:0] q_block;
    logic [7:0]   expected_p;
    logic [7:0]   expected_q;
    p_block = data[128*p_bank[3*u +: 3] +: 128];
    q_block = data[128*q_bank[3*u +: 3] +: 128];
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 4; i++) begin
        if (horizontal[u]) begin
          expected_p = sample(p_block, l, 3 - i);
          expected_q = sample(q_block, l, i);
        end else begin
          expected_p = sample(p_block, 3 - i, l);
          expected_q = sample(q_block, i, l);
        end
        if (unit_p[128*u + 8*(4*l+i) +: 8] !== expected_p || unit_q[128*u + 8*(4*l+i) +: 8] !== expected_q) begin
          $error("unit %0d line %0d sample %0d: p %h q %h, expected %h %h", u, l, i,
                 unit_p[128*u + 8*(4*l+i) +: 8], unit_q[128*u + 8*(4*l+i) +: 8], expected_p, expected_q);
          errors++;
        end
      end
    end
  endtask

  initial begin
    int banks [8];
    logic [7:0] expected_wen;
    bit conflict;
    logic [8*128-1:0] original;
    conflict = $test$plusargs("conflict");
    valid = '0;
    for (int round = 0; round < ROUNDS; round++) begin
      // Eight distinct banks for four units
      for (int b = 0; b < 8; b++) banks[b] = b;
      banks.shuffle();
      for (int w = 0; w < 32; w++) bank_data[32*w +: 32] = $urandom;
      original = bank_data;
      for (int u = 0; u < FILTER_UNITS; u++) begin
        p_bank[3*u +: 3] = 3'(banks[2*u]);
        q_bank[3*u +: 3] = 3'(banks[2*u+1]);
        p_addr[6*u +: 6] = 6'($urandom);
        q_addr[6*u +: 6] = 6'($urandom);
      end
      horizontal = FILTER_UNITS'($urandom);
      @(posedge clk);
      #1;
      bank_data = 'x;
      for (int u = 0; u < FILTER_UNITS; u++) begin
        check_operands(u, original);
      end
    end
    $display("read crossbar: %0d rounds checked, errors %0d", ROUNDS, errors);

    // Read then write through a pass-through filter
    for (int round = 0; round < ROUNDS; round++) begin
      for (int b = 0; b < 8; b++) banks[b] = b;
      banks.shuffle();
      for (int w = 0; w < 32; w++) bank_data[32*w +: 32] = $urandom;
      original = bank_data;
      for (int u = 0; u < FILTER_UNITS; u++) begin
        p_bank[3*u +: 3] = 3'(banks[2*u]);
        q_bank[3*u +: 3] = 3'(banks[2*u+1]);
        p_addr[6*u +: 6] = 6'($urandom);
        q_addr[6*u +: 6] = 6'($urandom);
      end
      horizontal = FILTER_UNITS'($urandom);
      valid = '0;
      @(posedge clk);
      #1;
      valid = FILTER_UNITS'($urandom);
      #1;
      expected_wen = '0;
      for (int u = 0; u < FILTER_UNITS; u++) begin
        if (valid[u]) begin
          expected_wen[p_bank[3*u +: 3]] = 1'b1;
          expected_wen[q_bank[3*u +: 3]] = 1'b1;
          if (bank_waddr[6*p_bank[3*u +: 3] +: 6] !== p_addr[6*u +: 6] || bank_waddr[6*q_bank[3*u +: 3] +: 6] !== q_addr[6*u +: 6]) begin
            $error("unit %0d: write address wrong", u);
            errors++;
          end
        end
      end
      if (bank_wen !== (expected_wen ^ 8'(break_expected && round == 0))) begin
        $error("bank_wen %b, expected %b", bank_wen, expected_wen);
        errors++;
      end
      for (int b = 0; b < 8; b++) begin
        if (expected_wen[b] && bank_wdata[128*b +: 128] !== original[128*b +: 128]) begin
          $error("bank %0d: written block %h, read block %h", b, bank_wdata[128*b +: 128], original[128*b +: 128]);
          errors++;
        end
      end
    end
    $display("read and write crossbars: %0d rounds checked, errors %0d", ROUNDS, errors);

    // Deliberate bank conflict, run only to see the assertion fire
    if (conflict) begin
      p_bank[2:0] = 3'd5;
      q_bank[5:3] = 3'd5;
      valid = 4'b0011;
      #1;
    end

    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
