// One register stage on an engine's status outputs and configuration inputs.
module top_status_stage (
  input  logic       clk,
  input  logic       rst,
  input  logic       sts_idle_in,
  input  logic       sts_quiet_in,       // no above-row transfer at the engine's ports
  input  logic       sts_mb_done_in,
  input  logic       sts_last_done_in,
  output logic       sts_idle,
  output logic       sts_quiet,
  output logic       sts_mb_done,
  output logic       sts_last_done,
  input  logic       cfg_enable_in,
  input  logic [3:0] cfg_pic_id_in,
  output logic       cfg_enable,
  output logic [3:0] cfg_pic_id
);

  // STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      sts_idle <= 1'b1;
      sts_quiet <= 1'b1;
      sts_mb_done <= 1'b0;
      sts_last_done <= 1'b0;
    end else begin
      sts_idle <= sts_idle_in;
      sts_quiet <= sts_quiet_in;
      sts_mb_done <= sts_mb_done_in;
      sts_last_done <= sts_last_done_in;
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable <= 1'b0;
      cfg_pic_id <= 4'd0;
    end else begin
      cfg_enable <= cfg_enable_in;
      cfg_pic_id <= cfg_pic_id_in;
    end
  end

endmodule
