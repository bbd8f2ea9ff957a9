// clk side of the register block: STATUS, PICTURES and MBS, and the acknowledge side of the crossing.
module top_clk_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        clk_req,          // hclk domain
  input  logic [1:0]  clk_select,       // hclk domain, stable while clk_req
  output logic        clk_ack,
  output logic        clk_up,
  output logic [31:0] clk_rdata,
  input  logic        ctrl_enable,      // hclk domain
  output logic        enable_sync,
  input  logic [3:0]  sts_idle,
  input  logic [3:0]  sts_mb_done,
  input  logic        bist_running,
  input  logic [3:0]  pic_id,
  input  logic        picture_done
);

  // CROSSINGS
  // The request synchronizer is never reset, so that after a clk reset it
  // shows a request still high on the hclk side rather than a false low.
  logic req_sync;

  dbf_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (clk_req),
    .q   (req_sync)
  );

  dbf_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_enable_sync (
    .clk (clk),
    .rst (rst),
    .d   (ctrl_enable),
    .q   (enable_sync)
  );

  // COUNTERS
  logic [15:0] pictures;
  logic [31:0] mbs;
  logic [2:0]  mb_count;

  // The sum of the four pulses is registered before the 32-bit add, so that
  // MBS counts one cycle late.
  always_ff @(posedge clk) begin
    if (rst) begin
      mb_count <= 3'd0;
    end else begin
      mb_count <= 3'(sts_mb_done[0]) + 3'(sts_mb_done[1]) + 3'(sts_mb_done[2]) + 3'(sts_mb_done[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pictures <= 16'd0;
      mbs <= 32'd0;
    end else begin
      pictures <= pictures + {15'd0, picture_done};
      mbs <= mbs + {29'd0, mb_count};
    end
  end

  // ACKNOWLEDGE
  // clk_up falls in reset and rises again only once the request is low, so
  // that a request caught by a clk reset, however short, is seen to fail on
  // the hclk side and is never acknowledged.
  logic [31:0] status;

  assign status = {20'd0, pic_id, 3'd0, bist_running, sts_idle};

  always_ff @(posedge clk) begin
    if (rst) begin
      clk_up <= 1'b0;
      clk_ack <= 1'b0;
    end else begin
      if (!req_sync) begin
        clk_up <= 1'b1;
      end
      clk_ack <= req_sync && clk_up;
    end
  end

  always_ff @(posedge clk) begin
    if (req_sync && clk_up && !clk_ack) begin
      case (clk_select)
        2'd0:    clk_rdata <= status;
        2'd1:    clk_rdata <= {16'd0, pictures};
        default: clk_rdata <= mbs;
      endcase
    end
  end

endmodule
