// Unit testbench of the March C- sequencer on one above-row SRAM wrapper, with a planted failure.
`timescale 1ns/1ps
module tb_top_bist;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         start = 1'b0;
  logic         bist_active;
  logic         bist_valid;
  logic         bist_write;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic         bist_clear;
  logic         done;
  logic         invert = 1'b0;
  logic         bist_fail;
  logic [127:0] rdata;
  int           errors = 0;
  bit           break_expected = $test$plusargs("break_expected");  // negative run

  // One stage, the macro read and the two compare steps follow the last read.
  top_bist_seq #(
    .ADDR_BITS    (8),
    .DRAIN_CYCLES (3)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .start       (start),
    .bist_active (bist_active),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .done        (done)
  );

  // The sequencer drives the wrapper through one register stage here.
  logic       stage_active;
  logic       stage_valid;
  logic       stage_write;
  logic [7:0] stage_addr;
  logic       stage_data;
  logic       stage_clear;

  always_ff @(posedge clk) begin
    stage_active <= bist_active;
    stage_valid <= bist_valid;
    stage_write <= bist_write;
    stage_addr <= bist_addr;
    stage_data <= bist_data;
    stage_clear <= bist_clear;
  end

  sram_1rw_256x128 u_sram (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (1'b0),
    .en          (1'b0),
    .we          (1'b0),
    .addr        (8'd0),
    .wdata       (128'd0),
    .rdata       (rdata),
    .bist_active (stage_active),
    .bist_valid  (stage_valid),
    .bist_write  (stage_write),
    .bist_addr   (stage_addr),
    .bist_data   (stage_data),
    .bist_invert (invert),
    .bist_clear  (stage_clear),
    .bist_fail   (bist_fail)
  );

  always #0.34 clk = ~clk;

  // MARCH REFERENCE
  // Every read must expect the value last written to its address, and the
  // operations must follow March C- in element order.
  logic expected_cell [256];
  int   operations;
  int   reads;
  int   writes;
  int   run_cycles;
  int   prev_addr;
  int   element_index;
  int   element_ops;
  string element_names [6] = '{"up w0", "up r0 w1", "up r1 w0", "down r0 w1", "down r1 w0", "up r0"};

  always @(posedge clk) begin
    if (bist_active) begin
      run_cycles++;
    end
    if (bist_valid) begin
      operations++;
      if (bist_write) begin
        writes++;
        expected_cell[bist_addr] = bist_data;
      end else begin
        reads++;
        if (expected_cell[bist_addr] !== bist_data) begin
          $display("error: read of %0d expects %b, last written %b", bist_addr, bist_data, expected_cell[bist_addr]);
          errors++;
        end
      end
    end
  end

  task automatic run(input logic inject, output int cycles);
    @(posedge clk);
    invert <= inject;
    operations = 0;
    reads = 0;
    writes = 0;
    run_cycles = 0;
    for (int a = 0; a < 256; a++) expected_cell[a] = 1'bx;
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    @(posedge clk);
    while (!done) @(posedge clk);
    cycles = run_cycles;
  endtask

  // A clean run in which one cell is forced once the given element begins,
  // so the macro must report a fail.
  task automatic run_with_fault(input logic [2:0] element, input int address, input int bit_index,
                                input logic value, input string message);
    int fault_cycles;
    fork
      run(1'b0, fault_cycles);
      begin
        wait (dut.element == element);
        @(negedge clk);
        u_sram.u_macro.memory[address][bit_index] = value;
      end
    join
    if (bist_fail !== 1'b1) begin
      $display("error: %s", message);
      errors++;
    end
  endtask

  // TESTS
  int cycles;

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    // A clean run passes
    run(1'b0, cycles);
    $display("run: %0d operations (%0d reads, %0d writes), bist_active for %0d cycles", operations, reads, writes, cycles);
    if (operations != 2560 + int'(break_expected) || reads != 1280 || writes != 1280) begin
      $display("error: March C- on 256 words must be 2560 operations, 1280 reads and 1280 writes");
      errors++;
    end
    if (bist_fail !== 1'b0) begin
      $display("error: clean run reports a fail");
      errors++;
    end

    // Inject inverts the expected data, so the macro must fail
    run(1'b1, cycles);
    if (bist_fail !== 1'b1) begin
      $display("error: injected run reports no fail");
      errors++;
    end

    // The next clean run clears the flag
    run(1'b0, cycles);
    if (bist_fail !== 1'b0) begin
      $display("error: fail flag not cleared by the next run");
      errors++;
    end

    // A cell that loses its 1 after element 1 is found by the r1 of element 2
    run_with_fault(3'd2, 77, 5, 1'b0, "corrupted cell not found");

    // A cell lost in the last element fails only the last read, so the flag
    // must already be set when done is seen
    run_with_fault(3'd5, 255, 120, 1'b1, "cell lost in the last element not found by done");

    $display("tb_top_bist errors %0d", errors);
    if (errors != 0) begin
      $error("tb_top_bist FAILED");
    end else begin
      $display("tb_top_bist PASSED");
    end
    $finish;
  end

  initial begin
    #40000;
    $error("tb_top_bist timed out");
    $finish;
  end

endmodule
