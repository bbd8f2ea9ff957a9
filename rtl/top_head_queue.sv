// Two-entry valid/ready queue at full throughput whose pop moves only a pointer.
module top_head_queue #(
  parameter int WIDTH = 32,
  parameter int COPY_BITS = 32,      // output bits per copy of the read pointer
  parameter int NEXT_BITS = 1        // low data bits given ahead for the next cycle
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic [NEXT_BITS-1:0] next_keep,   // next head if out_ready is low, else zero
  output logic [NEXT_BITS-1:0] next_pop     // next head if the head is taken, else zero
);

  // The read pointer is kept in one copy per COPY_BITS output bits, so that
  // the late pop never drives a wide net and the head mux is close to a flop.
  localparam int COPIES = (WIDTH + COPY_BITS - 1) / COPY_BITS;

  logic [1:0][WIDTH-1:0] entry;
  logic                  write_ptr;
  logic [COPIES-1:0]     read_ptr;     // identical copies
  logic [1:0]            count;
  logic                  push;
  logic                  pop;

  assign in_ready = (count != 2'd2) && !rst;
  assign out_valid = count != 2'd0;
  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 1'b0;
      read_ptr <= '0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_ptr <= !write_ptr;
      end
      if (pop) begin
        read_ptr <= ~read_ptr;
      end
      count <= count + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= in_data;
    end
  end

  for (genvar b = 0; b < WIDTH; b++) begin : gen_head
    assign out_data[b] = entry[read_ptr[b / COPY_BITS]][b];
  end

  // NEXT HEAD
  // Both outcomes of the pop are prepared from the count, the second entry
  // and the push, so that a caller can register the next head's low bits
  // with the late pop as a final 2:1 select.
  logic                 next_pointer;
  logic [NEXT_BITS-1:0] head_low;
  logic [NEXT_BITS-1:0] second_low;
  logic [NEXT_BITS-1:0] push_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_pointer <= 1'b0;
    end else if (pop) begin
      next_pointer <= !next_pointer;
    end
  end

  assign head_low = entry[next_pointer][NEXT_BITS-1:0];
  assign second_low = entry[!next_pointer][NEXT_BITS-1:0];
  assign push_low = push ? in_data[NEXT_BITS-1:0] : '0;
  assign next_keep = (count != 2'd0) ? head_low : push_low;
  assign next_pop = (count == 2'd2) ? second_low : push_low;

endmodule
