// Core reset synchronizer with one registered reset per engine and one per region of the top logic.
module top_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic [3:0] top_rst,        // one copy per central region
  output logic [3:0] engine_rst
);

  logic       rst_n_sync;
  logic [3:0] top_rst_n;
  logic [3:0] engine_rst_n;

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

  // The reset registers hold the active-low level, so that a simulation
  // whose flops start at 0 begins in reset.
  always_ff @(posedge clk) begin
    top_rst_n <= {4{rst_n_sync}};
  end

  always_ff @(posedge clk) begin
    engine_rst_n <= {4{rst_n_sync}};
  end

  assign top_rst = ~top_rst_n;
  assign engine_rst = ~engine_rst_n;

endmodule
