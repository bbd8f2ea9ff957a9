// FIFO with a head register, so that a port can be driven straight from a flop.
module eng_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  // DEPTH-1 entries stand behind the head in a circular store. The head
  // loads from the store, or from the input when the store is empty, and only
  // its load enable depends on pop, so a ready port drives little logic.
  localparam int STORE = (DEPTH > 1) ? DEPTH - 1 : 1;
  localparam int POINTER = (STORE > 1) ? $clog2(STORE) : 1;

  logic [STORE-1:0][WIDTH-1:0] store;
  logic [POINTER-1:0]          read_pointer;
  logic [POINTER-1:0]          write_pointer;
  logic [$clog2(STORE+1)-1:0]  stored;
  logic                        head_load;
  logic                        from_store;
  logic                        to_store;

  assign head_load = !head_valid || pop;
  assign from_store = head_load && stored != '0;
  assign to_store = push && (DEPTH > 1) && !(head_load && stored == '0);
  assign count = stored + head_valid;

  function automatic logic [POINTER-1:0] advance(input logic [POINTER-1:0] pointer);
    advance = (32'(pointer) == STORE - 1) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
      stored <= '0;
    end else begin
      if (head_load) begin
        head_valid <= (stored != '0) || push;
      end
      if (from_store) begin
        read_pointer <= advance(read_pointer);
      end
      if (to_store) begin
        write_pointer <= advance(write_pointer);
      end
      stored <= stored + to_store - from_store;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= (stored != '0) ? store[read_pointer] : push_data;
    end
    if (to_store) begin
      store[write_pointer] <= push_data;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      no_overflow: assert (!(push && !head_load && 32'(stored) == DEPTH - 1) || DEPTH == 1);
      no_overflow_single: assert (!(push && !head_load && DEPTH == 1));
      no_underflow: assert (!(pop && !head_valid));
    end
  end

endmodule
