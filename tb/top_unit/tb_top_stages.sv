// Unit testbench of the register slice and the head queues under random valid and ready.
`timescale 1ns/1ps
module tb_top_stages;

  localparam int BEATS = 4000;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [4:0]  in_valid = '0;
  logic [4:0]  in_ready;
  logic [4:0][15:0] in_data = '0;
  logic [4:0]  out_valid;
  logic [4:0]  out_ready = '0;
  logic [4:0][15:0] out_data;
  int          errors = 0;
  bit          break_expected = $test$plusargs("break_expected");  // negative run
  int          sent [5];
  int          received [5];
  int          cycles = 0;
  logic [1:0][15:0] next_keep;
  logic [1:0][15:0] next_pop;
  logic [1:0][15:0] next_expected;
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
    .next_keep (next_keep[0]),
    .next_pop  (next_pop[0])
  );

  // The free entry of this queue loads in every cycle with room, and
  // in_data is random while in_valid is low, so a load that overwrote a
  // held beat would show as a wrong sequence number.
  top_head_queue #(
    .WIDTH     (16),
    .COPY_BITS (4),
    .LOAD_FREE (1'b1)
  ) u_free_queue (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid[2]),
    .in_ready  (in_ready[2]),
    .in_data   (in_data[2]),
    .out_valid (out_valid[2]),
    .out_ready (out_ready[2]),
    .out_data  (out_data[2]),
    .next_keep (),
    .next_pop  ()
  );

  // This queue applies its pop a cycle late, behind the same ports.
  top_head_queue #(
    .WIDTH     (16),
    .COPY_BITS (4),
    .NEXT_BITS (16),
    .LOAD_FREE (1'b1),
    .LATE_POP  (1'b1)
  ) u_late_queue (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid[3]),
    .in_ready  (in_ready[3]),
    .in_data   (in_data[3]),
    .out_valid (out_valid[3]),
    .out_ready (out_ready[3]),
    .out_data  (out_data[3]),
    .next_keep (next_keep[1]),
    .next_pop  (next_pop[1])
  );

  // This one is given the registered pop in place of out_ready, as the
  // arbiter gives its write queues.
  logic taken = 1'b0;

  always @(posedge clk) begin
    taken <= !rst && out_valid[4] && out_ready[4];
  end

  top_head_queue #(
    .WIDTH            (16),
    .COPY_BITS        (4),
    .LATE_POP         (1'b1),
    .READY_REGISTERED (1'b1)
  ) u_taken_queue (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid[4]),
    .in_ready  (in_ready[4]),
    .in_data   (in_data[4]),
    .out_valid (out_valid[4]),
    .out_ready (taken),
    .out_data  (out_data[4]),
    .next_keep (),
    .next_pop  ()
  );

  always #0.34 clk = ~clk;

  // NEXT HEAD
  // The value chosen by the pop must be the head of the next cycle, or zero
  // where the queue is then empty.
  always @(posedge clk) begin
    if (rst) begin
      next_checked <= 1'b0;
    end else begin
      for (int q = 0; q < 2; q++) begin
        int i;
        i = 2 * q + 1;
        if (next_checked) begin
          next_checks++;
          if (next_expected[q] !== (out_valid[i] ? out_data[i] : 16'd0)) begin
            $display("error: stage %0d next head %0d, head %0d valid %0d", i, next_expected[q], out_data[i],
                     out_valid[i]);
            errors++;
          end
        end
        next_expected[q] <= (out_valid[i] && out_ready[i]) ? next_pop[q] : next_keep[q];
      end
      next_checked <= 1'b1;
    end
  end

  // Beats carry their sequence number, so order and loss show at once.
  // The first phase has both sides always willing, to measure throughput.
  always @(posedge clk) begin
    if (!rst) begin
      cycles++;
      for (int i = 0; i < 5; i++) begin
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
    for (int i = 0; i < 5; i++) begin
      if (!(in_valid[i] && !in_ready[i])) begin
        logic next_valid;
        next_valid = (sent[i] < BEATS) && (cycles < 1000 || $urandom_range(0, 2) != 0);
        in_valid[i] <= next_valid;
        in_data[i] <= next_valid ? 16'(sent[i]) : 16'($urandom);
      end
      out_ready[i] <= cycles < 1000 || $urandom_range(0, 2) != 0;
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    repeat (1000) @(posedge clk);
    for (int i = 0; i < 5; i++) begin
      if (received[i] < 990) begin
        $display("error: stage %0d passed %0d beats in 1000 cycles with both sides willing", i, received[i]);
        errors++;
      end
    end
    while (received[0] < BEATS || received[1] < BEATS || received[2] < BEATS || received[3] < BEATS
           || received[4] < BEATS) begin
      @(posedge clk);
      if (cycles > 40 * BEATS) begin
        $display("error: beats lost, received %0d, %0d, %0d, %0d and %0d", received[0], received[1],
                 received[2], received[3], received[4]);
        errors++;
        break;
      end
    end
    if (next_checks < 2000 + 100000 * int'(break_expected)) begin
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
