// Read crossbar from the bank outputs to the filter unit operands, with the transpose of horizontal edges.
module eng_read_xbar #(
  parameter int FILTER_UNITS = 4
) (
  input  logic                        clk,
  input  logic [8*128-1:0]            bank_data,   // bank b at [128b+127:128b]
  input  logic [FILTER_UNITS*3-1:0]   p_bank,
  input  logic [FILTER_UNITS*3-1:0]   q_bank,
  input  logic [FILTER_UNITS-1:0]     horizontal,
  output logic [FILTER_UNITS*128-1:0] unit_p,
  output logic [FILTER_UNITS*128-1:0] unit_q
);

  logic [127:0] bank_block [8];

  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign bank_block[b] = bank_data[128*b +: 128];
  end

  for (genvar u = 0; u < FILTER_UNITS; u++) begin : g_unit
    // Bank select
    logic [127:0] p_block;
    logic [127:0] q_block;

    assign p_block = bank_block[p_bank[3*u +: 3]];
    assign q_block = bank_block[q_bank[3*u +: 3]];

    // Line order
    // Sample (i, j) of a block sits at byte 4j+i. A vertical edge takes
    // line l from row l, a horizontal edge from column l, and p counts
    // away from the edge.
    logic [127:0] p_lines;
    logic [127:0] q_lines;

    for (genvar l = 0; l < 4; l++) begin : g_line
      for (genvar i = 0; i < 4; i++) begin : g_sample
        assign p_lines[8*(4*l+i) +: 8] = horizontal[u] ? p_block[8*(4*(3-i)+l) +: 8] : p_block[8*(4*l+3-i) +: 8];
        assign q_lines[8*(4*l+i) +: 8] = horizontal[u] ? q_block[8*(4*i+l) +: 8] : q_block[8*(4*l+i) +: 8];
      end
    end

    // RD stage register
    always_ff @(posedge clk) begin
      unit_p[128*u +: 128] <= p_lines;
      unit_q[128*u +: 128] <= q_lines;
    end
  end

endmodule
