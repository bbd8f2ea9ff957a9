// Deblocking-filter cluster: four engines, the above-row store, writeback stages, registers, BIST and TAP.
module dbf_cluster (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pix0_valid,
  output logic         pix0_ready,
  input  logic [255:0] pix0_data,
  input  logic         pix1_valid,
  output logic         pix1_ready,
  input  logic [255:0] pix1_data,
  input  logic         pix2_valid,
  output logic         pix2_ready,
  input  logic [255:0] pix2_data,
  input  logic         pix3_valid,
  output logic         pix3_ready,
  input  logic [255:0] pix3_data,
  output logic         wb0_valid,
  input  logic         wb0_ready,
  output logic [255:0] wb0_data,
  output logic [25:0]  wb0_pos,
  output logic         wb1_valid,
  input  logic         wb1_ready,
  output logic [255:0] wb1_data,
  output logic [25:0]  wb1_pos,
  output logic         wb2_valid,
  input  logic         wb2_ready,
  output logic [255:0] wb2_data,
  output logic [25:0]  wb2_pos,
  output logic         wb3_valid,
  input  logic         wb3_ready,
  output logic [255:0] wb3_data,
  output logic [25:0]  wb3_pos,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [7:0]   haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  // Each central region has its own copy of the reset register: 0 engine
  // status and the picture barrier, 1 above-row store, 2 register block,
  // 3 BIST. The spine slices, the writeback stages and the status stages at
  // the pins take their engine's copy, which is placed near them.
  logic [3:0] top_rst;
  logic [3:0] engine_rst;
  logic [3:0] pixel_rst;

  top_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .top_rst    (top_rst),
    .engine_rst (engine_rst),
    .pixel_rst  (pixel_rst)
  );

  // ENGINE SIGNALS
  logic [3:0]         eng_wb_valid;
  logic [3:0]         eng_wb_ready;
  logic [3:0][255:0]  eng_wb_data;
  logic [3:0][25:0]   eng_wb_pos;
  logic [3:0]         eng_wr_valid;
  logic [3:0]         eng_wr_ready;
  logic [3:0][8:0]    eng_wr_row;
  logic [3:0][8:0]    eng_wr_col;
  logic [3:0][2:0]    eng_wr_block;
  logic [3:0][127:0]  eng_wr_data;
  logic [3:0]         eng_rd_valid;
  logic [3:0]         eng_rd_ready;
  logic [3:0][8:0]    eng_rd_row;
  logic [3:0][8:0]    eng_rd_col;
  logic [3:0][3:0]    eng_rd_tag;
  logic [3:0]         eng_rsp_valid;
  logic [3:0]         eng_rsp_ready;
  logic [3:0][3:0]    eng_rsp_tag;
  logic [3:0][2:0]    eng_rsp_block;
  logic [3:0][127:0]  eng_rsp_data;
  logic [3:0]         eng_sts_idle;
  logic [3:0]         eng_sts_mb_done;
  logic [3:0]         eng_sts_last_done;
  logic [3:0]         eng_bist_active;
  logic [3:0]         eng_bist_valid;
  logic [3:0]         eng_bist_write;
  logic [3:0][5:0]    eng_bist_addr;
  logic [3:0]         eng_bist_data;
  logic [3:0][15:0]   eng_bist_invert;
  logic [3:0]         eng_bist_clear;
  logic [3:0][15:0]   eng_bist_fail;
  logic [3:0]         cfg_enable;
  logic [3:0][3:0]    cfg_pic_id;
  logic [3:0][7:0]    eng_scan_out;

  // PIXEL SLICES
  // Each pix port enters a two-entry slice in the north band, so that the
  // port's budget ends at a top register and the engine's own port timing
  // starts from one. The slice takes up to two beats while its engine is not
  // ready.
  logic [3:0]        pix_valid;
  logic [3:0]        pix_ready;
  logic [3:0][255:0] pix_data;
  logic [3:0]        eng_pix_valid;
  logic [3:0]        eng_pix_ready;
  logic [3:0][255:0] eng_pix_data;

  assign pix_valid = {pix3_valid, pix2_valid, pix1_valid, pix0_valid};
  assign pix_data  = {pix3_data, pix2_data, pix1_data, pix0_data};
  assign {pix3_ready, pix2_ready, pix1_ready, pix0_ready} = pix_ready;

  for (genvar e = 0; e < 4; e++) begin : gen_pixel
    top_reg_slice #(
      .WIDTH (256)
    ) u_slice (
      .clk       (clk),
      .rst       (pixel_rst[e]),
      .in_valid  (pix_valid[e]),
      .in_ready  (pix_ready[e]),
      .in_data   (pix_data[e]),
      .out_valid (eng_pix_valid[e]),
      .out_ready (eng_pix_ready[e]),
      .out_data  (eng_pix_data[e])
    );
  end

  // ENGINES

  dbf_engine u_engine0 (
    .clk           (clk),
    .rst           (engine_rst[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (8'd0),
    .scan_out      (eng_scan_out[0]),
    .pix_valid     (eng_pix_valid[0]),
    .pix_ready     (eng_pix_ready[0]),
    .pix_data      (eng_pix_data[0]),
    .wb_valid      (eng_wb_valid[0]),
    .wb_ready      (eng_wb_ready[0]),
    .wb_data       (eng_wb_data[0]),
    .wb_pos        (eng_wb_pos[0]),
    .ar_wr_valid   (eng_wr_valid[0]),
    .ar_wr_ready   (eng_wr_ready[0]),
    .ar_wr_row     (eng_wr_row[0]),
    .ar_wr_col     (eng_wr_col[0]),
    .ar_wr_block   (eng_wr_block[0]),
    .ar_wr_data    (eng_wr_data[0]),
    .ar_rd_valid   (eng_rd_valid[0]),
    .ar_rd_ready   (eng_rd_ready[0]),
    .ar_rd_row     (eng_rd_row[0]),
    .ar_rd_col     (eng_rd_col[0]),
    .ar_rd_tag     (eng_rd_tag[0]),
    .ar_rsp_valid  (eng_rsp_valid[0]),
    .ar_rsp_ready  (eng_rsp_ready[0]),
    .ar_rsp_tag    (eng_rsp_tag[0]),
    .ar_rsp_block  (eng_rsp_block[0]),
    .ar_rsp_data   (eng_rsp_data[0]),
    .cfg_enable    (cfg_enable[0]),
    .cfg_pic_id    (cfg_pic_id[0]),
    .sts_idle      (eng_sts_idle[0]),
    .sts_mb_done   (eng_sts_mb_done[0]),
    .sts_last_done (eng_sts_last_done[0]),
    .bist_active   (eng_bist_active[0]),
    .bist_valid    (eng_bist_valid[0]),
    .bist_write    (eng_bist_write[0]),
    .bist_addr     (eng_bist_addr[0]),
    .bist_data     (eng_bist_data[0]),
    .bist_invert   (eng_bist_invert[0]),
    .bist_clear    (eng_bist_clear[0]),
    .bist_fail     (eng_bist_fail[0])
  );

  dbf_engine u_engine1 (
    .clk           (clk),
    .rst           (engine_rst[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (8'd0),
    .scan_out      (eng_scan_out[1]),
    .pix_valid     (eng_pix_valid[1]),
    .pix_ready     (eng_pix_ready[1]),
    .pix_data      (eng_pix_data[1]),
    .wb_valid      (eng_wb_valid[1]),
    .wb_ready      (eng_wb_ready[1]),
    .wb_data       (eng_wb_data[1]),
    .wb_pos        (eng_wb_pos[1]),
    .ar_wr_valid   (eng_wr_valid[1]),
    .ar_wr_ready   (eng_wr_ready[1]),
    .ar_wr_row     (eng_wr_row[1]),
    .ar_wr_col     (eng_wr_col[1]),
    .ar_wr_block   (eng_wr_block[1]),
    .ar_wr_data    (eng_wr_data[1]),
    .ar_rd_valid   (eng_rd_valid[1]),
    .ar_rd_ready   (eng_rd_ready[1]),
    .ar_rd_row     (eng_rd_row[1]),
    .ar_rd_col     (eng_rd_col[1]),
    .ar_rd_tag     (eng_rd_tag[1]),
    .ar_rsp_valid  (eng_rsp_valid[1]),
    .ar_rsp_ready  (eng_rsp_ready[1]),
    .ar_rsp_tag    (eng_rsp_tag[1]),
    .ar_rsp_block  (eng_rsp_block[1]),
    .ar_rsp_data   (eng_rsp_data[1]),
    .cfg_enable    (cfg_enable[1]),
    .cfg_pic_id    (cfg_pic_id[1]),
    .sts_idle      (eng_sts_idle[1]),
    .sts_mb_done   (eng_sts_mb_done[1]),
    .sts_last_done (eng_sts_last_done[1]),
    .bist_active   (eng_bist_active[1]),
    .bist_valid    (eng_bist_valid[1]),
    .bist_write    (eng_bist_write[1]),
    .bist_addr     (eng_bist_addr[1]),
    .bist_data     (eng_bist_data[1]),
    .bist_invert   (eng_bist_invert[1]),
    .bist_clear    (eng_bist_clear[1]),
    .bist_fail     (eng_bist_fail[1])
  );

  dbf_engine u_engine2 (
    .clk           (clk),
    .rst           (engine_rst[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (8'd0),
    .scan_out      (eng_scan_out[2]),
    .pix_valid     (eng_pix_valid[2]),
    .pix_ready     (eng_pix_ready[2]),
    .pix_data      (eng_pix_data[2]),
    .wb_valid      (eng_wb_valid[2]),
    .wb_ready      (eng_wb_ready[2]),
    .wb_data       (eng_wb_data[2]),
    .wb_pos        (eng_wb_pos[2]),
    .ar_wr_valid   (eng_wr_valid[2]),
    .ar_wr_ready   (eng_wr_ready[2]),
    .ar_wr_row     (eng_wr_row[2]),
    .ar_wr_col     (eng_wr_col[2]),
    .ar_wr_block   (eng_wr_block[2]),
    .ar_wr_data    (eng_wr_data[2]),
    .ar_rd_valid   (eng_rd_valid[2]),
    .ar_rd_ready   (eng_rd_ready[2]),
    .ar_rd_row     (eng_rd_row[2]),
    .ar_rd_col     (eng_rd_col[2]),
    .ar_rd_tag     (eng_rd_tag[2]),
    .ar_rsp_valid  (eng_rsp_valid[2]),
    .ar_rsp_ready  (eng_rsp_ready[2]),
    .ar_rsp_tag    (eng_rsp_tag[2]),
    .ar_rsp_block  (eng_rsp_block[2]),
    .ar_rsp_data   (eng_rsp_data[2]),
    .cfg_enable    (cfg_enable[2]),
    .cfg_pic_id    (cfg_pic_id[2]),
    .sts_idle      (eng_sts_idle[2]),
    .sts_mb_done   (eng_sts_mb_done[2]),
    .sts_last_done (eng_sts_last_done[2]),
    .bist_active   (eng_bist_active[2]),
    .bist_valid    (eng_bist_valid[2]),
    .bist_write    (eng_bist_write[2]),
    .bist_addr     (eng_bist_addr[2]),
    .bist_data     (eng_bist_data[2]),
    .bist_invert   (eng_bist_invert[2]),
    .bist_clear    (eng_bist_clear[2]),
    .bist_fail     (eng_bist_fail[2])
  );

  dbf_engine u_engine3 (
    .clk           (clk),
    .rst           (engine_rst[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (8'd0),
    .scan_out      (eng_scan_out[3]),
    .pix_valid     (eng_pix_valid[3]),
    .pix_ready     (eng_pix_ready[3]),
    .pix_data      (eng_pix_data[3]),
    .wb_valid      (eng_wb_valid[3]),
    .wb_ready      (eng_wb_ready[3]),
    .wb_data       (eng_wb_data[3]),
    .wb_pos        (eng_wb_pos[3]),
    .ar_wr_valid   (eng_wr_valid[3]),
    .ar_wr_ready   (eng_wr_ready[3]),
    .ar_wr_row     (eng_wr_row[3]),
    .ar_wr_col     (eng_wr_col[3]),
    .ar_wr_block   (eng_wr_block[3]),
    .ar_wr_data    (eng_wr_data[3]),
    .ar_rd_valid   (eng_rd_valid[3]),
    .ar_rd_ready   (eng_rd_ready[3]),
    .ar_rd_row     (eng_rd_row[3]),
    .ar_rd_col     (eng_rd_col[3]),
    .ar_rd_tag     (eng_rd_tag[3]),
    .ar_rsp_valid  (eng_rsp_valid[3]),
    .ar_rsp_ready  (eng_rsp_ready[3]),
    .ar_rsp_tag    (eng_rsp_tag[3]),
    .ar_rsp_block  (eng_rsp_block[3]),
    .ar_rsp_data   (eng_rsp_data[3]),
    .cfg_enable    (cfg_enable[3]),
    .cfg_pic_id    (cfg_pic_id[3]),
    .sts_idle      (eng_sts_idle[3]),
    .sts_mb_done   (eng_sts_mb_done[3]),
    .sts_last_done (eng_sts_last_done[3]),
    .bist_active   (eng_bist_active[3]),
    .bist_valid    (eng_bist_valid[3]),
    .bist_write    (eng_bist_write[3]),
    .bist_addr     (eng_bist_addr[3]),
    .bist_data     (eng_bist_data[3]),
    .bist_invert   (eng_bist_invert[3]),
    .bist_clear    (eng_bist_clear[3]),
    .bist_fail     (eng_bist_fail[3])
  );

  // ENGINE STATUS AND CONFIGURATION
  // Two stages between each engine and the central logic: one at the
  // engine's south pins and one halfway along the spine, so that the status
  // of engines 0 and 3 crosses about 500 um in two cycles. quiet says that
  // no above-row transfer is waiting at the engine's ports, seen there.
  logic       enable_sync;
  logic [3:0] pic_id;
  logic [3:0] sts_idle;
  logic [3:0] sts_quiet;
  logic [3:0] sts_mb_done;
  logic [3:0] sts_last_done;

  for (genvar e = 0; e < 4; e++) begin : gen_status
    logic       pin_idle;
    logic       pin_quiet;
    logic       pin_mb_done;
    logic       pin_last_done;
    logic       spine_enable;
    logic [3:0] spine_pic_id;
    logic       engine_quiet;

    assign engine_quiet = !eng_wr_valid[e] && !eng_rd_valid[e] && !eng_rsp_valid[e];

    // Reset with its engine, whose reset register is placed alike.
    top_status_stage u_status_stage (
      .clk              (clk),
      .rst              (engine_rst[e]),
      .sts_idle_in      (eng_sts_idle[e]),
      .sts_quiet_in     (engine_quiet),
      .sts_mb_done_in   (eng_sts_mb_done[e]),
      .sts_last_done_in (eng_sts_last_done[e]),
      .sts_idle         (pin_idle),
      .sts_quiet        (pin_quiet),
      .sts_mb_done      (pin_mb_done),
      .sts_last_done    (pin_last_done),
      .cfg_enable_in    (spine_enable),
      .cfg_pic_id_in    (spine_pic_id),
      .cfg_enable       (cfg_enable[e]),
      .cfg_pic_id       (cfg_pic_id[e])
    );

    top_status_stage u_status_spine (
      .clk              (clk),
      .rst              (top_rst[0]),
      .sts_idle_in      (pin_idle),
      .sts_quiet_in     (pin_quiet),
      .sts_mb_done_in   (pin_mb_done),
      .sts_last_done_in (pin_last_done),
      .sts_idle         (sts_idle[e]),
      .sts_quiet        (sts_quiet[e]),
      .sts_mb_done      (sts_mb_done[e]),
      .sts_last_done    (sts_last_done[e]),
      .cfg_enable_in    (enable_sync),
      .cfg_pic_id_in    (pic_id),
      .cfg_enable       (spine_enable),
      .cfg_pic_id       (spine_pic_id)
    );
  end

  // SPINE SLICES
  logic [3:0]        spine_wr_valid;
  logic [3:0]        spine_wr_ready;
  logic [3:0][8:0]   spine_wr_row;
  logic [3:0][8:0]   spine_wr_col;
  logic [3:0][2:0]   spine_wr_block;
  logic [3:0][127:0] spine_wr_data;
  logic [3:0]        spine_rd_valid;
  logic [3:0]        spine_rd_ready;
  logic [3:0][8:0]   spine_rd_row;
  logic [3:0][8:0]   spine_rd_col;
  logic [3:0][3:0]   spine_rd_tag;
  logic [3:0]        spine_rsp_valid;
  logic [3:0]        spine_rsp_ready;
  logic [3:0][3:0]   spine_rsp_tag;
  logic [3:0][2:0]   spine_rsp_block;
  logic [3:0][127:0] spine_rsp_data;

  for (genvar e = 0; e < 4; e++) begin : gen_spine
    top_reg_slice #(
      .WIDTH (149)
    ) u_wr_slice (
      .clk       (clk),
      .rst       (engine_rst[e]),
      .in_valid  (eng_wr_valid[e]),
      .in_ready  (eng_wr_ready[e]),
      .in_data   ({eng_wr_row[e], eng_wr_col[e], eng_wr_block[e], eng_wr_data[e]}),
      .out_valid (spine_wr_valid[e]),
      .out_ready (spine_wr_ready[e]),
      .out_data  ({spine_wr_row[e], spine_wr_col[e], spine_wr_block[e], spine_wr_data[e]})
    );

    top_reg_slice #(
      .WIDTH (22)
    ) u_rd_slice (
      .clk       (clk),
      .rst       (engine_rst[e]),
      .in_valid  (eng_rd_valid[e]),
      .in_ready  (eng_rd_ready[e]),
      .in_data   ({eng_rd_row[e], eng_rd_col[e], eng_rd_tag[e]}),
      .out_valid (spine_rd_valid[e]),
      .out_ready (spine_rd_ready[e]),
      .out_data  ({spine_rd_row[e], spine_rd_col[e], spine_rd_tag[e]})
    );

    // ar_rsp_ready leaves the engine late, so the response stage is a
    // queue whose pop moves a pointer, and whose entries load whenever there
    // is room. Neither handshake then enables any of the 135 data bits.
    top_head_queue #(
      .WIDTH     (135),
      .COPY_BITS (16),
      .LOAD_FREE (1'b1)
    ) u_rsp_slice (
      .clk       (clk),
      .rst       (engine_rst[e]),
      .in_valid  (spine_rsp_valid[e]),
      .in_ready  (spine_rsp_ready[e]),
      .in_data   ({spine_rsp_tag[e], spine_rsp_block[e], spine_rsp_data[e]}),
      .out_valid (eng_rsp_valid[e]),
      .out_ready (eng_rsp_ready[e]),
      .out_data  ({eng_rsp_tag[e], eng_rsp_block[e], eng_rsp_data[e]}),
      .next_keep (),
      .next_pop  ()
    );
  end

  // ABOVE-ROW STORE
  logic        picture_clear;
  logic        store_idle;
  logic        store_bist_active;
  logic        store_bist_valid;
  logic        store_bist_write;
  logic [7:0]  store_bist_addr;
  logic        store_bist_data;
  logic [15:0] store_bist_invert;
  logic        store_bist_clear;
  logic [15:0] store_bist_fail;

  top_above_store u_above_store (
    .clk         (clk),
    .rst         (top_rst[1]),
    .test_mode   (test_mode),
    .clear       (picture_clear),
    .wr_valid    (spine_wr_valid),
    .wr_ready    (spine_wr_ready),
    .wr_row      (spine_wr_row),
    .wr_col      (spine_wr_col),
    .wr_block    (spine_wr_block),
    .wr_data     (spine_wr_data),
    .rd_valid    (spine_rd_valid),
    .rd_ready    (spine_rd_ready),
    .rd_row      (spine_rd_row),
    .rd_col      (spine_rd_col),
    .rd_tag      (spine_rd_tag),
    .rsp_valid   (spine_rsp_valid),
    .rsp_ready   (spine_rsp_ready),
    .rsp_tag     (spine_rsp_tag),
    .rsp_block   (spine_rsp_block),
    .rsp_data    (spine_rsp_data),
    .bist_active (store_bist_active),
    .bist_valid  (store_bist_valid),
    .bist_write  (store_bist_write),
    .bist_addr   (store_bist_addr),
    .bist_data   (store_bist_data),
    .bist_invert (store_bist_invert),
    .bist_clear  (store_bist_clear),
    .bist_fail   (store_bist_fail),
    .idle        (store_idle)
  );

  // PICTURE BARRIER
  // The engines, the store and the response slices are each seen through
  // two registers, all sampled in the same cycle, so the barrier reads one
  // consistent view two cycles old. A write that has left an engine's ports
  // is therefore seen in the spine or the store, and one still at the ports
  // is seen in quiet. A response on its way back is counted by its engine,
  // which is busy until it arrives, and by the response slices, which are
  // seen here as well. The writeback stages hold pairs after their engine is
  // idle, so a picture ends only once they are empty too.
  logic [3:0] rsp_lane_idle;
  logic       rsp_idle;
  logic [3:0] wb_lane_idle;
  logic       wb_idle;
  logic       paths_idle;
  logic       picture_done;

  always_ff @(posedge clk) begin
    if (top_rst[0]) begin
      rsp_lane_idle <= 4'hF;
      rsp_idle <= 1'b1;
      wb_lane_idle <= 4'hF;
      wb_idle <= 1'b1;
    end else begin
      rsp_lane_idle <= ~eng_rsp_valid;
      rsp_idle <= &rsp_lane_idle;
      wb_lane_idle <= ~{wb3_valid, wb2_valid, wb1_valid, wb0_valid};
      wb_idle <= &wb_lane_idle;
    end
  end

  assign paths_idle = store_idle && (&sts_quiet) && rsp_idle && wb_idle;

  top_picture_barrier u_picture_barrier (
    .clk           (clk),
    .rst           (top_rst[0]),
    .sts_idle      (sts_idle),
    .sts_last_done (sts_last_done),
    .store_idle    (paths_idle),
    .pic_id        (pic_id),
    .clear         (picture_clear),
    .picture_done  (picture_done)
  );

  // WRITEBACK STAGES
  // wb<e>_ready arrives late from the pins, so each stage is a two-entry
  // queue whose pop moves a pointer and never enables the 282 data bits.
  // Its entries load whenever there is room, so that the engine's wb_valid
  // enables no data bit either and the entries can be placed near the pins.

  top_head_queue #(
    .WIDTH     (282),
    .COPY_BITS (16),
    .LOAD_FREE (1'b1)
  ) u_wb_skid0 (
    .clk       (clk),
    .rst       (engine_rst[0]),
    .in_valid  (eng_wb_valid[0]),
    .in_ready  (eng_wb_ready[0]),
    .in_data   ({eng_wb_pos[0], eng_wb_data[0]}),
    .out_valid (wb0_valid),
    .out_ready (wb0_ready),
    .out_data  ({wb0_pos, wb0_data}),
    .next_keep (),
    .next_pop  ()
  );

  top_head_queue #(
    .WIDTH     (282),
    .COPY_BITS (16),
    .LOAD_FREE (1'b1)
  ) u_wb_skid1 (
    .clk       (clk),
    .rst       (engine_rst[1]),
    .in_valid  (eng_wb_valid[1]),
    .in_ready  (eng_wb_ready[1]),
    .in_data   ({eng_wb_pos[1], eng_wb_data[1]}),
    .out_valid (wb1_valid),
    .out_ready (wb1_ready),
    .out_data  ({wb1_pos, wb1_data}),
    .next_keep (),
    .next_pop  ()
  );

  top_head_queue #(
    .WIDTH     (282),
    .COPY_BITS (16),
    .LOAD_FREE (1'b1)
  ) u_wb_skid2 (
    .clk       (clk),
    .rst       (engine_rst[2]),
    .in_valid  (eng_wb_valid[2]),
    .in_ready  (eng_wb_ready[2]),
    .in_data   ({eng_wb_pos[2], eng_wb_data[2]}),
    .out_valid (wb2_valid),
    .out_ready (wb2_ready),
    .out_data  ({wb2_pos, wb2_data}),
    .next_keep (),
    .next_pop  ()
  );

  top_head_queue #(
    .WIDTH     (282),
    .COPY_BITS (16),
    .LOAD_FREE (1'b1)
  ) u_wb_skid3 (
    .clk       (clk),
    .rst       (engine_rst[3]),
    .in_valid  (eng_wb_valid[3]),
    .in_ready  (eng_wb_ready[3]),
    .in_data   ({eng_wb_pos[3], eng_wb_data[3]}),
    .out_valid (wb3_valid),
    .out_ready (wb3_ready),
    .out_data  ({wb3_pos, wb3_data}),
    .next_keep (),
    .next_pop  ()
  );

  // REGISTER BLOCK
  logic        ctrl_enable;
  logic        clk_req;
  logic [1:0]  clk_select;
  logic        clk_ack;
  logic        clk_up;
  logic [31:0] clk_rdata;
  logic        bist_running;
  logic        bist_done;
  logic [79:0] bist_fail_flags;

  top_ahb_regs u_ahb_regs (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hburst      (hburst),
    .hprot       (hprot),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .ctrl_enable (ctrl_enable),
    .clk_req     (clk_req),
    .clk_select  (clk_select),
    .clk_ack     (clk_ack),
    .clk_up      (clk_up),
    .clk_rdata   (clk_rdata)
  );

  top_clk_regs u_clk_regs (
    .clk          (clk),
    .rst          (top_rst[2]),
    .clk_req      (clk_req),
    .clk_select   (clk_select),
    .clk_ack      (clk_ack),
    .clk_up       (clk_up),
    .clk_rdata    (clk_rdata),
    .ctrl_enable  (ctrl_enable),
    .enable_sync  (enable_sync),
    .sts_idle     (sts_idle),
    .sts_mb_done  (sts_mb_done),
    .bist_running (bist_running),
    .pic_id       (pic_id),
    .picture_done (picture_done)
  );

  // BIST
  logic       bist_start_req;
  logic       bist_start_ack;
  logic       bist_inject;
  logic [6:0] bist_inject_macro;

  top_bist_ctrl u_bist_ctrl (
    .clk           (clk),
    .rst           (top_rst[3]),
    .start_req     (bist_start_req),
    .start_ack     (bist_start_ack),
    .inject        (bist_inject),
    .inject_macro  (bist_inject_macro),
    .engine_active (eng_bist_active),
    .engine_valid  (eng_bist_valid),
    .engine_write  (eng_bist_write),
    .engine_addr   (eng_bist_addr),
    .engine_data   (eng_bist_data),
    .engine_invert (eng_bist_invert),
    .engine_clear  (eng_bist_clear),
    .engine_fail   (eng_bist_fail),
    .store_active  (store_bist_active),
    .store_valid   (store_bist_valid),
    .store_write   (store_bist_write),
    .store_addr    (store_bist_addr),
    .store_data    (store_bist_data),
    .store_invert  (store_bist_invert),
    .store_clear   (store_bist_clear),
    .store_fail    (store_bist_fail),
    .running       (bist_running),
    .done          (bist_done),
    .fail_flags    (bist_fail_flags)
  );

  // TAP
  top_tap u_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .bist_start_req    (bist_start_req),
    .bist_start_ack    (bist_start_ack),
    .bist_inject       (bist_inject),
    .bist_inject_macro (bist_inject_macro),
    .bist_done         (bist_done),
    .bist_running      (bist_running),
    .bist_fail_flags   (bist_fail_flags)
  );

  // SCAN
  // The chains are stitched after placement, so the RTL ties scan_out low.
  assign scan_out = 8'd0;

endmodule
