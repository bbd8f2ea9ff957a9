// Core reset synchronizer with registered resets per engine, per pixel slice and per region of the top logic.
module top_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic [3:0] top_rst,        // one copy per central region
  output logic [3:0] engine_rst,
  output logic [3:0] pixel_rst       // one copy per pixel slice, in the north band
);

  logic       rst_n_sync;
  logic [3:0] top_rst_n;
  logic [3:0] engine_rst_n;
  logic [3:0] pixel_rst_n;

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

  // The pixel slices sit across the engines from the engines' reset copies,
  // and pix<e>_ready is taken from their reset, so they get copies of their
  // own with the same timing.
  always_ff @(posedge clk) begin
    pixel_rst_n <= {4{rst_n_sync}};
  end

  assign top_rst = ~top_rst_n;
  assign engine_rst = ~engine_rst_n;
  assign pixel_rst = ~pixel_rst_n;

endmodule
