// Deblocking engine for four interleaved MB rows, hardened once and placed four times.
module dbf_engine #(
  parameter int FILTER_UNITS = dbf_pkg::FILTER_UNITS
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [255:0] pix_data,

  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [255:0] wb_data,
  output logic [25:0]  wb_pos,

  output logic         ar_wr_valid,
  input  logic         ar_wr_ready,
  output logic [8:0]   ar_wr_row,
  output logic [8:0]   ar_wr_col,
  output logic [2:0]   ar_wr_block,
  output logic [127:0] ar_wr_data,

  output logic         ar_rd_valid,
  input  logic         ar_rd_ready,
  output logic [8:0]   ar_rd_row,
  output logic [8:0]   ar_rd_col,
  output logic [3:0]   ar_rd_tag,

  input  logic         ar_rsp_valid,
  output logic         ar_rsp_ready,
  input  logic [3:0]   ar_rsp_tag,
  input  logic [2:0]   ar_rsp_block,
  input  logic [127:0] ar_rsp_data,

  input  logic         cfg_enable,
  input  logic [3:0]   cfg_pic_id,
  output logic         sts_idle,
  output logic         sts_mb_done,
  output logic         sts_last_done,

  input  logic         bist_active,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [5:0]   bist_addr,
  input  logic         bist_data,
  input  logic [15:0]  bist_invert,
  input  logic         bist_clear,
  output logic [15:0]  bist_fail
);

  localparam int FU = FILTER_UNITS;
  localparam int INPUT_ENTRIES = 5;

  // Chains are stitched by the flow
  assign scan_out = 8'd0;

  // RESET
  // The port handshake flops (pix_ready, ar_rsp_ready and the output
  // valids) are reset by rst itself. Everything else is reset by rst_core,
  // a registered copy one cycle later. A beat taken at the first edge at
  // which rst is high therefore lands in logic that is not yet in reset, and
  // no ready rises before rst_core has fallen. rst reaches no output
  // through logic.
  logic rst_core;

  always_ff @(posedge clk) begin
    rst_core <= rst;
  end

  // CONFIGURATION AND BIST PORT REGISTERS
  logic        cfg_enable_q;
  logic [3:0]  cfg_pic_id_q;
  logic        bist_active_q;
  logic        bist_valid_q;
  logic        bist_write_q;
  logic [5:0]  bist_addr_q;
  logic        bist_data_q;
  logic [15:0] bist_invert_q;
  logic        bist_clear_q;
  logic [15:0] bist_fail_store;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      cfg_enable_q <= 1'b0;
      bist_active_q <= 1'b0;
      bist_valid_q <= 1'b0;
      bist_clear_q <= 1'b0;
      bist_fail <= '0;
    end else begin
      cfg_enable_q <= cfg_enable;
      bist_active_q <= bist_active;
      bist_valid_q <= bist_valid;
      bist_clear_q <= bist_clear;
      bist_fail <= bist_fail_store;
    end
  end

  always_ff @(posedge clk) begin
    cfg_pic_id_q <= cfg_pic_id;
    bist_write_q <= bist_write;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
    bist_invert_q <= bist_invert;
  end

  // HANDSHAKE OUTPUTS
  logic pix_ready_q;
  logic wb_valid_q;
  logic ar_wr_valid_q;
  logic ar_rd_valid_q;
  logic ar_rsp_ready_q;

  assign pix_ready = pix_ready_q;
  assign wb_valid = wb_valid_q;
  assign ar_wr_valid = ar_wr_valid_q;
  assign ar_rd_valid = ar_rd_valid_q;
  assign ar_rsp_ready = ar_rsp_ready_q;

  // INPUT
  logic              alloc_valid;
  logic [3:0]        alloc_context;
  logic              alloc_first_row;
  logic              alloc_first_col;
  logic              alloc_last_row;
  logic              alloc_last_col;
  logic [8:0]        alloc_row;
  logic [8:0]        alloc_col;
  logic [15:0]       context_valid;
  logic [3:0][1:0]   alloc_pointer;
  logic [15:0][5:0]  context_qp;
  logic [15:0][5:0]  context_qp_left;
  logic [15:0][5:0]  context_qp_above;
  logic [15:0][4:0]  context_cb_offset;
  logic [15:0][4:0]  context_cr_offset;
  logic [15:0][4:0]  context_offset_a;
  logic [15:0][4:0]  context_offset_b;
  logic [15:0][95:0] context_bs;
  logic [15:0][8:0]  context_row;
  logic [15:0][8:0]  context_col;
  logic [15:0]       context_last_row;
  logic [15:0]       context_last_col;
  logic [15:0][3:0]  context_pic_id;
  logic [INPUT_ENTRIES-1:0]        input_low_valid;
  logic [INPUT_ENTRIES-1:0][2:0]   input_low_bank;
  logic [INPUT_ENTRIES-1:0]        input_high_valid;
  logic [INPUT_ENTRIES-1:0][2:0]   input_high_bank;
  logic [INPUT_ENTRIES-1:0][5:0]   input_address;
  logic [INPUT_ENTRIES-1:0][255:0] input_data;
  logic [INPUT_ENTRIES-1:0]        input_low_grant;
  logic [INPUT_ENTRIES-1:0]        input_high_grant;
  logic [INPUT_ENTRIES-1:0]        pair_valid;
  logic [INPUT_ENTRIES-1:0][3:0]   pair_context;
  logic [INPUT_ENTRIES-1:0][3:0]   pair_index;
  logic              input_idle;
  logic              free_valid;
  logic [3:0]        free_context;

  eng_input #(.FILTER_UNITS(FU), .ENTRIES(INPUT_ENTRIES)) u_input (
    .clk(clk),
    .rst(rst_core),
    .port_rst(rst),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_ready(pix_ready_q),
    .cfg_enable(cfg_enable_q),
    .cfg_pic_id(cfg_pic_id_q),
    .bist_active(bist_active_q),
    .free_valid(free_valid),
    .free_context(free_context),
    .alloc_valid(alloc_valid),
    .alloc_context(alloc_context),
    .alloc_first_row(alloc_first_row),
    .alloc_first_col(alloc_first_col),
    .alloc_last_row(alloc_last_row),
    .alloc_last_col(alloc_last_col),
    .alloc_row(alloc_row),
    .alloc_col(alloc_col),
    .context_valid(context_valid),
    .alloc_pointer(alloc_pointer),
    .context_qp(context_qp),
    .context_qp_left(context_qp_left),
    .context_qp_above(context_qp_above),
    .context_cb_offset(context_cb_offset),
    .context_cr_offset(context_cr_offset),
    .context_offset_a(context_offset_a),
    .context_offset_b(context_offset_b),
    .context_bs(context_bs),
    .context_row(context_row),
    .context_col(context_col),
    .context_last_row(context_last_row),
    .context_last_col(context_last_col),
    .context_pic_id(context_pic_id),
    .write_low_valid(input_low_valid),
    .write_low_bank(input_low_bank),
    .write_high_valid(input_high_valid),
    .write_high_bank(input_high_bank),
    .write_address(input_address),
    .write_data(input_data),
    .write_low_grant(input_low_grant),
    .write_high_grant(input_high_grant),
    .pair_valid(pair_valid),
    .pair_context(pair_context),
    .pair_index(pair_index),
    .idle(input_idle)
  );

  // ABOVE-ROW CLIENT
  logic         above_valid;
  logic [2:0]   above_bank;
  logic [5:0]   above_address;
  logic [127:0] above_data;
  logic         above_grant;
  logic         block_valid;
  logic [3:0]   block_context;
  logic [2:0]   block_index;
  logic         above_idle;

  eng_above_client u_above (
    .clk(clk),
    .rst(rst_core),
    .port_rst(rst),
    .alloc_valid(alloc_valid),
    .alloc_context(alloc_context),
    .alloc_first_row(alloc_first_row),
    .alloc_row(alloc_row),
    .alloc_col(alloc_col),
    .ar_rd_valid(ar_rd_valid_q),
    .ar_rd_ready(ar_rd_ready),
    .ar_rd_row(ar_rd_row),
    .ar_rd_col(ar_rd_col),
    .ar_rd_tag(ar_rd_tag),
    .ar_rsp_valid(ar_rsp_valid),
    .ar_rsp_ready(ar_rsp_ready_q),
    .ar_rsp_tag(ar_rsp_tag),
    .ar_rsp_block(ar_rsp_block),
    .ar_rsp_data(ar_rsp_data),
    .write_valid(above_valid),
    .write_bank(above_bank),
    .write_address(above_address),
    .write_data(above_data),
    .write_grant(above_grant),
    .block_valid(block_valid),
    .block_context(block_context),
    .block_index(block_index),
    .idle(above_idle)
  );

  // SCOREBOARD
  logic [15:0][47:0]   edge_done;
  logic [15:0][7:0]    right_done;
  logic [7:0]          issue_read_enable;
  logic [7:0][5:0]     issue_read_address;
  logic [FU*3-1:0]     read_p_bank;
  logic [FU*3-1:0]     read_q_bank;
  logic [FU-1:0]       read_horizontal;
  logic [FU-1:0]       filter_valid;
  logic [FU-1:0]       filter_chroma;
  logic [FU*12-1:0]    filter_bs;
  logic [FU*8-1:0]     filter_alpha;
  logic [FU*5-1:0]     filter_beta;
  logic [FU*20-1:0]    filter_tc0;
  logic [FU-1:0]       filter_out_valid;
  logic [FU-1:0]       write_valid;
  logic [FU*3-1:0]     write_p_bank;
  logic [FU*3-1:0]     write_q_bank;
  logic [FU*6-1:0]     write_p_address;
  logic [FU*6-1:0]     write_q_address;
  logic [FU-1:0]       write_horizontal;
  logic [7:0]          write_reserved;
  logic                scoreboard_idle;

  eng_scoreboard #(.FILTER_UNITS(FU), .INPUT_ENTRIES(INPUT_ENTRIES)) u_scoreboard (
    .clk(clk),
    .rst(rst_core),
    .alloc_valid(alloc_valid),
    .alloc_context(alloc_context),
    .alloc_first_row(alloc_first_row),
    .alloc_first_col(alloc_first_col),
    .alloc_last_col(alloc_last_col),
    .context_valid(context_valid),
    .alloc_pointer(alloc_pointer),
    .pair_valid(pair_valid),
    .pair_context(pair_context),
    .pair_index(pair_index),
    .block_valid(block_valid),
    .block_context(block_context),
    .block_index(block_index),
    .context_qp(context_qp),
    .context_qp_left(context_qp_left),
    .context_qp_above(context_qp_above),
    .context_cb_offset(context_cb_offset),
    .context_cr_offset(context_cr_offset),
    .context_offset_a(context_offset_a),
    .context_offset_b(context_offset_b),
    .context_bs(context_bs),
    .edge_done(edge_done),
    .right_done(right_done),
    .issue_read_enable(issue_read_enable),
    .issue_read_address(issue_read_address),
    .read_p_bank(read_p_bank),
    .read_q_bank(read_q_bank),
    .read_horizontal(read_horizontal),
    .filter_valid(filter_valid),
    .filter_chroma(filter_chroma),
    .filter_bs(filter_bs),
    .filter_alpha(filter_alpha),
    .filter_beta(filter_beta),
    .filter_tc0(filter_tc0),
    .filter_out_valid(filter_out_valid),
    .write_valid(write_valid),
    .write_p_bank(write_p_bank),
    .write_q_bank(write_q_bank),
    .write_p_address(write_p_address),
    .write_q_address(write_q_address),
    .write_horizontal(write_horizontal),
    .write_reserved(write_reserved),
    .idle(scoreboard_idle)
  );

  // BLOCK STORE
  logic [7:0]       store_read_enable;
  logic [8*6-1:0]   store_read_address;
  logic [8*128-1:0] store_read_data;
  logic [7:0]       store_write_enable;
  logic [8*6-1:0]   store_write_address;
  logic [8*128-1:0] store_write_data;

  eng_block_store u_store (
    .clk(clk),
    .rst(rst_core),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .rd_en(store_read_enable),
    .rd_addr(store_read_address),
    .rd_data(store_read_data),
    .wr_en(store_write_enable),
    .wr_addr(store_write_address),
    .wr_data(store_write_data),
    .bist_active(bist_active_q),
    .bist_valid(bist_valid_q),
    .bist_write(bist_write_q),
    .bist_addr(bist_addr_q),
    .bist_data(bist_data_q),
    .bist_invert(bist_invert_q),
    .bist_clear(bist_clear_q),
    .bist_fail(bist_fail_store)
  );

  // FILTER DATAPATH
  logic [FU*128-1:0] unit_p;
  logic [FU*128-1:0] unit_q;
  logic [FU*128-1:0] result_p;
  logic [FU*128-1:0] result_q;

  eng_read_xbar #(.FILTER_UNITS(FU)) u_read_xbar (
    .clk(clk),
    .bank_data(store_read_data),
    .p_bank(read_p_bank),
    .q_bank(read_q_bank),
    .horizontal(read_horizontal),
    .unit_p(unit_p),
    .unit_q(unit_q)
  );

  for (genvar u = 0; u < FU; u++) begin : g_unit
    dbf_filter_unit u_filter (
      .clk(clk),
      .rst(rst_core),
      .in_valid(filter_valid[u]),
      .in_chroma(filter_chroma[u]),
      .in_bs(filter_bs[12*u +: 12]),
      .in_alpha(filter_alpha[8*u +: 8]),
      .in_beta(filter_beta[5*u +: 5]),
      .in_tc0(filter_tc0[20*u +: 20]),
      .in_p(unit_p[128*u +: 128]),
      .in_q(unit_q[128*u +: 128]),
      .out_valid(filter_out_valid[u]),
      .out_p(result_p[128*u +: 128]),
      .out_q(result_q[128*u +: 128])
    );
  end

  logic [7:0]       filter_write_enable;
  logic [8*6-1:0]   filter_write_address;
  logic [8*128-1:0] filter_write_data;

  eng_write_xbar #(.FILTER_UNITS(FU)) u_write_xbar (
    .valid(write_valid),
    .p_bank(write_p_bank),
    .q_bank(write_q_bank),
    .p_addr(write_p_address),
    .q_addr(write_q_address),
    .horizontal(write_horizontal),
    .unit_p(result_p),
    .unit_q(result_q),
    .bank_wen(filter_write_enable),
    .bank_waddr(filter_write_address),
    .bank_wdata(filter_write_data)
  );

  // BANK PORTS
  logic [7:0]      output_read_enable;
  logic [7:0][5:0] output_read_address;

  eng_bank_ports #(.ENTRIES(INPUT_ENTRIES)) u_bank_ports (
    .clk(clk),
    .rst(rst_core),
    .issue_read_enable(issue_read_enable),
    .issue_read_address(issue_read_address),
    .output_read_enable(output_read_enable),
    .output_read_address(output_read_address),
    .filter_reserved(write_reserved),
    .filter_write_enable(filter_write_enable),
    .filter_write_address(filter_write_address),
    .filter_write_data(filter_write_data),
    .above_valid(above_valid),
    .above_bank(above_bank),
    .above_address(above_address),
    .above_data(above_data),
    .above_grant(above_grant),
    .input_low_valid(input_low_valid),
    .input_low_bank(input_low_bank),
    .input_high_valid(input_high_valid),
    .input_high_bank(input_high_bank),
    .input_address(input_address),
    .input_data(input_data),
    .input_low_grant(input_low_grant),
    .input_high_grant(input_high_grant),
    .store_read_enable(store_read_enable),
    .store_read_address(store_read_address),
    .store_write_enable(store_write_enable),
    .store_write_address(store_write_address),
    .store_write_data(store_write_data)
  );

  // OUTPUT
  logic output_idle;

  eng_output #(.FILTER_UNITS(FU)) u_output (
    .clk(clk),
    .rst(rst_core),
    .port_rst(rst),
    .context_valid(context_valid),
    .alloc_valid(alloc_valid),
    .alloc_context(alloc_context),
    .alloc_first_row(alloc_first_row),
    .edge_done(edge_done),
    .right_done(right_done),
    .context_row(context_row),
    .context_col(context_col),
    .context_last_row(context_last_row),
    .context_last_col(context_last_col),
    .context_pic_id(context_pic_id),
    .issue_read_enable(issue_read_enable),
    .read_enable(output_read_enable),
    .read_address(output_read_address),
    .read_data(store_read_data),
    .wb_valid(wb_valid_q),
    .wb_ready(wb_ready),
    .wb_data(wb_data),
    .wb_pos(wb_pos),
    .ar_wr_valid(ar_wr_valid_q),
    .ar_wr_ready(ar_wr_ready),
    .ar_wr_row(ar_wr_row),
    .ar_wr_col(ar_wr_col),
    .ar_wr_block(ar_wr_block),
    .ar_wr_data(ar_wr_data),
    .free_valid(free_valid),
    .free_context(free_context),
    .sts_mb_done(sts_mb_done),
    .sts_last_done(sts_last_done),
    .idle(output_idle)
  );

  // STATUS
  always_ff @(posedge clk) begin
    if (rst_core) begin
      sts_idle <= 1'b1;
    end else begin
      sts_idle <= (context_valid == 16'd0) && input_idle && above_idle && scoreboard_idle && output_idle;
    end
  end

  // PORT CHECKS
  // From the second edge of a reset on, no handshake is offered.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_core) begin
      no_transfer_in_reset: assert (!pix_ready && !ar_rsp_ready && !wb_valid && !ar_wr_valid && !ar_rd_valid);
    end
  end

endmodule
