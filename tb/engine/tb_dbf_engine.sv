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
  int read_hold;
  int serial_reads;
  int hold_expected;
  real mb_cycles_max;
  string break_expected;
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

  // A failed check prints its name, which the negative runs look for
  function automatic void fail(string check, string message);
    $display("ERROR: %s: %s", check, message);
    errors++;
  endfunction

  function automatic bit spoiled(string check);
    return break_expected == check;
  endfunction

  // PIXEL SOURCE
  int beat_index = 0;
  int headers_taken = 0;
  longint header_cycle [MAX_MBS];

  always_ff @(posedge clk) begin
    if (rst) begin
      pix_valid <= 1'b0;
      beat_index <= 0;
    end else begin
      if (pix_valid && pix_ready) begin
        beat_index <= beat_index + 1;
        if (beat_index % 13 == 0) begin
          header_cycle[beat_index / 13] <= cycle;
          headers_taken <= headers_taken + 1;
        end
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
  // latency, in request order. With latency 0 the first beat is presented in
  // the cycle after the grant, and with +serial_reads a request is granted
  // only once the beats before it have been presented, so that every
  // response starts in the cycle after its own grant. Requests are refused
  // for the first read_hold cycles.
  int rsp_beats = 0;
  int rsp_refused = 0;
  int response_tag [$];
  int response_block [$];
  logic [127:0] response_data [$];
  longint response_time [$];

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_rd_ready <= 1'b0;
      ar_rsp_valid <= 1'b0;
    end else begin
      if (ar_rd_valid && ar_rd_ready) begin
        for (int k = 0; k < 8; k++) begin
          response_tag.push_back(int'(ar_rd_tag));
          response_block.push_back(k);
          response_data.push_back(above_blocks[(int'(ar_rd_row) * width + int'(ar_rd_col)) * 8 + k]);
          response_time.push_back(cycle + above_latency);
        end
        if (ar_rd_row % 4 != engine || ar_rd_row == 0) begin
          fail("read_row", $sformatf("read request for row %0d", ar_rd_row));
        end
      end

      // Every response beat is accepted when presented
      if (ar_rsp_valid) begin
        if (ar_rsp_ready !== !spoiled("rsp_ready")) begin
          rsp_refused++;
          if (rsp_refused <= 10) begin
            fail("rsp_ready", $sformatf("response beat %0d of context %0d refused at cycle %0d", ar_rsp_block, ar_rsp_tag, cycle));
          end else begin
            errors++;
          end
        end else begin
          rsp_beats++;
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
      ar_rd_ready <= !random_stall() && cycle + 1 >= read_hold && !(serial_reads && response_tag.size() > 0);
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
          fail("ar_write", $sformatf("above-row burst of (%0d,%0d) broken by (%0d,%0d)", ar_current_row, ar_current_col, ar_wr_row, ar_wr_col));
        end
        if (int'(ar_wr_block) != ar_next_block) begin
          fail("ar_write", $sformatf("above-row block %0d of (%0d,%0d) out of order", ar_wr_block, ar_wr_row, ar_wr_col));
        end
        if (ar_wr_row % 4 != engine || ar_wr_row >= height - 1) begin
          fail("ar_write", $sformatf("above-row write of row %0d", ar_wr_row));
        end else if (ar_wr_data !== above_blocks[((int'(ar_wr_row) + 1) * width + int'(ar_wr_col)) * 8 + int'(ar_wr_block)]) begin
          fail("ar_data", $sformatf("above-row block %0d of (%0d,%0d): %h, expected %h", ar_wr_block, ar_wr_row, ar_wr_col,
               ar_wr_data, above_blocks[((int'(ar_wr_row) + 1) * width + int'(ar_wr_col)) * 8 + int'(ar_wr_block)]));
        end
        ar_current_row <= int'(ar_wr_row);
        ar_current_col <= int'(ar_wr_col);
        ar_next_block <= (ar_next_block + 1) % 8;
        if (ar_wr_block == 3'd7) begin
          if (ar_done[mb]) begin
            fail("ar_write", $sformatf("above-row write of (%0d,%0d) twice", ar_wr_row, ar_wr_col));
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
        logic [255:0] expected_pair;
        col = int'(wb_pos[8:0]);
        row = int'(wb_pos[17:9]);
        pair = int'(wb_pos[21:18]);
        mb = row * width + col;
        if (row >= height || col >= width || pair > 11 || !wb_owner(row, pair) || wb_pos[25:22] != 4'd0) begin
          fail("wb_pos", $sformatf("unexpected writeback pos %h", wb_pos));
        end else begin
          if (wb_done[mb * 12 + pair]) begin
            fail("wb_pos", $sformatf("pair %0d of (%0d,%0d) twice", pair, row, col));
          end
          wb_done[mb * 12 + pair] <= 1'b1;
          expected_pair = {final_blocks[mb * 24 + 2 * pair + 1], final_blocks[mb * 24 + 2 * pair]} ^ 256'(spoiled("wb_data"));
          if (wb_data !== expected_pair) begin
            fail("wb_data", $sformatf("pair %0d of (%0d,%0d): %h, expected %h", pair, row, col, wb_data, expected_pair));
          end
        end
        wb_seen++;
      end
    end
  end

  // THROUGHPUT
  // The rate is taken from the cycles at which the port took the headers of
  // the MBs at 25% and 75% of the stream.
  longint pix_stall = 0;
  longint pix_transfer = 0;
  longint window_start = -1;
  longint window_end = -1;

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
    end
  end

  // HEADERS WHILE READS ARE REFUSED
  // No MB of a row below the first can finish without its above blocks, so
  // every header up to the fifth of one row slot must be taken during the
  // hold.
  always_ff @(posedge clk) begin
    if (read_hold > 0 && cycle == read_hold) begin
      $display("FIGURE hold_headers %0d", headers_taken);
      if (headers_taken >= hold_expected && hold_expected > 0) begin
        $display("FIGURE hold_last_header_cycle %0d", header_cycle[hold_expected - 1]);
      end
      if (headers_taken < hold_expected) begin
        fail("header_hold", $sformatf("%0d headers taken in %0d cycles with reads refused, expected %0d",
                                      headers_taken, read_hold, hold_expected));
      end
    end
  end

  function automatic int headers_before_full_slot();
    int in_slot [4] = '{0, 0, 0, 0};
    for (int k = 0; k < mbs; k++) begin
      int slot;
      slot = (int'(beats[13 * k][49:41]) / 4) % 4;
      if (in_slot[slot] == 4) begin
        return k;
      end
      in_slot[slot]++;
    end
    return mbs;
  endfunction

`ifdef ENGINE_PROBES
  // INTERNAL OCCUPANCY
  // Debug figures from inside the engine, built with +define+ENGINE_PROBES.
  longint read_busy [8];
  longint write_busy [8];
  longint header_wait = 0;
  longint no_context = 0;
  longint issue_cycles = 0;
  longint issue_edges = 0;

  always_ff @(posedge clk) begin
    if (!rst && frees >= mbs / 4 && frees < mbs - mbs / 4) begin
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

  final begin
    if (window_end > window_start) begin
      $display("header wait %0d (no context %0d), issues %0d edges %0d", header_wait, no_context, issue_cycles, issue_edges);
      for (int b = 0; b < 8; b++) begin
        $display("bank %0d read %0.1f%% write %0.1f%%", b, 100.0 * real'(read_busy[b]) / real'(window_end - window_start + 1),
                 100.0 * real'(write_busy[b]) / real'(window_end - window_start + 1));
      end
    end
  end
`endif

  // RUN
  initial begin
    real mb_cycles;
    int first;
    int last;

    if (!$value$plusargs("width=%d", width)) width = 8;
    if (!$value$plusargs("height=%d", height)) height = 8;
    if (!$value$plusargs("engine=%d", engine)) engine = 0;
    if (!$value$plusargs("mbs=%d", mbs)) mbs = 0;
    if (!$value$plusargs("vectors=%s", vectors)) vectors = ".";
    if (!$value$plusargs("above_latency=%d", above_latency)) above_latency = 20;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("timeout=%d", timeout)) timeout = 200000;
    if (!$value$plusargs("wb_bursts=%d", wb_bursts)) wb_bursts = 0;
    if (!$value$plusargs("read_hold=%d", read_hold)) read_hold = 0;
    serial_reads = $test$plusargs("serial_reads");
    if (!$value$plusargs("mb_cycles_max=%f", mb_cycles_max)) mb_cycles_max = 0.0;
    if (!$value$plusargs("break_expected=%s", break_expected)) break_expected = "";
    if (mbs < 1 || mbs > MAX_MBS) begin
      $fatal(1, "BENCH FAIL: +mbs=%0d out of range", mbs);
    end
    $readmemh({vectors, "/beats.hex"}, beats);
    $readmemh({vectors, "/final.hex"}, final_blocks);
    $readmemh({vectors, "/above.hex"}, above_blocks);
    hold_expected = headers_before_full_slot();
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
      fail("timeout", $sformatf("%0d of %0d pairs, %0d of %0d above-row writes, %0d of %0d MBs freed after %0d cycles",
                                wb_seen, wb_expected, ar_seen, ar_expected, frees, mbs, cycle));
    end else if (wb_seen != wb_expected || ar_seen != ar_expected) begin
      fail("count", $sformatf("%0d of %0d pairs, %0d of %0d above-row writes", wb_seen, wb_expected, ar_seen, ar_expected));
    end

    // Figures
    $display("FIGURE filter_units %0d", FILTER_UNITS);
    $display("FIGURE rsp_beats %0d", rsp_beats);
    $display("FIGURE rsp_refused %0d", rsp_refused);
    first = mbs / 4;
    last = mbs - mbs / 4;
    if (last - first >= 4 && headers_taken > last) begin
      mb_cycles = real'(header_cycle[last] - header_cycle[first]) / real'(last - first);
      $display("FIGURE mb_cycles %0.2f", mb_cycles);
      if (mb_cycles_max > 0.0 && mb_cycles > mb_cycles_max) begin
        fail("mb_rate", $sformatf("%0.2f cycles per MB between headers %0d and %0d, at most %0.2f allowed",
                                  mb_cycles, first, last, mb_cycles_max));
      end
    end else if (mb_cycles_max > 0.0) begin
      fail("mb_rate", $sformatf("%0d headers taken, too few to measure the rate", headers_taken));
    end
    if (frees > last && last - first >= 4) begin
      $display("FIGURE mb_free_cycles %0.2f", real'(free_cycle[last - 1] - free_cycle[first]) / real'(last - 1 - first));
    end
    if (window_end > window_start) begin
      $display("window %0d cycles: pix transfers %0d, stalls %0d", window_end - window_start + 1, pix_transfer, pix_stall);
    end
    $display("pairs %0d/%0d above-row writes %0d/%0d MBs %0d/%0d response beats %0d refused %0d cycles %0d",
             wb_seen, wb_expected, ar_seen, ar_expected, frees, mbs, rsp_beats, rsp_refused, cycle);

    // Verdict
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "BENCH FAIL");
    end
  end

endmodule
