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
    .WIDTH (16)
  ) u_queue (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid[1]),
    .in_ready  (in_ready[1]),
    .in_data   (in_data[1]),
    .out_valid (out_valid[1]),
    .out_ready (out_ready[1]),
    .out_data  (out_data[1])
  );

  always #0.34 clk = ~clk;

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
    $display("tb_top_stages errors %0d", errors);
    if (errors != 0) begin
      $error("tb_top_stages FAILED");
    end else begin
      $display("tb_top_stages PASSED");
    end
    $finish;
  end

endmodule
