// Above-row store arbiter: wavefront grant of reads, per-macro arbitration and response capture.
module top_arbiter (
  input  logic               clk,
  input  logic               rst,
  input  logic               clear,
  input  logic [3:0]         wr_valid,
  output logic [3:0]         wr_ready,
  output logic [3:0]         wr_taken,     // wr_ready registered, for the queues
  input  logic [3:0][8:0]    wr_row,
  input  logic [3:0][8:0]    wr_col,
  input  logic [3:0][127:0]  wr_data,
  input  logic [3:0][15:0]   wr_macro,     // one-hot macro of the write head
  input  logic [3:0][15:0]   wr_next_keep, // one-hot macro of the next head, kept or taken
  input  logic [3:0][15:0]   wr_next_pop,
  input  logic [3:0]         rd_valid,
  output logic [3:0]         rd_ready,
  input  logic [3:0][8:0]    rd_row,
  input  logic [3:0][8:0]    rd_prev_row,  // rd_row - 1
  input  logic [3:0][8:0]    rd_col,
  input  logic [3:0][3:0]    rd_tag,
  output logic [3:0]         rsp_valid,
  input  logic [3:0]         rsp_ready,
  output logic [3:0][3:0]    rsp_tag,
  output logic [3:0][2:0]    rsp_block,
  output logic [3:0][127:0]  rsp_data,
  output logic [15:0][3:0]   write_select, // engine whose write each macro takes
  output logic [15:0][3:0]   read_select,
  output logic [3:0][127:0]  issue_wdata,
  output logic [3:0][7:0]    issue_waddr,
  output logic [3:0][7:0]    issue_raddr,
  input  logic [15:0][127:0] read_data,    // registered beside each pair
  output logic               idle
);

  // MACRO PIPELINE
  // A grant is registered here, then again beside its SRAM pair, and the
  // macro takes it in the cycle after. The read data is registered beside
  // the pair before it comes back, so it reaches the response buffer four
  // cycles after the grant. The buffer holds one entry more than the read
  // latency, so that an engine that takes every response keeps five grants
  // in every six cycles.
  localparam int ISSUE_STAGES = 2;
  localparam int RETURN_STAGES = 1;
  localparam int READ_LATENCY = ISSUE_STAGES + 1 + RETURN_STAGES;
  localparam int RSP_DEPTH = READ_LATENCY + 1;

  // A requester is granted unless one that comes before it also asks. With
  // first one-hot, j comes before i when first lies after i and no further
  // than j, going up. Every term is taken from the inputs at once, so no
  // chain runs through the four positions.
  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [3:0] first);
    logic [3:0] grant;
    logic [3:0] ahead;
    for (int i = 0; i < 4; i++) begin
      grant[i] = request[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i) begin
          ahead = 4'd0;
          for (int k = 1; k <= (j - i + 4) % 4; k++) begin
            ahead[(i + k) % 4] = 1'b1;
          end
          grant[i] = grant[i] && !(request[j] && (|(first & ahead)));
        end
      end
    end
    return grant;
  endfunction

  // ROW SLOTS
  // Row r is filtered by engine r mod 4, so slot s is written only by engine
  // s mod 4 and the slot of row r-1 is one of four for a given engine.
  logic [15:0]      slot_valid;
  logic [15:0][8:0] slot_row;
  logic [15:0][8:0] slot_col;

  // READ SEQUENCERS
  logic [3:0]       seq_active;
  logic [3:0][15:0] seq_macro;     // one-hot macro of the next block
  logic [3:0][8:0]  seq_col;
  logic [3:0][3:0]  seq_tag;
  logic [3:0][2:0]  seq_block;
  logic [3:0][2:0]  reserved;      // reads in flight plus responses held
  logic [3:0][15:0] read_request;  // seq_macro while active with room, else zero
  logic [3:0]       rd_grant;

  // WAVEFRONT RULE
  // The rule takes three registered steps on the head request: the head is
  // sampled beside the slots, each of the four slots that can hold row r-1
  // is compared with it, and the one of row r-1 is selected. The read queue
  // is placed near the spine slices, so the first step keeps its wires out
  // of the compare. The head is granted only once all three steps have seen
  // it. Within a picture a slot only advances, so the late answer is never
  // too permissive. A slot holds only rows whose low four bits name it, and
  // the one selected is the slot of row r-1, so the rows are compared above
  // bit 3.
  localparam logic [1:0] RULE_STEPS = 2'd3;

  logic [3:0][1:0] rule_stage;
  logic [3:0]      above_written_q;

  for (genvar e = 0; e < 4; e++) begin : gen_wavefront
    localparam int PREV_ENGINE = (e + 3) % 4;

    logic [8:0] head_prev_row_q;
    logic [8:0] head_col_q;
    logic       head_first_q;
    logic [3:0] row_equal_q;
    logic [3:0] row_later_q;
    logic [3:0] col_reached_q;
    logic [1:0] prev_quarter_q;
    logic       compared_first_q;

    always_ff @(posedge clk) begin
      if (rst || clear) begin
        rule_stage[e] <= 2'd0;
      end else if (!rd_valid[e] || rd_ready[e]) begin
        rule_stage[e] <= 2'd0;
      end else if (rule_stage[e] != RULE_STEPS) begin
        rule_stage[e] <= rule_stage[e] + 2'd1;
      end
    end

    // Head sample
    always_ff @(posedge clk) begin
      head_prev_row_q <= rd_prev_row[e];
      head_col_q <= rd_col[e];
      head_first_q <= rd_row[e] == 9'd0;
    end

    // Slot compare
    for (genvar k = 0; k < 4; k++) begin : gen_candidate
      localparam int SLOT = 4 * k + PREV_ENGINE;

      always_ff @(posedge clk) begin
        row_equal_q[k] <= slot_valid[SLOT] && (slot_row[SLOT][8:4] == head_prev_row_q[8:4]);
        row_later_q[k] <= slot_valid[SLOT] && (slot_row[SLOT][8:4] > head_prev_row_q[8:4]);
        col_reached_q[k] <= slot_col[SLOT] >= head_col_q;
      end
    end

    always_ff @(posedge clk) begin
      prev_quarter_q <= head_prev_row_q[3:2];
      compared_first_q <= head_first_q;
    end

    // Row 0 never reads, and a request from it is granted at once so that it
    // cannot wait on a slot forever.
    always_ff @(posedge clk) begin
      if (rst || clear) begin
        above_written_q[e] <= 1'b0;
      end else begin
        above_written_q[e] <= compared_first_q
                           || (row_equal_q[prev_quarter_q] && col_reached_q[prev_quarter_q])
                           || row_later_q[prev_quarter_q];
      end
    end

    assign rd_ready[e] = !seq_active[e] && (rule_stage[e] == RULE_STEPS) && above_written_q[e];
  end

  // WRITE FLAGS
  // Each write head's macro is registered from the queue's next head for
  // both outcomes of the grant, and the grant itself is registered alone.
  // The registers of the next heads take the wires from the queues, the late
  // grant loads flops beside the arbitration only, and the choice is made
  // at the start of the next cycle. The write queues and the slot update
  // take a copy of the registered grant, and that copy alone drives the
  // wires along the spine.
  logic [3:0][15:0] write_flag;
  logic [3:0][15:0] flag_kept;
  logic [3:0][15:0] flag_taken;
  logic [3:0]       write_taken;
  logic [3:0]       queue_taken;   // copy of write_taken for the queues and slots

  always_ff @(posedge clk) begin
    if (rst) begin
      flag_kept <= '0;
      flag_taken <= '0;
      write_taken <= 4'd0;
      queue_taken <= 4'd0;
    end else begin
      flag_kept <= wr_next_keep;
      flag_taken <= wr_next_pop;
      write_taken <= wr_ready;
      queue_taken <= wr_ready;
    end
  end

  for (genvar e = 0; e < 4; e++) begin : gen_flag
    assign write_flag[e] = write_taken[e] ? flag_taken[e] : flag_kept[e];
  end

  assign wr_taken = queue_taken;

  for (genvar e = 0; e < 4; e++) begin : gen_flag_check
    always_ff @(posedge clk) begin
      if (!rst) begin
        write_flag_head: assert (write_flag[e] == (wr_valid[e] ? wr_macro[e] : 16'd0));
      end
    end
  end

  // MACRO ARBITRATION
  // Reads and writes are arbitrated apart, and the write heads only choose
  // between the two results. The read side then comes from registers alone.
  logic [15:0][3:0] write_request;
  logic [15:0][3:0] macro_read_request;
  logic [15:0][3:0] write_pick;
  logic [15:0][3:0] read_pick;
  logic [15:0]      pick_write;
  logic [15:0][3:0] pointer;       // one-hot first position of the round robin

  for (genvar m = 0; m < 16; m++) begin : gen_macro_pick
    for (genvar e = 0; e < 4; e++) begin : gen_request
      assign write_request[m][e] = write_flag[e][m];
      assign macro_read_request[m][e] = read_request[e][m];
    end

    // Writes go first because they advance the wavefront that waiting reads need.
    assign pick_write[m] = |write_request[m];
    assign write_pick[m] = round_robin(write_request[m], pointer[m]);
    assign read_pick[m] = round_robin(macro_read_request[m], pointer[m]);

    // One requester at most, and one whenever any asks
    always_ff @(posedge clk) begin
      if (!rst) begin
        pick_one: assert ($onehot0(write_pick[m]) && $onehot0(read_pick[m])
                          && ((|write_request[m]) == (|write_pick[m]))
                          && ((|macro_read_request[m]) == (|read_pick[m])));
      end
    end

    // The position after the one granted comes first next time.
    always_ff @(posedge clk) begin
      if (rst) begin
        pointer[m] <= 4'b0001;
      end else if (pick_write[m]) begin
        pointer[m] <= {write_pick[m][2:0], write_pick[m][3]};
      end else if (|read_pick[m]) begin
        pointer[m] <= {read_pick[m][2:0], read_pick[m][3]};
      end
    end
  end

  for (genvar e = 0; e < 4; e++) begin : gen_grant
    logic [15:0] write_hit;
    logic [15:0] read_hit;
    for (genvar m = 0; m < 16; m++) begin : gen_hit
      assign write_hit[m] = write_pick[m][e];
      assign read_hit[m] = read_pick[m][e] && !pick_write[m];
    end
    assign wr_ready[e] = |write_hit;
    assign rd_grant[e] = |read_hit;
  end

  // MACRO INPUTS
  // Each engine's write head and read address are registered in every cycle,
  // and only the grant is registered per macro. The stage beside each pair
  // selects from these registers, so the late grant never fans out onto
  // data bits.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      issue_wdata[e] <= wr_data[e];
      issue_waddr[e] <= wr_col[e][8:1];
      issue_raddr[e] <= seq_col[e][8:1];
    end
  end

  for (genvar m = 0; m < 16; m++) begin : gen_macro_port
    always_ff @(posedge clk) begin
      if (rst) begin
        write_select[m] <= 4'd0;
        read_select[m] <= 4'd0;
      end else begin
        write_select[m] <= write_pick[m];
        read_select[m] <= pick_write[m] ? 4'd0 : read_pick[m];
      end
    end
  end

  // Writes granted but not yet in their macro, for the idle flag. A write
  // head is granted whenever any head is waiting, because some engine wins
  // every macro that is asked for.
  logic [ISSUE_STAGES-1:0] write_flight;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_flight <= '0;
    end else begin
      write_flight <= {write_flight[ISSUE_STAGES-2:0], |write_flag};
    end
  end

  // SLOT UPDATE
  // A column counts as written by a row once its block 7 (macro 14 or 15)
  // has been granted. The head's row, column and block 7 flag are registered
  // in every cycle, and the slot takes them one cycle later with the
  // registered grant, which keeps the late write grant off the slot
  // registers. A slot that advances later is only more cautious.
  logic [3:0]      last_block;
  logic [3:0][8:0] last_row;
  logic [3:0][8:0] last_col;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      last_block[e] <= write_flag[e][14] || write_flag[e][15];
    end
    last_row <= wr_row;
    last_col <= wr_col;
  end

  for (genvar s = 0; s < 16; s++) begin : gen_slot
    localparam int E = s % 4;

    logic hit;

    assign hit = queue_taken[E] && last_block[E] && (last_row[E][3:2] == 2'(s / 4));

    always_ff @(posedge clk) begin
      if (rst || clear) begin
        slot_valid[s] <= 1'b0;
      end else if (hit) begin
        slot_valid[s] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (hit) begin
        slot_row[s] <= last_row[E];
        slot_col[s] <= last_col[E];
      end
    end
  end

  // Engine e carries only rows r with r mod 4 = e.
  for (genvar e = 0; e < 4; e++) begin : gen_row_check
    always_ff @(posedge clk) begin
      if (!rst) begin
        write_row_engine: assert (!wr_valid[e] || (wr_row[e][1:0] == 2'(e)));
        read_row_engine: assert (!rd_valid[e] || (rd_row[e][1:0] == 2'(e)));
      end
    end
  end

  // READ SEQUENCE
  logic [3:0]                         rsp_present;  // local copy of rsp_valid
  logic [3:0][READ_LATENCY-1:0]       flight_valid;
  logic [3:0][READ_LATENCY-1:0][15:0] flight_select;
  logic [3:0][READ_LATENCY-1:0][2:0]  flight_block;
  logic [3:0][READ_LATENCY-1:0][3:0]  flight_tag;

  for (genvar e = 0; e < 4; e++) begin : gen_sequence
    logic        rsp_pop;
    logic        accept;
    logic [2:0]  reserved_kept;
    logic [2:0]  reserved_added;
    logic        room_kept;
    logic        room_added;
    logic [15:0] macro_kept;
    logic [15:0] macro_added;

    // Both counts are ready before the late grant, which only selects one.
    assign rsp_pop = rsp_present[e] && rsp_ready[e];
    assign accept = rd_valid[e] && rd_ready[e];
    assign reserved_kept = reserved[e] - 3'(rsp_pop);
    assign reserved_added = reserved[e] + 3'd1 - 3'(rsp_pop);

    // READ REQUEST
    // The request of the next cycle is prepared for both outcomes of the
    // grant, and the grant only chooses. The room check and its fanout onto
    // sixteen macros are then out of the loop from a grant to the next one.
    // A read is accepted only while no sequence is active, so accept and the
    // grant never meet. After block 7 the shifted macro is zero.
    assign macro_kept = accept ? 16'(1) << rd_col[e][0] : seq_macro[e];
    assign macro_added = {seq_macro[e][13:0], 2'b00};
    assign room_kept = (seq_active[e] || accept) && (reserved_kept < 3'(RSP_DEPTH));
    assign room_added = reserved_added < 3'(RSP_DEPTH);

    always_ff @(posedge clk) begin
      if (rst) begin
        read_request[e] <= 16'd0;
      end else if (rd_grant[e]) begin
        read_request[e] <= room_added ? macro_added : 16'd0;
      end else begin
        read_request[e] <= room_kept ? macro_kept : 16'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst) begin
        read_request_room: assert (read_request[e] == ((seq_active[e] && (reserved[e] < 3'(RSP_DEPTH))) ? seq_macro[e] : 16'd0));
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        seq_active[e] <= 1'b0;
        seq_block[e] <= 3'd0;
        seq_macro[e] <= 16'd0;
        reserved[e] <= 3'd0;
      end else begin
        if (rd_valid[e] && rd_ready[e]) begin
          seq_active[e] <= 1'b1;
          seq_block[e] <= 3'd0;
          seq_macro[e] <= 16'(1) << rd_col[e][0];
        end else if (rd_grant[e]) begin
          seq_block[e] <= seq_block[e] + 3'd1;
          seq_macro[e] <= {seq_macro[e][13:0], 2'b00};
          if (seq_block[e] == 3'd7) begin
            seq_active[e] <= 1'b0;
          end
        end
        reserved[e] <= rd_grant[e] ? reserved_added : reserved_kept;
      end
    end

    always_ff @(posedge clk) begin
      if (rd_valid[e] && rd_ready[e]) begin
        seq_col[e] <= rd_col[e];
        seq_tag[e] <= rd_tag[e];
      end
    end

    // Grants in flight, the last stage in step with the pair's read data
    always_ff @(posedge clk) begin
      if (rst) begin
        flight_valid[e] <= '0;
      end else begin
        flight_valid[e] <= {flight_valid[e][READ_LATENCY-2:0], rd_grant[e]};
      end
    end

    always_ff @(posedge clk) begin
      flight_select[e] <= {flight_select[e][READ_LATENCY-2:0], seq_macro[e]};
      flight_block[e] <= {flight_block[e][READ_LATENCY-2:0], seq_block[e]};
      flight_tag[e] <= {flight_tag[e][READ_LATENCY-2:0], seq_tag[e]};
    end
  end

  // RESPONSE BUFFERS
  // rsp_valid goes out to the response slice near its engine, so it has a
  // register of its own and the count, the pop and the reservation use
  // rsp_present beside them. The read pointer is one-hot, in one copy per
  // RSP_COPY_BITS output bits, so that each data bit is selected straight
  // from flops and no decode fans out onto 135 bits.
  localparam int RSP_BITS = 135;
  localparam int RSP_COPY_BITS = 16;
  localparam int RSP_COPIES = (RSP_BITS + RSP_COPY_BITS - 1) / RSP_COPY_BITS;

  logic [3:0][RSP_DEPTH-1:0][RSP_BITS-1:0]   rsp_entry;
  logic [3:0][2:0]                           rsp_wr_ptr;
  logic [3:0][RSP_COPIES-1:0][RSP_DEPTH-1:0] rsp_rd_select;  // identical copies
  logic [3:0][2:0]                           rsp_count;

  for (genvar e = 0; e < 4; e++) begin : gen_response
    logic                rsp_pop;
    logic                fill;
    logic [2:0]          count_next;
    logic [15:0]         fill_select;
    logic [127:0]        fill_data;
    logic [RSP_BITS-1:0] rsp_head;

    assign rsp_pop = rsp_present[e] && rsp_ready[e];
    assign fill = flight_valid[e][READ_LATENCY-1];
    assign fill_select = flight_select[e][READ_LATENCY-1];

    // The macro is kept one-hot, so that the returning data meets an AND-OR.
    always_comb begin
      fill_data = 128'd0;
      for (int m = 0; m < 16; m++) begin
        fill_data = fill_data | ({128{fill_select[m]}} & read_data[m]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        rsp_wr_ptr[e] <= 3'd0;
        rsp_rd_select[e] <= {RSP_COPIES{RSP_DEPTH'(1)}};
        rsp_count[e] <= 3'd0;
      end else begin
        if (fill) begin
          rsp_wr_ptr[e] <= (rsp_wr_ptr[e] == 3'(RSP_DEPTH - 1)) ? 3'd0 : rsp_wr_ptr[e] + 3'd1;
        end
        if (rsp_pop) begin
          for (int c = 0; c < RSP_COPIES; c++) begin
            rsp_rd_select[e][c] <= {rsp_rd_select[e][c][RSP_DEPTH-2:0], rsp_rd_select[e][c][RSP_DEPTH-1]};
          end
        end
        rsp_count[e] <= count_next;
      end
    end

    assign count_next = rsp_count[e] + 3'(fill) - 3'(rsp_pop);
    assign rsp_present[e] = rsp_count[e] != 3'd0;

    always_ff @(posedge clk) begin
      if (rst) begin
        rsp_valid[e] <= 1'b0;
      end else begin
        rsp_valid[e] <= count_next != 3'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (fill) begin
        rsp_entry[e][rsp_wr_ptr[e]] <= {flight_tag[e][READ_LATENCY-1], flight_block[e][READ_LATENCY-1], fill_data};
      end
    end

    // Every entry is read through its own select bit, so no read passes the
    // end of the five entries.
    always_comb begin
      for (int b = 0; b < RSP_BITS; b++) begin
        rsp_head[b] = 1'b0;
        for (int i = 0; i < RSP_DEPTH; i++) begin
          rsp_head[b] = rsp_head[b] | (rsp_rd_select[e][b / RSP_COPY_BITS][i] & rsp_entry[e][i][b]);
        end
      end
    end

    assign {rsp_tag[e], rsp_block[e], rsp_data[e]} = rsp_head;

    always_ff @(posedge clk) begin
      if (!rst) begin
        response_room: assert (!fill || (rsp_count[e] != 3'(RSP_DEPTH)) || rsp_pop);
        response_select: assert ($onehot(rsp_rd_select[e][0]) && (rsp_rd_select[e] == {RSP_COPIES{rsp_rd_select[e][0]}}));
      end
    end
  end

  assign idle = !(|seq_active) && (reserved == '0) && (write_flight == '0);

endmodule
