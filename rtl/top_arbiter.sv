// Above-row store arbiter: wavefront grant of reads, per-macro arbitration and response capture.
module top_arbiter (
  input  logic               clk,
  input  logic               rst,
  input  logic               clear,
  input  logic [3:0]         wr_valid,
  output logic [3:0]         wr_ready,
  input  logic [3:0][8:0]    wr_row,
  input  logic [3:0][8:0]    wr_col,
  input  logic [3:0][2:0]    wr_block,
  input  logic [3:0][127:0]  wr_data,
  input  logic [3:0]         rd_valid,
  output logic [3:0]         rd_ready,
  input  logic [3:0][8:0]    rd_row,
  input  logic [3:0][8:0]    rd_col,
  input  logic [3:0][3:0]    rd_tag,
  output logic [3:0]         rsp_valid,
  input  logic [3:0]         rsp_ready,
  output logic [3:0][3:0]    rsp_tag,
  output logic [3:0][2:0]    rsp_block,
  output logic [3:0][127:0]  rsp_data,
  output logic [15:0]        mem_en,
  output logic [15:0]        mem_we,
  output logic [15:0][7:0]   mem_addr,
  output logic [15:0][127:0] mem_wdata,
  input  logic [15:0][127:0] mem_rdata,
  output logic               idle
);

  localparam int RSP_DEPTH = 4;

  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] first);
    logic [3:0] grant;
    logic       found;
    logic [1:0] index;
    grant = 4'd0;
    found = 1'b0;
    for (int k = 0; k < 4; k++) begin
      index = first + 2'(k);
      if (request[index] && !found) begin
        grant[index] = 1'b1;
        found = 1'b1;
      end
    end
    return grant;
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] onehot);
    return {onehot[3] | onehot[2], onehot[3] | onehot[1]};
  endfunction

  // ROW SLOTS
  logic [15:0]      slot_valid;
  logic [15:0][8:0] slot_row;
  logic [15:0][8:0] slot_col;

  // READ SEQUENCERS
  logic [3:0]       seq_active;
  logic [3:0][8:0]  seq_col;
  logic [3:0][3:0]  seq_tag;
  logic [3:0][2:0]  seq_block;
  logic [3:0][2:0]  reserved;      // reads in flight plus responses held
  logic [3:0]       rd_grant;

  // WAVEFRONT RULE
  // The rule is evaluated on the head request and registered, and the grant
  // uses it one cycle later while the same head waits. Within a picture a
  // slot only advances, so the late answer is never too permissive.
  logic [3:0] above_written_q;
  logic [3:0] head_waiting_q;

  for (genvar e = 0; e < 4; e++) begin : gen_wavefront
    logic [8:0] prev_row;
    logic [3:0] prev_slot;
    logic       held_valid;
    logic [8:0] held_row;
    logic [8:0] held_col;
    logic       above_written;

    assign prev_row = rd_row[e] - 9'd1;
    assign prev_slot = prev_row[3:0];
    assign held_valid = slot_valid[prev_slot];
    assign held_row = slot_row[prev_slot];
    assign held_col = slot_col[prev_slot];

    // Row 0 never reads, and a request from it is granted at once so that it
    // cannot wait on a slot forever.
    assign above_written = (rd_row[e] == 9'd0)
                        || (held_valid && (held_row == prev_row) && (held_col >= rd_col[e]))
                        || (held_valid && (held_row > prev_row));

    always_ff @(posedge clk) begin
      if (rst || clear) begin
        above_written_q[e] <= 1'b0;
        head_waiting_q[e] <= 1'b0;
      end else begin
        above_written_q[e] <= above_written;
        head_waiting_q[e] <= rd_valid[e] && !rd_ready[e];
      end
    end

    assign rd_ready[e] = !seq_active[e] && head_waiting_q[e] && above_written_q[e];
  end

  // MACRO ARBITRATION
  logic [15:0][3:0] write_request;
  logic [15:0][3:0] read_request;
  logic [15:0][3:0] pick;
  logic [15:0]      pick_write;
  logic [15:0][1:0] winner;
  logic [15:0][1:0] pointer;

  for (genvar m = 0; m < 16; m++) begin : gen_macro_pick
    for (genvar e = 0; e < 4; e++) begin : gen_request
      assign write_request[m][e] = wr_valid[e] && ({wr_block[e], wr_col[e][0]} == 4'(m));
      assign read_request[m][e] = seq_active[e] && (reserved[e] < 3'(RSP_DEPTH)) && ({seq_block[e], seq_col[e][0]} == 4'(m));
    end

    // Writes go first because they advance the wavefront that waiting reads need.
    assign pick_write[m] = |write_request[m];
    assign pick[m] = round_robin(pick_write[m] ? write_request[m] : read_request[m], pointer[m]);
    assign winner[m] = encode(pick[m]);

    always_ff @(posedge clk) begin
      if (rst) begin
        pointer[m] <= 2'd0;
      end else if (|pick[m]) begin
        pointer[m] <= winner[m] + 2'd1;
      end
    end
  end

  for (genvar e = 0; e < 4; e++) begin : gen_grant
    logic [15:0] write_hit;
    logic [15:0] read_hit;
    for (genvar m = 0; m < 16; m++) begin : gen_hit
      assign write_hit[m] = pick[m][e] && pick_write[m];
      assign read_hit[m] = pick[m][e] && !pick_write[m];
    end
    assign wr_ready[e] = |write_hit;
    assign rd_grant[e] = |read_hit;
  end

  // MACRO INPUTS
  // Each engine's write head and read address are registered in every cycle,
  // and only the grant is registered per macro. The macro inputs are then an
  // AND-OR of registers, so the late grant never fans out onto data bits.
  logic [3:0][127:0] issue_wdata;
  logic [3:0][7:0]   issue_waddr;
  logic [3:0][7:0]   issue_raddr;
  logic [15:0][3:0]  write_select;
  logic [15:0][3:0]  read_select;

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
        mem_en[m] <= 1'b0;
        mem_we[m] <= 1'b0;
        write_select[m] <= 4'd0;
        read_select[m] <= 4'd0;
      end else begin
        mem_en[m] <= |pick[m];
        mem_we[m] <= pick_write[m];
        write_select[m] <= pick_write[m] ? pick[m] : 4'd0;
        read_select[m] <= pick_write[m] ? 4'd0 : pick[m];
      end
    end

    always_comb begin
      mem_addr[m] = 8'd0;
      mem_wdata[m] = 128'd0;
      for (int e = 0; e < 4; e++) begin
        mem_addr[m] = mem_addr[m] | ({8{write_select[m][e]}} & issue_waddr[e])
                                  | ({8{read_select[m][e]}} & issue_raddr[e]);
        mem_wdata[m] = mem_wdata[m] | ({128{write_select[m][e]}} & issue_wdata[e]);
      end
    end
  end

  // SLOT UPDATE
  // A column counts as written by a row once its block 7 has been granted.
  // Only the engine of a row writes its slot, so at most one update lands
  // on a slot in a cycle.
  for (genvar s = 0; s < 16; s++) begin : gen_slot
    logic [3:0] hit;
    for (genvar e = 0; e < 4; e++) begin : gen_hit
      assign hit[e] = wr_ready[e] && (wr_block[e] == 3'd7) && (wr_row[e][3:0] == 4'(s));
    end

    always_ff @(posedge clk) begin
      if (rst || clear) begin
        slot_valid[s] <= 1'b0;
      end else if (|hit) begin
        slot_valid[s] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (|hit) begin
        slot_row[s] <= wr_row[encode(hit)];
        slot_col[s] <= wr_col[encode(hit)];
      end
    end
  end

  // READ SEQUENCE
  logic [3:0]      flight1_valid;
  logic [3:0][3:0] flight1_macro;
  logic [3:0][2:0] flight1_block;
  logic [3:0][3:0] flight1_tag;
  logic [3:0]      flight2_valid;
  logic [3:0][3:0] flight2_macro;
  logic [3:0][2:0] flight2_block;
  logic [3:0][3:0] flight2_tag;

  for (genvar e = 0; e < 4; e++) begin : gen_sequence
    logic rsp_pop;

    assign rsp_pop = rsp_valid[e] && rsp_ready[e];

    always_ff @(posedge clk) begin
      if (rst) begin
        seq_active[e] <= 1'b0;
        seq_block[e] <= 3'd0;
        reserved[e] <= 3'd0;
      end else begin
        if (rd_valid[e] && rd_ready[e]) begin
          seq_active[e] <= 1'b1;
          seq_block[e] <= 3'd0;
        end else if (rd_grant[e]) begin
          seq_block[e] <= seq_block[e] + 3'd1;
          if (seq_block[e] == 3'd7) begin
            seq_active[e] <= 1'b0;
          end
        end
        reserved[e] <= reserved[e] + 3'(rd_grant[e]) - 3'(rsp_pop);
      end
    end

    always_ff @(posedge clk) begin
      if (rd_valid[e] && rd_ready[e]) begin
        seq_col[e] <= rd_col[e];
        seq_tag[e] <= rd_tag[e];
      end
    end

    // Read data is valid in the cycle after the macro access, two cycles
    // after the grant.
    always_ff @(posedge clk) begin
      if (rst) begin
        flight1_valid[e] <= 1'b0;
        flight2_valid[e] <= 1'b0;
      end else begin
        flight1_valid[e] <= rd_grant[e];
        flight2_valid[e] <= flight1_valid[e];
      end
    end

    always_ff @(posedge clk) begin
      flight1_macro[e] <= {seq_block[e], seq_col[e][0]};
      flight1_block[e] <= seq_block[e];
      flight1_tag[e] <= seq_tag[e];
      flight2_macro[e] <= flight1_macro[e];
      flight2_block[e] <= flight1_block[e];
      flight2_tag[e] <= flight1_tag[e];
    end
  end

  // RESPONSE BUFFERS
  logic [3:0][RSP_DEPTH-1:0][134:0] rsp_entry;
  logic [3:0][1:0]                  rsp_wr_ptr;
  logic [3:0][1:0]                  rsp_rd_ptr;
  logic [3:0][2:0]                  rsp_count;

  for (genvar e = 0; e < 4; e++) begin : gen_response
    logic         rsp_pop;
    logic [127:0] read_data;

    assign rsp_pop = rsp_valid[e] && rsp_ready[e];
    assign read_data = mem_rdata[flight2_macro[e]];

    always_ff @(posedge clk) begin
      if (rst) begin
        rsp_wr_ptr[e] <= 2'd0;
        rsp_rd_ptr[e] <= 2'd0;
        rsp_count[e] <= 3'd0;
      end else begin
        if (flight2_valid[e]) begin
          rsp_wr_ptr[e] <= rsp_wr_ptr[e] + 2'd1;
        end
        if (rsp_pop) begin
          rsp_rd_ptr[e] <= rsp_rd_ptr[e] + 2'd1;
        end
        rsp_count[e] <= rsp_count[e] + 3'(flight2_valid[e]) - 3'(rsp_pop);
      end
    end

    always_ff @(posedge clk) begin
      if (flight2_valid[e]) begin
        rsp_entry[e][rsp_wr_ptr[e]] <= {flight2_tag[e], flight2_block[e], read_data};
      end
    end

    assign rsp_valid[e] = rsp_count[e] != 3'd0;
    assign {rsp_tag[e], rsp_block[e], rsp_data[e]} = rsp_entry[e][rsp_rd_ptr[e]];
  end

  assign idle = !(|seq_active) && (reserved == '0);

endmodule
