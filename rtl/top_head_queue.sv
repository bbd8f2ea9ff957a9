// Two-entry valid/ready queue at full throughput whose pop moves only a pointer.
module top_head_queue #(
  parameter int WIDTH = 32,
  parameter int COPY_BITS = 32       // output bits per copy of the read pointer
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

endmodule
