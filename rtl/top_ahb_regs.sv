// AHB-Lite register slave on hclk with the request side of the clk register crossing.
module top_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [7:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        ctrl_enable,
  output logic        clk_req,
  output logic [1:0]  clk_select,       // 0 STATUS, 1 PICTURES, 2 MBS
  input  logic        clk_ack,          // clk domain
  input  logic        clk_up,           // clk domain
  input  logic [31:0] clk_rdata         // clk domain, stable while clk_ack
);

  localparam logic [31:0] ID_VALUE = {16'h1DBF, 8'h01, 4'h0, 4'(dbf_pkg::FILTER_UNITS)};

  // RESET SAMPLING
  // The slave is in reset while both samples and the input itself are 0.
  // Assertion then reaches every flop in the same cycle, and release takes
  // effect at the first edge that samples hresetn high, which is the edge
  // that takes the address phase of a transfer in the first cycle after
  // release.
  logic hresetn_q1;
  logic hresetn_q2;
  logic hrst;

  always_ff @(posedge hclk) begin
    hresetn_q1 <= hresetn;
    hresetn_q2 <= hresetn_q1;
  end

  assign hrst = !hresetn && !hresetn_q1 && !hresetn_q2;

  // CLK DOMAIN HANDSHAKE INPUTS
  // These synchronizers are never reset, so that a clk register access in the
  // first cycle after hresetn release sees the true state of the clk side.
  logic ack_sync;
  logic up_sync;

  dbf_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (clk_ack),
    .q   (ack_sync)
  );

  dbf_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_up_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (clk_up),
    .q   (up_sync)
  );

  // ADDRESS DECODE
  logic access;
  logic size_error;
  logic hit_id;
  logic hit_ctrl;
  logic hit_scratch;
  logic hit_clk;
  logic reject;

  assign access = hsel && htrans[1] && hready;
  assign size_error = hsize != 3'b010;
  assign hit_id = haddr[7:2] == 6'h00;
  assign hit_ctrl = haddr[7:2] == 6'h01;
  assign hit_scratch = haddr[7:2] == 6'h05;
  assign hit_clk = (haddr[7:2] == 6'h02) || (haddr[7:2] == 6'h03) || (haddr[7:2] == 6'h04);
  assign reject = size_error || (hit_clk && !up_sync);

  // DATA PHASE STATE
  typedef enum logic [2:0] {
    AHB_IDLE,
    AHB_ERROR1,
    AHB_ERROR2,
    AHB_WAIT_LOW,
    AHB_WAIT_ACK
  } ahb_state_t;

  ahb_state_t state;
  logic       accept_ready;
  logic       start_clk_read;

  assign accept_ready = (state == AHB_IDLE) || (state == AHB_ERROR2);
  assign start_clk_read = access && !reject && hit_clk && !hwrite;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      state <= AHB_IDLE;
    end else begin
      case (state)
        AHB_IDLE, AHB_ERROR2: begin
          if (access && reject) begin
            state <= AHB_ERROR1;
          end else if (start_clk_read) begin
            state <= AHB_WAIT_LOW;
          end else begin
            state <= AHB_IDLE;
          end
        end
        AHB_ERROR1: begin
          state <= AHB_ERROR2;
        end
        AHB_WAIT_LOW: begin
          if (!up_sync) begin
            state <= AHB_ERROR1;
          end else if (!ack_sync) begin
            state <= AHB_WAIT_ACK;
          end
        end
        default: begin
          if (!up_sync) begin
            state <= AHB_ERROR1;
          end else if (ack_sync) begin
            state <= AHB_IDLE;
          end
        end
      endcase
    end
  end

  assign hreadyout = accept_ready;
  assign hresp = (state == AHB_ERROR1) || (state == AHB_ERROR2);

  // CLK REGISTER REQUEST
  // clk_select changes only while clk_req is low and is held until the
  // acknowledge has been seen.
  logic [31:0] clk_rdata_q;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      clk_req <= 1'b0;
      clk_select <= 2'd0;
    end else begin
      if (accept_ready && start_clk_read) begin
        clk_select <= 2'(haddr[7:2] - 6'h02);
      end
      if ((state == AHB_WAIT_LOW) && up_sync && !ack_sync) begin
        clk_req <= 1'b1;
      end else if ((state == AHB_WAIT_ACK) && (ack_sync || !up_sync)) begin
        clk_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if ((state == AHB_WAIT_ACK) && ack_sync) begin
      clk_rdata_q <= clk_rdata;
    end
  end

  // HCLK REGISTERS
  logic        write_ctrl;
  logic        write_scratch;
  logic [31:0] scratch;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      write_ctrl <= 1'b0;
      write_scratch <= 1'b0;
      ctrl_enable <= 1'b0;
      scratch <= 32'd0;
    end else if (hready) begin
      if (write_ctrl) begin
        ctrl_enable <= hwdata[0];
      end
      if (write_scratch) begin
        scratch <= hwdata;
      end
      write_ctrl <= access && !reject && hwrite && hit_ctrl;
      write_scratch <= access && !reject && hwrite && hit_scratch;
    end
  end

  // READ DATA
  logic read_id;
  logic read_ctrl;
  logic read_scratch;
  logic read_clk;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      read_id <= 1'b0;
      read_ctrl <= 1'b0;
      read_scratch <= 1'b0;
      read_clk <= 1'b0;
    end else if (hready) begin
      read_id <= access && !reject && !hwrite && hit_id;
      read_ctrl <= access && !reject && !hwrite && hit_ctrl;
      read_scratch <= access && !reject && !hwrite && hit_scratch;
      read_clk <= start_clk_read;
    end
  end

  always_comb begin
    if (read_id) begin
      hrdata = ID_VALUE;
    end else if (read_ctrl) begin
      hrdata = {31'd0, ctrl_enable};
    end else if (read_scratch) begin
      hrdata = scratch;
    end else if (read_clk && (state == AHB_IDLE)) begin
      hrdata = clk_rdata_q;
    end else begin
      hrdata = 32'd0;
    end
  end

endmodule
