// Eight-bank block store of the engine, each bank two 64x64 register-file macros side by side.
module eng_block_store (
  input  logic           clk,
  input  logic           rst,
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic [7:0]     rd_en,
  input  logic [8*6-1:0] rd_addr,    // bank b at [6b+5:6b]
  output logic [8*128-1:0] rd_data,  // bank b at [128b+127:128b]
  input  logic [7:0]     wr_en,
  input  logic [8*6-1:0] wr_addr,
  input  logic [8*128-1:0] wr_data,
  input  logic           bist_active,
  input  logic           bist_valid,
  input  logic           bist_write,
  input  logic [5:0]     bist_addr,
  input  logic           bist_data,
  input  logic [15:0]    bist_invert,  // macro 2b+h
  input  logic           bist_clear,
  output logic [15:0]    bist_fail
);

  // The macros are instantiated one by one, so that the floorplan finds
  // bank b, half h (0 for bits 63:0) as u_bank<b>_<h>/u_macro.

  // BANK 0
  sram_1r1w_64x64 u_bank0_0 (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .ren         (rd_en[0]),
    .raddr       (rd_addr[5:0]),
    .rdata       (rd_data[63:0]),
    .wen         (wr_en[0]),
    .waddr       (wr_addr[5:0]),
    .wdata       (wr_data[63:0]),
    .bist_active (bist_active),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_invert (bist_invert[0]),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0])
  );

  sram_1r1w_64x64 u_bank0_1 (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .ren         (rd_en[0]),
    .raddr       (rd_addr[5:0]),
    .rdata       (rd_data[127:64]),
    .wen         (wr_en[0]),
    .waddr       (wr_addr[5:0]),
    .wdata       (wr_data[127:64]),
    .bist_active (bist_active),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_invert (bist_invert[1]),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1])
  );

  // BANK 1
  sram_1r1w_64x64 u_bank1_0 (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .ren         (rd_en[1]),
    .raddr       (rd_addr[11:6]),
    .rdata       (rd_data[191:128]),
    .wen         (wr_en[1]),
    .waddr       (wr_addr[11:6]),
    .wdata       (wr_data[191:128]),
    .bist_active (bist_active),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_invert (bist_invert[2]),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[2])
  );

  sram_1r1w_64x64 u_bank1_1 (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .ren         (rd_en[1]),
    .raddr       (rd_addr[11:6]),
    .rdata       (rd_data[255:192]),
    .wen         (wr_en[1]),
    .waddr       (wr_addr[11:6]),
    .wdata       (wr_data[255:192]),
    .bist_active (bist_active),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_invert (bist_invert[3]),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[3])
  );

  // BANK 2
  sram_1r1w_64x64 u_bank2_0 (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .ren         (rd_en[2]),
    .raddr       (rd_addr[17:12]),
    .rdata       (rd_data[319:256]),
    .wen         (wr_en[2]),
    .waddr       (wr_addr[17:12]),
    .wdata       (wr_data[319:256]),
    .bist_active (bist_active),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_invert (bist_invert[4]),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[4])
  );

  sram_1r1w_64x64 u_bank2_1 (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .ren         (rd_en[2]),
    .raddr       (rd_addr[17:12]),
    .rdata       (rd_data[383:320]),
    .wen         (wr_en[2]),
    .waddr       (wr_addr[17:12]),
    .wdata       (wr_data[383:320]),
    .bist_active (bist_active),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_invert (bist_invert[5]),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[5])
  );

  // BANK 3
  sram_1r1w_64x64 u_bank3_0 (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .ren         (rd_en[3]),
    .raddr       (rd_addr[23:18]),
    .rdata       (rd_data[447:384]),
    .wen         (wr_en[3]),
    .waddr       (wr_addr[23:18]),
    .wdata       (wr_data[447:384]),
    .bist_active (bist_active),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_invert (bist_invert[6]),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[6])
  );

  sram_1r1w_64x64 u_bank3_1 (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .ren         (rd_en[3]),
    .raddr       (rd_addr[23:18]),
    .rdata       (rd_data[511:448]),
    .wen         (wr_en[3]),
    .waddr       (wr_addr[23:18]),
    .wdata       (wr_data[511:448]),
    .bist_active (bist_active),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_invert (bist_invert[7]),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[7])
  );

  // BANK 4
  sram_1r1w_64x64 u_bank4_0 (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .ren         (rd_en[4]),
    .raddr       (rd_addr[29:24]),
    .rdata       (rd_data[575:512]),
    .wen         (wr_en[4]),
    .waddr       (wr_addr[29:24]),
    .wdata       (wr_data[575:512]),
    .bist_active (bist_active),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_invert (bist_invert[8]),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[8])
  );

  sram_1r1w_64x64 u_bank4_1 (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .ren         (rd_en[4]),
    .raddr       (rd_addr[29:24]),
    .rdata       (rd_data[639:576]),
    .wen         (wr_en[4]),
    .waddr       (wr_addr[29:24]),
    .wdata       (wr_data[639:576]),
    .bist_active (bist_active),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_invert (bist_invert[9]),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[9])
  );

  // BANK 5
  sram_1r1w_64x64 u_bank5_0 (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .ren         (rd_en[5]),
    .raddr       (rd_addr[35:30]),
    .rdata       (rd_data[703:640]),
    .wen         (wr_en[5]),
    .waddr       (wr_addr[35:30]),
    .wdata       (wr_data[703:640]),
    .bist_active (bist_active),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_invert (bist_invert[10]),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[10])
  );

  sram_1r1w_64x64 u_bank5_1 (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .ren         (rd_en[5]),
    .raddr       (rd_addr[35:30]),
    .rdata       (rd_data[767:704]),
    .wen         (wr_en[5]),
    .waddr       (wr_addr[35:30]),
    .wdata       (wr_data[767:704]),
    .bist_active (bist_active),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_invert (bist_invert[11]),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[11])
  );

  // BANK 6
  sram_1r1w_64x64 u_bank6_0 (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .ren         (rd_en[6]),
    .raddr       (rd_addr[41:36]),
    .rdata       (rd_data[831:768]),
    .wen         (wr_en[6]),
    .waddr       (wr_addr[41:36]),
    .wdata       (wr_data[831:768]),
    .bist_active (bist_active),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_invert (bist_invert[12]),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[12])
  );

  sram_1r1w_64x64 u_bank6_1 (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .ren         (rd_en[6]),
    .raddr       (rd_addr[41:36]),
    .rdata       (rd_data[895:832]),
    .wen         (wr_en[6]),
    .waddr       (wr_addr[41:36]),
    .wdata       (wr_data[895:832]),
    .bist_active (bist_active),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_invert (bist_invert[13]),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[13])
  );

  // BANK 7
  sram_1r1w_64x64 u_bank7_0 (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .ren         (rd_en[7]),
    .raddr       (rd_addr[47:42]),
    .rdata       (rd_data[959:896]),
    .wen         (wr_en[7]),
    .waddr       (wr_addr[47:42]),
    .wdata       (wr_data[959:896]),
    .bist_active (bist_active),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_invert (bist_invert[14]),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[14])
  );

  sram_1r1w_64x64 u_bank7_1 (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .ren         (rd_en[7]),
    .raddr       (rd_addr[47:42]),
    .rdata       (rd_data[1023:960]),
    .wen         (wr_en[7]),
    .waddr       (wr_addr[47:42]),
    .wdata       (wr_data[1023:960]),
    .bist_active (bist_active),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_invert (bist_invert[15]),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[15])
  );

endmodule
