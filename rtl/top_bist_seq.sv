// March C- sequencer that drives one operation per cycle on a BIST command bus.
module top_bist_seq #(
  parameter int ADDR_BITS = 6,
  parameter int DRAIN_CYCLES = 1,    // idle cycles after the last read, set by the caller
  parameter int CLEAR_CYCLES = 1     // collar clear, held for the caller's read-to-flag delay
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 start,
  output logic                 bist_active,
  output logic                 bist_valid,
  output logic                 bist_write,
  output logic [ADDR_BITS-1:0] bist_addr,
  output logic                 bist_data,
  output logic                 bist_clear,
  output logic                 done
);

  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_CLEAR,
    SEQ_MARCH,
    SEQ_DRAIN
  } seq_state_t;

  seq_state_t           state;
  logic [2:0]           element;     // 0 up w0, 1 up r0w1, 2 up r1w0, 3 down r0w1, 4 down r1w0, 5 up r0
  logic                 phase;       // read then write in elements 1 to 4
  logic [ADDR_BITS-1:0] count;       // operations of the element, always counting up
  logic [3:0]           drain_count;
  logic                 two_ops;
  logic                 descending;
  logic                 element_end;
  logic                 address_step;

  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign address_step = !two_ops || phase;
  assign element_end = address_step && (&count);

  // OPERATION DECODE
  assign bist_active = state != SEQ_IDLE;
  assign bist_clear = state == SEQ_CLEAR;
  assign bist_valid = state == SEQ_MARCH;
  assign bist_write = (element == 3'd0) || (two_ops && phase);
  assign bist_data = bist_write ? element[0] : !element[0];
  assign bist_addr = count ^ {ADDR_BITS{descending}};

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SEQ_IDLE;
      element <= 3'd0;
      phase <= 1'b0;
      count <= '0;
      drain_count <= 4'd0;
      done <= 1'b0;
    end else if (start) begin
      state <= SEQ_CLEAR;
      count <= '0;
      done <= 1'b0;
    end else begin
      case (state)
        SEQ_IDLE: ;
        SEQ_CLEAR: begin
          count <= count + 1'b1;
          if (32'(count) == CLEAR_CYCLES - 1) begin
            state <= SEQ_MARCH;
            element <= 3'd0;
            phase <= 1'b0;
            count <= '0;
          end
        end
        SEQ_MARCH: begin
          if (two_ops) begin
            phase <= !phase;
          end
          if (address_step) begin
            count <= count + 1'b1;
          end
          if (element_end) begin
            element <= element + 3'd1;
            if (element == 3'd5) begin
              state <= SEQ_DRAIN;
              drain_count <= 4'(DRAIN_CYCLES - 1);
            end
          end
        end
        default: begin
          drain_count <= drain_count - 4'd1;
          if (drain_count == 4'd0) begin
            state <= SEQ_IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
