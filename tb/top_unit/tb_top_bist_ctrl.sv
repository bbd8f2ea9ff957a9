// Unit testbench of the BIST control with engine and pair stage models, so that done is checked against the last fail flag.
`timescale 1ns/1ps
module tb_top_bist_ctrl;

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic              start_req = 1'b0;
  logic              start_ack;
  logic              inject = 1'b0;
  logic [6:0]        inject_macro = '0;
  logic [3:0]        engine_active;
  logic [3:0]        engine_valid;
  logic [3:0]        engine_write;
  logic [3:0][5:0]   engine_addr;
  logic [3:0]        engine_data;
  logic [3:0][15:0]  engine_invert;
  logic [3:0]        engine_clear;
  logic [3:0][15:0]  engine_fail;
  logic              store_active;
  logic              store_valid;
  logic              store_write;
  logic [7:0]        store_addr;
  logic              store_data;
  logic [15:0]       store_invert;
  logic              store_clear;
  logic [15:0]       store_fail;
  logic              running;
  logic              done;
  logic [79:0]       fail_flags;
  int                errors = 0;
  bit                break_expected = $test$plusargs("break_expected");  // negative run
  string             spoiled_check = "all";                              // or one check's name

  function automatic bit spoiled(input string check);
    return break_expected && (spoiled_check == "all" || spoiled_check == check);
  endfunction

  top_bist_ctrl dut (
    .clk           (clk),
    .rst           (rst),
    .start_req     (start_req),
    .start_ack     (start_ack),
    .inject        (inject),
    .inject_macro  (inject_macro),
    .engine_active (engine_active),
    .engine_valid  (engine_valid),
    .engine_write  (engine_write),
    .engine_addr   (engine_addr),
    .engine_data   (engine_data),
    .engine_invert (engine_invert),
    .engine_clear  (engine_clear),
    .engine_fail   (engine_fail),
    .store_active  (store_active),
    .store_valid   (store_valid),
    .store_write   (store_write),
    .store_addr    (store_addr),
    .store_data    (store_data),
    .store_invert  (store_invert),
    .store_clear   (store_clear),
    .store_fail    (store_fail),
    .running       (running),
    .done          (done),
    .fail_flags    (fail_flags)
  );

  // ENGINE MODELS
  // As in the engine: the bist_ inputs are registered at the boundary, the
  // wrappers of macros 0 and 15 stand for all sixteen, and bist_fail is
  // registered out.
  for (genvar e = 0; e < 4; e++) begin : gen_engine
    logic        active_q;
    logic        valid_q;
    logic        write_q;
    logic [5:0]  addr_q;
    logic        data_q;
    logic [15:0] invert_q;
    logic        clear_q;
    logic [15:0] fail_store;
    logic [63:0] unused_rdata [2];

    always_ff @(posedge clk) begin
      active_q <= engine_active[e];
      valid_q <= engine_valid[e];
      write_q <= engine_write[e];
      addr_q <= engine_addr[e];
      data_q <= engine_data[e];
      invert_q <= engine_invert[e];
      clear_q <= engine_clear[e];
      engine_fail[e] <= rst ? 16'd0 : fail_store;
    end

    for (genvar k = 0; k < 2; k++) begin : gen_macro
      localparam int M = 15 * k;

      sram_1r1w_64x64 u_sram (
        .clk         (clk),
        .rst         (rst),
        .test_mode   (1'b0),
        .ren         (1'b0),
        .raddr       (6'd0),
        .rdata       (unused_rdata[k]),
        .wen         (1'b0),
        .waddr       (6'd0),
        .wdata       (64'd0),
        .bist_active (active_q),
        .bist_valid  (valid_q),
        .bist_write  (write_q),
        .bist_addr   (addr_q),
        .bist_data   (data_q),
        .bist_invert (invert_q[M]),
        .bist_clear  (clear_q),
        .bist_fail   (fail_store[M])
      );
    end

    for (genvar m = 1; m < 15; m++) begin : gen_absent
      assign fail_store[m] = 1'b0;
    end
  end

  // ABOVE-ROW MACROS
  // As in the store: the pair stage registers the commands and the fail
  // flags once on either side of the wrappers.
  logic        pair_active;
  logic        pair_valid;
  logic        pair_write;
  logic [7:0]  pair_addr;
  logic        pair_data;
  logic [15:0] pair_invert;
  logic        pair_clear;
  logic [15:0] pair_fail;

  always_ff @(posedge clk) begin
    pair_active <= store_active;
    pair_valid <= store_valid;
    pair_write <= store_write;
    pair_addr <= store_addr;
    pair_data <= store_data;
    pair_invert <= store_invert;
    pair_clear <= store_clear;
    store_fail <= rst ? 16'd0 : pair_fail;
  end

  for (genvar n = 0; n < 16; n++) begin : gen_store
    logic [127:0] unused_rdata;

    sram_1rw_256x128 u_sram (
      .clk         (clk),
      .rst         (rst),
      .test_mode   (1'b0),
      .en          (1'b0),
      .we          (1'b0),
      .addr        (8'd0),
      .wdata       (128'd0),
      .rdata       (unused_rdata),
      .bist_active (pair_active),
      .bist_valid  (pair_valid),
      .bist_write  (pair_write),
      .bist_addr   (pair_addr),
      .bist_data   (pair_data),
      .bist_invert (pair_invert[n]),
      .bist_clear  (pair_clear),
      .bist_fail   (pair_fail[n])
    );
  end

  always #0.34 clk = ~clk;

  // FLAGS HOLD WHILE DONE
  logic [79:0] flags_at_done;
  logic        done_seen = 1'b0;

  always @(posedge clk) begin
    if (done && !rst) begin
      if (done_seen && fail_flags !== flags_at_done) begin
        $display("error: fail flags changed from %h to %h while done was set", flags_at_done, fail_flags);
        errors++;
      end
      flags_at_done = fail_flags;
      done_seen = 1'b1;
    end else begin
      done_seen = 1'b0;
    end
  end

  // RUN
  // Start by a level request, as the TAP does, and wait for done. The flags
  // are taken in the first cycle in which done is set. running may still be
  // set in that cycle, so that running or done is set in every cycle, and
  // must have fallen in the next.
  task automatic run(input logic with_inject, input int macro, output logic [79:0] flags);
    @(posedge clk);
    inject <= with_inject;
    inject_macro <= 7'(macro);
    start_req <= 1'b1;
    while (!start_ack) @(posedge clk);
    start_req <= 1'b0;
    while (done) @(posedge clk);
    while (!done) @(posedge clk);
    flags = fail_flags;
    @(posedge clk);
    if (running !== 1'b0) begin
      $display("error: running is still set a cycle after done");
      errors++;
    end
  endtask

  // RESTART
  // A second request once the first has been acknowledged, while that run
  // is still under way, starts a run of its own, with its own injection.
  // done must come no earlier than 2,560 cycles after it.
  localparam int RESTART_FIRST [6] = '{1, 10, 22, 63, 70, 47};
  localparam int RESTART_DELAY [6] = '{0, 300, 700, 1100, 1500, 1900};
  localparam int RESTART_SECOND [6] = '{64, 75, 31, 71, 0, 79};

  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic request(input int macro);
    @(posedge clk);
    inject <= 1'b1;
    inject_macro <= 7'(macro);
    start_req <= 1'b1;
    while (!start_ack) @(posedge clk);
    start_req <= 1'b0;
  endtask

  task automatic restart(input int first, input int delay, input int macro, output logic [79:0] flags);
    int first_cycle;
    int second_cycle;
    request(first);
    first_cycle = cycle;
    while (start_ack || cycle - first_cycle < delay) @(posedge clk);
    second_cycle = cycle + 1;
    request(macro);
    while (!done) @(posedge clk);
    flags = fail_flags;
    $display("inject %0d, then %0d after %0d cycles: done %0d cycles after the second request", first, macro, delay, cycle - second_cycle);
    if (cycle - second_cycle < 2560) begin
      $display("error: inject %0d, then %0d after %0d cycles: done %0d cycles after the second request", first, macro, delay, cycle - second_cycle);
      errors++;
    end
  endtask

  task automatic expect_flags(input string what, input logic [79:0] flags, input logic [79:0] expected);
    if (flags !== expected) begin
      $display("error: %s: flags %h at done, expected %h", what, flags, expected);
      errors++;
    end else begin
      $display("%s: flags %h at done", what, flags);
    end
  endtask

  // LAST OPERATION BEFORE A CLEAR
  // The operation on a bus in the cycle before its clear rises is the last
  // one of the run that a start cuts off.
  string store_last_op = "idle";
  string engine_last_op [4] = '{default: "idle"};
  string store_op_before = "idle";
  string engine_op_before [4] = '{default: "idle"};
  logic  store_clear_before = 1'b0;
  logic  [3:0] engine_clear_before = 4'd0;

  function automatic string operation(input logic valid, input logic write);
    if (valid !== 1'b1) return "idle";
    return write === 1'b1 ? "write" : "read";
  endfunction

  always @(posedge clk) begin
    if (store_clear === 1'b1 && store_clear_before !== 1'b1) store_last_op = store_op_before;
    store_clear_before = store_clear;
    store_op_before = operation(store_valid, store_write);
    for (int e = 0; e < 4; e++) begin
      if (engine_clear[e] === 1'b1 && engine_clear_before[e] !== 1'b1) engine_last_op[e] = engine_op_before[e];
      engine_clear_before[e] = engine_clear[e];
      engine_op_before[e] = operation(engine_valid[e], engine_write[e]);
    end
  end

  // DONE WINDOW
  // Edges at which the request, the start in the clk domain and done are
  // first seen high. The request stands for the Update-DR.
  localparam int DONE_EARLIEST = 2560;     // after the start
  localparam int DONE_LATEST = 2600;       // after the Update-DR

  int   request_edge = 0;
  int   start_edge = 0;
  int   done_edge = 0;
  logic request_before = 1'b0;
  logic done_before = 1'b0;

  always @(posedge clk) begin
    if (start_req === 1'b1 && request_before !== 1'b1) request_edge = cycle;
    if (dut.start === 1'b1) start_edge = cycle;
    if (done === 1'b1 && done_before !== 1'b1) done_edge = cycle;
    request_before = start_req;
    done_before = done;
  end

  // RESTART DURING A READ
  // The second request follows a read of March element 1 at address 16 by
  // a set number of cycles, so that consecutive offsets cut the first run
  // off after a read and after a write. The above-row collars set a flag
  // two cycles after the macro read, one cycle later than the engines', so
  // a read of the first run just before the clear reaches them after a
  // one-cycle clear. That read already carries the second request's
  // injection, so injection alone never fails it in the first macro. With
  // upset set, the first macro loses one bit of every word as the second
  // request is raised, so that read fails there, while the second run
  // writes every word before it reads.
  localparam int RESTART_OFFSETS = 4;

  task automatic upset_contents(input int macro);
    case (macro)
      70: for (int a = 0; a < 256; a++) gen_store[6].u_sram.u_macro.memory[a][100] = !gen_store[6].u_sram.u_macro.memory[a][100];
      16: for (int a = 0; a < 64; a++) gen_engine[1].gen_macro[0].u_sram.u_macro.memory[a][9] = !gen_engine[1].gen_macro[0].u_sram.u_macro.memory[a][9];
      default: begin
        $display("error: no upset for macro %0d", macro);
        errors++;
      end
    endcase
  endtask

  task automatic restart_in_read(input int first, input int macro, input bit upset);
    int    reads = 0;
    string what;
    string last_op;
    int    earliest;
    int    after_start;
    int    after_request;
    logic [79:0] flags;
    logic [79:0] expected;
    for (int offset = 0; offset < RESTART_OFFSETS; offset++) begin
      request(first);
      if (first >= 64) begin
        do @(posedge clk); while (!(store_valid === 1'b1 && store_write === 1'b0 && store_addr == 8'd16));
      end else begin
        do @(posedge clk); while (!(engine_valid[first / 16] === 1'b1 && engine_write[first / 16] === 1'b0
                                    && engine_addr[first / 16] == 6'd16));
      end
      repeat (offset) @(posedge clk);
      @(negedge clk);
      if (upset) upset_contents(first);
      request(macro);
      while (!done) @(posedge clk);
      flags = fail_flags;
      @(negedge clk);

      last_op = first >= 64 ? store_last_op : engine_last_op[first / 16];
      if (last_op == "read") reads++;
      what = $sformatf("inject %0d%s, then %0d %0d cycles after a read", first, upset ? " with its contents upset" : "",
                       macro, offset);
      after_start = done_edge - start_edge;
      after_request = done_edge - request_edge;
      $display("%s: %s before the clear, done %0d cycles after the start and %0d after the request",
               what, last_op, after_start, after_request);

      earliest = spoiled("done_window") ? DONE_LATEST + 1 : DONE_EARLIEST;
      if (after_start < earliest || after_request > DONE_LATEST) begin
        $display("error: done_window: %s: done %0d cycles after the start and %0d after the request, expected at least %0d and at most %0d",
                 what, after_start, after_request, earliest, DONE_LATEST);
        errors++;
      end

      expected = (80'd1 << macro) | (spoiled("restart_flags") ? 80'd1 << first : 80'd0);
      expect_flags(what, flags, expected);
    end

    if (reads < 1 + RESTART_OFFSETS * int'(spoiled("restart_read"))) begin
      $display("error: restart_read: inject %0d, then %0d: %0d of %0d restarts came right after a read", first, macro, reads,
               RESTART_OFFSETS);
      errors++;
    end
  endtask

  // TESTS
  logic [79:0] flags;

  initial begin
    void'($value$plusargs("break_expected=%s", spoiled_check));
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    run(1'b0, 0, flags);
    expect_flags("clean run", flags, 80'(spoiled("clean_run")));

    run(1'b1, 16 * 2 + 15, flags);
    expect_flags("inject on engine macro 47", flags, 80'd1 << 47);

    run(1'b1, 64 + 3, flags);
    expect_flags("inject on store macro 67", flags, 80'd1 << 67);

    // A cell that flips during the last element fails only the last read of
    // its macro, which is the latest flag that done must wait for.
    fork
      run(1'b0, 0, flags);
      begin
        wait (dut.gen_engine_seq[2].u_seq.element == 3'd5);
        @(negedge clk);
        gen_engine[2].gen_macro[1].u_sram.u_macro.memory[63][9] = 1'b1;
      end
    join
    expect_flags("engine cell lost in the last element", flags, 80'd1 << 47);

    fork
      run(1'b0, 0, flags);
      begin
        wait (dut.u_store_seq.element == 3'd5);
        @(negedge clk);
        gen_store[9].u_sram.u_macro.memory[255][100] = 1'b1;
      end
    join
    expect_flags("store cell lost in the last element", flags, 80'd1 << 73);

    // second requests from the acknowledge of the first up to late in the
    // store's March, with the engines' Marches still running or finished
    foreach (RESTART_DELAY[k]) begin
      restart(RESTART_FIRST[k], RESTART_DELAY[k], RESTART_SECOND[k], flags);
      expect_flags($sformatf("inject %0d, then %0d after %0d cycles", RESTART_FIRST[k], RESTART_SECOND[k], RESTART_DELAY[k]),
                   flags, 80'd1 << RESTART_SECOND[k]);
    end

    restart_in_read(70, 77, 1'b0);
    restart_in_read(70, 77, 1'b1);
    restart_in_read(16, 47, 1'b0);
    restart_in_read(16, 47, 1'b1);

    $display("tb_top_bist_ctrl errors %0d", errors);
    if (errors != 0) begin
      $error("tb_top_bist_ctrl FAILED");
    end else begin
      $display("tb_top_bist_ctrl PASSED");
    end
    $finish;
  end

  initial begin
    #150000;
    $error("tb_top_bist_ctrl timed out");
    $finish;
  end

endmodule
