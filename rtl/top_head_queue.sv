// Two-entry valid/ready queue at full throughput whose pop moves only a pointer.
module top_head_queue #(
  parameter int WIDTH = 32,
  parameter int COPY_BITS = 32,         // output bits per copy of the read pointer
  parameter int NEXT_BITS = 1,          // low data bits given ahead for the next cycle
  parameter bit LOAD_FREE = 1'b0,       // load the free entry in every cycle, whatever in_valid
  parameter bit LATE_POP = 1'b0,        // register the pop and apply it a cycle later
  parameter bit READY_REGISTERED = 1'b0 // with LATE_POP, out_ready is the pop of the last edge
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
  logic                  pending;      // pop taken at the last edge and not yet in read_ptr and count
  logic [COPIES-1:0]     head_ptr;
  logic [1:0]            held;
  logic                  push;
  logic                  pop;

  // LATE POP
  // With LATE_POP the pop is only registered, and read_ptr and count take it
  // one cycle later. Until then head_ptr and held correct them, so out_ready
  // drives a single flop and the pointer copies are loaded from flops alone.
  // With READY_REGISTERED that flop is the caller's: out_ready then says
  // that the head shown in the last cycle was taken at the last edge, and
  // the caller keeps its own late loop away from the queue.
  if (LATE_POP && READY_REGISTERED) begin : gen_caller_pop
    assign pending = out_ready;
  end else if (LATE_POP) begin : gen_late_pop
    always_ff @(posedge clk) begin
      if (rst) begin
        pending <= 1'b0;
      end else begin
        pending <= pop;
      end
    end
  end else begin : gen_pop
    assign pending = 1'b0;
  end

  assign head_ptr = read_ptr ^ {COPIES{pending}};
  assign held = count - 2'(pending);

  assign in_ready = (held != 2'd2) && !rst;
  assign out_valid = (held != 2'd0) && !rst;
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
      if (LATE_POP) begin
        read_ptr <= head_ptr;
        count <= held + 2'(push);
      end else begin
        if (pop) begin
          read_ptr <= ~read_ptr;
        end
        count <= count + 2'(push) - 2'(pop);
      end
    end
  end

  // With LOAD_FREE the entry under write_ptr takes in_data whenever the
  // queue has room, and in_valid only moves the pointer. An in_valid that
  // comes from far away then enables no data bit, so the entries can sit
  // at the output end. The entry under write_ptr holds nothing while there
  // is room, so loading it is harmless.
  logic load;

  assign load = LOAD_FREE ? in_ready : push;

  always_ff @(posedge clk) begin
    if (load) begin
      entry[write_ptr] <= in_data;
    end
  end

  for (genvar b = 0; b < WIDTH; b++) begin : gen_head
    assign out_data[b] = entry[head_ptr[b / COPY_BITS]][b];
  end

  // NEXT HEAD
  // Both outcomes of the pop are prepared from the count, the second entry
  // and the push, so that a caller can register the next head's low bits
  // with the late pop as a final 2:1 select.
  logic                 next_pointer;
  logic                 next_head;
  logic [NEXT_BITS-1:0] head_low;
  logic [NEXT_BITS-1:0] second_low;
  logic [NEXT_BITS-1:0] push_low;

  assign next_head = next_pointer ^ pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_pointer <= 1'b0;
    end else if (LATE_POP) begin
      next_pointer <= next_head;
    end else if (pop) begin
      next_pointer <= !next_pointer;
    end
  end

  assign head_low = entry[next_head][NEXT_BITS-1:0];
  assign second_low = entry[!next_head][NEXT_BITS-1:0];
  assign push_low = push ? in_data[NEXT_BITS-1:0] : '0;
  assign next_keep = (held != 2'd0) ? head_low : push_low;
  assign next_pop = (held == 2'd2) ? second_low : push_low;

endmodule
