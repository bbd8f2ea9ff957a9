// Unit testbench of the register slice and the head queue under random valid and ready.
`timescale 1ns/1ps
module tb_top_stages;

  localparam int BEATS = 4000;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [1:0]  in_valid = '0;
  logic [1:0]  in_ready;
  logic [1:0][15:0] in_data = '0;
  logic [1:0]  out_valid;
  logic [1:0]  out_ready = '0;
  logic [1:0][15:0] out_data;
  int          errors = 0;
  int          sent [2];
  int          received [2];
  int          cycles = 0;
  logic [15:0] next_keep;
  logic [15:0] next_pop;
  logic [15:0] next_expected;
  logic        next_checked = 1'b0;
  int          next_checks = 0;

  top_reg_slice #(
    .WIDTH (16)
  ) u_slice (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid[0]),
    .in_ready  (in_ready[0]),
    .in_data   (in_data[0]),
    .out_valid (out_valid[0]),
    .out_ready (out_ready[0]),
    .out_data  (out_data[0])
  );

  top_head_queue #(
    .WIDTH     (16),
    .NEXT_BITS (16)
  ) u_queue (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid[1]),
    .in_ready  (in_ready[1]),
    .in_data   (in_data[1]),
    .out_valid (out_valid[1]),
    .out_ready (out_ready[1]),
    .out_data  (out_data[1]),
    .next_keep (next_keep),
    .next_pop  (next_pop)
  );

  always #0.34 clk = ~clk;

  // NEXT HEAD
  // The value chosen by the pop must be the head of the next cycle, or zero
  // where the queue is then empty.
  always @(posedge clk) begin
    if (rst) begin
      next_checked <= 1'b0;
    end else begin
      if (next_checked) begin
        next_checks++;
        if (next_expected !== (out_valid[1] ? out_data[1] : 16'd0)) begin
          $display("error: queue next head %0d, head %0d valid %0d", next_expected, out_data[1], out_valid[1]);
          errors++;
        end
      end
      next_checked <= 1'b1;
      next_expected <= (out_valid[1] && out_ready[1]) ? next_pop : next_keep;
    end
  end

  // Beats carry their sequence number, so order and loss show at once.
  // The first phase has both sides always willing, to measure throughput.
  always @(posedge clk) begin
    if (!rst) begin
      cycles++;
      for (int i = 0; i < 2; i++) begin
        if (in_valid[i] && in_ready[i]) begin
          sent[i]++;
        end
        if (out_valid[i] && out_ready[i]) begin
          if (out_data[i] !== 16'(received[i])) begin
            $display("error: stage %0d beat %0d carries %0d", i, received[i], out_data[i]);
            errors++;
          end
          received[i]++;
        end
      end
    end
    for (int i = 0; i < 2; i++) begin
      if (!(in_valid[i] && !in_ready[i])) begin
        in_valid[i] <= (sent[i] < BEATS) && (cycles < 1000 || $urandom_range(0, 2) != 0);
        in_data[i] <= 16'(sent[i]);
      end
      out_ready[i] <= cycles < 1000 || $urandom_range(0, 2) != 0;
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    repeat (1000) @(posedge clk);
    for (int i = 0; i < 2; i++) begin
      if (received[i] < 990) begin
        $display("error: stage %0d passed %0d beats in 1000 cycles with both sides willing", i, received[i]);
        errors++;
      end
    end
    while (received[0] < BEATS || received[1] < BEATS) begin
      @(posedge clk);
      if (cycles > 40 * BEATS) begin
        $display("error: beats lost, received %0d and %0d", received[0], received[1]);
        errors++;
        break;
      end
    end
    if (next_checks < 1000) begin
      $display("error: only %0d next-head checks", next_checks);
      errors++;
    end
    $display("tb_top_stages errors %0d", errors);
    if (errors != 0) begin
      $error("tb_top_stages FAILED");
    end else begin
      $display("tb_top_stages PASSED");
    end
    $finish;
  end

endmodule
