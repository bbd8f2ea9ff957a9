// BIST control at clk: start handshake from the TAP, five March C- sequencers, command stages and fail flags.
module top_bist_ctrl (
  input  logic              clk,
  input  logic              rst,
  input  logic              start_req,          // tck domain
  output logic              start_ack,
  input  logic              inject,             // tck domain, stable across a start
  input  logic [6:0]        inject_macro,       // tck domain, stable across a start
  output logic [3:0]        engine_active,
  output logic [3:0]        engine_valid,
  output logic [3:0]        engine_write,
  output logic [3:0][5:0]   engine_addr,
  output logic [3:0]        engine_data,
  output logic [3:0][15:0]  engine_invert,
  output logic [3:0]        engine_clear,
  input  logic [3:0][15:0]  engine_fail,
  output logic              store_active,
  output logic              store_valid,
  output logic              store_write,
  output logic [7:0]        store_addr,
  output logic              store_data,
  output logic [15:0]       store_invert,
  output logic              store_clear,
  input  logic [15:0]       store_fail,
  output logic              running,
  output logic              done,
  output logic [79:0]       fail_flags
);

  // START HANDSHAKE
  // The acknowledge echoes the synchronized request one cycle after start_seen,
  // so done is already cleared when the TAP sees it. Neither the synchronizer
  // nor start_seen is reset: both follow the request through a clk reset, so
  // a request still high when clk leaves reset is acknowledged without a run,
  // and a new one is taken from the first cycle after reset.
  logic start_req_sync;
  logic start_seen;
  logic start;
  logic start_q;
  logic start_q2;

  dbf_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_start_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (start_req),
    .q   (start_req_sync)
  );

  always_ff @(posedge clk) begin
    start_seen <= start_req_sync;
    start_ack <= start_seen;
  end

  assign start = start_req_sync && !start_seen && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
      start_q2 <= 1'b0;
    end else begin
      start_q <= start;
      start_q2 <= start_q;
    end
  end

  // START COPIES
  // The sequencers are spread along the spine, so each takes start from a
  // register of its own and the start logic drives five flops alone.
  logic [4:0] start_copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_copy <= 5'd0;
    end else begin
      start_copy <= {5{start}};
    end
  end

  // INJECT FIELDS
  logic       inject_q;
  logic [6:0] inject_macro_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_q <= 1'b0;
      inject_macro_q <= 7'd0;
    end else if (start) begin
      inject_q <= inject;
      inject_macro_q <= inject_macro;
    end
  end

  // RUN END
  // A sequencer stays active after its last read until that read's fail
  // flag has reached fail_flags, so that done never comes ahead of the
  // flags. done itself takes three stages: the sequencer's, one on the way
  // from the sequencers spread along the spine, and the one here.
  localparam int COMMAND_STAGES = 2;       // stage1 and the bus registers here
  localparam int ENGINE_INPUT_STAGES = 1;  // the engine's port registers
  localparam int STORE_INPUT_STAGES = 1;   // the stage beside each SRAM pair
  localparam int ENGINE_READ_TO_FLAG = 2;  // macro read, then the collar compare
  localparam int STORE_READ_TO_FLAG = 3;   // macro read, then the compare in two steps
  localparam int ENGINE_OUTPUT_STAGES = 1; // the engine's registered bist_fail
  localparam int STORE_OUTPUT_STAGES = 1;  // the pair stage's fail registers
  localparam int RETURN_STAGES = 2;        // fail_return and fail_flags
  localparam int DONE_STAGES = 3;
  localparam int ENGINE_DRAIN = COMMAND_STAGES + ENGINE_INPUT_STAGES + ENGINE_READ_TO_FLAG + ENGINE_OUTPUT_STAGES
                              + RETURN_STAGES - DONE_STAGES;
  localparam int STORE_DRAIN = COMMAND_STAGES + STORE_INPUT_STAGES + STORE_READ_TO_FLAG + STORE_OUTPUT_STAGES
                             + RETURN_STAGES - DONE_STAGES;

  // SEQUENCERS
  logic [3:0]       seq_active;
  logic [3:0]       seq_valid;
  logic [3:0]       seq_write;
  logic [3:0][5:0]  seq_addr;
  logic [3:0]       seq_data;
  logic [3:0]       seq_clear;
  logic [3:0]       seq_done;
  logic             store_seq_active;
  logic             store_seq_valid;
  logic             store_seq_write;
  logic [7:0]       store_seq_addr;
  logic             store_seq_data;
  logic             store_seq_clear;
  logic             store_seq_done;

  for (genvar e = 0; e < 4; e++) begin : gen_engine_seq
    top_bist_seq #(
      .ADDR_BITS    (6),
      .DRAIN_CYCLES (ENGINE_DRAIN),
      .CLEAR_CYCLES (ENGINE_READ_TO_FLAG)
    ) u_seq (
      .clk         (clk),
      .rst         (rst),
      .start       (start_copy[e]),
      .bist_active (seq_active[e]),
      .bist_valid  (seq_valid[e]),
      .bist_write  (seq_write[e]),
      .bist_addr   (seq_addr[e]),
      .bist_data   (seq_data[e]),
      .bist_clear  (seq_clear[e]),
      .done        (seq_done[e])
    );
  end

  top_bist_seq #(
    .ADDR_BITS    (8),
    .DRAIN_CYCLES (STORE_DRAIN),
    .CLEAR_CYCLES (STORE_READ_TO_FLAG)
  ) u_store_seq (
    .clk         (clk),
    .rst         (rst),
    .start       (start_copy[4]),
    .bist_active (store_seq_active),
    .bist_valid  (store_seq_valid),
    .bist_write  (store_seq_write),
    .bist_addr   (store_seq_addr),
    .bist_data   (store_seq_data),
    .bist_clear  (store_seq_clear),
    .done        (store_seq_done)
  );

  // COMMAND STAGES
  // Two stages here, the second placed near its engine. The engine's own port
  // register is the third.
  logic [3:0]       stage1_active;
  logic [3:0]       stage1_valid;
  logic [3:0]       stage1_write;
  logic [3:0][5:0]  stage1_addr;
  logic [3:0]       stage1_data;
  logic [3:0][15:0] stage1_invert;
  logic [3:0]       stage1_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_active <= 4'd0;
      stage1_valid <= 4'd0;
      stage1_clear <= 4'd0;
      engine_active <= 4'd0;
      engine_valid <= 4'd0;
      engine_clear <= 4'd0;
    end else begin
      stage1_active <= seq_active;
      stage1_valid <= seq_valid;
      stage1_clear <= seq_clear;
      engine_active <= stage1_active;
      engine_valid <= stage1_valid;
      engine_clear <= stage1_clear;
    end
  end

  for (genvar e = 0; e < 4; e++) begin : gen_engine_stage
    always_ff @(posedge clk) begin
      stage1_write[e] <= seq_write[e];
      stage1_addr[e] <= seq_addr[e];
      stage1_data[e] <= seq_data[e];
      engine_write[e] <= stage1_write[e];
      engine_addr[e] <= stage1_addr[e];
      engine_data[e] <= stage1_data[e];
      engine_invert[e] <= stage1_invert[e];
    end

    for (genvar m = 0; m < 16; m++) begin : gen_invert
      always_ff @(posedge clk) begin
        stage1_invert[e][m] <= inject_q && (inject_macro_q == 7'(16 * e + m));
      end
    end
  end

  logic        store_stage1_active;
  logic        store_stage1_valid;
  logic        store_stage1_write;
  logic [7:0]  store_stage1_addr;
  logic        store_stage1_data;
  logic [15:0] store_stage1_invert;
  logic        store_stage1_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_stage1_active <= 1'b0;
      store_stage1_valid <= 1'b0;
      store_stage1_clear <= 1'b0;
      store_active <= 1'b0;
      store_valid <= 1'b0;
      store_clear <= 1'b0;
    end else begin
      store_stage1_active <= store_seq_active;
      store_stage1_valid <= store_seq_valid;
      store_stage1_clear <= store_seq_clear;
      store_active <= store_stage1_active;
      store_valid <= store_stage1_valid;
      store_clear <= store_stage1_clear;
    end
  end

  always_ff @(posedge clk) begin
    store_stage1_write <= store_seq_write;
    store_stage1_addr <= store_seq_addr;
    store_stage1_data <= store_seq_data;
    store_write <= store_stage1_write;
    store_addr <= store_stage1_addr;
    store_data <= store_stage1_data;
    store_invert <= store_stage1_invert;
  end

  for (genvar n = 0; n < 16; n++) begin : gen_store_invert
    always_ff @(posedge clk) begin
      store_stage1_invert[n] <= inject_q && (inject_macro_q == 7'(64 + n));
    end
  end

  // FAIL FLAGS
  // The collars hold the sticky flags. These are registered copies, one stage
  // near each engine and one here.
  logic [79:0] fail_return;

  always_ff @(posedge clk) begin
    if (rst) begin
      fail_return <= 80'd0;
      fail_flags <= 80'd0;
    end else begin
      fail_return <= {store_fail, engine_fail[3], engine_fail[2], engine_fail[1], engine_fail[0]};
      fail_flags <= fail_return;
    end
  end

  // RUN STATUS
  // A sequencer's done falls two cycles after start and reaches done_seen a
  // cycle later, so start and its two delayed copies hold done low meanwhile.
  // running holds until done is set and falls a cycle after it. Once running
  // has risen, running or done is therefore 1 in every clk cycle until the
  // next start or reset, and as the two change a cycle apart, a tck edge
  // samples at least one of them as 1 through the TAP's synchronizers.
  logic [4:0] done_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done_seen <= 5'd0;
      done <= 1'b0;
    end else begin
      running <= (|seq_active) || store_seq_active || (running && !done);
      done_seen <= {store_seq_done, seq_done};
      done <= (&done_seen) && !start && !start_q && !start_q2;
    end
  end

endmodule
