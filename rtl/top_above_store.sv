// Above-row store: sixteen 256x128 SRAMs behind the arbiter, with the store-end queues and a stage at each pair.
module top_above_store (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,
  input  logic              clear,
  input  logic [3:0]        wr_valid,
  output logic [3:0]        wr_ready,
  input  logic [3:0][8:0]   wr_row,
  input  logic [3:0][8:0]   wr_col,
  input  logic [3:0][2:0]   wr_block,
  input  logic [3:0][127:0] wr_data,
  input  logic [3:0]        rd_valid,
  output logic [3:0]        rd_ready,
  input  logic [3:0][8:0]   rd_row,
  input  logic [3:0][8:0]   rd_col,
  input  logic [3:0][3:0]   rd_tag,
  output logic [3:0]        rsp_valid,
  input  logic [3:0]        rsp_ready,
  output logic [3:0][3:0]   rsp_tag,
  output logic [3:0][2:0]   rsp_block,
  output logic [3:0][127:0] rsp_data,
  input  logic              bist_active,
  input  logic              bist_valid,
  input  logic              bist_write,
  input  logic [7:0]        bist_addr,
  input  logic              bist_data,
  input  logic [15:0]       bist_invert,
  input  logic              bist_clear,
  output logic [15:0]       bist_fail,
  output logic              idle
);

  // STORE-END STAGES
  // The arbiter's grant is late in the cycle, so these stages are queues
  // whose pop moves a pointer and not 146 data bits. The write queue takes
  // the grant a cycle late from a register in the arbiter, so the late grant
  // never leaves the arbiter. The macro of a write is decoded before the
  // queue and kept in the lowest 16 bits, which have a copy of the read
  // pointer of their own, and the queue also gives the macro of its next
  // head. The row above a read is found before the queue alike. The response
  // buffer of the arbiter is the store-end stage of the response path.
  logic [3:0][15:0]  wr_macro;
  logic [3:0][8:0]   rd_prev_row;
  logic [3:0]        head_wr_valid;
  logic [3:0]        head_wr_ready;
  logic [3:0]        head_wr_taken;
  logic [3:0][8:0]   head_wr_row;
  logic [3:0][8:0]   head_wr_col;
  logic [3:0][127:0] head_wr_data;
  logic [3:0][15:0]  head_wr_macro;
  logic [3:0][15:0]  next_wr_keep;
  logic [3:0][15:0]  next_wr_pop;
  logic [3:0]        head_rd_valid;
  logic [3:0]        head_rd_ready;
  logic [3:0][8:0]   head_rd_row;
  logic [3:0][8:0]   head_rd_col;
  logic [3:0][3:0]   head_rd_tag;
  logic [3:0][8:0]   head_rd_prev_row;

  for (genvar e = 0; e < 4; e++) begin : gen_stage
    assign wr_macro[e] = 16'(1) << {wr_block[e], wr_col[e][0]};

    top_head_queue #(
      .WIDTH            (162),
      .COPY_BITS        (16),
      .NEXT_BITS        (16),
      .LATE_POP         (1'b1),
      .READY_REGISTERED (1'b1)
    ) u_wr_queue (
      .clk              (clk),
      .rst              (rst),
      .in_valid         (wr_valid[e]),
      .in_ready         (wr_ready[e]),
      .in_data          ({wr_col[e], wr_data[e], wr_row[e], wr_macro[e]}),
      .out_valid        (head_wr_valid[e]),
      .out_ready        (head_wr_taken[e]),
      .out_data         ({head_wr_col[e], head_wr_data[e], head_wr_row[e], head_wr_macro[e]}),
      .next_keep        (next_wr_keep[e]),
      .next_pop         (next_wr_pop[e])
    );

    assign rd_prev_row[e] = rd_row[e] - 9'd1;

    top_head_queue #(
      .WIDTH     (31),
      .COPY_BITS (8)
    ) u_rd_queue (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (rd_valid[e]),
      .in_ready  (rd_ready[e]),
      .in_data   ({rd_tag[e], rd_col[e], rd_row[e], rd_prev_row[e]}),
      .out_valid (head_rd_valid[e]),
      .out_ready (head_rd_ready[e]),
      .out_data  ({head_rd_tag[e], head_rd_col[e], head_rd_row[e], head_rd_prev_row[e]}),
      .next_keep (),
      .next_pop  ()
    );
  end

  // ARBITER
  logic [15:0][3:0]   write_select;
  logic [15:0][3:0]   read_select;
  logic [3:0][127:0]  issue_wdata;
  logic [3:0][7:0]    issue_waddr;
  logic [3:0][7:0]    issue_raddr;
  logic [15:0][127:0] read_data;
  logic               arbiter_idle;

  top_arbiter u_arbiter (
    .clk          (clk),
    .rst          (rst),
    .clear        (clear),
    .wr_valid     (head_wr_valid),
    .wr_ready     (head_wr_ready),
    .wr_taken     (head_wr_taken),
    .wr_row       (head_wr_row),
    .wr_col       (head_wr_col),
    .wr_data      (head_wr_data),
    .wr_macro     (head_wr_macro),
    .wr_next_keep (next_wr_keep),
    .wr_next_pop  (next_wr_pop),
    .rd_valid     (head_rd_valid),
    .rd_ready     (head_rd_ready),
    .rd_row       (head_rd_row),
    .rd_prev_row  (head_rd_prev_row),
    .rd_col       (head_rd_col),
    .rd_tag       (head_rd_tag),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_tag      (rsp_tag),
    .rsp_block    (rsp_block),
    .rsp_data     (rsp_data),
    .write_select (write_select),
    .read_select  (read_select),
    .issue_wdata  (issue_wdata),
    .issue_waddr  (issue_waddr),
    .issue_raddr  (issue_raddr),
    .read_data    (read_data),
    .idle         (arbiter_idle)
  );

  // IDLE
  // The flag is reduced in two registered steps, first per engine beside
  // its queues and beside the arbiter, then over all of them, because the
  // queues are spread along the spine. Every part is sampled in the same
  // cycle, so idle is a consistent view of the store two cycles old.
  logic [3:0] lane_idle;
  logic       core_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_idle <= 4'hF;
      core_idle <= 1'b1;
      idle <= 1'b1;
    end else begin
      for (int e = 0; e < 4; e++) begin
        lane_idle[e] <= !wr_valid[e] && !rd_valid[e] && !head_wr_valid[e] && !head_rd_valid[e];
      end
      core_idle <= arbiter_idle && !(|rsp_valid);
      idle <= (&lane_idle) && core_idle;
    end
  end

  // PAIR STAGES
  // Pair p holds macros 2p and 2p+1 and is placed beside them, so that the
  // spine is crossed once between the arbiter and the stage and once on the
  // way back, each in a cycle of its own.
  logic [15:0]        mem_en;
  logic [15:0]        mem_we;
  logic [15:0][7:0]   mem_addr;
  logic [15:0][127:0] mem_wdata;
  logic [15:0][127:0] mem_rdata;
  logic [7:0]         pair_bist_active;
  logic [7:0]         pair_bist_valid;
  logic [7:0]         pair_bist_write;
  logic [7:0][7:0]    pair_bist_addr;
  logic [7:0]         pair_bist_data;
  logic [15:0]        mem_bist_invert;
  logic [7:0]         pair_bist_clear;
  logic [15:0]        mem_bist_fail;
  logic [7:0]         pair_rst;

  for (genvar p = 0; p < 8; p++) begin : gen_pair
    top_pair_stage u_stage (
      .clk               (clk),
      .rst               (rst),
      .macro_rst         (pair_rst[p]),
      .write_select      (write_select[2*p+1:2*p]),
      .read_select       (read_select[2*p+1:2*p]),
      .issue_wdata       (issue_wdata),
      .issue_waddr       (issue_waddr),
      .issue_raddr       (issue_raddr),
      .read_data         (read_data[2*p+1:2*p]),
      .macro_en          (mem_en[2*p+1:2*p]),
      .macro_we          (mem_we[2*p+1:2*p]),
      .macro_addr        (mem_addr[2*p+1:2*p]),
      .macro_wdata       (mem_wdata[2*p+1:2*p]),
      .macro_rdata       (mem_rdata[2*p+1:2*p]),
      .bist_active       (bist_active),
      .bist_valid        (bist_valid),
      .bist_write        (bist_write),
      .bist_addr         (bist_addr),
      .bist_data         (bist_data),
      .bist_invert       (bist_invert[2*p+1:2*p]),
      .bist_clear        (bist_clear),
      .bist_fail         (bist_fail[2*p+1:2*p]),
      .macro_bist_active (pair_bist_active[p]),
      .macro_bist_valid  (pair_bist_valid[p]),
      .macro_bist_write  (pair_bist_write[p]),
      .macro_bist_addr   (pair_bist_addr[p]),
      .macro_bist_data   (pair_bist_data[p]),
      .macro_bist_invert (mem_bist_invert[2*p+1:2*p]),
      .macro_bist_clear  (pair_bist_clear[p]),
      .macro_bist_fail   (mem_bist_fail[2*p+1:2*p])
    );
  end

  // MACROS
  // Block k of column c is in macro 2k + (c mod 2) at address c div 2.
  for (genvar n = 0; n < 16; n++) begin : gen_macro
    sram_1rw_256x128 u_sram (
      .clk         (clk),
      .rst         (pair_rst[n/2]),
      .test_mode   (test_mode),
      .en          (mem_en[n]),
      .we          (mem_we[n]),
      .addr        (mem_addr[n]),
      .wdata       (mem_wdata[n]),
      .rdata       (mem_rdata[n]),
      .bist_active (pair_bist_active[n/2]),
      .bist_valid  (pair_bist_valid[n/2]),
      .bist_write  (pair_bist_write[n/2]),
      .bist_addr   (pair_bist_addr[n/2]),
      .bist_data   (pair_bist_data[n/2]),
      .bist_invert (mem_bist_invert[n]),
      .bist_clear  (pair_bist_clear[n/2]),
      .bist_fail   (mem_bist_fail[n])
    );
  end

endmodule
