// CLOCKS AND RESETS
logic clk;
logic rst_n;
logic hclk;
logic hresetn;
logic tck;
logic trst_n;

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

// Quiet inputs: no traffic, writeback always ready, AHB-Lite idle.
task automatic quiet_inputs();
  pix_valid = 4'b0;
  for (int e = 0; e < 4; e++) pix_data[e] = '0;
  wb_ready = 4'hF;
  hsel = 1'b0;
  haddr = 8'h0;
  htrans = 2'b00;
  hwrite = 1'b0;
  hsize = 3'b010;
  hburst = 3'b000;
  hprot = 4'b0011;
  hwdata = 32'h0;
  tms = 1'b1;
  tdi = 1'b0;
  test_mode = 1'b0;
  scan_en = 1'b0;
  scan_in = 8'h0;
endtask
