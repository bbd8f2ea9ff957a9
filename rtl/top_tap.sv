// IEEE 1149.1 TAP with IDCODE, BYPASS and the BIST control and status registers.
module top_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_start_req,
  input  logic        bist_start_ack,     // clk domain
  output logic        bist_inject,
  output logic [6:0]  bist_inject_macro,
  input  logic        bist_done,          // clk domain
  input  logic        bist_running,       // clk domain
  input  logic [79:0] bist_fail_flags     // clk domain, stable while done
);

  localparam logic [3:0]  IR_IDCODE = 4'h1;
  localparam logic [3:0]  IR_BIST_CTRL = 4'h8;
  localparam logic [3:0]  IR_BIST_STATUS = 4'h9;
  localparam logic [31:0] IDCODE_VALUE = 32'h1DBF0001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t next_state;

  // CONTROLLER
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // INSTRUCTION REGISTER
  // The instruction and the BIST control fields are updated on the falling
  // edge of tck in Update-IR and Update-DR, as the standard has it.
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'd0;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  logic select_idcode;
  logic select_ctrl;
  logic select_status;
  logic select_bypass;

  assign select_idcode = ir == IR_IDCODE;
  assign select_ctrl = ir == IR_BIST_CTRL;
  assign select_status = ir == IR_BIST_STATUS;
  assign select_bypass = !select_idcode && !select_ctrl && !select_status;

  // CLK DOMAIN STATUS
  // The TAP synchronizers have no reset because trst_n is asynchronous. They
  // settle within two tck cycles and are read only at Capture-DR, by the
  // fail flag hold and by the start handshake.
  logic done_sync;
  logic running_sync;
  logic start_ack_sync;

  dbf_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_done_sync (
    .clk (tck),
    .rst (1'b0),
    .d   (bist_done),
    .q   (done_sync)
  );

  dbf_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_running_sync (
    .clk (tck),
    .rst (1'b0),
    .d   (bist_running),
    .q   (running_sync)
  );

  dbf_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk (tck),
    .rst (1'b0),
    .d   (bist_start_ack),
    .q   (start_ack_sync)
  );

  // BIST CONTROL AND START
  // A start raises a request that stays high until the clk side acknowledges
  // it. The clk side clears done a cycle before it raises the acknowledge, so
  // once the acknowledge is seen here done_sync belongs to the new run, and
  // until then the old done and flags are not reported.
  logic [8:0]  ctrl_shift;
  logic        start_pending;
  logic        start_update;
  logic        start_accept;
  logic        report_done;
  logic        flags_held;
  logic [79:0] held_flags;

  assign start_update = (state == UPDATE_DR) && select_ctrl && ctrl_shift[0];
  assign start_accept = start_update && !bist_start_req && !start_ack_sync;
  assign report_done = done_sync && !start_pending;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_inject <= 1'b0;
      bist_inject_macro <= 7'd0;
    end else if ((state == UPDATE_DR) && select_ctrl) begin
      bist_inject <= ctrl_shift[8];
      bist_inject_macro <= ctrl_shift[7:1];
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start_req <= 1'b0;
    end else if (start_accept) begin
      bist_start_req <= 1'b1;
    end else if (start_ack_sync) begin
      bist_start_req <= 1'b0;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_pending <= 1'b0;
    end else if (start_accept) begin
      start_pending <= 1'b1;
    end else if (start_ack_sync) begin
      start_pending <= 1'b0;
    end
  end

  // FAIL FLAGS
  // The flags are sampled once, at the first falling edge that sees done,
  // and are reported only once done has stayed set for two more falling
  // edges. A clk reset clears done and the flags at the same clk edge; if it
  // came before the sample, done_sync has fallen by then (two tck flops), so
  // cleared flags, or flags sampled while they change, are never reported
  // with done. Capture-DR reads the flags only together with flags_held,
  // and reads running until then, so that a finished run is never read as
  // neither running nor done.
  logic [1:0] confirm_count;
  logic       report_running;

  assign report_running = running_sync || (report_done && !flags_held);

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      confirm_count <= 2'd0;
      flags_held <= 1'b0;
      held_flags <= 80'd0;
    end else if (start_accept || !report_done) begin
      confirm_count <= 2'd0;
      flags_held <= 1'b0;
      held_flags <= 80'd0;
    end else if (confirm_count == 2'd0) begin
      confirm_count <= 2'd1;
      held_flags <= bist_fail_flags;
    end else if (confirm_count == 2'd1) begin
      confirm_count <= 2'd2;
    end else begin
      flags_held <= 1'b1;
    end
  end

  // DATA REGISTERS
  logic [31:0] idcode_shift;
  logic        bypass_shift;
  logic [81:0] status_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      idcode_shift <= 32'd0;
      bypass_shift <= 1'b0;
      ctrl_shift <= 9'd0;
      status_shift <= 82'd0;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        idcode_shift <= IDCODE_VALUE;
      end
      if (select_bypass) begin
        bypass_shift <= 1'b0;
      end
      if (select_ctrl) begin
        ctrl_shift <= {bist_inject, bist_inject_macro, 1'b0};
      end
      if (select_status) begin
        status_shift <= {held_flags & {80{flags_held}}, report_running, flags_held};
      end
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        idcode_shift <= {tdi, idcode_shift[31:1]};
      end
      if (select_bypass) begin
        bypass_shift <= tdi;
      end
      if (select_ctrl) begin
        ctrl_shift <= {tdi, ctrl_shift[8:1]};
      end
      if (select_status) begin
        status_shift <= {tdi, status_shift[81:1]};
      end
    end
  end

  // TDO
  logic dr_out;

  always_comb begin
    if (select_idcode) begin
      dr_out = idcode_shift[0];
    end else if (select_ctrl) begin
      dr_out = ctrl_shift[0];
    end else if (select_status) begin
      dr_out = status_shift[0];
    end else begin
      dr_out = bypass_shift;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_out;
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
