// Engine-level debug bench: one engine against vectors from golden.py.
module tb_dbf_engine;

  localparam int FILTER_UNITS = `FILTER_UNITS;
  localparam int MAX_MBS = 4096;
  localparam int MAX_BEATS = 13 * MAX_MBS;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  // DUT
  logic         pix_valid;
  logic         pix_ready;
  logic [255:0] pix_data;
  logic         wb_valid;
  logic         wb_ready;
  logic [255:0] wb_data;
  logic [25:0]  wb_pos;
  logic         ar_wr_valid;
  logic         ar_wr_ready;
  logic [8:0]   ar_wr_row;
  logic [8:0]   ar_wr_col;
  logic [2:0]   ar_wr_block;
  logic [127:0] ar_wr_data;
  logic         ar_rd_valid;
  logic         ar_rd_ready;
  logic [8:0]   ar_rd_row;
  logic [8:0]   ar_rd_col;
  logic [3:0]   ar_rd_tag;
  logic         ar_rsp_valid;
  logic         ar_rsp_ready;
  logic [3:0]   ar_rsp_tag;
  logic [2:0]   ar_rsp_block;
  logic [127:0] ar_rsp_data;
  logic         sts_idle;
  logic         sts_mb_done;
  logic         sts_last_done;
  logic [15:0]  bist_fail;
  logic [7:0]   scan_out;

  dbf_engine #(.FILTER_UNITS(FILTER_UNITS)) dut (
    .clk(clk),
    .rst(rst),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_data(wb_data),
    .wb_pos(wb_pos),
    .ar_wr_valid(ar_wr_valid),
    .ar_wr_ready(ar_wr_ready),
    .ar_wr_row(ar_wr_row),
    .ar_wr_col(ar_wr_col),
    .ar_wr_block(ar_wr_block),
    .ar_wr_data(ar_wr_data),
    .ar_rd_valid(ar_rd_valid),
    .ar_rd_ready(ar_rd_ready),
    .ar_rd_row(ar_rd_row),
    .ar_rd_col(ar_rd_col),
    .ar_rd_tag(ar_rd_tag),
    .ar_rsp_valid(ar_rsp_valid),
    .ar_rsp_ready(ar_rsp_ready),
    .ar_rsp_tag(ar_rsp_tag),
    .ar_rsp_block(ar_rsp_block),
    .ar_rsp_data(ar_rsp_data),
    .cfg_enable(1'b1),
    .cfg_pic_id(4'd0),
    .sts_idle(sts_idle),
    .sts_mb_done(sts_mb_done),
    .sts_last_done(sts_last_done),
    .bist_active(1'b0),
    .bist_valid(1'b0),
    .bist_write(1'b0),
    .bist_addr(6'd0),
    .bist_data(1'b0),
    .bist_invert(16'd0),
    .bist_clear(1'b0),
    .bist_fail(bist_fail)
  );

  // VECTORS
  int width;
  int height;
  int engine;
  int mbs;
  int above_latency;
  int stall_percent;
  int timeout;
  string vectors;

  logic [255:0] beats [MAX_BEATS];
  logic [127:0] final_blocks [MAX_MBS * 24];
  logic [127:0] above_blocks [MAX_MBS * 8];

  int errors = 0;
  int wb_expected = 0;
  int wb_seen = 0;
  int ar_expected = 0;
  int ar_seen = 0;
  int frees = 0;
  bit wb_done [MAX_MBS * 12];
  bit ar_done [MAX_MBS];
  longint free_cycle [MAX_MBS];
  longint cycle = 0;

  function automatic int random_stall();
    return ($urandom_range(99) < stall_percent) ? 1 : 0;
  endfunction

  // PIXEL SOURCE
  int beat_index = 0;

  always_ff @(posedge clk) begin
    if (rst) begin
      pix_valid <= 1'b0;
      beat_index <= 0;
    end else begin
      if (pix_valid && pix_ready) begin
        beat_index <= beat_index + 1;
      end
      if (!pix_valid || pix_ready) begin
        if ((beat_index + (pix_valid ? 1 : 0)) < 13 * mbs && !random_stall()) begin
          pix_valid <= 1'b1;
          pix_data <= beats[beat_index + (pix_valid ? 1 : 0)];
        end else begin
          pix_valid <= 1'b0;
        end
      end
    end
  end

  // ABOVE-ROW STORE MODEL
  // Each request is answered with eight beats in block order after a fixed
  // latency, in request order.
  int response_tag [$];
  int response_block [$];
  logic [127:0] response_data [$];
  longint response_time [$];

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_rd_ready <= 1'b0;
      ar_rsp_valid <= 1'b0;
    end else begin
      ar_rd_ready <= !random_stall();
      if (ar_rd_valid && ar_rd_ready) begin
        for (int k = 0; k < 8; k++) begin
          response_tag.push_back(int'(ar_rd_tag));
          response_block.push_back(k);
          response_data.push_back(above_blocks[(int'(ar_rd_row) * width + int'(ar_rd_col)) * 8 + k]);
          response_time.push_back(cycle + above_latency);
        end
        if (ar_rd_row % 4 != engine || ar_rd_row == 0) begin
          $error("read request for row %0d", ar_rd_row);
          errors++;
        end
      end
      if (!ar_rsp_valid || ar_rsp_ready) begin
        if (response_tag.size() > 0 && response_time[0] <= cycle && !random_stall()) begin
          ar_rsp_valid <= 1'b1;
          ar_rsp_tag <= 4'(response_tag.pop_front());
          ar_rsp_block <= 3'(response_block.pop_front());
          ar_rsp_data <= response_data.pop_front();
          void'(response_time.pop_front());
        end else begin
          ar_rsp_valid <= 1'b0;
        end
      end
    end
  end

  // ABOVE-ROW WRITES
  int ar_next_block = 0;
  int ar_current_row = -1;
  int ar_current_col = -1;

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_wr_ready <= 1'b0;
    end else begin
      ar_wr_ready <= !random_stall();
      if (ar_wr_valid && ar_wr_ready) begin
        int mb;
        mb = int'(ar_wr_row) * width + int'(ar_wr_col);
        if (ar_next_block != 0 && (ar_wr_row != ar_current_row || ar_wr_col != ar_current_col)) begin
          $error("above-row burst of (%0d,%0d) broken by (%0d,%0d)", ar_current_row, ar_current_col, ar_wr_row, ar_wr_col);
          errors++;
        end
        if (int'(ar_wr_block) != ar_next_block) begin
          $error("above-row block %0d of (%0d,%0d) out of order", ar_wr_block, ar_wr_row, ar_wr_col);
          errors++;
        end
        if (ar_wr_row % 4 != engine || ar_wr_row >= height - 1) begin
          $error("above-row write of row %0d", ar_wr_row);
          errors++;
        end else if (ar_wr_data !== above_blocks[((int'(ar_wr_row) + 1) * width + int'(ar_wr_col)) * 8 + int'(ar_wr_block)]) begin
          $error("above-row block %0d of (%0d,%0d): %h, expected %h", ar_wr_block, ar_wr_row, ar_wr_col, ar_wr_data,
                 above_blocks[((int'(ar_wr_row) + 1) * width + int'(ar_wr_col)) * 8 + int'(ar_wr_block)]);
          errors++;
        end
        ar_current_row <= int'(ar_wr_row);
        ar_current_col <= int'(ar_wr_col);
        ar_next_block <= (ar_next_block + 1) % 8;
        if (ar_wr_block == 3'd7) begin
          if (ar_done[mb]) begin
            $error("above-row write of (%0d,%0d) twice", ar_wr_row, ar_wr_col);
            errors++;
          end
          ar_done[mb] <= 1'b1;
          ar_seen++;
        end
      end
    end
  end

  // WRITEBACK CHECK
  function automatic bit wb_owner(int row, int pair);
    bit bottom;
    bottom = (pair == 6) || (pair == 7) || (pair == 9) || (pair == 11);
    if (bottom && row < height - 1) begin
      return ((row + 1) % 4) == engine;
    end
    return (row % 4) == engine;
  endfunction

  // With +wb_bursts, wb_ready also drops for 100 to 500 cycles at random
  int wb_bursts;
  int wb_hold = 0;

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_ready <= 1'b0;
    end else begin
      if (wb_hold > 0) begin
        wb_hold <= wb_hold - 1;
      end else if (wb_bursts > 0 && $urandom_range(999) < wb_bursts) begin
        wb_hold <= $urandom_range(500, 100);
      end
      wb_ready <= !random_stall() && wb_hold == 0;
      if (wb_valid && wb_ready) begin
        int row;
        int col;
        int pair;
        int mb;
        col = int'(wb_pos[8:0]);
        row = int'(wb_pos[17:9]);
        pair = int'(wb_pos[21:18]);
        mb = row * width + col;
        if (row >= height || col >= width || pair > 11 || !wb_owner(row, pair) || wb_pos[25:22] != 4'd0) begin
          $error("unexpected writeback pos %h", wb_pos);
          errors++;
        end else begin
          if (wb_done[mb * 12 + pair]) begin
            $error("pair %0d of (%0d,%0d) twice", pair, row, col);
            errors++;
          end
          wb_done[mb * 12 + pair] <= 1'b1;
          if (wb_data !== {final_blocks[mb * 24 + 2 * pair + 1], final_blocks[mb * 24 + 2 * pair]}) begin
            $error("pair %0d of (%0d,%0d): %h, expected %h", pair, row, col, wb_data,
                   {final_blocks[mb * 24 + 2 * pair + 1], final_blocks[mb * 24 + 2 * pair]});
            errors++;
          end
        end
        wb_seen++;
      end
    end
  end

  // THROUGHPUT AND PORT OCCUPANCY
  longint read_busy [8];
  longint write_busy [8];
  longint window_start = -1;
  longint window_end = -1;
  longint pix_stall = 0;
  longint pix_transfer = 0;
  longint header_wait = 0;
  longint no_context = 0;
  longint issue_cycles = 0;
  longint issue_edges = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && sts_mb_done) begin
      free_cycle[frees] <= cycle;
      frees++;
    end
    if (!rst && frees >= mbs / 4 && frees < mbs - mbs / 4) begin
      if (window_start < 0) begin
        window_start <= cycle;
      end
      window_end <= cycle;
      pix_stall += longint'(pix_valid && !pix_ready);
      pix_transfer += longint'(pix_valid && pix_ready);
      header_wait += longint'(dut.u_input.port_valid && !dut.u_input.in_body);
      no_context += longint'(dut.u_input.port_valid && !dut.u_input.in_body && dut.u_input.context_valid[dut.u_input.next_context]);
      issue_cycles += longint'(dut.u_scoreboard.selected.valid);
      issue_edges += longint'($countones(dut.u_scoreboard.selected.lanes & {4{dut.u_scoreboard.selected.valid}}));
      for (int b = 0; b < 8; b++) begin
        read_busy[b] += longint'(dut.u_bank_ports.store_read_enable[b]);
        write_busy[b] += longint'(dut.u_bank_ports.store_write_enable[b]);
      end
    end
  end

  // RUN
  initial begin
    if (!$value$plusargs("width=%d", width)) width = 8;
    if (!$value$plusargs("height=%d", height)) height = 8;
    if (!$value$plusargs("engine=%d", engine)) engine = 0;
    if (!$value$plusargs("mbs=%d", mbs)) mbs = 0;
    if (!$value$plusargs("vectors=%s", vectors)) vectors = ".";
    if (!$value$plusargs("above_latency=%d", above_latency)) above_latency = 20;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("timeout=%d", timeout)) timeout = 200000;
    if (!$value$plusargs("wb_bursts=%d", wb_bursts)) wb_bursts = 0;
    $readmemh({vectors, "/beats.hex"}, beats);
    $readmemh({vectors, "/final.hex"}, final_blocks);
    $readmemh({vectors, "/above.hex"}, above_blocks);
    for (int r = 0; r < height; r++) begin
      for (int p = 0; p < 12; p++) begin
        if (wb_owner(r, p)) begin
          wb_expected += width;
        end
      end
      if (r % 4 == engine && r < height - 1) begin
        ar_expected += width;
      end
    end
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    while (cycle < timeout && !(wb_seen == wb_expected && ar_seen == ar_expected && frees == mbs && sts_idle)) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    if (cycle >= timeout) begin
      $error("timeout: %0d of %0d pairs, %0d of %0d above-row writes, %0d of %0d MBs freed",
             wb_seen, wb_expected, ar_seen, ar_expected, frees, mbs);
      errors++;
      for (int c = 0; c < 16; c++) begin
        $display("context %0d valid %b row %0d col %0d done %h right %h pairs %h above %h sent %h", c,
                 dut.context_valid[c], dut.context_row[c], dut.context_col[c], dut.edge_done[c], dut.right_done[c],
                 dut.u_scoreboard.pair_present[c], dut.u_scoreboard.above_present[c], dut.u_output.sent[c]);
      end
      $display("input in_body %b beat %0d entries %b requests %0d", dut.u_input.in_body, dut.u_input.beat_count,
               dut.u_input.entry_valid, response_tag.size());
    end
    if (wb_seen != wb_expected || ar_seen != ar_expected) begin
      errors++;
    end
    $display("FIGURE filter_units %0d", FILTER_UNITS);
    if (frees > 8 && window_end > window_start) begin
      $display("FIGURE mb_cycles %0.2f", real'(free_cycle[mbs - mbs / 4 - 1] - free_cycle[mbs / 4])
                                         / real'(mbs - mbs / 4 - 1 - mbs / 4));
      $display("window %0d cycles: pix transfers %0d stalls %0d, header wait %0d (no context %0d), issues %0d edges %0d",
               window_end - window_start + 1, pix_transfer, pix_stall, header_wait, no_context, issue_cycles, issue_edges);
      for (int b = 0; b < 8; b++) begin
        $display("bank %0d read %0.1f%% write %0.1f%%", b, 100.0 * real'(read_busy[b]) / real'(window_end - window_start + 1),
                 100.0 * real'(write_busy[b]) / real'(window_end - window_start + 1));
      end
    end
    $display("pairs %0d/%0d above-row writes %0d/%0d MBs %0d/%0d cycles %0d", wb_seen, wb_expected, ar_seen, ar_expected,
             frees, mbs, cycle);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
