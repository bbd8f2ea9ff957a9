// FIFO with a head register, so that a port can be driven straight from a flop.
module eng_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter int PUSHES = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             port_rst,
  input  logic [PUSHES-1:0]            push,
  input  logic [PUSHES-1:0][WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  // DEPTH-1 entries stand behind the head in a circular store. A push always
  // writes the store entry at the write pointer, and pop only moves the
  // pointers and loads the head, so a ready port drives the head's load
  // enable and a few control flops and never the store's enables.
  localparam int STORE = (DEPTH > 1) ? DEPTH - 1 : 1;
  localparam int POINTER = (STORE > 1) ? $clog2(STORE) : 1;

  logic [STORE-1:0][WIDTH-1:0] store;
  logic [POINTER-1:0]          read_pointer;
  logic [POINTER-1:0]          write_pointer;
  logic [$clog2(STORE+1)-1:0]  stored;
  logic                        head_load;
  logic                        stored_any;

  assign stored_any = stored != '0;
  assign head_load = !head_valid || pop;
  assign count = stored + head_valid;

  function automatic logic [POINTER-1:0] advance(input logic [POINTER-1:0] pointer);
    advance = (32'(pointer) == STORE - 1) ? '0 : pointer + 1'b1;
  endfunction

  // NEXT STATE
  // Both outcomes of pop are formed from flops and pop picks one at the
  // end, which keeps the ready port's path to a single multiplexer.
  typedef struct packed {
    logic                       head_valid;
    logic [POINTER-1:0]         read_pointer;
    logic [POINTER-1:0]         write_pointer;
    logic [$clog2(STORE+1)-1:0] stored;
  } state_t;

  function automatic state_t next_state(input logic load, input state_t now, input logic any, input logic push_now);
    logic from_store;
    logic to_store;
    from_store = load && any;
    to_store = push_now && (DEPTH > 1) && !(load && !any);
    next_state.head_valid = load ? (any || push_now) : now.head_valid;
    next_state.read_pointer = from_store ? advance(now.read_pointer) : now.read_pointer;
    next_state.write_pointer = to_store ? advance(now.write_pointer) : now.write_pointer;
    next_state.stored = now.stored + to_store - from_store;
  endfunction

  // Two pushes in one cycle both write the store, where the second follows
  // the first. A first push that goes straight to an empty head is stepped
  // over by the read pointer, so that pop stays out of the store's enables.
  function automatic state_t next_state_two(input logic load, input state_t now, input logic any, input logic [1:0] push_now);
    logic from_store;
    logic to_head;
    from_store = load && any;
    to_head = load && !any && push_now[0];
    next_state_two.head_valid = load ? (any || push_now[0]) : now.head_valid;
    next_state_two.read_pointer = (from_store || to_head) ? advance(now.read_pointer) : now.read_pointer;
    next_state_two.write_pointer = push_now[1] ? advance(advance(now.write_pointer))
                                 : push_now[0] ? advance(now.write_pointer) : now.write_pointer;
    next_state_two.stored = now.stored + push_now[0] + push_now[1] - from_store - to_head;
  endfunction

  state_t state_now;
  state_t state_pop;
  state_t state_hold;
  state_t state_next;

  assign state_now = '{head_valid: head_valid, read_pointer: read_pointer, write_pointer: write_pointer, stored: stored};

  if (PUSHES == 1) begin : g_one_push
    assign state_pop = next_state(1'b1, state_now, stored_any, push);
    assign state_hold = next_state(!head_valid, state_now, stored_any, push);
  end else begin : g_two_pushes
    assign state_pop = next_state_two(1'b1, state_now, stored_any, push);
    assign state_hold = next_state_two(!head_valid, state_now, stored_any, push);
  end

  assign state_next = pop ? state_pop : state_hold;

  // HEAD VALID
  // The head valid is the port's handshake flop and takes the port reset.
  always_ff @(posedge clk) begin
    if (port_rst) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= !rst && state_next.head_valid;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      stored <= '0;
    end else begin
      read_pointer <= state_next.read_pointer;
      write_pointer <= state_next.write_pointer;
      stored <= state_next.stored;
    end
  end

  // DATA
  // A store of other than 2^n entries is read by a compare per entry, so
  // that no read passes its end and the netlist matches the RTL everywhere.
  logic [WIDTH-1:0] store_head;

  always_comb begin
    store_head = store[0];
    for (int i = 1; i < STORE; i++) begin
      if (32'(read_pointer) == i) begin
        store_head = store[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= stored_any ? store_head : push_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (push[0] && DEPTH > 1) begin
      store[write_pointer] <= push_data[0];
    end
    if (PUSHES > 1 && push[PUSHES-1]) begin
      store[advance(write_pointer)] <= push_data[PUSHES-1];
    end
  end

  // CHECKS
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      no_overflow: assert (!(push[0] && !head_load && 32'(stored) == DEPTH - 1) || DEPTH == 1);
      no_overflow_single: assert (!(push[0] && !head_load && DEPTH == 1));
      no_underflow: assert (!(pop && !head_valid));
      second_after_first: assert (PUSHES == 1 || push[0] || !push[PUSHES-1]);
      no_overflow_two: assert (PUSHES == 1 || 32'(stored) + 32'(push[0]) + 32'(push[PUSHES-1])
                               <= STORE + 32'(head_load && (stored_any || push[0])));
    end
  end

endmodule
