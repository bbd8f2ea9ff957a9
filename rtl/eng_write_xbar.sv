// Write crossbar from the filter unit results back to the banks, undoing the transpose of horizontal edges.
module eng_write_xbar #(
  parameter int FILTER_UNITS = 4
) (
  input  logic [FILTER_UNITS-1:0]     valid,
  input  logic [FILTER_UNITS*3-1:0]   p_bank,
  input  logic [FILTER_UNITS*3-1:0]   q_bank,
  input  logic [FILTER_UNITS*6-1:0]   p_addr,
  input  logic [FILTER_UNITS*6-1:0]   q_addr,
  input  logic [FILTER_UNITS-1:0]     horizontal,
  input  logic [FILTER_UNITS*128-1:0] unit_p,
  input  logic [FILTER_UNITS*128-1:0] unit_q,
  output logic [7:0]                  bank_wen,
  output logic [8*6-1:0]              bank_waddr,   // bank b at [6b+5:6b]
  output logic [8*128-1:0]            bank_wdata    // bank b at [128b+127:128b]
);

  // BLOCK ORDER
  logic [127:0] p_block [FILTER_UNITS];
  logic [127:0] q_block [FILTER_UNITS];

  for (genvar u = 0; u < FILTER_UNITS; u++) begin : g_unit
    for (genvar j = 0; j < 4; j++) begin : g_row
      for (genvar i = 0; i < 4; i++) begin : g_column
        assign p_block[u][8*(4*j+i) +: 8] = horizontal[u] ? unit_p[128*u + 8*(4*i+3-j) +: 8] : unit_p[128*u + 8*(4*j+3-i) +: 8];
        assign q_block[u][8*(4*j+i) +: 8] = horizontal[u] ? unit_q[128*u + 8*(4*i+j) +: 8] : unit_q[128*u + 8*(4*j+i) +: 8];
      end
    end
  end

  // BANK SELECT
  // The issue logic gives every valid unit's blocks banks of their own, so
  // each bank takes the OR of its one-hot selected sources.
  logic [7:0] p_hit [FILTER_UNITS];
  logic [7:0] q_hit [FILTER_UNITS];

  for (genvar u = 0; u < FILTER_UNITS; u++) begin : g_hit
    for (genvar b = 0; b < 8; b++) begin : g_bank
      assign p_hit[u][b] = valid[u] && (p_bank[3*u +: 3] == 3'(b));
      assign q_hit[u][b] = valid[u] && (q_bank[3*u +: 3] == 3'(b));
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    always_comb begin
      bank_wen[b] = 1'b0;
      bank_waddr[6*b +: 6] = '0;
      bank_wdata[128*b +: 128] = '0;
      for (int u = 0; u < FILTER_UNITS; u++) begin
        bank_wen[b] = bank_wen[b] | p_hit[u][b] | q_hit[u][b];
        bank_waddr[6*b +: 6] = bank_waddr[6*b +: 6] | ({6{p_hit[u][b]}} & p_addr[6*u +: 6]) | ({6{q_hit[u][b]}} & q_addr[6*u +: 6]);
        bank_wdata[128*b +: 128] = bank_wdata[128*b +: 128] | ({128{p_hit[u][b]}} & p_block[u]) | ({128{q_hit[u][b]}} & q_block[u]);
      end
    end
  end

  // BANK CONFLICT CHECK
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      int writers;
      writers = 0;
      for (int u = 0; u < FILTER_UNITS; u++) begin
        writers = writers + int'(p_hit[u][b]) + int'(q_hit[u][b]);
      end
      assert final (writers <= 1)
        else $error("bank %0d written by %0d filter results in one cycle", b, writers);
    end
  end

endmodule
