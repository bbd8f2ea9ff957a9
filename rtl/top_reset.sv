// Core reset synchronizer with one registered reset per engine and one for the top logic.
module top_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic       top_rst,
  output logic [3:0] engine_rst
);

  logic rst_n_sync;

  // No ASAP7 scan flop has an asynchronous reset, so rst_n is sampled like
  // data and every clk flop is reset synchronously.
  dbf_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_rst_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  always_ff @(posedge clk) begin
    top_rst <= !rst_n_sync;
  end

  always_ff @(posedge clk) begin
    engine_rst <= {4{!rst_n_sync}};
  end

endmodule
