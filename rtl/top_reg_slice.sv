// Two-entry valid/ready register slice at full throughput, with registered outputs and ready.
module top_reg_slice #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             out_free;

  assign out_free = !out_valid || out_ready;
  assign in_ready = !skid_valid && !rst;

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid || in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid && !skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // DATA
  // The data registers load whether or not in_valid is set, because valid
  // comes late from the far end and the control bits alone say what is held.
  always_ff @(posedge clk) begin
    if (out_free && skid_valid) begin
      out_data <= skid_data;
    end else if (out_free) begin
      out_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_free && !skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
