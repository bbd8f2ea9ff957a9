// Above-row store: sixteen 256x128 SRAMs behind the arbiter, with the store-end register slices.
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
  // whose pop moves a pointer and not 149 data bits. The macro of a write is
  // decoded before the queue and kept in the lowest 16 bits, which have a
  // copy of the read pointer of their own. The row above a read is found
  // before the queue alike. The response buffer of the
  // arbiter is the store-end stage of the response path.
  logic [3:0][15:0]  wr_macro;
  logic [3:0][8:0]   rd_prev_row;
  logic [3:0]        head_wr_valid;
  logic [3:0]        head_wr_ready;
  logic [3:0][8:0]   head_wr_row;
  logic [3:0][8:0]   head_wr_col;
  logic [3:0][2:0]   head_wr_block;
  logic [3:0][127:0] head_wr_data;
  logic [3:0][15:0]  head_wr_macro;
  logic [3:0]        head_rd_valid;
  logic [3:0]        head_rd_ready;
  logic [3:0][8:0]   head_rd_row;
  logic [3:0][8:0]   head_rd_col;
  logic [3:0][3:0]   head_rd_tag;
  logic [3:0][8:0]   head_rd_prev_row;

  for (genvar e = 0; e < 4; e++) begin : gen_stage
    assign wr_macro[e] = 16'(1) << {wr_block[e], wr_col[e][0]};

    top_head_queue #(
      .WIDTH     (165),
      .COPY_BITS (16)
    ) u_wr_queue (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (wr_valid[e]),
      .in_ready  (wr_ready[e]),
      .in_data   ({wr_col[e], wr_block[e], wr_data[e], wr_row[e], wr_macro[e]}),
      .out_valid (head_wr_valid[e]),
      .out_ready (head_wr_ready[e]),
      .out_data  ({head_wr_col[e], head_wr_block[e], head_wr_data[e], head_wr_row[e], head_wr_macro[e]})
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
      .out_data  ({head_rd_tag[e], head_rd_col[e], head_rd_row[e], head_rd_prev_row[e]})
    );
  end

  // ARBITER
  logic [15:0]        mem_en;
  logic [15:0]        mem_we;
  logic [15:0][7:0]   mem_addr;
  logic [15:0][127:0] mem_wdata;
  logic [15:0][127:0] mem_rdata;
  logic               arbiter_idle;

  top_arbiter u_arbiter (
    .clk       (clk),
    .rst       (rst),
    .clear     (clear),
    .wr_valid  (head_wr_valid),
    .wr_ready  (head_wr_ready),
    .wr_row    (head_wr_row),
    .wr_col    (head_wr_col),
    .wr_block  (head_wr_block),
    .wr_data   (head_wr_data),
    .wr_macro  (head_wr_macro),
    .rd_valid  (head_rd_valid),
    .rd_ready  (head_rd_ready),
    .rd_row    (head_rd_row),
    .rd_prev_row (head_rd_prev_row),
    .rd_col    (head_rd_col),
    .rd_tag    (head_rd_tag),
    .rsp_valid (rsp_valid),
    .rsp_ready (rsp_ready),
    .rsp_tag   (rsp_tag),
    .rsp_block (rsp_block),
    .rsp_data  (rsp_data),
    .mem_en    (mem_en),
    .mem_we    (mem_we),
    .mem_addr  (mem_addr),
    .mem_wdata (mem_wdata),
    .mem_rdata (mem_rdata),
    .idle      (arbiter_idle)
  );

  assign idle = arbiter_idle && !(|wr_valid) && !(|rd_valid) && !(|head_wr_valid)
             && !(|head_rd_valid) && !(|rsp_valid);

  // MACROS
  // Block k of column c is in macro 2k + (c mod 2) at address c div 2.
  for (genvar n = 0; n < 16; n++) begin : gen_macro
    sram_1rw_256x128 u_sram (
      .clk         (clk),
      .rst         (rst),
      .test_mode   (test_mode),
      .en          (mem_en[n]),
      .we          (mem_we[n]),
      .addr        (mem_addr[n]),
      .wdata       (mem_wdata[n]),
      .rdata       (mem_rdata[n]),
      .bist_active (bist_active),
      .bist_valid  (bist_valid),
      .bist_write  (bist_write),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_invert (bist_invert[n]),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[n])
    );
  end

endmodule
