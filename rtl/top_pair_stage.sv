// Register stage beside one above-row SRAM pair for its macro inputs, BIST commands, read data and fail flags.
module top_pair_stage (
  input  logic              clk,
  input  logic              rst,
  output logic              macro_rst,         // registered copy for the pair's wrappers
  input  logic [1:0][3:0]   write_select,      // engine whose write each macro takes
  input  logic [1:0][3:0]   read_select,
  input  logic [3:0][127:0] issue_wdata,
  input  logic [3:0][7:0]   issue_waddr,
  input  logic [3:0][7:0]   issue_raddr,
  output logic [1:0][127:0] read_data,
  output logic [1:0]        macro_en,
  output logic [1:0]        macro_we,
  output logic [1:0][7:0]   macro_addr,
  output logic [1:0][127:0] macro_wdata,
  input  logic [1:0][127:0] macro_rdata,
  input  logic              bist_active,
  input  logic              bist_valid,
  input  logic              bist_write,
  input  logic [7:0]        bist_addr,
  input  logic              bist_data,
  input  logic [1:0]        bist_invert,
  input  logic              bist_clear,
  output logic [1:0]        bist_fail,
  output logic              macro_bist_active,
  output logic              macro_bist_valid,
  output logic              macro_bist_write,
  output logic [7:0]        macro_bist_addr,
  output logic              macro_bist_data,
  output logic [1:0]        macro_bist_invert,
  output logic              macro_bist_clear,
  input  logic [1:0]        macro_bist_fail
);

  // RESET
  // The store's reset is registered again here, so that it crosses the spine
  // in a cycle of its own. No grant can reach this stage in the first cycle
  // after the store leaves reset, so the extra cycle is never seen.
  logic stage_rst;

  always_ff @(posedge clk) begin
    stage_rst <= rst;
  end

  assign macro_rst = stage_rst;

  // MACRO INPUTS
  logic [1:0] read_pending;

  for (genvar k = 0; k < 2; k++) begin : gen_macro
    logic [127:0] wdata;
    logic [7:0]   addr;
    logic         write;
    logic         access;

    assign write = |write_select[k];
    assign access = (|write_select[k]) || (|read_select[k]);

    always_comb begin
      wdata = 128'd0;
      addr = 8'd0;
      for (int e = 0; e < 4; e++) begin
        wdata = wdata | ({128{write_select[k][e]}} & issue_wdata[e]);
        addr = addr | ({8{write_select[k][e]}} & issue_waddr[e])
                    | ({8{read_select[k][e]}} & issue_raddr[e]);
      end
    end

    always_ff @(posedge clk) begin
      if (stage_rst) begin
        macro_en[k] <= 1'b0;
        macro_we[k] <= 1'b0;
      end else begin
        macro_en[k] <= access;
        macro_we[k] <= write;
      end
    end

    always_ff @(posedge clk) begin
      if (access) begin
        macro_addr[k] <= addr;
      end
    end

    always_ff @(posedge clk) begin
      if (write) begin
        macro_wdata[k] <= wdata;
      end
    end

    // READ DATA
    always_ff @(posedge clk) begin
      if (stage_rst) begin
        read_pending[k] <= 1'b0;
      end else begin
        read_pending[k] <= macro_en[k] && !macro_we[k];
      end
    end

    always_ff @(posedge clk) begin
      if (read_pending[k]) begin
        read_data[k] <= macro_rdata[k];
      end
    end
  end

  // BIST COMMANDS
  always_ff @(posedge clk) begin
    if (stage_rst) begin
      macro_bist_active <= 1'b0;
      macro_bist_valid <= 1'b0;
      macro_bist_clear <= 1'b0;
    end else begin
      macro_bist_active <= bist_active;
      macro_bist_valid <= bist_valid;
      macro_bist_clear <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    macro_bist_write <= bist_write;
    macro_bist_addr <= bist_addr;
    macro_bist_data <= bist_data;
    macro_bist_invert <= bist_invert;
  end

  // FAIL FLAGS
  always_ff @(posedge clk) begin
    if (stage_rst) begin
      bist_fail <= 2'd0;
    end else begin
      bist_fail <= macro_bist_fail;
    end
  end

endmodule
