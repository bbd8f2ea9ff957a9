`timescale 1ns/1ps

module dbf_cluster_tb;

  localparam int MAX_BEATS = 4096;         // per port, with the leading word
  localparam int MAX_MBS = 1024;           // per port, with the count word
  localparam int MAX_PAIRS = 16384;
  localparam int MAX_GLOBAL = 2048;
  localparam int MAX_PICTURES = 32;        // pictures of one case, counted from 0 and not wrapped
  localparam logic [15:0] NO_DEP = 16'hFFFF;
  localparam int STALL_LIMIT = 20000;      // clk cycles without a transfer while traffic is pending

  // Drivers change their outputs this long after the edge, so that no input
  // changes at the edge where the design samples it.
  localparam real CLK_SKEW = 0.02;
  localparam real HCLK_SKEW = 0.1;
  localparam real TCK_PERIOD_NS = 20.0;

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_PICTURES = 8'h0C;
  localparam logic [7:0] REG_MBS = 8'h10;
  localparam logic [7:0] REG_SCRATCH = 8'h14;

  // TAP INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_BIST_CTRL = 4'h8;
  localparam logic [3:0] IR_BIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [31:0] IDCODE_VALUE = 32'h1DBF0001;

  // CLOCKS AND RESETS
  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;
  logic tck;
  logic trst_n;
  real clk_period_ns;

  // PIXEL AND WRITEBACK PORTS
  logic [3:0] pix_valid;
  logic [3:0] pix_ready;
  logic [255:0] pix_data [4];
  logic [3:0] wb_valid;
  logic [3:0] wb_ready;
  logic [255:0] wb_data [4];
  logic [25:0] wb_pos [4];

  // AHB-LITE
  logic hsel;
  logic [7:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;

  // TAP AND SCAN
  logic tms;
  logic tdi;
  logic tdo;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  logic hready_low;                        // another slave's data phase, for the ahb run
  assign hready = hreadyout && !hready_low;

  dbf_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix0_valid(pix_valid[0]),
    .pix0_ready(pix_ready[0]),
    .pix0_data(pix_data[0]),
    .pix1_valid(pix_valid[1]),
    .pix1_ready(pix_ready[1]),
    .pix1_data(pix_data[1]),
    .pix2_valid(pix_valid[2]),
    .pix2_ready(pix_ready[2]),
    .pix2_data(pix_data[2]),
    .pix3_valid(pix_valid[3]),
    .pix3_ready(pix_ready[3]),
    .pix3_data(pix_data[3]),
    .wb0_valid(wb_valid[0]),
    .wb0_ready(wb_ready[0]),
    .wb0_data(wb_data[0]),
    .wb0_pos(wb_pos[0]),
    .wb1_valid(wb_valid[1]),
    .wb1_ready(wb_ready[1]),
    .wb1_data(wb_data[1]),
    .wb1_pos(wb_pos[1]),
    .wb2_valid(wb_valid[2]),
    .wb2_ready(wb_ready[2]),
    .wb2_data(wb_data[2]),
    .wb2_pos(wb_pos[2]),
    .wb3_valid(wb_valid[3]),
    .wb3_ready(wb_ready[3]),
    .wb3_data(wb_data[3]),
    .wb3_pos(wb_pos[3]),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE
  string test_name;
  string case_dir;
  int errors;
  string spoiled_check;                    // +break_expected=NAME spoils that check's expected value
  int unsigned rng_state;
  longint clk_cycles;
  longint last_progress;
  bit traffic_pending;
  bit checking;
  bit abort_drivers;
  int drivers_running;

  // case contents
  logic [255:0] pix_mem [0:4*MAX_BEATS-1];
  logic [47:0] meta_mem [0:4*MAX_MBS-1];
  logic [287:0] expected_mem [0:MAX_PAIRS-1];
  int expected_count;
  int received_count;
  int expected_index [int];
  bit seen [0:MAX_PAIRS-1];
  bit arrived [0:MAX_GLOBAL-1];
  int arrived_count;
  int picture_pairs [MAX_PICTURES];
  int picture_received [MAX_PICTURES];
  int port_picture_beats [4][MAX_PICTURES];  // beats of each picture taken on each port
  int port_picture [4];                    // picture of the last header taken on each port
  int port_received [4];                   // pairs received on each writeback port
  int last_picture_taken;                  // latest picture whose header a port has taken

  // driver state seen by the other drivers
  bit [3:0] beat_last;
  logic [15:0] beat_mb [4];
  int beat_index [4];
  int headers_taken [4];
  longint header_cycle [4][MAX_MBS];
  int rule_wait [4];                       // cycles in the middle third spent on the delivery rules
  int ready_wait [4];                      // and with valid high and ready low
  longint no_header_after;
  int late_beats [4];                      // beats of MBs whose header came after no_header_after
  int early_beats [4];                     // beats of a new picture taken before the last one has left
  int ready_falls [4];                     // pix_ready falls at an edge that took a beat, for the record

  // traffic shaping, in percent
  int gap_pct;
  int stall_pct;
  int burst_pct;                           // chance per cycle of holding ready low for a long burst
  int burst_left [4];
  int pause_pct;                           // chance per MB of a long pause before its header
  int hold_mb [4];                         // MB of each port held back before its header, 0 for none
  bit [3:0] held;
  bit hold_release;
  bit wb_pattern;                          // periodic ready pattern, a different period on every port
  bit [3:0] wb_hold;                       // ready held low on these ports
  bit tck_stop;                            // tck stays low from its next falling edge

  // capture mode, and the counts of the read bypass checkers that tb/bypass_check.sv binds
  bit capture_window;
  int bypass_compares;
  int bypass_wrappers [2];                 // bank wrappers and store wrappers that saw moving write data

  // writeback protocol tracking
  bit [3:0] wb_stalled;
  bit [3:0] wb_zero;                       // a BIST run has finished and the engine has taken no header since
  logic [255:0] wb_last_data [4];
  logic [25:0] wb_last_pos [4];
  bit r1_seen;

  // REPORTING

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR: %s (at %0t, clk cycle %0d)", message, $realtime, clk_cycles);
  endfunction

  task automatic finish_bench();
    $display("pix_ready fell at an edge that took a beat %0d, %0d, %0d and %0d times", ready_falls[0], ready_falls[1], ready_falls[2], ready_falls[3]);
    if (spoiled_check != "") $display("expected values of check %s spoiled", spoiled_check);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors in test %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic int unsigned random_word();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic bit spoiled(input string name);
    return spoiled_check == name;
  endfunction

  function automatic bit chance(input int pct);
    return (random_word() % 100) < pct;
  endfunction

  // CLOCK GENERATION

  task automatic run_clocks();
    fork
      forever begin
        #(clk_period_ns / 2.0);
        clk = ~clk;
      end
      forever begin
        #1.0;
        hclk = ~hclk;
      end
      forever begin
        #(TCK_PERIOD_NS / 2.0);
        if (!(tck_stop && !tck)) tck = ~tck;
      end
    join_none
  endtask

  always @(posedge clk) clk_cycles <= clk_cycles + 1;

  // CASE LOADING

  task automatic load_case(input string name);
    int mbs;
    mbs = 0;
    expected_mem[0] = '0;
    for (int e = 0; e < 4; e++) begin
      meta_mem[e * MAX_MBS] = '0;
      $readmemh({case_dir, "/", name, $sformatf("_pix%0d.hex", e)}, pix_mem, e * MAX_BEATS);
      $readmemh({case_dir, "/", name, $sformatf("_meta%0d.hex", e)}, meta_mem, e * MAX_MBS);
      mbs += int'(meta_mem[e * MAX_MBS][15:0]);
    end
    $readmemh({case_dir, "/", name, "_exp.hex"}, expected_mem);
    if ($isunknown(expected_mem[0])) fail($sformatf("case %s: expected file not read", name));
    index_case(name, mbs);
  endtask

  // The files give pic_id alone, so a case holds 16 pictures at most. Bit
  // 282 of an expected entry, 0 in the files, marks a picture 16 later.
  task automatic index_case(input string name, input int mbs);
    expected_count = int'(expected_mem[0][31:0]);
    if (expected_count <= 0 || expected_count >= MAX_PAIRS) fail($sformatf("case %s: bad pair count %0d", name, expected_count));
    if (12 * mbs != expected_count) fail($sformatf("case %s: %0d MBs on the ports for %0d pairs", name, mbs, expected_count));
    expected_index.delete();
    for (int p = 0; p < MAX_PICTURES; p++) begin
      picture_pairs[p] = 0;
      picture_received[p] = 0;
      for (int e = 0; e < 4; e++) port_picture_beats[e][p] = 0;
    end
    for (int e = 0; e < 4; e++) begin
      port_picture[e] = 0;
      port_received[e] = 0;
    end
    last_picture_taken = 0;
    for (int n = 1; n <= expected_count; n++) begin
      int key;
      key = int'(expected_mem[n][256 +: 27]);
      if (expected_index.exists(key)) fail($sformatf("case %s: position %h listed twice", name, key));
      expected_index[key] = n;
      seen[n] = 0;
      picture_pairs[16 * int'(expected_mem[n][282]) + int'(expected_mem[n][278 +: 4])]++;
    end
    for (int g = 0; g < MAX_GLOBAL; g++) arrived[g] = 0;
    arrived_count = 0;
    received_count = 0;
    for (int e = 0; e < 4; e++) begin
      headers_taken[e] = 0;
      rule_wait[e] = 0;
      ready_wait[e] = 0;
      early_beats[e] = 0;
      late_beats[e] = 0;
    end
    $display("case %s: %0d pairs expected", name, expected_count);
  endtask

  // PIXEL DRIVERS

  // An MB counts as arrived once its last beat has transferred. A beat that
  // transfers at the current edge is counted as well, so that a dependent MB
  // is presented in the very next cycle.
  function automatic bit dep_met(input logic [15:0] dep);
    if (dep == NO_DEP) return 1;
    if (arrived[dep[10:0]]) return 1;
    for (int e = 0; e < 4; e++) begin
      if (pix_valid[e] && pix_ready[e] && beat_last[e] && beat_mb[e] == dep) return 1;
    end
    return 0;
  endfunction

  task automatic drive_port(input int e);
    int count;
    int beat;
    logic [47:0] entry;
    count = int'(meta_mem[e * MAX_MBS][15:0]);
    beat = 1;
    @(posedge clk);
    for (int m = 1; m <= count && !abort_drivers; m++) begin
      entry = meta_mem[e * MAX_MBS + m];
      if (!(dep_met(entry[31:16]) && dep_met(entry[47:32]))) begin
        #(CLK_SKEW);
        pix_valid[e] = 1'b0;
        beat_last[e] = 1'b0;
        beat_index[e] = 0;
        do begin
          @(posedge clk);
          if (headers_taken[e] >= count / 3 && headers_taken[e] < 2 * count / 3) rule_wait[e]++;
        end while (!(dep_met(entry[31:16]) && dep_met(entry[47:32])) && !abort_drivers);
      end
      if (pause_pct > 0 && chance(pause_pct)) begin
        #(CLK_SKEW);
        pix_valid[e] = 1'b0;
        beat_last[e] = 1'b0;
        repeat (50 + int'(random_word() % 350)) @(posedge clk);
      end
      // a held header is driven just after the first edge that sees the release
      if (m == hold_mb[e]) begin
        #(CLK_SKEW);
        pix_valid[e] = 1'b0;
        beat_last[e] = 1'b0;
        held[e] = 1'b1;
        while (!hold_release && !abort_drivers) @(posedge clk);
        held[e] = 1'b0;
      end
      for (int b = 0; b < 13 && !abort_drivers; b++) begin
        while (gap_pct > 0 && chance(gap_pct)) begin
          #(CLK_SKEW);
          pix_valid[e] = 1'b0;
          @(posedge clk);
        end
        #(CLK_SKEW);
        pix_valid[e] = 1'b1;
        pix_data[e] = pix_mem[e * MAX_BEATS + beat];
        beat_last[e] = (b == 12);
        beat_mb[e] = entry[15:0];
        beat_index[e] = b;
        forever begin
          @(posedge clk);
          if (pix_ready[e] === 1'b1 || abort_drivers) break;
          if (headers_taken[e] >= count / 3 && headers_taken[e] < 2 * count / 3) ready_wait[e]++;
        end
        if (abort_drivers) break;
        last_progress = clk_cycles;
        if (b == 0) begin
          wb_zero[e] = 1'b0;
          header_cycle[e][headers_taken[e]] = clk_cycles;
          headers_taken[e]++;
          early_beats[e] = 0;
          port_picture[e] += (int'(pix_data[e][55:52]) - port_picture[e]) & 15;
          if (port_picture[e] > last_picture_taken) last_picture_taken = port_picture[e];
        end
        // After CTRL.enable falls a port takes at most the header and the
        // first pixel beat of one more MB.
        if (clk_cycles > no_header_after && (b == 0 || late_beats[e] > 0)) begin
          late_beats[e]++;
          if (late_beats[e] > 2) fail($sformatf("enable_hold: pix%0d took beat %0d of an MB whose header came after CTRL.enable fell", e, b));
        end
        check_held_beats(e, port_picture[e]);
        port_picture_beats[e][port_picture[e]]++;
        if (b == 12) begin
          arrived[entry[10:0]] = 1'b1;
          arrived_count++;
        end
        beat++;
      end
    end
    #(CLK_SKEW);
    pix_valid[e] = 1'b0;
    beat_last[e] = 1'b0;
    beat_index[e] = 0;
    drivers_running--;
  endtask

  // First picture of the case with pairs still to leave, MAX_PICTURES once
  // all have left. Spoiled, a picture counts as finished one pair early.
  function automatic int oldest_picture();
    for (int p = 0; p < MAX_PICTURES; p++) begin
      if (picture_received[p] < picture_pairs[p] - int'(spoiled("picture_order"))) return p;
    end
    return MAX_PICTURES;
  endfunction

  // A picture is finished only once its last pair has left a writeback
  // port, and the engines take no header of the next one before that. A
  // beat that the engine cannot take waits in the port's slice, which holds
  // two, so meanwhile a port takes at most two beats of a later picture.
  task automatic check_held_beats(input int e, input int picture);
    int oldest;
    oldest = oldest_picture();
    if (picture > oldest) begin
      early_beats[e]++;
      if (early_beats[e] == 3 - int'(spoiled("picture_hold"))) begin
        fail($sformatf("picture_hold: pix%0d took %0d beats of picture %0d while %0d pairs of picture %0d had not left", e,
                       early_beats[e], picture, picture_pairs[oldest] - picture_received[oldest], oldest));
      end
    end
  endtask

  // Number of the MB at (row, col) among the MBs of port e, 1 for the first.
  function automatic int find_mb(input int e, input int row, input int col);
    for (int m = 1; m <= int'(meta_mem[e * MAX_MBS][15:0]); m++) begin
      logic [255:0] header;
      header = pix_mem[e * MAX_BEATS + 1 + 13 * (m - 1)];
      if (int'(header[49:41]) == row && int'(header[40:32]) == col) return m;
    end
    fail($sformatf("no MB (%0d,%0d) on pix%0d", row, col, e));
    return 0;
  endfunction

  task automatic start_drivers();
    abort_drivers = 0;
    drivers_running = 4;
    for (int e = 0; e < 4; e++) begin
      fork
        automatic int port = e;
        drive_port(port);
      join_none
    end
  endtask

  // WRITEBACK SINKS AND CHECKER

  // The pattern holds ready low for one to four cycles in every period of
  // three to eleven cycles, so that both entries of each writeback stage fill
  // and drain back to back.
  function automatic bit pattern_low(input int e);
    int period;
    int phase;
    period = 3 + 2 * e + int'((clk_cycles >> 10) % 3);
    phase = int'((clk_cycles + 7 * e) % period);
    return phase < 1 + (e + int'(clk_cycles >> 12)) % 4 && phase < period - 1;
  endfunction

  always @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (burst_left[e] > 0) burst_left[e] <= burst_left[e] - 1;
      else if (burst_pct > 0 && chance(burst_pct)) burst_left[e] <= 100 + int'(random_word() % 400);
      wb_ready[e] <= !(stall_pct > 0 && chance(stall_pct)) && burst_left[e] == 0 && !(wb_pattern && pattern_low(e)) && !wb_hold[e];
    end
  end

  // pic_id counts modulo 16, so a pair belongs to the first picture with
  // that pic_id from the oldest one still open. Pairs leave in picture
  // order, and while a picture is open no picture 16 later, which has its
  // pic_id, may have started.
  task automatic check_beat(input int e, input logic [25:0] pos, input logic [255:0] data);
    int key;
    int n;
    int oldest;
    int picture;
    oldest = oldest_picture();
    picture = (oldest < MAX_PICTURES) ? oldest + ((int'(pos[25:22]) - oldest) & 15) : int'(pos[25:22]);
    if (oldest < MAX_PICTURES && picture != oldest) begin
      fail($sformatf("picture_order: wb%0d: pair %0d of MB (%0d,%0d) pic_id %0d left while %0d pairs of picture %0d (pic_id %0d) had not",
                     e, pos[21:18], pos[17:9], pos[8:0], pos[25:22], picture_pairs[oldest] - picture_received[oldest], oldest, oldest % 16));
    end
    if (oldest < MAX_PICTURES && last_picture_taken >= oldest + 16 - 15 * int'(spoiled("pic_id_reuse"))) begin
      fail($sformatf("pic_id_reuse: wb%0d: pair %0d of MB (%0d,%0d) pic_id %0d left while pictures %0d and %0d, both pic_id %0d, were in flight",
                     e, pos[21:18], pos[17:9], pos[8:0], pos[25:22], oldest, last_picture_taken, oldest % 16));
    end
    key = int'(pos) | ((picture / 16) << 26);
    if (!expected_index.exists(key)) begin
      fail($sformatf("wb%0d: unexpected pair %0d of MB (%0d,%0d) picture %0d", e, pos[21:18], pos[17:9], pos[8:0], pos[25:22]));
      return;
    end
    n = expected_index[key];
    if (seen[n]) begin
      fail($sformatf("wb%0d: duplicate pair %0d of MB (%0d,%0d) picture %0d", e, pos[21:18], pos[17:9], pos[8:0], pos[25:22]));
      return;
    end
    seen[n] = 1;
    received_count++;
    port_received[e]++;
    picture_received[picture]++;
    last_progress = clk_cycles;
    // In test mode every memory read returns write data through the bypass,
    // so the pixels are not the filtered ones. The capture picture has rows 2
    // and 3 of every block equal to rows 0 and 1, which every block must keep.
    if (capture_window && (data[127:64] !== data[63:0] || data[255:192] !== data[191:128])) begin
      fail($sformatf("wb%0d: pair %0d of MB (%0d,%0d) picture %0d left capture mode with rows 2 and 3 unlike rows 0 and 1", e, pos[21:18], pos[17:9], pos[8:0], pos[25:22]));
      if (errors <= 40) $display("  got      %h", data);
    end
    if (!capture_window && data !== expected_mem[n][255:0]) begin
      fail($sformatf("wb%0d: pair %0d of MB (%0d,%0d) picture %0d differs", e, pos[21:18], pos[17:9], pos[8:0], pos[25:22]));
      if (errors <= 40) $display("  got      %h\n  expected %h", data, expected_mem[n][255:0]);
    end
    if (int'(expected_mem[n][284 +: 2]) != e) fail($sformatf("pair %0d of MB (%0d,%0d) left on wb%0d, expected wb%0d", pos[21:18], pos[17:9], pos[8:0], e, expected_mem[n][284 +: 2]));
    if (test_name == "r1" && pos == 26'h0040000) begin
      r1_seen = 1;
      $display("R1 luma sample (15,3) = %0d", data[255:248]);
      if (data[255:248] != 8'd104) fail("R1 sample (15,3) is not 104");
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      for (int e = 0; e < 4; e++) begin
        if ($isunknown(wb_valid[e]) || $isunknown(pix_ready[e])) fail($sformatf("wb%0d_valid or pix%0d_ready unknown", e, e));
        if (wb_stalled[e] && (wb_valid[e] !== 1'b1 || wb_data[e] !== wb_last_data[e] || wb_pos[e] !== wb_last_pos[e])) begin
          fail($sformatf("wb%0d dropped or changed a beat that waited for ready", e));
        end
        if (wb_valid[e] === 1'b1 && $isunknown(wb_pos[e])) fail($sformatf("wb%0d_pos unknown while valid", e));
        if (wb_zero[e] && wb_valid[e] !== 1'b1 && wb_data[e] !== '0) begin
          fail($sformatf("wb%0d_data reads %h after a BIST run, expected 0", e, wb_data[e]));
        end
        if (wb_valid[e] === 1'b1 && wb_ready[e]) check_beat(e, wb_pos[e], wb_data[e]);
        wb_stalled[e] = (wb_valid[e] === 1'b1) && !wb_ready[e];
        wb_last_data[e] = wb_data[e];
        wb_last_pos[e] = wb_pos[e];
      end
    end
    else wb_stalled = 4'b0;
  end

  // PIXEL READY
  // pix_ready depends on no input of its own cycle, so it must read the same
  // just after the edge, before the drivers move, and late in the cycle. It
  // falls only at an edge that takes a beat, because the slice fills only by
  // taking one, or where the reset reaches the port. That is the third edge
  // that samples rst_n low, and the third edge that samples it high leaves
  // the slice empty with ready high. wb_valid is low over the same edges, so
  // a beat held at the port is not transferred at the fourth.
  logic [3:0] ready_early;
  logic [3:0] ready_late;
  logic [3:0] valid_early;
  logic [3:0] rst_samples = 4'hF;          // rst_n at this edge and the three before
  bit ready_known;                         // ready_late holds the cycle before this edge

  always @(posedge clk) begin
    logic [3:0] taken;
    bit in_reset;
    bit released;
    bit wb_in_reset;
    taken = pix_valid & pix_ready;
    rst_samples = {rst_samples[2:0], rst_n};
    in_reset = spoiled("reset_ready") ? !rst_samples[1] : !rst_samples[2];
    released = spoiled("reset_ready") ? rst_samples[1] && !rst_samples[2] : rst_samples[2] && !rst_samples[3];
    wb_in_reset = idle_checks && (spoiled("wb_reset") ? !rst_samples[1] : !rst_samples[2]);
    #(CLK_SKEW / 2.0);
    ready_early = pix_ready;
    valid_early = pix_valid;
    if (in_reset && ready_early !== 4'b0) fail($sformatf("reset_ready: pix_ready %b in reset", ready_early));
    if (wb_in_reset && wb_valid !== 4'b0) fail($sformatf("wb_reset: wb_valid %b after an edge in reset, with wb_ready %b", wb_valid, wb_ready));
    if (released && ready_early !== 4'hF) fail($sformatf("reset_ready: pix_ready %b as the reset reaches the ports, expected 1111", ready_early));
    if (checking && ready_known && !in_reset) begin
      for (int e = 0; e < 4; e++) begin
        if (ready_late[e] === 1'b1 && ready_early[e] === 1'b0) begin
          if ((taken[e] === 1'b1) == !spoiled("ready_fall")) ready_falls[e]++;
          else if (taken[e] === 1'b1) fail($sformatf("ready_fall: pix%0d_ready fell at an edge that took a beat", e));
          else fail($sformatf("ready_fall: pix%0d_ready fell at an edge that took no beat", e));
        end
      end
    end
    #(clk_period_ns * 0.8);
    ready_late = pix_ready;
    if (wb_in_reset && wb_valid !== 4'b0) fail($sformatf("wb_reset: wb_valid %b late in a cycle in reset, with wb_ready %b", wb_valid, wb_ready));
    if (checking) begin
      for (int e = 0; e < 4; e++) begin
        logic expected;
        expected = ready_early[e] ^ (spoiled("ready_register") && pix_valid[e] !== valid_early[e]);
        if (ready_late[e] !== expected) begin
          fail($sformatf("ready_register: pix%0d_ready read %b after the edge and %b late in the cycle, with pix%0d_valid %b then %b",
                         e, ready_early[e], ready_late[e], e, valid_early[e], pix_valid[e]));
        end
      end
    end
    ready_known = checking;
  end

  // WATCHDOG

  always @(posedge clk) begin
    if (traffic_pending && clk_cycles - last_progress > STALL_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d clk cycles, %0d of %0d pairs received, %0d MBs delivered",
                     STALL_LIMIT, received_count, expected_count, arrived_count));
      for (int e = 0; e < 4; e++) begin
        $display("  pix%0d: valid %b ready %b beat %0d, %0d headers taken", e, pix_valid[e], pix_ready[e], beat_index[e], headers_taken[e]);
      end
      finish_bench();
    end
  end

  task automatic watchdog(input real limit_ns);
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
        finish_bench();
      end
    join_none
  endtask

  // AHB-LITE MASTER

  // Wait for the drive point of the current hclk cycle, or of the next one
  // once it has passed. hclk rises at odd nanoseconds.
  task automatic hclk_drive_point();
    longint now_ps;
    longint phase_ps;
    longint skew_ps;
    now_ps = longint'($realtime * 1000.0 + 0.5);
    skew_ps = longint'(HCLK_SKEW * 1000.0 + 0.5);
    phase_ps = (now_ps + 1000) % 2000;
    if (phase_ps <= skew_ps) #(real'(skew_ps - phase_ps) / 1000.0);
    else begin
      @(posedge hclk);
      #(HCLK_SKEW);
    end
  endtask

  task automatic ahb_transfer(input bit write, input logic [7:0] addr, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    bit first_error_cycle;
    hclk_drive_point();
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = addr;
    hsize = size;
    @(posedge hclk);
    #(HCLK_SKEW);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? wdata : 32'h0;
    first_error_cycle = 0;
    forever begin
      @(posedge hclk);
      if (hreadyout === 1'b1) break;
      if (hresp === 1'b1) first_error_cycle = 1;
    end
    rdata = hrdata;
    error = (hresp === 1'b1);
    if (hresp === 1'b1 && !first_error_cycle) fail($sformatf("AHB-Lite ERROR at %h without its first cycle", addr));
    if ($isunknown(hresp)) fail($sformatf("AHB-Lite hresp unknown at %h", addr));
  endtask

  task automatic ahb_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_transfer(1, addr, 3'b010, data, unused, error);
    if (error) fail($sformatf("AHB-Lite write to %h ended with ERROR", addr));
  endtask

  task automatic ahb_read(input logic [7:0] addr, output logic [31:0] data);
    bit error;
    ahb_transfer(0, addr, 3'b010, 32'h0, data, error);
    if (error) fail($sformatf("AHB-Lite read of %h ended with ERROR", addr));
    if ($isunknown(data)) fail($sformatf("AHB-Lite read of %h returned unknown bits", addr));
  endtask

  task automatic ahb_expect(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if ((data & mask) !== (value & mask)) fail($sformatf("%s: read %h, expected %h (mask %h)", what, data, value, mask));
  endtask

  task automatic ahb_expect_error(input bit write, input logic [7:0] addr, input logic [2:0] size, input string what);
    logic [31:0] data;
    bit error;
    ahb_transfer(write, addr, size, 32'h5A5A_0F0F, data, error);
    if (!error) fail($sformatf("%s: OKAY where ERROR was expected", what));
  endtask

  // IDLE OUTPUTS OF THE REGISTER SLAVE AND THE TAP
  // hrdata is 0 outside the last cycle of a read's data phase, and tdo is 0
  // outside Shift-IR and Shift-DR.
  bit idle_checks;
  bit ahb_read_phase;

  always @(posedge hclk) begin
    if (idle_checks) begin
      if (hrdata !== 32'h0 && !(ahb_read_phase && hreadyout === 1'b1)) fail($sformatf("hrdata %h outside a read's last data cycle", hrdata));
      if (hreadyout === 1'b1) ahb_read_phase = 1'b0;
      if (hsel === 1'b1 && htrans[1] === 1'b1 && hready === 1'b1) ahb_read_phase = !hwrite;
    end
  end

  typedef enum logic [3:0] {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR,
    TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state;

  function automatic tap_state_t tap_next(input tap_state_t state, input bit tms_value);
    case (state)
      TAP_RESET: return tms_value ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return tms_value ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return tms_value ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR, TAP_SHIFT_DR: return tms_value ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return tms_value ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return tms_value ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return tms_value ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR, TAP_UPDATE_IR: return tms_value ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return tms_value ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR, TAP_SHIFT_IR: return tms_value ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return tms_value ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return tms_value ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      default: return tms_value ? TAP_UPDATE_IR : TAP_SHIFT_IR;
    endcase
  endfunction

  // tdo was last driven at the falling edge in the state that this edge leaves
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) tap_state = TAP_RESET;
    else begin
      if (tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo !== 1'b0) fail($sformatf("tdo %b outside Shift-IR and Shift-DR", tdo));
      tap_state = tap_next(tap_state, tms);
    end
  end

  // TAP DRIVER

  longint tck_fall_cycle;                  // clk cycle of the last falling tck edge
  longint tck_rise_cycle;
  longint update_cycle;                    // Update-DR or Update-IR of the last scan
  longint capture_cycle;                   // Capture-DR or Capture-IR of the last scan
  real capture_time;
  real tck_fall_time;                      // time of the last falling tck edge
  real update_time;                        // time of the Update-DR or Update-IR edge
  longint bist_start_cycle;
  real bist_start_time;

  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tck_fall_cycle = clk_cycles;
    tck_fall_time = $realtime;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tck_rise_cycle = clk_cycles;
    tdo_value = tdo;
  endtask

  task automatic tap_reset();
    bit unused;
    for (int n = 0; n < 6; n++) tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  // From Run-Test/Idle, shift length bits through IR or DR and return to Run-Test/Idle.
  task automatic tap_shift(input bit ir, input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    bit unused;
    bit bit_out;
    tap_step(1, 0, unused);
    if (ir) tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    capture_cycle = tck_rise_cycle;
    capture_time = $realtime;
    data_out = '0;
    for (int n = 0; n < length; n++) begin
      tap_step(n == length - 1, data_in[n], bit_out);
      data_out[n] = bit_out;
    end
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    update_cycle = tck_fall_cycle;
    update_time = tck_fall_time;
  endtask

  task automatic tap_ir(input logic [3:0] code);
    logic [127:0] captured;
    tap_shift(1, 4, {124'b0, code}, captured);
    if (captured[3:0] !== 4'b0001) fail($sformatf("Capture-IR gave %b, expected 0001", captured[3:0]));
  endtask

  task automatic tap_read_idcode(input string what);
    logic [127:0] value;
    tap_shift(0, 32, '0, value);
    $display("%s: IDCODE %h", what, value[31:0]);
    if (value[31:0] !== IDCODE_VALUE) fail($sformatf("%s: IDCODE read %h", what, value[31:0]));
  endtask

  task automatic tap_idle(input int cycles);
    bit unused;
    for (int n = 0; n < cycles; n++) tap_step(0, 0, unused);
  endtask

  // Shift length bits from Shift-DR or Shift-IR, leaving in Exit1 with the last.
  task automatic tap_shift_bits(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    bit bit_out;
    data_out = '0;
    for (int n = 0; n < length; n++) begin
      tap_step(n == length - 1, data_in[n], bit_out);
      data_out[n] = bit_out;
    end
  endtask

  // Step through the TAP states with the TMS values of path, first character first.
  task automatic tap_walk(input string path);
    bit unused;
    for (int n = 0; n < path.len(); n++) tap_step(path[n] == "1", 0, unused);
  endtask

  // Scans through Pause-IR and Pause-DR, and captures left at once through Exit1.
  task automatic tap_pauses();
    logic [31:0] low;
    logic [31:0] high;
    logic [127:0] value;

    // BYPASS loaded in two halves around Pause-IR
    tap_walk("1100");
    tap_shift_bits(2, 32'h3, low);
    tap_walk("0010");
    tap_shift_bits(2, 32'h3, high);
    tap_walk("10");
    if ({high[1:0], low[1:0]} !== 4'b0001) fail($sformatf("Capture-IR through Pause-IR gave %b", {high[1:0], low[1:0]}));
    tap_shift(0, 9, 128'h0B5, value);
    if (value[8:0] !== {8'hB5, 1'b0}) fail($sformatf("BYPASS loaded through Pause-IR shifted %b", value[8:0]));

    // Capture-IR straight to Exit1-IR loads the captured 0001, which is IDCODE,
    // and a Capture-DR straight to Exit1-DR shifts nothing
    tap_walk("110110");
    tap_walk("10110");

    // IDCODE read in two halves around Pause-DR
    tap_walk("100");
    tap_shift_bits(16, 32'h0, low);
    tap_walk("00010");
    tap_shift_bits(16, 32'h0, high);
    tap_walk("10");
    if ({high[15:0], low[15:0]} !== IDCODE_VALUE) fail($sformatf("IDCODE through Pause-DR read %h", {high[15:0], low[15:0]}));
  endtask

  task automatic bist_start(input bit inject, input int macro);
    logic [127:0] unused;
    tap_ir(IR_BIST_CTRL);
    tap_shift(0, 9, {119'b0, inject, macro[6:0], 1'b1}, unused);
    bist_start_cycle = update_cycle;
    bist_start_time = update_time;
    // The run reads nothing for some 70 clk cycles after Update-DR, and the
    // scan returns half a tck period after it.
    wb_zero = 4'b0;
  endtask

  task automatic bist_status(output logic [81:0] status);
    logic [127:0] value;
    tap_ir(IR_BIST_STATUS);
    tap_shift(0, 82, '0, value);
    status = value[81:0];
    if ($isunknown(status)) fail($sformatf("BIST_STATUS has unknown bits: %h", status));
  endtask

  // Poll done and running with two-bit scans, about 200 clk cycles apart, so
  // that an early done is seen well inside the 2,560 cycles of a run.
  int done_polls;                          // two-bit scans of the last wait for done

  task automatic bist_wait_done(input string what);
    logic [127:0] value;
    longint elapsed;
    int polls;
    tap_ir(IR_BIST_STATUS);
    polls = 0;
    do begin
      tap_shift(0, 2, '0, value);
      polls++;
      done_polls = polls;
      elapsed = capture_cycle - bist_start_cycle;
      if ($isunknown(value[1:0])) fail($sformatf("%s: done or running unknown", what));
      if (value[0] === 1'b1 && elapsed < 2560) fail($sformatf("%s: done captured %0d clk cycles after the start", what, elapsed));
      if (value[1:0] === 2'b00) fail($sformatf("%s: neither running nor done %0d clk cycles after the start", what, elapsed));
    end while (value[0] !== 1'b1 && polls < 80);
    $display("%s: done captured %0d clk cycles after the start, poll %0d", what, elapsed, polls);
    if (value[0] !== 1'b1) fail($sformatf("%s: BIST never reported done", what));
  endtask

  // While a run is under way the fail flags read 0, even those already set.
  task automatic bist_check_running(input string what);
    logic [81:0] status;
    bist_status(status);
    if (status[1:0] !== 2'b10) fail($sformatf("%s: status %b soon after start, expected running and not done", what, status[1:0]));
    if (status[81:2] !== 80'b0) fail($sformatf("%s: fail flags %h while the run is under way", what, status[81:2]));
    if (capture_cycle - bist_start_cycle >= 2560) fail($sformatf("%s: status captured too late to see the run", what));
  endtask

  // Wait for done and check the fail flags against the one expected macro.
  task automatic bist_finish(input bit inject, input int macro, input string what, input int also_macro = -1);
    logic [127:0] value;
    logic [81:0] status;
    logic [79:0] expected;
    bist_wait_done(what);
    tap_shift(0, 82, '0, value);
    status = value[81:0];
    if ($isunknown(status)) fail($sformatf("%s: BIST_STATUS has unknown bits: %h", what, status));
    expected = inject ? (80'b1 << macro) : 80'b0;
    if (also_macro >= 0) expected |= 80'b1 << also_macro;
    $display("%s: done %b running %b fails %h", what, status[0], status[1], status[81:2]);
    if (status[0] !== 1'b1) fail($sformatf("%s: done not held", what));
    if (status[1] !== 1'b0) fail($sformatf("%s: BIST still running with done set", what));
    if (status[81:2] !== expected) fail($sformatf("%s: fail flags %h, expected %h", what, status[81:2], expected));
    // A header that waited through the run may already have been taken.
    for (int e = 0; e < 4; e++) wb_zero[e] = (window_beats[e] == 0);
  endtask

  // A start request still high when the clk domain leaves reset must be
  // acknowledged without a run. rst_n falls 3 ns before the Update-DR edge, so
  // the clk side is in reset when the request rises, and rises again about
  // 20 ns before the acknowledge can reach the TAP.
  task automatic bist_start_across_reset();
    bit unused;
    logic [81:0] status;
    tap_ir(IR_BIST_CTRL);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int n = 0; n < 9; n++) tap_step(n == 8, n == 0, unused);
    tap_step(1, 0, unused);
    #7.0;
    rst_n = 1'b0;
    tap_step(0, 0, unused);
    rst_n = 1'b1;
    repeat (40) @(posedge clk);
    ahb_expect(REG_STATUS, 32'h0000_0010, 32'h0, "STATUS after a start across rst_n");
    bist_status(status);
    if (status[1:0] !== 2'b00) fail($sformatf("start across rst_n: status %b, expected neither running nor done", status[1:0]));
  endtask

  // rst_n is low for ten clk edges and rises delay_ns before the Update-DR
  // edge of a start, after which the clk domain leaves reset in about 2 ns.
  // Spoiled, it rises 5 ns after that edge, and the request must then be
  // refused.
  task automatic bist_start_after_reset(input real delay_ns);
    bit unused;
    real release_ns;
    // from Run-Test/Idle with BIST_CTRL selected, Update-DR falls 270 ns
    // after this rising edge
    @(posedge tck);
    release_ns = 270.0 - (spoiled("start_after_reset") ? -5.0 : delay_ns);
    fork
      begin
        tap_step(1, 0, unused);
        tap_step(0, 0, unused);
        tap_step(0, 0, unused);
        for (int n = 0; n < 9; n++) tap_step(n == 8, n == 0, unused);
        tap_step(1, 0, unused);
        tap_step(0, 0, unused);
      end
      begin
        #(release_ns - 10.0 * clk_period_ns);
        rst_n = 1'b0;
        #(10.0 * clk_period_ns);
        rst_n = 1'b1;
      end
    join
    bist_start_cycle = tck_fall_cycle;
    wb_zero = 4'b0;
  endtask

  // From Run-Test/Idle with BIST_STATUS selected and a run done, rst_n falls
  // so that the reset reaches the clk domain, at the third edge that samples
  // it low, offset_tck tck cycles before the Capture-DR edge of a status
  // scan. rst_n stays low until that scan has ended. A capture that reads
  // done 1 must carry the run's fail flags, and one that reads done 0 none.
  // Spoiled, done 1 is expected with no flag. With settled 0 the reset may
  // come before the run has ended, and done may read 0 before it.
  int status_done_reads;                   // captures that read done 1
  int status_clear_reads;                  // captures that read done 0

  task automatic bist_status_across_reset(input real offset_tck, input logic [79:0] result,
                                          input string check = "status_after_reset", input bit settled = 1);
    logic [127:0] value;
    logic [81:0] status;
    logic [79:0] expected;
    real capture_due;
    real reach_time;
    real offset;
    string what;

    // four idle cycles, then Select-DR and Capture-DR
    @(posedge tck);
    capture_due = $realtime + 7.0 * TCK_PERIOD_NS;
    fork
      begin
        tap_idle(4);
        tap_shift(0, 82, '0, value);
      end
      begin
        #(capture_due - offset_tck * TCK_PERIOD_NS - 3.5 * clk_period_ns - $realtime);
        @(posedge clk);
        #(CLK_SKEW);
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        reach_time = $realtime;
      end
    join
    @(posedge clk);
    #(CLK_SKEW);
    rst_n = 1'b1;

    status = value[81:0];
    offset = (capture_time - reach_time) / TCK_PERIOD_NS;
    expected = spoiled(check) ? 80'b0 : result;
    what = $sformatf("%s: capture %0.2f tck after the reset reached clk", check, offset);
    if (status[0] === 1'b1) status_done_reads++;
    if (status[0] === 1'b0) status_clear_reads++;
    $display("%s: done %b running %b fails %h", what, status[0], status[1], status[81:2]);
    if ($isunknown(status)) fail($sformatf("%s: BIST_STATUS has unknown bits: %h", what, status));
    else if (settled && status[1] !== 1'b0) fail($sformatf("%s: running read 1 with no run started", what));
    else if (status[1] === 1'b1 && status[0] !== 1'b0) fail($sformatf("%s: running and done both read 1", what));
    else if (status[0] === 1'b1 && status[81:2] !== expected) fail($sformatf("%s: done 1 with fail flags %h, expected %h", what, status[81:2], expected));
    else if (status[0] === 1'b0 && status[81:2] !== 80'b0) fail($sformatf("%s: done 0 with fail flags %h, expected none", what, status[81:2]));

    // Before the reset reaches the clk domain the run's result stands, and
    // done is seen through two tck flops, so it must read 0 from two tck
    // cycles and one clk cycle after.
    if (settled && offset < 0.0 && status[0] !== 1'b1) fail($sformatf("%s: done 0 before the reset reached clk", what));
    if (offset > 2.0 + clk_period_ns / TCK_PERIOD_NS && status[0] !== 1'b0) fail($sformatf("%s: done still 1 more than two tck cycles after the reset", what));
  endtask

  // rst_n reaches the clk domain near the end of a run: with BIST_STATUS
  // selected after the start, the TAP waits in Run-Test/Idle until a status
  // scan whose Capture-DR rising edge is capture_tck tck cycles after the
  // start's Update-DR edge (plus half a cycle), and the reset reaches the
  // clk domain offset_tck tck cycles before that edge.
  task automatic bist_status_at_run_end(input int capture_tck, input real offset_tck, input logic [79:0] result);
    real capture_at;
    int idle;
    capture_at = bist_start_time + (capture_tck + 0.5) * TCK_PERIOD_NS;
    // bist_status_across_reset captures eight rising edges after its call
    idle = $rtoi((capture_at - $realtime) / TCK_PERIOD_NS + 0.5) - 8;
    if (idle < 0) begin
      fail($sformatf("status_at_run_end: capture %0d tck cycles after the start is too early to reach", capture_tck));
      idle = 0;
    end
    tap_idle(idle);
    bist_status_across_reset(offset_tck, result, "status_at_run_end", 0);
    if (capture_time != capture_at) begin
      fail($sformatf("status_at_run_end: capture at %0.3f ns, expected %0.3f ns", capture_time, capture_at));
    end
  endtask

  // A start with inject macro first, then a second with macro after idle
  // tck cycles in Run-Test/Idle. The second comes 14 + idle tck cycles
  // after the first.
  task automatic bist_restart(input int first, input int idle, input int macro);
    logic [127:0] unused;
    longint first_cycle;
    tap_ir(IR_BIST_CTRL);
    tap_shift(0, 9, {119'b0, 1'b1, 7'(first), 1'b1}, unused);
    first_cycle = update_cycle;
    wb_zero = 4'b0;
    tap_idle(idle);
    tap_shift(0, 9, {119'b0, 1'b1, 7'(macro), 1'b1}, unused);
    bist_start_cycle = update_cycle;
    wb_zero = 4'b0;
    $display("BIST restarted with inject on macro %0d, %0d clk cycles after a start with macro %0d", macro, bist_start_cycle - first_cycle, first);
  endtask

  // Two starts five tck cycles apart, through Update-DR, Select-DR-Scan,
  // Capture-DR, one Shift-DR and Exit1-DR. Capture-DR loads the injection
  // of the first, macro 1, and one shifted 1 turns it into start with
  // macro 64.
  task automatic bist_restart_quick();
    bit unused;
    longint first_cycle;
    tap_ir(IR_BIST_CTRL);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int n = 0; n < 9; n++) tap_step(n == 8, n == 0 || n == 1 || n == 8, unused);
    tap_step(1, 0, unused);
    tap_step(1, 0, unused);
    first_cycle = tck_fall_cycle;
    wb_zero = 4'b0;
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    tap_step(1, 1, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    bist_start_cycle = tck_fall_cycle;
    wb_zero = 4'b0;
    $display("BIST restarted with inject on macro 64, %0d clk cycles after a start with macro 1", bist_start_cycle - first_cycle);
  endtask

  // While a run is under way the engines take no beat, so each port takes
  // two and then holds ready low. The window is checked up to 2,560 cycles
  // after the start, which the run never ends before.
  bit bist_window;
  int bist_beats [4];                      // beats taken in the window's first 2,560 cycles
  int window_beats [4];                    // and in the whole window

  always @(posedge clk) begin
    if (!bist_window) begin
      bist_beats = '{0, 0, 0, 0};
      window_beats = '{0, 0, 0, 0};
    end
    else begin
      for (int e = 0; e < 4; e++) begin
        if (clk_cycles - bist_start_cycle < 2560) begin
          if (pix_ready[e] !== (bist_beats[e] < 2 - int'(spoiled("bist_hold")))) begin
            fail($sformatf("bist_hold: pix%0d_ready %b during a BIST run after %0d beats", e, pix_ready[e], bist_beats[e]));
          end
          if (pix_valid[e] && pix_ready[e] === 1'b1) bist_beats[e]++;
        end
        if (pix_valid[e] && pix_ready[e] === 1'b1) window_beats[e]++;
      end
    end
  end

  // SEQUENCES

  task automatic reset_all();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (12) @(posedge clk);
    @(posedge hclk);
    #(HCLK_SKEW);
    hresetn = 1'b1;
    #(clk_period_ns * 0.37);
    rst_n = 1'b1;
    repeat (12) @(posedge clk);
    checking = 1;
    idle_checks = 1;
    $asserton;
  endtask

  task automatic wait_received();
    traffic_pending = 1;
    last_progress = clk_cycles;
    wait (received_count == expected_count && drivers_running == 0);
    traffic_pending = 0;
    repeat (200) @(posedge clk);
    if (received_count != expected_count) fail("pairs arrived after the last expected one");
  endtask

  task automatic check_missing();
    int missing;
    missing = 0;
    for (int n = 1; n <= expected_count; n++) begin
      if (!seen[n]) begin
        missing++;
        if (missing <= 10) $display("  missing pair %0d of MB (%0d,%0d) picture %0d", expected_mem[n][274 +: 4], expected_mem[n][265 +: 9], expected_mem[n][256 +: 9], expected_mem[n][278 +: 4]);
      end
    end
    if (missing != 0) fail($sformatf("%0d expected pairs never arrived", missing));
  endtask

  task automatic check_counters(input int pictures, input int mbs);
    ahb_expect(REG_STATUS, 32'h0000_001F, 32'h0000_000F, "STATUS after the pictures");
    ahb_expect(REG_PICTURES, 32'h0000_FFFF, pictures, "PICTURES");
    ahb_expect(REG_MBS, 32'hFFFF_FFFF, mbs, "MBS");
  endtask

  task automatic play_case(input string name, input int pictures, input int mbs);
    load_case(name);
    start_drivers();
    wait_received();
    check_missing();
    check_counters(pictures, mbs);
  endtask

  task automatic read_filter_units(output int units);
    logic [31:0] id;
    ahb_read(REG_ID, id);
    units = int'(id[3:0]);
    if (id[31:4] !== 28'h1DBF010) fail($sformatf("ID reads %h", id));
    if (units < 2 || units > 4) fail($sformatf("ID gives %0d filter units", units));
  endtask

  // A clk reset between cases, so that pic_id starts again at 0
  task automatic restart_core();
    #(clk_period_ns * 0.6);
    rst_n = 1'b0;
    checking = 0;
    repeat (20) @(posedge clk);
    #(clk_period_ns * 0.41);
    rst_n = 1'b1;
    repeat (12) @(posedge clk);
    checking = 1;
  endtask

  // BUILT CASES
  // With bS 0 on every edge nothing is filtered, so each pair leaves as its
  // pixel beat was sent and the case needs no model.
  int built_mbs;
  int built_beats [4];

  task automatic build_begin();
    expected_mem[0] = '0;
    built_mbs = 0;
    for (int e = 0; e < 4; e++) begin
      meta_mem[e * MAX_MBS] = '0;
      built_beats[e] = 1;
    end
  endtask

  // MB (row, col) of picture number picture, which waits for MB number dep
  task automatic build_mb(input int picture, input int row, input int col, input bit last_row, input bit last_col, input logic [15:0] dep);
    int e;
    int mbs;
    int n;
    logic [255:0] header;
    e = row % 4;
    header = '0;
    header[5:0] = 6'd30;
    header[11:6] = 6'd30;
    header[40:32] = 9'(col);
    header[49:41] = 9'(row);
    header[50] = last_row;
    header[51] = last_col;
    header[55:52] = 4'(picture);
    pix_mem[e * MAX_BEATS + built_beats[e]] = header;
    mbs = int'(meta_mem[e * MAX_MBS][15:0]) + 1;
    meta_mem[e * MAX_MBS] = 48'(mbs);
    meta_mem[e * MAX_MBS + mbs] = {NO_DEP, dep, 16'(built_mbs)};
    for (int k = 0; k < 12; k++) begin
      logic [255:0] pair;
      int port;
      for (int w = 0; w < 8; w++) pair[32 * w +: 32] = random_word();
      pix_mem[e * MAX_BEATS + built_beats[e] + 1 + k] = pair;
      port = ((k == 6 || k == 7 || k == 9 || k == 11) && !last_row) ? (row + 1) % 4 : e;
      n = int'(expected_mem[0][31:0]) + 1;
      expected_mem[0] = 288'(n);
      expected_mem[n] = {2'b0, 2'(port), 1'b0, 1'(picture / 16), 4'(picture), 4'(k), 9'(row), 9'(col), pair};
    end
    built_beats[e] += 13;
    built_mbs++;
  endtask

  // Case A: a one-MB picture whose last pairs wait at wb0, with a second one
  // presented behind it. Case B: a picture of one column and two rows whose
  // last pairs wait at wb1, then sixteen one-MB pictures on port 0, the last
  // with pic_id 0 again. In both the first picture must stay unfinished, and
  // no later picture may start, until its pairs have left.
  task automatic test_picture_drain();
    int waiting;
    wb_pattern = 0;
    pause_pct = 0;
    restart_core();
    build_begin();
    build_mb(0, 0, 0, 1, 1, NO_DEP);
    build_mb(1, 0, 0, 1, 1, NO_DEP);
    index_case("one-MB pictures", 2);
    start_drivers();
    wait (received_count >= 9);
    @(negedge clk);
    wb_hold[0] = 1'b1;
    repeat (2000) @(posedge clk);
    waiting = picture_pairs[0] - picture_received[0];
    $display("case A: %0d pairs of picture 0 wait at wb0, %0d beats of picture 1 taken on pix0", waiting, port_picture_beats[0][1]);
    if (waiting == 0) fail("picture_drain: case A: no pair of picture 0 waited at wb0");
    ahb_expect(REG_PICTURES, 32'h0000_FFFF, 32'(spoiled("picture_drain")), "picture_drain: case A: PICTURES with pairs of picture 0 waiting at wb0");
    ahb_expect(REG_STATUS, 32'h0000_0F00, 32'h0, "picture_drain: case A: STATUS.pic_id with pairs of picture 0 waiting at wb0");
    wb_hold[0] = 1'b0;
    wait_received();
    check_missing();
    check_counters(2, 2);

    restart_core();
    build_begin();
    build_mb(0, 0, 0, 0, 1, NO_DEP);
    build_mb(0, 1, 0, 1, 1, 16'd0);
    for (int p = 1; p <= 16; p++) build_mb(p, 0, 0, 1, 1, NO_DEP);
    index_case("one column of two rows, then sixteen one-MB pictures", 18);
    start_drivers();
    wait (port_received[1] >= 13);
    @(negedge clk);
    wb_hold[1] = 1'b1;
    repeat (2000) @(posedge clk);
    waiting = picture_pairs[0] - picture_received[0];
    $display("case B: %0d pairs of picture 0 wait at wb1, %0d pictures started on pix0", waiting, last_picture_taken);
    if (waiting == 0) fail("picture_drain: case B: no pair of picture 0 waited at wb1");
    ahb_expect(REG_PICTURES, 32'h0000_FFFF, 32'(spoiled("picture_drain")), "picture_drain: case B: PICTURES with pairs of picture 0 waiting at wb1");
    wb_hold[1] = 1'b0;
    wait_received();
    check_missing();
    check_counters(17, 18);
  endtask

  // RUNS

  task automatic test_workload();
    int units;
    real worst;
    int worst_port;
    longint window_start;
    longint window_end;
    read_filter_units(units);
    ahb_write(REG_CTRL, 32'h1);
    load_case("workload");
    start_drivers();
    fork
      begin
        logic [31:0] mbs;
        wait (arrived_count >= 300);
        ahb_expect(REG_STATUS, 32'h0000_0F1F, 32'h0000_0000, "STATUS in mid-picture");
        ahb_expect(REG_PICTURES, 32'h0000_FFFF, 32'h0, "PICTURES in mid-picture");
        ahb_read(REG_MBS, mbs);
        if (mbs == 0 || mbs >= 768) fail($sformatf("MBS reads %0d in mid-picture", mbs));
      end
    join_none
    wait_received();
    check_missing();
    check_counters(1, 768);
    worst = 0.0;
    worst_port = 0;
    window_start = 0;
    window_end = 0;
    for (int e = 0; e < 4; e++) begin
      int low;
      int high;
      real rate;
      low = headers_taken[e] / 3;
      high = 2 * headers_taken[e] / 3;
      rate = real'(header_cycle[e][high] - header_cycle[e][low]) / real'(high - low);
      $display("pix%0d: %0.2f cycles per MB over MBs %0d to %0d, %0d cycles held by the delivery rules, %0d by ready",
               e, rate, low, high, rule_wait[e], ready_wait[e]);
      if (rate > worst) begin
        worst = rate;
        worst_port = e;
        window_start = header_cycle[e][low];
        window_end = header_cycle[e][high];
      end
    end
    $display("FIGURE mb_cycles %0.2f", worst);
    $display("FIGURE filter_units %0d", units);
    $display("FIGURE window_from_ns %0.1f", real'(window_start) * clk_period_ns);
    $display("FIGURE window_to_ns %0.1f", real'(window_end) * clk_period_ns);
    if (units > 0) $display("slowest port pix%0d, budget %0.1f cycles per MB", worst_port, 48.0 / units + 8.0);
    if (units > 0 && worst > 48.0 / units + 8.0) fail($sformatf("%0.2f cycles per MB, over the budget of %0.1f", worst, 48.0 / units + 8.0));
    $display("bank port occupancy at this rate: 16 reads and 16 writes per bank per MB, %0.1f%% of each port",
             100.0 * 16.0 / worst);
  endtask

  task automatic test_r1();
    ahb_write(REG_CTRL, 32'h1);
    r1_seen = 0;
    play_case("r1", 2, 17);
    if (!r1_seen) fail("R1 pair never checked");
  endtask

  task automatic test_pictures();
    ahb_write(REG_CTRL, 32'h1);
    wb_pattern = 1;
    pause_pct = 5;
    load_case("pictures");
    start_drivers();
    fork
      begin
        // A port takes at most two beats of a picture before it starts.
        wait (port_picture_beats[0][1] > 2 || port_picture_beats[1][1] > 2 || port_picture_beats[2][1] > 2 || port_picture_beats[3][1] > 2);
        ahb_expect(REG_STATUS, 32'h0000_0F00, 32'h0000_0100, "STATUS.pic_id while the second picture runs");
      end
    join_none
    wait_received();
    check_missing();
    check_counters(2, 81);
    test_picture_drain();
  endtask

  task automatic test_edges();
    ahb_write(REG_CTRL, 32'h1);
    gap_pct = 25;
    stall_pct = 40;
    play_case("edges", 16, 285);
  endtask

  task automatic test_random();
    ahb_write(REG_CTRL, 32'h1);
    gap_pct = 10;
    stall_pct = 30;
    burst_pct = 1;
    pause_pct = 8;
    play_case("random", 2, 189);
  endtask

  task automatic test_rst_core();
    int delivered;
    int waited;
    longint release_cycle;
    ahb_write(REG_CTRL, 32'h1);
    stall_pct = 20;
    load_case("restart");
    start_drivers();
    traffic_pending = 1;
    last_progress = clk_cycles;
    wait (arrived_count >= 20 && received_count >= 60);

    // rst_n falls while wb0 holds a beat, and wb0_ready rises at the third
    // edge in reset, where the reset reaches the port
    #(CLK_SKEW);
    wb_hold[0] = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      #(CLK_SKEW);
      waited++;
    end while (!(wb_valid[0] === 1'b1 && wb_ready[0] === 1'b0) && waited < 2000);
    repeat (3) @(posedge clk);
    if (wb_valid[0] !== 1'b1) fail("wb_reset: no beat waited at wb0 as rst_n fell");
    traffic_pending = 0;
    delivered = arrived_count;
    #(clk_period_ns * 0.29 - CLK_SKEW);
    rst_n = 1'b0;
    abort_drivers = 1;
    checking = 0;
    $display("rst_n asserted after %0d MBs and %0d pairs, wb0_valid %b and wb0_ready %b", delivered, received_count, wb_valid[0], wb_ready[0]);
    repeat (2) @(posedge clk);
    #(CLK_SKEW);
    wb_hold[0] = 1'b0;
    repeat (6) @(posedge clk);
    repeat (24) begin
      @(posedge clk);
      if (pix_ready !== 4'b0 || wb_valid !== 4'b0) fail($sformatf("pix_ready %b wb_valid %b while rst_n is asserted", pix_ready, wb_valid));
    end
    wait (drivers_running == 0);

    // Each port is held before a header of rows 4 to 7, which the last case
    // lacks, with the rows above far enough ahead that every engine takes it
    // at once.
    load_case("interrupted");
    hold_mb[0] = find_mb(0, 4, 6);
    hold_mb[1] = find_mb(1, 5, 4);
    hold_mb[2] = find_mb(2, 6, 2);
    hold_mb[3] = find_mb(3, 7, 0);
    hold_release = 0;
    stall_pct = 0;
    #(clk_period_ns * 0.41);
    rst_n = 1'b1;
    release_cycle = clk_cycles;
    checking = 1;
    start_drivers();
    // Port 0 presents its header after the first edge that samples rst_n
    // high, and ready rises at the third, so the fourth edge takes it.
    for (int n = 1; n <= 4; n++) begin
      @(posedge clk);
      #(clk_period_ns * 0.5);
      if (headers_taken[0] != int'(n >= 4 + int'(spoiled("reset_ready")))) begin
        fail($sformatf("reset_ready: %0d headers taken on pix0 after the edge %0d after rst_n rose", headers_taken[0], n));
      end
    end
    wait (headers_taken[0] > 0);
    $display("first header after rst_n taken %0d clk edges after release", clk_cycles - release_cycle);
    traffic_pending = 1;
    last_progress = clk_cycles;
    wait (held == 4'hF);
    traffic_pending = 0;
    repeat (200) @(posedge clk);

    // A reset that exactly one clk edge samples, timed so that the engines
    // see the held headers in the cycle before their own reset and allocate
    // as the reset reaches their ports. The slices delay a header by one
    // cycle, so the headers are released with rst_n. None of these MBs may
    // leave an above-row request behind.
    delivered = arrived_count;
    @(posedge clk);
    #(clk_period_ns * 0.29);
    rst_n = 1'b0;
    hold_release = 1;
    @(posedge clk);
    #(clk_period_ns * 0.29);
    rst_n = 1'b1;
    checking = 0;
    release_cycle = clk_cycles;
    repeat (2) @(posedge clk);
    #(CLK_SKEW);
    abort_drivers = 1;
    $display("one-cycle rst_n pulse after %0d MBs and %0d pairs", delivered, received_count);
    wait (drivers_running == 0);
    for (int e = 0; e < 4; e++) hold_mb[e] = 0;
    load_case("small");
    checking = 1;
    start_drivers();
    wait (headers_taken[0] > 0);
    $display("first header after the pulse taken %0d clk edges after it", clk_cycles - release_cycle);
    if (clk_cycles - release_cycle > 9) fail("the first header after the rst_n pulse waited more than nine clk edges");
    wait_received();
    check_missing();
    check_counters(1, 16);
  endtask

  task automatic test_rst_ahb();
    logic [31:0] data;
    logic [31:0] id;
    bit error;
    longint window_end;
    ahb_write(REG_CTRL, 32'h1);
    ahb_write(REG_SCRATCH, 32'h1234_5678);
    load_case("interrupted");
    start_drivers();
    traffic_pending = 1;
    last_progress = clk_cycles;
    wait (arrived_count >= 20);
    #0.7;
    hresetn = 1'b0;
    // enable falls after the reset flops and the two-flop synchronizer
    no_header_after = clk_cycles + 24;
    repeat (3) @(posedge hclk);
    #(HCLK_SKEW);
    hresetn = 1'b1;
    // The master leaves reset at the first edge that samples hresetn high and
    // drives its first address phase in the cycle after that edge.
    @(posedge hclk);
    ahb_transfer(1, REG_SCRATCH, 3'b010, 32'hC0DE_0A1B, data, error);
    if (error) fail("write in the first cycle after hresetn ended with ERROR");
    ahb_expect(REG_SCRATCH, 32'hFFFF_FFFF, 32'hC0DE_0A1B, "SCRATCH written in the first cycle after hresetn");
    ahb_expect(REG_CTRL, 32'h0000_0001, 32'h0, "CTRL after hresetn");
    window_end = clk_cycles + 400;
    wait (clk_cycles >= window_end);
    // The MBs under way have completed. A port is now either idle with an
    // empty slice, or holds the header and first pixel beat of its next MB
    // and presents the second with ready low.
    @(posedge clk);
    #(clk_period_ns * 0.5);
    for (int e = 0; e < 4; e++) begin
      if (!(pix_valid[e] === 1'b0 && pix_ready[e] === 1'b1)
          && !(pix_valid[e] === 1'b1 && beat_index[e] == 2 - int'(spoiled("enable_hold")) && pix_ready[e] === 1'b0)) begin
        fail($sformatf("enable_hold: pix%0d stopped with valid %b and ready %b at beat %0d of an MB while CTRL.enable was 0",
                       e, pix_valid[e], pix_ready[e], beat_index[e]));
      end
    end
    $display("after hresetn: %0d MBs delivered, headers held for %0d clk cycles", arrived_count, window_end - no_header_after);
    no_header_after = 64'h7FFF_FFFF_FFFF_FFFF;
    ahb_write(REG_CTRL, 32'h1);
    last_progress = clk_cycles;
    wait_received();
    check_missing();
    check_counters(1, 80);

    // transfers whose address phase is in the first hclk cycle after release
    ahb_read(REG_ID, id);
    ahb_after_release(0, REG_ID, 32'h0, data);
    if (data !== id) fail($sformatf("ahb_first_cycle: ID read %h in the first cycle after hresetn, expected %h", data, id));
    ahb_after_release(1, REG_SCRATCH, 32'h6D1E_0F5A, data);
    ahb_expect(REG_SCRATCH, 32'hFFFF_FFFF, 32'h6D1E_0F5A, "ahb_first_cycle: SCRATCH written in the first cycle after hresetn");
    ahb_after_release(0, REG_SCRATCH, 32'h0, data);
    if (data !== 32'h0) fail($sformatf("ahb_first_cycle: SCRATCH read %h in the first cycle after hresetn, expected 0", data));
  endtask

  // hresetn is low at three hclk edges and rises just after the third, E0,
  // with the address phase driven from E0 to E1. Spoiled, the address phase
  // comes a cycle early, in reset, and the transfer must be lost.
  task automatic ahb_after_release(input bit write, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    bit error;
    hclk_drive_point();
    hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    #(HCLK_SKEW);
    if (spoiled("ahb_first_cycle")) begin
      fork
        ahb_transfer(write, addr, 3'b010, wdata, rdata, error);
        begin
          @(posedge hclk);
          #(HCLK_SKEW);
          hresetn = 1'b1;
        end
      join
    end
    else begin
      @(posedge hclk);
      #(HCLK_SKEW);
      hresetn = 1'b1;
      ahb_transfer(write, addr, 3'b010, wdata, rdata, error);
    end
    if (error) fail($sformatf("ahb_first_cycle: transfer at %h in the first cycle after hresetn ended with ERROR", addr));
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] id;
    bit error;
    int caught;
    ahb_read(REG_ID, id);
    if (id[31:4] !== 28'h1DBF010 || id[3:0] < 2 || id[3:0] > 4) fail($sformatf("ID reset value %h", id));
    ahb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reset value");
    ahb_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0000_000F, "STATUS reset value");
    ahb_expect(REG_PICTURES, 32'hFFFF_FFFF, 32'h0, "PICTURES reset value");
    ahb_expect(REG_MBS, 32'hFFFF_FFFF, 32'h0, "MBS reset value");
    ahb_expect(REG_SCRATCH, 32'hFFFF_FFFF, 32'h0, "SCRATCH reset value");
    ahb_expect(8'h18, 32'hFFFF_FFFF, 32'h0, "unmapped 0x18");
    ahb_expect(8'hFC, 32'hFFFF_FFFF, 32'h0, "unmapped 0xFC");

    // read and write
    for (int n = 0; n < 4; n++) begin
      logic [31:0] pattern;
      pattern = (n == 0) ? 32'hFFFF_FFFF : (n == 1) ? 32'h0000_0000 : (n == 2) ? 32'hA5C3_5A3C : 32'h5A3C_A5C3;
      ahb_write(REG_SCRATCH, pattern);
      ahb_expect(REG_SCRATCH, 32'hFFFF_FFFF, pattern, "SCRATCH pattern");
    end
    ahb_write(REG_CTRL, 32'h1);
    ahb_expect(REG_CTRL, 32'h1, 32'h1, "CTRL.enable set");
    ahb_write(REG_CTRL, 32'h0);
    ahb_expect(REG_CTRL, 32'h1, 32'h0, "CTRL.enable cleared");
    ahb_write(REG_ID, 32'h0);
    ahb_expect(REG_ID, 32'hFFFF_FFFF, id, "ID after a write");
    ahb_write(REG_STATUS, 32'h0);
    ahb_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0000_000F, "STATUS after a write");
    ahb_write(REG_MBS, 32'hFFFF_FFFF);
    ahb_expect(REG_MBS, 32'hFFFF_FFFF, 32'h0, "MBS after a write");
    ahb_write(8'h20, 32'hFFFF_FFFF);
    ahb_expect(8'h20, 32'hFFFF_FFFF, 32'h0, "unmapped 0x20 after a write");
    ahb_expect(REG_SCRATCH, 32'hFFFF_FFFF, 32'h5A3C_A5C3, "SCRATCH after an unmapped write");

    // no transfer without hsel
    hclk_drive_point();
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = REG_SCRATCH;
    hsize = 3'b010;
    @(posedge hclk);
    #(HCLK_SKEW);
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = 32'h0BAD_0BAD;
    @(posedge hclk);
    ahb_expect(REG_SCRATCH, 32'hFFFF_FFFF, 32'h5A3C_A5C3, "SCRATCH after a transfer without hsel");

    // hburst and hprot are ignored
    hburst = 3'b011;
    hprot = 4'b1110;
    ahb_write(REG_SCRATCH, 32'h0F0F_1234);
    ahb_expect(REG_SCRATCH, 32'hFFFF_FFFF, 32'h0F0F_1234, "SCRATCH with other hburst and hprot");
    hburst = 3'b000;
    hprot = 4'b0011;

    // no transfer on BUSY, nor while another slave holds hready low
    hclk_drive_point();
    hsel = 1'b1;
    htrans = 2'b01;
    hwrite = 1'b1;
    haddr = REG_SCRATCH;
    @(posedge hclk);
    #(HCLK_SKEW);
    htrans = 2'b10;
    hready_low = 1'b1;
    hwdata = 32'h0BAD_0BAD;
    @(posedge hclk);
    #(HCLK_SKEW);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hready_low = 1'b0;
    @(posedge hclk);
    ahb_expect(REG_SCRATCH, 32'hFFFF_FFFF, 32'h0F0F_1234, "SCRATCH after BUSY and a transfer with hready low");
    ahb_write(REG_SCRATCH, 32'h5A3C_A5C3);

    // sizes other than word
    ahb_expect_error(1, REG_SCRATCH, 3'b000, "byte write");
    ahb_expect_error(1, REG_SCRATCH, 3'b001, "halfword write");
    ahb_expect_error(0, REG_SCRATCH, 3'b000, "byte read");
    ahb_expect_error(1, REG_CTRL, 3'b011, "doubleword write");
    ahb_expect(REG_SCRATCH, 32'hFFFF_FFFF, 32'h5A3C_A5C3, "SCRATCH after writes of other sizes");
    ahb_expect(REG_CTRL, 32'h1, 32'h0, "CTRL after writes of other sizes");

    // clk registers while the clk domain is in reset
    ahb_write(REG_SCRATCH, 32'h0000_7777);
    #(clk_period_ns * 0.6);
    rst_n = 1'b0;
    checking = 0;
    repeat (20) @(posedge clk);
    ahb_expect_error(0, REG_STATUS, 3'b010, "STATUS read while rst_n is asserted");
    ahb_expect_error(0, REG_PICTURES, 3'b010, "PICTURES read while rst_n is asserted");
    ahb_expect_error(0, REG_MBS, 3'b010, "MBS read while rst_n is asserted");
    ahb_expect_error(1, REG_STATUS, 3'b010, "STATUS write while rst_n is asserted");
    ahb_expect(REG_SCRATCH, 32'hFFFF_FFFF, 32'h0000_7777, "SCRATCH while rst_n is asserted");
    ahb_expect(REG_ID, 32'hFFFF_FFFF, id, "ID while rst_n is asserted");
    ahb_write(REG_CTRL, 32'h1);
    ahb_expect(REG_CTRL, 32'h1, 32'h1, "CTRL written while rst_n is asserted");
    rst_n = 1'b1;
    repeat (12) @(posedge clk);
    checking = 1;
    ahb_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0000_000F, "STATUS after rst_n");
    ahb_expect(REG_SCRATCH, 32'hFFFF_FFFF, 32'h0000_7777, "SCRATCH kept through rst_n");

    // Two STATUS reads back to back, with rst_n falling a little later each
    // time, so that the second read meets the reset while it waits for the
    // first one's acknowledge to fall, then while it waits for its own.
    caught = 0;
    for (int k = 0; k < 16; k++) begin
      logic [31:0] first_data;
      bit first_error;
      fork
        begin
          ahb_transfer(0, REG_STATUS, 3'b010, 32'h0, first_data, first_error);
          ahb_transfer(0, REG_STATUS, 3'b010, 32'h0, data, error);
        end
        begin
          wait (hsel === 1'b1);
          #(1.0 * k + 0.25);
          rst_n = 1'b0;
          checking = 0;
        end
      join
      if (error) caught++;
      if (!first_error && first_data !== 32'h0000_000F) fail($sformatf("STATUS read %h as rst_n fell", first_data));
      if (!error && data !== 32'h0000_000F) fail($sformatf("STATUS read %h as rst_n fell", data));
      repeat (4) @(posedge hclk);
      rst_n = 1'b1;
      repeat (12) @(posedge clk);
      checking = 1;
      repeat (4) @(posedge hclk);
    end
    $display("%0d of 16 second STATUS reads ended with ERROR as rst_n fell", caught);
    if (caught == 0) fail("no STATUS read under way when rst_n fell ended with ERROR");
    ahb_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0000_000F, "STATUS after the caught reads");

    // counters after one picture
    play_case("small", 1, 16);
  endtask

  localparam real START_DELAYS_NS [4] = '{7.0, 15.0, 22.0, 29.0};

  // BIST_STATUS is read across rst_n after an injected run on this macro,
  // with Capture-DR from STATUS_FIRST_TCK to STATUS_LAST_TCK tck cycles
  // after the reset reaches the clk domain. Every point costs a run of about
  // 6 us, so sign-off's run takes a coarser step than the default.
  localparam int STATUS_MACRO = 53;
  localparam real STATUS_FIRST_TCK = -0.5;
  localparam real STATUS_LAST_TCK = 3.0;
  real status_step_tck;                    // +status_step_tck=STEP

  function automatic int status_points();
    return $rtoi((STATUS_LAST_TCK - STATUS_FIRST_TCK) / status_step_tck + 0.001) + 1;
  endfunction

  // BIST_STATUS is read across rst_n at the end of a run, with the reset
  // reaching the clk domain from just before the earliest done (2,560 clk
  // cycles after the start) to four tck cycles after the latest (2,600), and
  // Capture-DR from end_step_tck to two tck cycles after the reset, in steps
  // of end_step_tck (0.75 unless given: 0.75 and 1.5). Each capture costs a
  // run.
  localparam int END_FIRST_CLK = 2550;
  localparam int END_LAST_CLK = 2600;
  localparam real END_AFTER_TCK = 4.0;
  localparam real END_LAST_OFFSET_TCK = 2.0;
  real end_step_tck;                       // +end_step_tck=STEP

  function automatic int end_points();
    return $rtoi(END_LAST_OFFSET_TCK / end_step_tck + 0.001);
  endfunction

  // The rising tck edges, counted from the start's Update-DR edge plus half a
  // cycle, that put the reset offset_tck before them inside the window.
  function automatic int end_first_edge(input real offset_tck);
    real first;
    first = END_FIRST_CLK * clk_period_ns / TCK_PERIOD_NS + offset_tck - 0.5;
    return ($rtoi(first) < first) ? $rtoi(first) + 1 : $rtoi(first);
  endfunction

  function automatic int end_last_edge(input real offset_tck);
    return $rtoi(END_LAST_CLK * clk_period_ns / TCK_PERIOD_NS + END_AFTER_TCK + offset_tck - 0.5);
  endfunction

  // Inject marks of the bist run, spread over the above-row store and the
  // engines' banks and halves. A run costs about 5 us of TAP time.
  localparam int INJECT_MACROS [9] = '{75, 64, 70, 79, 3, 22, 37, 60, 14};

  task automatic test_bist(input bit tap_reset_mid_run);
    logic [127:0] value;
    longint start_cycle;
    longint cycles;
    start_cycle = clk_cycles;
    trst_n = 1'b1;
    tap_idle(1);
    tap_read_idcode("after trst_n");

    if (tap_reset_mid_run) begin
      tap_pauses();
      // injected run, with trst_n in the middle of an IR shift
      bist_start(1, 45);
      bist_window = 1;
      ahb_expect(REG_STATUS, 32'h0000_001F, 32'h0000_001F, "STATUS during a BIST run");
      bist_check_running("inject 45 before trst_n");
      @(negedge tck);
      tms = 1'b1;
      @(negedge tck);
      tms = 1'b1;
      @(negedge tck);
      tms = 1'b0;
      @(negedge tck);
      tms = 1'b0;
      repeat (2) @(negedge tck);
      #3.0;
      trst_n = 1'b0;
      #15.0;
      trst_n = 1'b1;
      tap_idle(1);
      tap_read_idcode("first access after trst_n");
      bist_finish(1, 45, "BIST run across trst_n");
      bist_window = 0;
      bist_start(0, 0);
      bist_window = 1;
      bist_finish(0, 0, "clean BIST after trst_n");
      bist_window = 0;
      bist_start_across_reset();
      // Starts at four delays after rst_n, each seen running in STATUS. The
      // first three run only until the next reset, and the last to the end.
      tap_ir(IR_BIST_CTRL);
      foreach (START_DELAYS_NS[k]) begin
        logic [31:0] status;
        bist_start_after_reset(START_DELAYS_NS[k]);
        bist_window = 1;
        repeat (40) @(posedge clk);
        ahb_read(REG_STATUS, status);
        if (status[4] !== 1'b1) begin
          fail($sformatf("start_after_reset: STATUS %h %0d clk cycles after a start whose Update-DR fell %0.1f ns after rst_n rose, expected BIST running",
                         status, clk_cycles - bist_start_cycle, START_DELAYS_NS[k]));
        end
        if (k == $size(START_DELAYS_NS) - 1) bist_finish(0, 0, "start_after_reset: clean BIST after a start across rst_n");
        bist_window = 0;
      end

      // BIST_STATUS across rst_n
      for (int n = 0; n < status_points(); n++) begin
        bist_start(1, STATUS_MACRO);
        bist_window = 1;
        bist_finish(1, STATUS_MACRO, $sformatf("status_after_reset: inject %0d before rst_n", STATUS_MACRO));
        bist_window = 0;
        bist_status_across_reset(STATUS_FIRST_TCK + n * status_step_tck, 80'b1 << STATUS_MACRO);
      end

      // BIST_STATUS across rst_n at the end of a run: for each capture
      // offset, every rising tck edge that puts the reset in the window
      status_done_reads = 0;
      status_clear_reads = 0;
      for (int c = 1; c <= end_points(); c++) begin
        real offset_tck;
        offset_tck = c * end_step_tck;
        for (int j = end_first_edge(offset_tck); j <= end_last_edge(offset_tck); j++) begin
          bist_start(1, STATUS_MACRO);
          tap_ir(IR_BIST_STATUS);
          bist_status_at_run_end(j, offset_tck, 80'b1 << STATUS_MACRO);
        end
      end
      $display("status_at_run_end: %0d captures read done 1, %0d read done 0", status_done_reads, status_clear_reads);
      if (status_done_reads == 0 || status_clear_reads == 0) begin
        fail("status_at_run_end: the captures did not reach both sides of the run's end");
      end
      return;
    end

    // BYPASS and unused codes
    for (int n = 0; n < 2; n++) begin
      logic [3:0] code;
      code = (n == 0) ? IR_BYPASS : 4'h5;
      tap_ir(code);
      tap_shift(0, 9, 128'h0B5, value);
      if (value[8:0] !== {8'hB5, 1'b0}) fail($sformatf("BYPASS under code %h shifted %b", code, value[8:0]));
    end
    tap_ir(IR_IDCODE);
    tap_read_idcode("IDCODE instruction");

    // Injected fails, one macro a run. Some runs are restarted by a second
    // start, at 5, 14, 34 and 48 tck cycles, which must be a run of its own.
    // One run has tck stopped low from Run-Test/Idle until long after it
    // has ended.
    foreach (INJECT_MACROS[n]) begin
      int macro;
      string what;
      macro = INJECT_MACROS[n];
      what = $sformatf("BIST with inject on macro %0d", macro);
      case (n)
        0: begin bist_restart(10, 0, macro); what = "bist_restart: inject 10, then 75 after 14 tck"; end
        1: begin bist_restart_quick(); what = "bist_restart: inject 1, then 64 after 5 tck"; end
        3: begin bist_restart(63, 34, macro); what = "bist_restart: inject 63, then 79 after 48 tck"; end
        5: begin bist_restart(18, 20, macro); what = "bist_restart: inject 18, then 22 after 34 tck"; end
        default: bist_start(1, macro);
      endcase
      bist_window = 1;
      if (n == 2) begin
        longint restart_cycle;
        restart_cycle = bist_start_cycle + (spoiled("tck_pause") ? 1000 : 3000);
        tck_stop = 1;
        wait (clk_cycles >= restart_cycle);
        tck_stop = 0;
        what = "tck_pause: inject 70 with tck stopped for 3,000 clk cycles";
      end
      // the restart at 34 tck must be polled from early on
      if ((n < 2 || macro < 64) && n != 5) bist_check_running($sformatf("inject %0d", macro));
      bist_finish(1, macro, what, (spoiled("bist_restart") && n == 0) ? 10 : -1);
      if (n == 2 && done_polls != 1) fail($sformatf("tck_pause: done read 1 on poll %0d after tck restarted, expected the first", done_polls));
      bist_window = 0;
      if (n == 0) begin
        cycles = clk_cycles - start_cycle;
        $display("TAP sequence from trst_n to the first result took %0d clk cycles", cycles);
        if (cycles > 50000) fail($sformatf("TAP-driven BIST took %0d clk cycles, over 50,000", cycles));
      end
    end
    bist_start(0, 0);
    bist_window = 1;
    // The next picture is presented from the end of the power window, and
    // CTRL.enable is set once the run is done. Port 0 must hold two beats
    // until then, and the other ports wait for MB (0,1).
    fork
      begin
        wait (clk_cycles >= bist_start_cycle + 700);
        load_case("small");
        start_drivers();
      end
    join_none
    // Power window while all 80 macros run. It opens 16 cycles after
    // Update-DR, past the start's synchronizer and the command registers, and
    // closes 600 cycles later, before the engines' 640-cycle March ends.
    $display("FIGURE bist_from_ns %0.1f", real'(bist_start_cycle + 16) * clk_period_ns);
    $display("FIGURE bist_to_ns %0.1f", real'(bist_start_cycle + 616) * clk_period_ns);
    bist_check_running("clean run");
    bist_finish(0, 0, "clean BIST");
    $display("clean BIST: pix0 took %0d beats while the run was under way", bist_beats[0]);
    if (bist_beats[0] != 2) fail($sformatf("bist_hold: pix0 took %0d beats during the run, expected 2", bist_beats[0]));
    bist_window = 0;
    $display("TAP sequence with %0d BIST runs took %0d clk cycles", $size(INJECT_MACROS) + 1, clk_cycles - start_cycle);

    // the block stores hold no state that a new picture needs
    trst_n = 1'b0;
    ahb_write(REG_CTRL, 32'h1);
    wait_received();
    check_missing();
    check_counters(1, 16);
    capture_picture();
  endtask

  // Rows 2 and 3 of every block are made equal to rows 0 and 1, with bS 0 on
  // every horizontal edge and one bS on the four segments of each vertical
  // edge, so that each line of a vertical edge has a twin two lines on. Both
  // halves of a memory word are copied at the same edge in test mode, so
  // every block must leave with its twin rows, and a half copied at another
  // edge shows where the write data moves.
  task automatic fold_rows();
    for (int e = 0; e < 4; e++) begin
      for (int m = 0; m < int'(meta_mem[e * MAX_MBS][15:0]); m++) begin
        int beat;
        beat = e * MAX_BEATS + 1 + 13 * m;
        for (int edge_number = 0; edge_number < 4; edge_number++) begin
          for (int segment = 1; segment < 4; segment++) begin
            pix_mem[beat][64 + 3 * (4 * edge_number + segment) +: 3] = pix_mem[beat][64 + 12 * edge_number +: 3];
          end
        end
        pix_mem[beat][159:112] = '0;
        for (int k = 1; k <= 12; k++) begin
          pix_mem[beat + k][127:64] = pix_mem[beat + k][63:0];
          pix_mem[beat + k][255:192] = pix_mem[beat + k][191:128];
        end
      end
    end
  endtask

  // A picture in capture mode (test_mode high, scan_en low), after a reset
  // so that pic_id starts again at 0. Every pair must still leave once on
  // its port, with rows 2 and 3 of each block equal to rows 0 and 1. The
  // read data of the memory wrappers is checked only where
  // tb/bypass_check.sv is compiled beside the bench.
  task automatic capture_picture();
    test_mode = 1'b1;
    restart_core();
    bypass_compares = 0;
    bypass_wrappers = '{0, 0};
    capture_window = 1;
    load_case("tall");
    fold_rows();
    start_drivers();
    wait_received();
    check_missing();
    check_counters(1, 204);
    capture_window = 0;
    #(CLK_SKEW);
    test_mode = 1'b0;
    if (bypass_compares == 0) $display("capture mode: no read bypass checker bound, so only the pair positions and rows were checked");
    else $display("capture mode: %0d read bypass compares, on %0d bank wrappers and %0d store wrappers with moving write data",
                  bypass_compares, bypass_wrappers[0], bypass_wrappers[1]);
  endtask

  // MAIN

  initial begin
    // The design's own assertions wait for the first reset. A netlist
    // simulation that starts from random state has the top's reset
    // registers released for the first clk edges, and garbage on the
    // engine outputs would fail them before reset has acted.
    $assertoff;
    clk = 1'b0;
    hclk = 1'b0;
    tck = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;
    pix_valid = 4'b0;
    for (int e = 0; e < 4; e++) begin
      pix_data[e] = '0;
      beat_mb[e] = NO_DEP;
      beat_index[e] = 0;
      wb_last_data[e] = '0;
      wb_last_pos[e] = '0;
      headers_taken[e] = 0;
      burst_left[e] = 0;
      hold_mb[e] = 0;
    end
    held = 4'b0;
    hold_release = 0;
    beat_last = 4'b0;
    wb_ready = 4'b0;
    wb_hold = 4'b0;
    tck_stop = 0;
    wb_stalled = 4'b0;
    wb_zero = 4'b0;
    idle_checks = 0;
    ahb_read_phase = 0;
    tap_state = TAP_RESET;
    ready_known = 0;
    for (int e = 0; e < 4; e++) ready_falls[e] = 0;
    hsel = 1'b0;
    haddr = 8'h0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
    hready_low = 1'b0;
    hwdata = 32'h0;
    errors = 0;
    clk_cycles = 0;
    last_progress = 0;
    traffic_pending = 0;
    checking = 0;
    abort_drivers = 0;
    drivers_running = 0;
    expected_count = 0;
    received_count = 0;
    arrived_count = 0;
    no_header_after = 64'h7FFF_FFFF_FFFF_FFFF;
    gap_pct = 0;
    stall_pct = 0;
    burst_pct = 0;
    pause_pct = 0;
    wb_pattern = 0;
    bist_window = 0;
    capture_window = 0;
    bypass_compares = 0;
    bypass_wrappers = '{0, 0};
    r1_seen = 0;

    clk_period_ns = 0.6803;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.6803;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", rng_state)) rng_state = 1;
    if (!$value$plusargs("break_expected=%s", spoiled_check)) spoiled_check = "";
    if (!$value$plusargs("status_step_tck=%f", status_step_tck)) status_step_tck = 0.1;
    if (!(status_step_tck > 0.0)) begin
      fail($sformatf("status_after_reset: step of %0.3f tck", status_step_tck));
      status_step_tck = 0.1;
    end
    if (!$value$plusargs("end_step_tck=%f", end_step_tck)) end_step_tck = 0.75;
    if (!(end_step_tck > 0.0 && end_step_tck <= END_LAST_OFFSET_TCK)) begin
      fail($sformatf("status_at_run_end: step of %0.3f tck", end_step_tck));
      end_step_tck = 0.75;
    end
    rng_state = rng_state * 32'h9E37_79B9 + 32'h1234_5679;
    $display("test %s, clk period %0.4f ns", test_name, clk_period_ns);

    run_clocks();
    reset_all();
    case (test_name)
      "workload": begin watchdog(200000.0); test_workload(); end
      "r1": begin watchdog(50000.0); test_r1(); end
      "tall": begin watchdog(100000.0); ahb_write(REG_CTRL, 32'h1); wb_pattern = 1; play_case("tall", 1, 204); end
      "pictures": begin watchdog(100000.0); test_pictures(); end
      "edges": begin watchdog(100000.0); test_edges(); end
      "slice": begin watchdog(100000.0); ahb_write(REG_CTRL, 32'h1); wb_pattern = 1; play_case("slice", 1, 48); end
      "rst_core": begin watchdog(100000.0); test_rst_core(); end
      "rst_ahb": begin watchdog(100000.0); test_rst_ahb(); end
      "rst_tap": begin watchdog(100000.0 + 8000.0 * status_points() + 48000.0 * end_points()); test_bist(1); end
      "ahb": begin watchdog(100000.0); test_ahb(); end
      "bist": begin watchdog(200000.0); test_bist(0); end
      "random": begin watchdog(200000.0); test_random(); end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule

