// Unit testbench of the above-row arbiter in its store, with the queues, pair stages and macro models.
`timescale 1ns/1ps
module tb_top_arbiter;

  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic               clear = 1'b0;
  logic [3:0]         wr_valid = '0;
  logic [3:0]         wr_ready;
  logic [3:0][8:0]    wr_row = '0;
  logic [3:0][8:0]    wr_col = '0;
  logic [3:0][2:0]    wr_block = '0;
  logic [3:0][127:0]  wr_data = '0;
  logic [3:0]         rd_valid = '0;
  logic [3:0]         rd_ready;
  logic [3:0][8:0]    rd_row = '0;
  logic [3:0][8:0]    rd_col = '0;
  logic [3:0][3:0]    rd_tag = '0;
  logic [3:0]         rsp_valid;
  logic [3:0]         rsp_ready = '0;
  logic [3:0][3:0]    rsp_tag;
  logic [3:0][2:0]    rsp_block;
  logic [3:0][127:0]  rsp_data;
  logic [15:0]        bist_fail;
  logic               idle;
  int                 errors = 0;
  bit                 break_expected = $test$plusargs("break_expected");  // negative run
  int                 cycle = 0;

  top_above_store dut (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (1'b0),
    .clear       (clear),
    .wr_valid    (wr_valid),
    .wr_ready    (wr_ready),
    .wr_row      (wr_row),
    .wr_col      (wr_col),
    .wr_block    (wr_block),
    .wr_data     (wr_data),
    .rd_valid    (rd_valid),
    .rd_ready    (rd_ready),
    .rd_row      (rd_row),
    .rd_col      (rd_col),
    .rd_tag      (rd_tag),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready),
    .rsp_tag     (rsp_tag),
    .rsp_block   (rsp_block),
    .rsp_data    (rsp_data),
    .bist_active (1'b0),
    .bist_valid  (1'b0),
    .bist_write  (1'b0),
    .bist_addr   (8'd0),
    .bist_data   (1'b0),
    .bist_invert (16'd0),
    .bist_clear  (1'b0),
    .bist_fail   (bist_fail),
    .idle        (idle)
  );

  // Grants are taken at the arbiter's side of the store-end queues.
  logic [3:0] write_grant;
  logic [3:0] read_grant;

  assign write_grant = dut.head_wr_valid & dut.head_wr_ready;
  assign read_grant = dut.head_rd_valid & dut.head_rd_ready;

  always #0.34 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic logic [127:0] block_data(input int row, input int col, input int block);
    return {4{8'(row), 8'(col), 8'(block), 8'hA5}};
  endfunction

  // ENGINE MODELS
  // Each engine has a queue of write beats and of read requests, each with
  // the first cycle at which it may be presented.
  typedef struct {
    int row;
    int col;
    int block;
    int not_before;
  } write_beat_t;

  typedef struct {
    int row;
    int col;
    int tag;
    int not_before;
    bit check_data;
  } read_request_t;

  write_beat_t   write_queue [4][$];
  write_beat_t   write_queued [4][$];        // accepted by the store, not yet granted
  read_request_t read_queue [4][$];
  read_request_t read_queued [4][$];
  read_request_t read_pending [4][$];
  int            response_block [4];
  int            written_cycle [int];       // key row * 1024 + col, cycle of block 7
  int            granted_cycle [int];
  int            write_grants [4];
  int            responses [4];
  int            random_ready = 1;
  bit [1:0]      held_before = 2'b00;
  int            idle_checks = 0;

  function automatic int key(input int row, input int col);
    return row * 1024 + col;
  endfunction

  task automatic write_column(input int engine, input int row, input int col, input int not_before);
    for (int k = 0; k < 8; k++) begin
      write_queue[engine].push_back('{row, col, k, not_before});
    end
  endtask

  task automatic read_column(input int engine, input int row, input int col, input int tag, input int not_before);
    read_queue[engine].push_back('{row, col, tag, not_before, 1'b1});
  endtask

  always @(posedge clk) begin
    // IDLE FLAG
    // idle passes two registers, so it speaks for the cycle two before this
    // one, when the store must have held no request, write or response.
    if (!rst && idle) begin
      idle_checks++;
      if (held_before[1]) begin
        $display("error: cycle %0d: idle while the store held traffic two cycles before", cycle);
        errors++;
      end
    end
    held_before[1] = held_before[0];
    held_before[0] = (wr_valid != 4'd0) || (rd_valid != 4'd0);
    for (int e = 0; e < 4; e++) begin
      if (write_queued[e].size() != 0 || read_queued[e].size() != 0 || read_pending[e].size() != 0) begin
        held_before[0] = 1'b1;
      end
    end

    for (int e = 0; e < 4; e++) begin
      if (write_grant[e]) begin
        write_grants[e]++;
        if (write_queued[e][0].block == 7) begin
          written_cycle[key(write_queued[e][0].row, write_queued[e][0].col)] = cycle;
        end
        void'(write_queued[e].pop_front());
      end
      if (wr_valid[e] && wr_ready[e]) begin
        write_queued[e].push_back(write_queue[e][0]);
        void'(write_queue[e].pop_front());
      end
      if (read_grant[e]) begin
        granted_cycle[key(read_queued[e][0].row, read_queued[e][0].col)] = cycle;
        read_pending[e].push_back(read_queued[e][0]);
        void'(read_queued[e].pop_front());
      end
      if (rd_valid[e] && rd_ready[e]) begin
        read_queued[e].push_back(read_queue[e][0]);
        void'(read_queue[e].pop_front());
      end
      if (rsp_valid[e] && rsp_ready[e]) begin
        if (read_pending[e].size() == 0) begin
          $display("error: engine %0d response with no request", e);
          errors++;
        end else begin
          read_request_t request;
          request = read_pending[e][0];
          if (rsp_tag[e] != 4'(request.tag + int'(break_expected && responses[e] == 0)) || rsp_block[e] != 3'(response_block[e])
              || (request.check_data && rsp_data[e] != block_data(request.row - 1, request.col, response_block[e]))) begin
            $display("error: engine %0d row %0d col %0d: tag %0d block %0d data %h, expected tag %0d block %0d",
                     e, request.row, request.col, rsp_tag[e], rsp_block[e], rsp_data[e], request.tag,
                     response_block[e]);
            errors++;
          end
          responses[e]++;
          response_block[e] = (response_block[e] + 1) % 8;
          if (response_block[e] == 0) begin
            void'(read_pending[e].pop_front());
          end
        end
      end
    end

    for (int e = 0; e < 4; e++) begin
      if (write_queue[e].size() != 0 && write_queue[e][0].not_before <= cycle + 1) begin
        wr_valid[e] <= 1'b1;
        wr_row[e] <= 9'(write_queue[e][0].row);
        wr_col[e] <= 9'(write_queue[e][0].col);
        wr_block[e] <= 3'(write_queue[e][0].block);
        wr_data[e] <= block_data(write_queue[e][0].row, write_queue[e][0].col, write_queue[e][0].block);
      end else begin
        wr_valid[e] <= 1'b0;
      end
      if (read_queue[e].size() != 0 && read_queue[e][0].not_before <= cycle + 1) begin
        rd_valid[e] <= 1'b1;
        rd_row[e] <= 9'(read_queue[e][0].row);
        rd_col[e] <= 9'(read_queue[e][0].col);
        rd_tag[e] <= 4'(read_queue[e][0].tag);
      end else begin
        rd_valid[e] <= 1'b0;
      end
      rsp_ready[e] <= random_ready ? 1'($urandom_range(0, 3) != 0) : 1'b1;
    end
  end

  // WRITES FIRST
  // A write head that targets a macro must be that macro's access when the
  // grant reaches it, two cycles later.
  localparam int MACRO_DELAY = 2;

  logic [MACRO_DELAY-1:0][15:0] write_expected = '0;

  always @(posedge clk) begin
    for (int n = 0; n < 16; n++) begin
      if (!rst && write_expected[MACRO_DELAY-1][n] && !(dut.mem_en[n] && dut.mem_we[n])) begin
        $display("error: cycle %0d macro %0d: a write was waiting and the macro did not write", cycle, n);
        errors++;
      end
    end
    for (int k = MACRO_DELAY - 1; k > 0; k--) begin
      write_expected[k] = write_expected[k-1];
    end
    write_expected[0] = '0;
    for (int e = 0; e < 4; e++) begin
      if (dut.head_wr_valid[e]) begin
        write_expected[0] |= dut.head_wr_macro[e];
      end
    end
  end

  task automatic wait_drained(input int limit);
    int start;
    start = cycle;
    while ((write_queue[0].size() + write_queue[1].size() + write_queue[2].size() + write_queue[3].size()
            + write_queued[0].size() + write_queued[1].size() + write_queued[2].size() + write_queued[3].size()
            + read_queue[0].size() + read_queue[1].size() + read_queue[2].size() + read_queue[3].size()
            + read_queued[0].size() + read_queued[1].size() + read_queued[2].size() + read_queued[3].size()
            + read_pending[0].size() + read_pending[1].size() + read_pending[2].size() + read_pending[3].size()) != 0
           || !idle) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        $display("error: traffic did not drain within %0d cycles", limit);
        errors++;
        return;
      end
    end
  endtask

  task automatic expect_after(input string what, input int read_row, input int col, input int write_row, input int write_col);
    if (!granted_cycle.exists(key(read_row, col)) || !written_cycle.exists(key(write_row, write_col))) begin
      $display("error: %s: no grant or no write recorded", what);
      errors++;
    end else if (granted_cycle[key(read_row, col)] <= written_cycle[key(write_row, write_col)]) begin
      $display("error: %s: read granted at %0d, write of block 7 at %0d", what,
               granted_cycle[key(read_row, col)], written_cycle[key(write_row, write_col)]);
      errors++;
    end
  endtask

  // TESTS
  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    // Wavefront: row 1 asks for columns 0 to 3 at once and row 0 writes them slowly
    for (int c = 0; c < 4; c++) begin
      read_column(1, 1, c, c, cycle + 2);
      write_column(0, 0, c, cycle + 40 + 30 * c);
    end
    write_column(0, 0, 4, cycle + 300);
    wait_drained(2000);
    for (int c = 0; c < 4; c++) begin
      expect_after($sformatf("row 1 col %0d", c), 1, c, 0, c);
      if (granted_cycle[key(1, c)] > written_cycle[key(0, c)] + 6) begin
        $display("error: row 1 col %0d granted %0d cycles after its write", c,
                 granted_cycle[key(1, c)] - written_cycle[key(0, c)]);
        errors++;
      end
    end

    // Row 1 writes, then rows 2 and 3 follow on engines 2 and 3, reading in parallel
    for (int c = 0; c < 4; c++) begin
      write_column(1, 1, c, cycle + 5 * c);
      read_column(2, 2, c, 8 + c, cycle);
      read_column(3, 3, c, c, cycle);
      write_column(2, 2, c, cycle + 200 + 5 * c);
    end
    wait_drained(2000);
    for (int c = 0; c < 4; c++) begin
      expect_after($sformatf("row 2 col %0d", c), 2, c, 1, c);
      expect_after($sformatf("row 3 col %0d", c), 3, c, 2, c);
    end

    // A slot that holds an older row: row 17 reads slot 0, which holds row 0
    read_column(1, 17, 0, 5, cycle);
    write_column(0, 16, 0, cycle + 100);
    wait_drained(2000);
    expect_after("row 17 col 0 behind a slot of row 0", 17, 0, 16, 0);

    // A slot that holds a later row: row 1 is granted at once, since slot 0 holds row 16.
    // Row 2 has overwritten column 3, so only the grant is checked.
    granted_cycle.delete(key(1, 3));
    read_queue[1].push_back('{1, 3, 6, cycle, 1'b0});
    write_column(2, 2, 3, cycle + 500);
    begin
      int issued;
      issued = cycle;
      wait_drained(2000);
      if (granted_cycle[key(1, 3)] > issued + 6) begin
        $display("error: read behind a slot of a later row waited %0d cycles", granted_cycle[key(1, 3)] - issued);
        errors++;
      end
    end

    // Clear at picture end: row 1 waits again for row 0 of the new picture
    @(posedge clk);
    clear <= 1'b1;
    @(posedge clk);
    clear <= 1'b0;
    granted_cycle.delete(key(1, 0));
    read_column(1, 1, 0, 1, cycle);
    write_column(0, 0, 0, cycle + 80);
    wait_drained(2000);
    expect_after("row 1 col 0 after clear", 1, 0, 0, 0);

    // Round robin: engines 0 and 2 write macro 0 in every cycle
    random_ready = 0;
    write_grants[0] = 0;
    write_grants[2] = 0;
    for (int i = 0; i < 40; i++) begin
      write_queue[0].push_back('{40, 2 * i + 64, 0, cycle});
      write_queue[2].push_back('{42, 2 * i + 64, 0, cycle});
    end
    repeat (42) @(posedge clk);
    if (write_grants[0] < 20 || write_grants[2] < 20 || write_grants[0] + write_grants[2] < 40) begin
      $display("error: round robin gave %0d and %0d grants in 42 cycles", write_grants[0], write_grants[2]);
      errors++;
    end
    wait_drained(2000);

    // Writes first: engine 1 reads column 0 of row 0 while engines 0 and 2
    // write macros 0 and 2 in every cycle, so the read must wait for them
    granted_cycle.delete(key(1, 0));
    read_column(1, 1, 0, 9, cycle);
    for (int i = 0; i < 40; i++) begin
      write_queue[0].push_back('{44, 2 * i + 2, 0, cycle});
      write_queue[2].push_back('{46, 2 * i + 2, 1, cycle});
    end
    wait_drained(4000);
    expect_after("row 1 col 0 among writes", 1, 0, 0, 0);

    // Read rate: row 5 reads eight columns that row 4 has written, with
    // every response taken at once. Five grants in six cycles give 77
    // cycles for the 64 beats, and the bound leaves room for the latency.
    for (int c = 0; c < 8; c++) begin
      write_column(0, 4, 100 + c, cycle);
    end
    wait_drained(2000);
    begin
      int first_response;
      int responses_before;
      responses_before = responses[1];
      for (int c = 0; c < 8; c++) begin
        read_column(1, 5, 100 + c, c, cycle);
      end
      while (responses[1] == responses_before) begin
        @(posedge clk);
      end
      first_response = cycle;
      wait_drained(2000);
      $display("read rate: 64 beats in %0d cycles", cycle - first_response);
      if (responses[1] - responses_before != 64 || cycle - first_response > 88) begin
        $display("error: %0d beats took %0d cycles", responses[1] - responses_before, cycle - first_response);
        errors++;
      end
    end

    $display("responses %0d %0d %0d %0d", responses[0], responses[1], responses[2], responses[3]);
    if (idle_checks < 100) begin
      $display("error: only %0d cycles checked with idle set", idle_checks);
      errors++;
    end
    $display("tb_top_arbiter errors %0d", errors);
    if (errors != 0) begin
      $error("tb_top_arbiter FAILED");
    end else begin
      $display("tb_top_arbiter PASSED");
    end
    $finish;
  end

  initial begin
    #20000;
    $error("tb_top_arbiter timed out");
    $finish;
  end

endmodule
