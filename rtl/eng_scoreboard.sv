// Edge scoreboard: per-block edge progress, bank-disjoint issue and the descriptor pipeline to the filter units.
module eng_scoreboard
  import dbf_pkg::*;
#(
  parameter int FILTER_UNITS = dbf_pkg::FILTER_UNITS,
  parameter int INPUT_ENTRIES = 3
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       alloc_valid,
  input  logic [3:0]                 alloc_context,
  input  logic                       alloc_first_row,
  input  logic                       alloc_first_col,
  input  logic                       alloc_last_col,
  input  logic [15:0]                context_valid,
  input  logic [3:0][1:0]            alloc_pointer,

  input  logic [INPUT_ENTRIES-1:0]      pair_valid,
  input  logic [INPUT_ENTRIES-1:0][3:0] pair_context,
  input  logic [INPUT_ENTRIES-1:0][3:0] pair_index,
  input  logic                       block_valid,
  input  logic [3:0]                 block_context,
  input  logic [2:0]                 block_index,

  input  logic [15:0][5:0]           context_qp,
  input  logic [15:0][5:0]           context_qp_left,
  input  logic [15:0][5:0]           context_qp_above,
  input  logic [15:0][4:0]           context_cb_offset,
  input  logic [15:0][4:0]           context_cr_offset,
  input  logic [15:0][4:0]           context_offset_a,
  input  logic [15:0][4:0]           context_offset_b,
  input  logic [15:0][95:0]          context_bs,

  output logic [15:0][47:0]          edge_done,
  output logic [15:0][7:0]           right_done,

  output logic [7:0]                 issue_read_enable,
  output logic [7:0][5:0]            issue_read_address,

  output logic [FILTER_UNITS*3-1:0]  read_p_bank,
  output logic [FILTER_UNITS*3-1:0]  read_q_bank,
  output logic [FILTER_UNITS-1:0]    read_horizontal,

  output logic [FILTER_UNITS-1:0]    filter_valid,
  output logic [FILTER_UNITS-1:0]    filter_chroma,
  output logic [FILTER_UNITS*12-1:0] filter_bs,
  output logic [FILTER_UNITS*8-1:0]  filter_alpha,
  output logic [FILTER_UNITS*5-1:0]  filter_beta,
  output logic [FILTER_UNITS*20-1:0] filter_tc0,
  input  logic [FILTER_UNITS-1:0]    filter_out_valid,

  output logic [FILTER_UNITS-1:0]    write_valid,
  output logic [FILTER_UNITS*3-1:0]  write_p_bank,
  output logic [FILTER_UNITS*3-1:0]  write_q_bank,
  output logic [FILTER_UNITS*6-1:0]  write_p_address,
  output logic [FILTER_UNITS*6-1:0]  write_q_address,
  output logic [FILTER_UNITS-1:0]    write_horizontal,
  output logic [7:0]                 write_reserved,

  output logic                       idle
);

  localparam int FU = FILTER_UNITS;

  // EDGE TABLES
  function automatic logic [63:0][4:0] p_slot_table();
    p_slot_table = '0;
    for (int e = 0; e < EDGES; e++) begin
      p_slot_table[e] = 5'(edge_p_slot(e));
    end
  endfunction

  function automatic logic [63:0][4:0] q_slot_table();
    q_slot_table = '0;
    for (int e = 0; e < EDGES; e++) begin
      q_slot_table[e] = 5'(edge_q_slot(e));
    end
  endfunction

  function automatic logic [63:0][9:0] bs_segment_table();
    bs_segment_table = '0;
    for (int e = 0; e < EDGES; e++) begin
      bs_segment_table[e] = {5'(edge_bs_segment(e, 1)), 5'(edge_bs_segment(e, 0))};
    end
  endfunction

  function automatic logic [63:0][5:0] flag_table();
    flag_table = '0;
    for (int e = 0; e < EDGES; e++) begin
      flag_table[e] = {edge_cr(e), edge_class(e), edge_p_left(e), edge_chroma(e), edge_horizontal(e)};
    end
  endfunction

  localparam logic [63:0][4:0] P_SLOT = p_slot_table();
  localparam logic [63:0][4:0] Q_SLOT = q_slot_table();
  localparam logic [63:0][9:0] BS_SEGMENT = bs_segment_table();
  localparam logic [63:0][5:0] FLAGS = flag_table();
  localparam logic [47:0] LEFT_EDGES = left_picture_edges();
  localparam logic [47:0] TOP_EDGES = top_picture_edges();

  // BLOCK STATE
  logic [15:0][11:0] pair_present;
  logic [15:0][7:0]  above_present;

  // Tag of an issue: context, group and lanes
  typedef struct packed {
    logic       valid;
    logic [3:0] context_index;
    logic [3:0] group_index;
    logic [3:0] lanes;
  } issue_tag_t;

  issue_tag_t writeback;

  // Blocks written in this cycle
  logic [15:0][11:0] pair_arrivals;
  logic [15:0][7:0]  above_arrivals;

  always_comb begin
    pair_arrivals = '0;
    above_arrivals = '0;
    for (int i = 0; i < INPUT_ENTRIES; i++) begin
      if (pair_valid[i]) begin
        pair_arrivals[pair_context[i]][pair_index[i]] = 1'b1;
      end
    end
    if (block_valid) begin
      above_arrivals[block_context][block_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (alloc_valid && alloc_context == c) begin
        pair_present[c] <= '0;
        above_present[c] <= '0;
        edge_done[c] <= (alloc_first_col ? LEFT_EDGES : '0) | (alloc_first_row ? TOP_EDGES : '0);
        right_done[c] <= alloc_last_col ? 8'hff : 8'h00;
      end else begin
        pair_present[c] <= pair_present[c] | pair_arrivals[c];
        above_present[c] <= above_present[c] | above_arrivals[c];
        for (int e = 0; e < EDGES; e++) begin
          if (writeback.valid && writeback.context_index == c && writeback.group_index == e / 4
              && writeback.lanes[e % 4]) begin
            edge_done[c][e] <= 1'b1;
          end
        end
        // V0 results complete the right column of the left neighbour
        for (int r = 0; r < 8; r++) begin
          if (writeback.valid && writeback.context_index[3:2] == c / 4
              && writeback.context_index[1:0] == 2'((c + 1) % 4)
              && writeback.group_index == ((r < 4) ? 4'd0 : 4'd8) && writeback.lanes[r % 4]) begin
            right_done[c][r] <= 1'b1;
          end
        end
      end
    end
  end

  // TURN
  // Row slot t issues in every cycle with turn == t. The slot whose turn is
  // two cycles ahead is prepared, and the slot whose turn is next is
  // selected.
  logic [1:0] turn;
  logic [1:0] select_slot;
  logic [1:0] prepare_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= 2'd0;
    end else begin
      turn <= turn + 2'd1;
    end
  end

  assign select_slot = turn + 2'd1;
  assign prepare_slot = turn + 2'd2;

  // GROUP TABLES
  // Every group reads each bank at most once, so a bank of a group belongs
  // to one lane, and its read address depends on the group alone.
  typedef struct packed {
    logic       used;
    logic [1:0] lane;
    logic       left;
    logic [1:0] rank;
  } bank_use_t;

  function automatic logic [15:0][7:0][5:0] bank_use_table();
    bank_use_t use_entry;
    int e;
    bank_use_table = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int l = 0; l < 4; l++) begin
        e = 4 * g + l;
        use_entry.used = 1'b1;
        use_entry.lane = 2'(l);
        use_entry.left = edge_p_left(e);
        use_entry.rank = slot_rank(5'(edge_p_slot(e)));
        bank_use_table[g][slot_bank(5'(edge_p_slot(e)))] = use_entry;
        use_entry.left = 1'b0;
        use_entry.rank = slot_rank(5'(edge_q_slot(e)));
        bank_use_table[g][slot_bank(5'(edge_q_slot(e)))] = use_entry;
      end
    end
  endfunction

  typedef struct packed {
    logic [2:0] p_bank;
    logic [2:0] q_bank;
    logic [1:0] p_rank;
    logic [1:0] q_rank;
    logic       p_left;
    logic       horizontal;
    logic       chroma;
    logic [1:0] qp_class;
    logic       cr;
    logic [4:0] segment_low;
    logic [4:0] segment_high;
  } edge_route_t;

  function automatic edge_route_t [63:0] edge_route_table();
    edge_route_table = '0;
    for (int e = 0; e < EDGES; e++) begin
      edge_route_table[e].p_bank = slot_bank(5'(edge_p_slot(e)));
      edge_route_table[e].q_bank = slot_bank(5'(edge_q_slot(e)));
      edge_route_table[e].p_rank = slot_rank(5'(edge_p_slot(e)));
      edge_route_table[e].q_rank = slot_rank(5'(edge_q_slot(e)));
      edge_route_table[e].p_left = edge_p_left(e);
      edge_route_table[e].horizontal = edge_horizontal(e);
      edge_route_table[e].chroma = edge_chroma(e);
      edge_route_table[e].qp_class = edge_class(e);
      edge_route_table[e].cr = edge_cr(e);
      edge_route_table[e].segment_low = 5'(edge_bs_segment(e, 0));
      edge_route_table[e].segment_high = 5'(edge_bs_segment(e, 1));
    end
  endfunction

  localparam logic [15:0][7:0][5:0] BANK_USE = bank_use_table();
  localparam edge_route_t [63:0] EDGE_ROUTE = edge_route_table();

  // PREPARATION
  // Two cycles before its turn the slot's state is final but for the
  // write-back of that same cycle, which is merged in. The ready edges,
  // limited to FILTER_UNITS lanes per group, and the first group of each
  // context are registered here, so that the selection in the next cycle
  // is only a choice among registered candidates. Blocks that arrive in
  // these two cycles wait for the next turn.
  issue_tag_t [3:0] last_issue;

  logic [47:0]            writeback_edges;
  logic [3:0]             prepare_valid;
  logic [3:0][47:0]       prepare_done;
  logic [3:0][11:0]       prepare_pairs;
  logic [3:0][7:0]        prepare_above;
  logic [3:0][47:0]       prepare_busy;
  logic [3:0][47:0]       ready;
  logic [3:0][11:0]       group_ready;
  logic [3:0][11:0][3:0]  candidate_lanes;
  logic [3:0][11:0]       candidate_first;
  logic [3:0]             candidate_any;
  logic [3:0][11:0][3:0]  candidate_lanes_q;
  logic [3:0][11:0]       candidate_first_q;
  logic [3:0]             candidate_any_q;
  logic [3:0][3:0]        older_q;              // context j is older than k

  always_comb begin
    writeback_edges = '0;
    for (int e = 0; e < EDGES; e++) begin
      writeback_edges[e] = writeback.valid && writeback.group_index == 4'(e / 4) && writeback.lanes[e % 4];
    end
  end

  always_comb begin
    logic [3:0] c;
    for (int k = 0; k < 4; k++) begin
      c = {prepare_slot, 2'(k)};
      prepare_valid[k] = context_valid[c];
      prepare_done[k] = edge_done[c] | ((writeback.context_index == c) ? writeback_edges : 48'd0);
      prepare_pairs[k] = pair_present[c];
      prepare_above[k] = above_present[c];
      for (int e = 0; e < EDGES; e++) begin
        prepare_busy[k][e] = last_issue[prepare_slot].valid && last_issue[prepare_slot].context_index[1:0] == 2'(k)
                             && last_issue[prepare_slot].group_index == 4'(e / 4) && last_issue[prepare_slot].lanes[e % 4];
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_context
    for (genvar e = 0; e < EDGES; e++) begin : g_edge
      localparam int PS = edge_p_slot(e);
      localparam int QS = edge_q_slot(e);
      localparam bit PL = edge_p_left(e);
      localparam int KP = PL ? (k + 3) % 4 : k;
      localparam logic [47:0] OWN = own_preds(e);
      localparam logic [47:0] LEFT = left_preds(e);

      logic p_present;
      logic q_present;

      assign p_present = (PS < 24) ? prepare_pairs[KP][PS / 2] : prepare_above[KP][(PS + 8) % 8];
      assign q_present = (QS < 24) ? prepare_pairs[k][QS / 2] : prepare_above[k][(QS + 8) % 8];

      assign ready[k][e] = prepare_valid[k] && !prepare_done[k][e] && !prepare_busy[k][e] && p_present && q_present
                           && ((prepare_done[k] & OWN) == OWN)
                           && (!PL || ((prepare_done[KP] & LEFT) == LEFT));
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign group_ready[k][g] = |ready[k][4*g +: 4];
      assign candidate_lanes[k][g] = limit_lanes(ready[k][4*g +: 4]);
    end
  end

  // Keep the first FILTER_UNITS lanes of a group
  function automatic logic [3:0] limit_lanes(input logic [3:0] lanes);
    int taken;
    taken = 0;
    limit_lanes = '0;
    for (int l = 0; l < 4; l++) begin
      if (lanes[l] && taken < FU) begin
        limit_lanes[l] = 1'b1;
        taken = taken + 1;
      end
    end
  endfunction

  // Groups in table order, which puts the luma chain to the next MB ahead
  // of chroma
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      candidate_any[k] = |group_ready[k];
      for (int g = 0; g < GROUPS; g++) begin
        candidate_first[k][g] = group_ready[k][g];
        for (int h = 0; h < g; h++) begin
          if (group_ready[k][h]) begin
            candidate_first[k][g] = 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_any_q <= '0;
    end else begin
      candidate_any_q <= candidate_any;
    end
  end

  always_ff @(posedge clk) begin
    candidate_lanes_q <= candidate_lanes;
    candidate_first_q <= candidate_first;
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        older_q[k][j] <= (2'(j) - alloc_pointer[prepare_slot] - 2'd1) < (2'(k) - alloc_pointer[prepare_slot] - 2'd1);
      end
    end
  end

  // SELECTION
  // The oldest context with a ready edge goes first. The choice is one-hot,
  // so the group, lanes and banks are an AND-OR of the candidates.
  issue_tag_t selected;
  issue_tag_t selected_next;
  logic [7:0] selected_banks;
  logic [7:0] selected_banks_next;
  logic [3:0] context_chosen;

  always_comb begin
    logic take;
    for (int k = 0; k < 4; k++) begin
      context_chosen[k] = candidate_any_q[k] && ((candidate_any_q & older_q[k]) == 4'd0);
    end
    selected_next = '0;
    selected_banks_next = '0;
    selected_next.valid = |candidate_any_q;
    selected_next.context_index[3:2] = select_slot;
    for (int k = 0; k < 4; k++) begin
      if (context_chosen[k]) begin
        selected_next.context_index[1:0] = selected_next.context_index[1:0] | 2'(k);
      end
      for (int g = 0; g < GROUPS; g++) begin
        take = context_chosen[k] && candidate_first_q[k][g];
        if (take) begin
          selected_next.group_index = selected_next.group_index | 4'(g);
          selected_next.lanes = selected_next.lanes | candidate_lanes_q[k][g];
        end
        for (int b = 0; b < BANKS; b++) begin
          if (take && BANK_USE[g][b][5] && candidate_lanes_q[k][g][BANK_USE[g][b][4:3]]) begin
            selected_banks_next[b] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      selected <= '0;
      selected_banks <= '0;
      last_issue <= '0;
    end else begin
      selected <= selected_next;
      selected_banks <= selected_banks_next;
      last_issue[turn] <= selected;
    end
  end

  // The issued context also as two one-hot copies, one for the QP fields
  // and one for bS, to keep the select fan-out of the context table muxes
  // off the IS path.
  logic [15:0] select_qp;
  logic [15:0] select_bs;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      select_qp[c] <= select_slot == 2'(c / 4) && context_chosen[c % 4];
      select_bs[c] <= select_slot == 2'(c / 4) && context_chosen[c % 4];
    end
  end

  // ISSUE STAGE
  // Lanes are packed onto the first units when FILTER_UNITS is below 4.
  // Only the route and the raw QP fields are formed here. bS and the QP
  // arithmetic follow in RA and RD.
  typedef struct packed {
    logic       valid;
    logic [2:0] p_bank;
    logic [2:0] q_bank;
    logic [5:0] p_address;
    logic [5:0] q_address;
    logic       horizontal;
  } unit_route_t;

  typedef struct packed {
    logic        chroma;
    logic [4:0]  segment_low;
    logic [4:0]  segment_high;
    logic [5:0]  qp_p;
    logic [5:0]  qp_q;
    logic [4:0]  chroma_offset;
  } unit_filter_t;

  unit_route_t  [FU-1:0] issue_route;
  unit_filter_t [FU-1:0] issue_filter;
  logic [FU-1:0]         unit_used;
  logic [FU-1:0][1:0]    unit_lane;
  logic [3:0]            issue_context;
  logic [3:0]            issue_left;

  assign issue_context = selected.context_index;
  assign issue_left = {selected.context_index[3:2], selected.context_index[1:0] - 2'd1};

  always_comb begin
    int unit;
    unit = 0;
    unit_used = '0;
    unit_lane = '0;
    for (int l = 0; l < 4; l++) begin
      if (selected.lanes[l] && unit < FU) begin
        unit_used[unit] = 1'b1;
        unit_lane[unit] = 2'(l);
        unit = unit + 1;
      end
    end
  end

  // Header fields of the issued context
  logic [5:0] issue_qp;
  logic [5:0] issue_qp_left;
  logic [5:0] issue_qp_above;
  logic [4:0] issue_cb_offset;
  logic [4:0] issue_cr_offset;

  always_comb begin
    issue_qp = '0;
    issue_qp_left = '0;
    issue_qp_above = '0;
    issue_cb_offset = '0;
    issue_cr_offset = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      issue_qp = issue_qp | ({6{select_qp[c]}} & context_qp[c]);
      issue_qp_left = issue_qp_left | ({6{select_qp[c]}} & context_qp_left[c]);
      issue_qp_above = issue_qp_above | ({6{select_qp[c]}} & context_qp_above[c]);
      issue_cb_offset = issue_cb_offset | ({5{select_qp[c]}} & context_cb_offset[c]);
      issue_cr_offset = issue_cr_offset | ({5{select_qp[c]}} & context_cr_offset[c]);
    end
  end

  always_comb begin
    edge_route_t entry;
    logic [3:0] p_context;
    issue_route = '0;
    issue_filter = '0;
    for (int u = 0; u < FU; u++) begin
      entry = EDGE_ROUTE[{selected.group_index, unit_lane[u]}];
      p_context = entry.p_left ? issue_left : issue_context;
      issue_route[u].valid = selected.valid && unit_used[u];
      issue_route[u].p_bank = entry.p_bank;
      issue_route[u].q_bank = entry.q_bank;
      issue_route[u].p_address = {p_context, entry.p_rank};
      issue_route[u].q_address = {issue_context, entry.q_rank};
      issue_route[u].horizontal = entry.horizontal;
      issue_filter[u].chroma = entry.chroma;
      issue_filter[u].segment_low = entry.segment_low;
      issue_filter[u].segment_high = entry.segment_high;
      issue_filter[u].qp_q = issue_qp;
      case (entry.qp_class)
        CLASS_LEFT: issue_filter[u].qp_p = issue_qp_left;
        CLASS_TOP: issue_filter[u].qp_p = issue_qp_above;
        default: issue_filter[u].qp_p = issue_qp;
      endcase
      if (!entry.chroma) begin
        issue_filter[u].chroma_offset = 5'd0;
      end else if (entry.cr) begin
        issue_filter[u].chroma_offset = issue_cr_offset;
      end else begin
        issue_filter[u].chroma_offset = issue_cb_offset;
      end
    end
  end

  // Bank read ports of the issued edges, latched by the macros in RA. The
  // enables and addresses come from the selection registers and the group
  // table, because the output arbiter takes the banks left over in the same
  // cycle.
  logic [7:0] route_read_enable;

  assign issue_read_enable = selected.valid ? selected_banks : 8'd0;

  always_comb begin
    bank_use_t use_entry;
    for (int b = 0; b < BANKS; b++) begin
      use_entry = BANK_USE[selected.group_index][b];
      issue_read_address[b] = {issue_context[3:2], issue_context[1:0] - 2'(use_entry.left), use_entry.rank};
    end
  end

  always_comb begin
    route_read_enable = '0;
    for (int u = 0; u < FU; u++) begin
      if (issue_route[u].valid) begin
        route_read_enable[issue_route[u].p_bank] = 1'b1;
        route_read_enable[issue_route[u].q_bank] = 1'b1;
      end
    end
  end

  // DESCRIPTOR PIPELINE
  // Stage names follow the issue loop: RA (1), RD (2), F1 (3), F2 (4),
  // WX (5) and WR (6) cycles after issue.
  unit_route_t  [FU-1:0] route_ra;
  unit_route_t  [FU-1:0] route_rd;
  unit_route_t  [FU-1:0] route_f1;
  unit_route_t  [FU-1:0] route_f2;
  unit_route_t  [FU-1:0] route_wx;
  unit_route_t  [FU-1:0] route_wr;
  unit_filter_t [FU-1:0] filter_ra;
  issue_tag_t tag_ra;
  issue_tag_t tag_rd;
  issue_tag_t tag_f1;
  issue_tag_t tag_f2;
  issue_tag_t tag_wx;
  issue_tag_t tag_wr;
  logic [4:0] offset_a_ra;
  logic [4:0] offset_b_ra;
  logic [4:0] offset_a_rd;
  logic [4:0] offset_b_rd;
  logic [FU-1:0][5:0] qp_p_rd;
  logic [FU-1:0][5:0] qp_q_rd;
  logic [FU-1:0] chroma_rd;
  logic [FU-1:0][11:0] bs_rd;
  issue_tag_t issue_tag;

  always_comb begin
    issue_tag = selected;
    issue_tag.lanes = selected.valid ? selected.lanes : 4'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      route_ra <= '0;
      route_rd <= '0;
      route_f1 <= '0;
      route_f2 <= '0;
      route_wx <= '0;
      route_wr <= '0;
      tag_ra <= '0;
      tag_rd <= '0;
      tag_f1 <= '0;
      tag_f2 <= '0;
      tag_wx <= '0;
      tag_wr <= '0;
    end else begin
      route_ra <= issue_route;
      route_rd <= route_ra;
      route_f1 <= route_rd;
      route_f2 <= route_f1;
      route_wx <= route_f2;
      route_wr <= route_wx;
      tag_ra <= issue_tag;
      tag_rd <= tag_ra;
      tag_f1 <= tag_rd;
      tag_f2 <= tag_f1;
      tag_wx <= tag_f2;
      tag_wr <= tag_wx;
    end
  end

  assign writeback = tag_wr;

  // QP AND THRESHOLDS
  // RA maps chroma QP_Y through the QPc table. RD averages, adds the filter
  // offsets and looks up alpha, beta and tC0.
  function automatic logic [5:0] clip_qp(input logic signed [7:0] value);
    if (value < 0) begin
      clip_qp = 6'd0;
    end else if (value > 51) begin
      clip_qp = 6'd51;
    end else begin
      clip_qp = value[5:0];
    end
  endfunction

  function automatic logic [5:0] component_qp(input logic chroma, input logic [5:0] qp, input logic [4:0] offset);
    logic signed [7:0] sum;
    sum = $signed({2'b00, qp}) + $signed({{3{offset[4]}}, offset});
    component_qp = chroma ? chroma_qp(clip_qp(sum)) : qp;
  endfunction

  always_ff @(posedge clk) begin
    filter_ra <= issue_filter;
    offset_a_ra <= '0;
    offset_b_ra <= '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (select_qp[c]) begin
        offset_a_ra <= context_offset_a[c];
        offset_b_ra <= context_offset_b[c];
      end
    end
  end

  // bS of each line pair. The issued context's bS fields are registered in
  // IS and the segments are picked in RA.
  logic [95:0] bs_ra;

  always_ff @(posedge clk) begin
    logic [95:0] bs;
    bs = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      bs = bs | ({96{select_bs[c]}} & context_bs[c]);
    end
    bs_ra <= bs;
  end

  always_ff @(posedge clk) begin
    logic [2:0] bs_low;
    logic [2:0] bs_high;
    offset_a_rd <= offset_a_ra;
    offset_b_rd <= offset_b_ra;
    for (int u = 0; u < FU; u++) begin
      bs_low = bs_ra[3*filter_ra[u].segment_low +: 3];
      bs_high = bs_ra[3*filter_ra[u].segment_high +: 3];
      qp_p_rd[u] <= component_qp(filter_ra[u].chroma, filter_ra[u].qp_p, filter_ra[u].chroma_offset);
      qp_q_rd[u] <= component_qp(filter_ra[u].chroma, filter_ra[u].qp_q, filter_ra[u].chroma_offset);
      chroma_rd[u] <= filter_ra[u].chroma;
      bs_rd[u] <= {bs_high, bs_high, bs_low, bs_low};
    end
  end

  // The thresholds depend on the indices and bS alone, so they are looked up
  // here and the filter unit starts from alpha, beta and tC0.
  function automatic logic [5:0] filter_index(input logic [5:0] qp_p, input logic [5:0] qp_q, input logic [4:0] offset);
    logic signed [8:0] sum;
    sum = $signed({3'd0, qp_p}) + $signed({3'd0, qp_q}) + 9'sd1 + $signed({{3{offset[4]}}, offset, 1'b0});
    filter_index = clip_qp(sum[8:1]);
  endfunction

  always_ff @(posedge clk) begin
    logic [5:0] index_a;
    logic [5:0] index_b;
    for (int u = 0; u < FU; u++) begin
      index_a = filter_index(qp_p_rd[u], qp_q_rd[u], offset_a_rd);
      index_b = filter_index(qp_p_rd[u], qp_q_rd[u], offset_b_rd);
      filter_alpha[8*u +: 8] <= ALPHA_TABLE[index_a];
      filter_beta[5*u +: 5] <= BETA_TABLE[index_b];
      for (int l = 0; l < 4; l++) begin
        filter_tc0[20*u + 5*l +: 5] <= tc0_value(index_a, bs_rd[u][3*l +: 3]);
      end
      filter_chroma[u] <= chroma_rd[u];
      filter_bs[12*u +: 12] <= bs_rd[u];
    end
  end

  // STAGE OUTPUTS
  always_comb begin
    for (int u = 0; u < FU; u++) begin
      read_p_bank[3*u +: 3] = route_rd[u].p_bank;
      read_q_bank[3*u +: 3] = route_rd[u].q_bank;
      read_horizontal[u] = route_rd[u].horizontal;
      filter_valid[u] = route_f1[u].valid;
      write_valid[u] = route_wx[u].valid;
      write_p_bank[3*u +: 3] = route_wx[u].p_bank;
      write_q_bank[3*u +: 3] = route_wx[u].q_bank;
      write_p_address[6*u +: 6] = route_wx[u].p_address;
      write_q_address[6*u +: 6] = route_wx[u].q_address;
      write_horizontal[u] = route_wx[u].horizontal;
    end
  end

  // Banks that the filter results take in WX, registered from F2
  always_ff @(posedge clk) begin
    if (rst) begin
      write_reserved <= '0;
    end else begin
      write_reserved <= '0;
      for (int u = 0; u < FU; u++) begin
        if (route_f2[u].valid) begin
          write_reserved[route_f2[u].p_bank] <= 1'b1;
          write_reserved[route_f2[u].q_bank] <= 1'b1;
        end
      end
    end
  end

  assign idle = !selected.valid && !tag_ra.valid && !tag_rd.valid && !tag_f1.valid
                && !tag_f2.valid && !tag_wx.valid && !tag_wr.valid;

  // ISSUE LOOP CHECKS
  // Every issue writes back exactly six cycles later and every row slot gets
  // a turn in every four cycles, so a dependent edge issues eight cycles
  // after the edge it needs. The history registers serve the checks only.
  issue_tag_t [5:0] issue_history;
  logic [5:0]       reset_history;
  logic [1:0]       turn_seen;

  // The checks wait for the first reset, because the state before it is
  // arbitrary. The initial value serves simulation only, and synthesis
  // drops the flop with the checks.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    issue_history <= {issue_history[4:0], issue_tag};
    reset_history <= {reset_history[4:0], rst};
    turn_seen <= turn;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst && reset_history == 6'd0) begin
      issue_writeback_six: assert (writeback == issue_history[5]);
      slot_turn_every_four: assert (turn == turn_seen + 2'd1);
      filter_latency_two: assert (filter_out_valid == write_valid);
    end
  end

  function automatic bit banks_distinct(input unit_route_t [FU-1:0] route);
    logic [7:0] used;
    banks_distinct = 1'b1;
    used = '0;
    for (int u = 0; u < FU; u++) begin
      if (route[u].valid) begin
        if (used[route[u].p_bank] || used[route[u].q_bank] || route[u].p_bank == route[u].q_bank) begin
          banks_distinct = 1'b0;
        end
        used[route[u].p_bank] = 1'b1;
        used[route[u].q_bank] = 1'b1;
      end
    end
  endfunction

  // A block is busy from its issue until the write-back in WR
  function automatic bit block_in_flight(input logic [2:0] bank, input logic [5:0] address);
    block_in_flight = 1'b0;
    for (int u = 0; u < FU; u++) begin
      if ((route_ra[u].valid && ((route_ra[u].p_bank == bank && route_ra[u].p_address == address)
                                 || (route_ra[u].q_bank == bank && route_ra[u].q_address == address)))
          || (route_rd[u].valid && ((route_rd[u].p_bank == bank && route_rd[u].p_address == address)
                                    || (route_rd[u].q_bank == bank && route_rd[u].q_address == address)))
          || (route_f1[u].valid && ((route_f1[u].p_bank == bank && route_f1[u].p_address == address)
                                    || (route_f1[u].q_bank == bank && route_f1[u].q_address == address)))
          || (route_f2[u].valid && ((route_f2[u].p_bank == bank && route_f2[u].p_address == address)
                                    || (route_f2[u].q_bank == bank && route_f2[u].q_address == address)))
          || (route_wx[u].valid && ((route_wx[u].p_bank == bank && route_wx[u].p_address == address)
                                    || (route_wx[u].q_bank == bank && route_wx[u].q_address == address)))
          || (route_wr[u].valid && ((route_wr[u].p_bank == bank && route_wr[u].p_address == address)
                                    || (route_wr[u].q_bank == bank && route_wr[u].q_address == address)))) begin
        block_in_flight = 1'b1;
      end
    end
  endfunction

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      read_banks_distinct: assert (banks_distinct(route_rd));
      issue_banks_match: assert (route_read_enable == issue_read_enable);
      write_banks_distinct: assert (banks_distinct(route_wx));
      writeback_not_done: assert (!writeback.valid
        || (edge_done[writeback.context_index][4*writeback.group_index +: 4] & writeback.lanes) == 4'd0);
      for (int u = 0; u < FU; u++) begin
        if (issue_route[u].valid) begin
          assert (!block_in_flight(issue_route[u].p_bank, issue_route[u].p_address));
          assert (!block_in_flight(issue_route[u].q_bank, issue_route[u].q_address));
        end
      end
    end
  end

endmodule
