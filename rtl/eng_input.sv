// Pixel port of the engine: header check, context allocation and block writes.
module eng_input
  import dbf_pkg::*;
#(
  parameter int FILTER_UNITS = dbf_pkg::FILTER_UNITS,
  parameter int ENTRIES = 3) (
  input  logic                clk,
  input  logic                rst,
  input  logic                port_rst,

  input  logic                pix_valid,
  input  logic [255:0]        pix_data,
  output logic                pix_ready,

  input  logic                cfg_enable,
  input  logic [3:0]          cfg_pic_id,
  input  logic                bist_active,

  input  logic                free_valid,
  input  logic [3:0]          free_context,

  output logic                alloc_valid,
  output logic [3:0]          alloc_context,
  output logic                alloc_first_row,
  output logic                alloc_first_col,
  output logic                alloc_last_row,
  output logic                alloc_last_col,
  output logic [8:0]          alloc_row,
  output logic [8:0]          alloc_col,
  output logic [15:0]         context_valid,
  output logic [3:0][1:0]     alloc_pointer,

  output logic [15:0][5:0]    context_qp,
  output logic [15:0][5:0]    context_qp_left,
  output logic [15:0][5:0]    context_qp_above,
  output logic [15:0][4:0]    context_cb_offset,
  output logic [15:0][4:0]    context_cr_offset,
  output logic [15:0][4:0]    context_offset_a,
  output logic [15:0][4:0]    context_offset_b,
  output logic [15:0][95:0]   context_bs,
  output logic [15:0][8:0]    context_row,
  output logic [15:0][8:0]    context_col,
  output logic [15:0]         context_last_row,
  output logic [15:0]         context_last_col,
  output logic [15:0][3:0]    context_pic_id,

  output logic [ENTRIES-1:0]        write_low_valid,
  output logic [ENTRIES-1:0][2:0]   write_low_bank,
  output logic [ENTRIES-1:0]        write_high_valid,
  output logic [ENTRIES-1:0][2:0]   write_high_bank,
  output logic [ENTRIES-1:0][5:0]   write_address,
  output logic [ENTRIES-1:0][255:0] write_data,
  input  logic [ENTRIES-1:0]        write_low_grant,
  input  logic [ENTRIES-1:0]        write_high_grant,

  output logic [ENTRIES-1:0]        pair_valid,
  output logic [ENTRIES-1:0][3:0]   pair_context,
  output logic [ENTRIES-1:0][3:0]   pair_index,

  output logic                idle
);

  // PORT REGISTERS
  // The port is sampled every cycle without an enable. A beat was taken when
  // it was valid at an edge where pix_ready was high, which port_ready_seen
  // remembers.
  logic         port_valid;
  logic [255:0] port_data;
  logic         port_ready_seen;
  logic         ready_offered;

  always_ff @(posedge clk) begin
    port_data <= pix_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_ready_seen <= 1'b0;
    end else begin
      port_valid <= pix_valid;
      port_ready_seen <= ready_offered;
    end
  end

  logic accepted;
  assign accepted = port_valid && port_ready_seen;

  // HEADER FIELDS
  logic [5:0] header_qp;
  logic [5:0] header_qp_above;
  logic [8:0] header_col;
  logic [8:0] header_row;
  logic       header_last_row;
  logic       header_last_col;
  logic [3:0] header_pic_id;
  logic [1:0] header_slot;

  assign header_qp = port_data[5:0];
  assign header_qp_above = port_data[11:6];
  assign header_col = port_data[40:32];
  assign header_row = port_data[49:41];
  assign header_last_row = port_data[50];
  assign header_last_col = port_data[51];
  assign header_pic_id = port_data[55:52];
  assign header_slot = header_row[3:2];

  // CONTEXT ALLOCATION
  // Each row slot takes its four contexts in ring order. The header is
  // checked while pix_ready is still low and only then let through, so a
  // held header never enters the engine.
  logic       in_body;
  logic [3:0] beat_count;
  logic       header_pending;                 // next accepted beat is the header
  logic       last_pending;                   // next accepted beat is pixel beat 12
  logic [3:0] pair_count;
  logic [3:0] body_context;
  logic [1:0] next_k;
  logic [3:0] next_context;
  logic       header_ok;
  logic [3:0][5:0] slot_last_qp;

  assign next_k = alloc_pointer[header_slot] + 2'd1;
  assign next_context = {header_slot, next_k};

  // Whether the next context of each slot is free, registered. It can only
  // be stale in the cycle after an allocation, when in_body blocks the check.
  logic [3:0] slot_free;

  always_ff @(posedge clk) begin
    for (int s = 0; s < ROW_SLOTS; s++) begin
      slot_free[s] <= !rst && !context_valid[{2'(s), alloc_pointer[s] + 2'd1}];
    end
  end

  assign header_ok = !in_body && port_valid && !accepted && cfg_enable && !bist_active
                     && (header_pic_id == cfg_pic_id) && slot_free[header_slot];

  // The allocation takes effect one cycle after the check, while the header
  // is still in the port register, to keep the check out of the enables of
  // the context table.
  logic       alloc_pending;
  logic [3:0] alloc_target;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_pending <= 1'b0;
    end else begin
      alloc_pending <= header_ok;
    end
  end

  always_ff @(posedge clk) begin
    alloc_target <= next_context;
  end

  assign alloc_valid = alloc_pending;
  assign alloc_context = alloc_target;
  assign alloc_first_row = (header_row == 9'd0);
  assign alloc_first_col = (header_col == 9'd0);
  assign alloc_last_row = header_last_row;
  assign alloc_last_col = header_last_col;
  assign alloc_row = header_row;
  assign alloc_col = header_col;

  always_ff @(posedge clk) begin
    if (rst) begin
      context_valid <= '0;
      alloc_pointer <= {4{2'd3}};
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (alloc_pending && alloc_target == c) begin
          context_valid[c] <= 1'b1;
        end else if (free_valid && free_context == c) begin
          context_valid[c] <= 1'b0;
        end
      end
      if (alloc_pending) begin
        alloc_pointer[header_slot] <= alloc_target[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_pending) begin
      slot_last_qp[header_slot] <= header_qp;
    end
  end

  // CONTEXT TABLE
  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (alloc_pending && alloc_target == c) begin
        context_qp[c] <= header_qp;
        context_qp_left[c] <= slot_last_qp[header_slot];
        context_qp_above[c] <= header_qp_above;
        context_cb_offset[c] <= port_data[16:12];
        context_cr_offset[c] <= port_data[21:17];
        context_offset_a[c] <= port_data[26:22];
        context_offset_b[c] <= port_data[31:27];
        context_bs[c] <= port_data[159:64];
        context_row[c] <= header_row;
        context_col[c] <= header_col;
        context_last_row[c] <= header_last_row;
        context_last_col[c] <= header_last_col;
        context_pic_id[c] <= header_pic_id;
      end
    end
  end

  // BEAT COUNTING AND READY
  // pix_ready is raised for the header once it has passed the check, then
  // for pixel beats while the buffer has room for every beat that may still
  // arrive.
  logic       buffer_push;
  logic [ENTRIES-1:0] entry_release;
  logic [2:0] buffer_count;
  logic [2:0] buffer_count_next;
  logic [3:0] beats_seen;
  logic       ready_next;

  assign beats_seen = beat_count + {3'd0, accepted};
  assign buffer_push = in_body && accepted && !header_pending;

  // Up to two filter units, releases of this cycle are counted a cycle
  // later, to keep the write grants out of the pix_ready path. Beyond two
  // units the pixel port binds the rate, so entries that release in this
  // cycle count as free. Their release flags come from flops, so the write
  // grants stay out of the path there too.
  if (FILTER_UNITS > 2) begin : g_early_release
    logic [2:0] release_count;

    always_comb begin
      release_count = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        release_count = release_count + 3'(entry_release[i]);
      end
    end

    assign buffer_count_next = buffer_count - release_count + {2'd0, buffer_push};
  end else begin : g_late_release
    assign buffer_count_next = buffer_count + {2'd0, buffer_push};
  end

  always_comb begin
    if (!in_body) begin
      ready_next = header_ok;
    end else if (accepted && last_pending) begin
      ready_next = 1'b0;
    end else begin
      ready_next = !bist_active && (5'(beats_seen) + {4'd0, ready_offered} < 5'd13)
                   && (buffer_count_next + {2'd0, ready_offered} < 3'(ENTRIES));
    end
  end

  // pix_ready takes the port reset, so that no beat is taken at an edge
  // where the logic behind it is reset. The rest of the engine is reset
  // from a registered copy of rst, one cycle later, and pix_ready stays low
  // until that copy has fallen.
  // ready_offered is a copy of pix_ready for the logic inside, so that the
  // port flop drives the port alone.
  always_ff @(posedge clk) begin
    if (port_rst) begin
      pix_ready <= 1'b0;
      ready_offered <= 1'b0;
    end else begin
      pix_ready <= !rst && ready_next;
      ready_offered <= !rst && ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_body <= 1'b0;
      beat_count <= 4'd0;
      header_pending <= 1'b0;
      last_pending <= 1'b0;
      pair_count <= 4'd0;
      body_context <= 4'd0;
    end else begin
      if (header_ok) begin
        in_body <= 1'b1;
        beat_count <= 4'd0;
        header_pending <= 1'b1;
        last_pending <= 1'b0;
        pair_count <= 4'd0;
        body_context <= next_context;
      end else if (in_body && accepted) begin
        if (last_pending) begin
          in_body <= 1'b0;
        end
        beat_count <= beat_count + 4'd1;
        header_pending <= 1'b0;
        last_pending <= (beat_count == 4'd11);
        if (!header_pending) begin
          pair_count <= pair_count + 4'd1;
        end
      end
    end
  end

  // PIXEL BUFFER
  // Every buffered beat may write either block as soon as its bank is free,
  // since the filter leaves few cycles in which one given pair of banks is
  // free. An entry is released when both of its blocks are written, in any
  // order, and a new beat takes the lowest free entry.
  logic [ENTRIES-1:0]        entry_valid;
  logic [ENTRIES-1:0][255:0] entry_data;
  logic [ENTRIES-1:0][3:0]   entry_context;
  logic [ENTRIES-1:0][3:0]   entry_pair;
  logic [ENTRIES-1:0][2:0]   entry_low_bank;
  logic [ENTRIES-1:0][2:0]   entry_high_bank;
  logic [ENTRIES-1:0][5:0]   entry_address;
  logic [ENTRIES-1:0]        low_done;
  logic [ENTRIES-1:0]        high_done;
  logic [ENTRIES-1:0]        low_written;
  logic [ENTRIES-1:0]        high_written;
  logic [ENTRIES-1:0]        entry_take;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      write_low_valid[i] = entry_valid[i] && !low_done[i];
      write_high_valid[i] = entry_valid[i] && !high_done[i];
      write_low_bank[i] = entry_low_bank[i];
      write_high_bank[i] = entry_high_bank[i];
      write_address[i] = entry_address[i];
      write_data[i] = entry_data[i];
      low_written[i] = low_done[i] || write_low_grant[i];
      high_written[i] = high_done[i] || write_high_grant[i];
      entry_release[i] = entry_valid[i] && low_done[i] && high_done[i];
      pair_valid[i] = entry_release[i];
      pair_context[i] = entry_context[i];
      pair_index[i] = entry_pair[i];
    end
  end

  logic [ENTRIES-1:0] free_entry;

  assign free_entry = ~entry_valid & (entry_valid + 1'b1);

  always_comb begin
    buffer_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      entry_take[i] = buffer_push && free_entry[i];
      if (entry_valid[i]) begin
        buffer_count = buffer_count + 3'd1;
      end
    end
  end


  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      low_done <= '0;
      high_done <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (entry_take[i]) begin
          entry_valid[i] <= 1'b1;
          low_done[i] <= 1'b0;
          high_done[i] <= 1'b0;
        end else begin
          entry_valid[i] <= entry_valid[i] && !entry_release[i];
          low_done[i] <= low_written[i];
          high_done[i] <= high_written[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_take[i]) begin
        entry_data[i] <= port_data;
        entry_context[i] <= body_context;
        entry_pair[i] <= pair_count;
        entry_low_bank[i] <= slot_bank({pair_count, 1'b0});
        entry_high_bank[i] <= slot_bank({pair_count, 1'b1});
        entry_address[i] <= slot_address(body_context, {pair_count, 1'b0});
      end
    end
  end

  assign idle = !in_body && (entry_valid == '0);

  // CHECKS
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      header_accepted_in_body: assert (!(accepted && !in_body));
      no_buffer_overflow: assert (!buffer_push || !(&entry_valid));
    end
  end

endmodule
