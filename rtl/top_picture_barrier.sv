// Picture barrier that advances the current picture once every engine has drained.
module top_picture_barrier (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] sts_idle,
  input  logic [3:0] sts_last_done,
  input  logic       store_idle,
  output logic [3:0] pic_id,
  output logic       clear,
  output logic       picture_done
);

  logic last_seen;
  logic drained;

  assign drained = last_seen && (&sts_idle) && store_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_seen <= 1'b0;
    end else if (|sts_last_done) begin
      last_seen <= 1'b1;
    end else if (drained) begin
      last_seen <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pic_id <= 4'd0;
      clear <= 1'b0;
      picture_done <= 1'b0;
    end else begin
      pic_id <= pic_id + {3'd0, drained};
      clear <= drained;
      picture_done <= drained;
    end
  end

endmodule
