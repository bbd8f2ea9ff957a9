// Edge scoreboard: per-block edge progress, bank-disjoint issue and the descriptor pipeline to the filter units.
module eng_scoreboard
  import dbf_pkg::*;
#(
  parameter int FILTER_UNITS = 4,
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
  output logic [FILTER_UNITS*6-1:0]  filter_index_a,
  output logic [FILTER_UNITS*6-1:0]  filter_index_b,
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
  // Row slot t issues in every cycle with turn == t. Selection runs one cycle
  // ahead, for the slot whose turn is next.
  logic [1:0] turn;
  logic [1:0] select_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= 2'd0;
    end else begin
      turn <= turn + 2'd1;
    end
  end

  assign select_slot = turn + 2'd1;

  // SELECTION
  // The state of the slot whose turn follows the next one is registered a
  // cycle early, with the write-back of that cycle merged in, so that the
  // selection starts from flops.
  issue_tag_t selected;
  issue_tag_t selected_next;
  issue_tag_t [3:0] last_issue;
  logic [7:0] selected_banks;
  logic [7:0] selected_banks_next;

  logic [1:0]        early_slot;
  logic [47:0]       writeback_edges;
  logic [3:0]        slot_valid;
  logic [3:0][47:0]  slot_done;
  logic [3:0][11:0]  slot_pairs;
  logic [3:0][7:0]   slot_above;
  logic [1:0]        slot_pointer;
  logic [3:0][47:0]  slot_busy;
  logic [3:0][3:0]   slot_older;                // context j is older than k
  logic [3:0][47:0]  ready;
  logic [3:0][11:0]  group_ready;

  assign early_slot = turn + 2'd2;

  always_comb begin
    writeback_edges = '0;
    for (int e = 0; e < EDGES; e++) begin
      writeback_edges[e] = writeback.valid && writeback.group_index == 4'(e / 4) && writeback.lanes[e % 4];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      slot_valid[k] <= !rst && context_valid[{early_slot, 2'(k)}];
      slot_done[k] <= edge_done[{early_slot, 2'(k)}]
                      | ((writeback.context_index == {early_slot, 2'(k)}) ? writeback_edges : 48'd0);
      slot_pairs[k] <= pair_present[{early_slot, 2'(k)}] | pair_arrivals[{early_slot, 2'(k)}];
      slot_above[k] <= above_present[{early_slot, 2'(k)}] | above_arrivals[{early_slot, 2'(k)}];
    end
    slot_pointer <= alloc_pointer[early_slot];
    for (int k = 0; k < 4; k++) begin
      for (int e = 0; e < EDGES; e++) begin
        slot_busy[k][e] <= !rst && last_issue[early_slot].valid && last_issue[early_slot].context_index[1:0] == 2'(k)
                           && last_issue[early_slot].group_index == 4'(e / 4) && last_issue[early_slot].lanes[e % 4];
      end
      for (int j = 0; j < 4; j++) begin
        slot_older[k][j] <= (2'(j) - alloc_pointer[early_slot] - 2'd1) < (2'(k) - alloc_pointer[early_slot] - 2'd1);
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
      logic busy;

      assign p_present = (PS < 24) ? slot_pairs[KP][PS / 2] : slot_above[KP][(PS + 8) % 8];
      assign q_present = (QS < 24) ? slot_pairs[k][QS / 2] : slot_above[k][(QS + 8) % 8];
      assign busy = slot_busy[k][e];

      assign ready[k][e] = slot_valid[k] && !slot_done[k][e] && !busy && p_present && q_present
                           && ((slot_done[k] & OWN) == OWN)
                           && (!PL || ((slot_done[KP] & LEFT) == LEFT));
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign group_ready[k][g] = |ready[k][4*g +: 4];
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

  // The oldest context of the slot goes first, then groups in table order,
  // which puts the luma chain to the next MB ahead of chroma. Both choices
  // are one-hot, to keep the selection shallow.
  localparam logic [63:0][7:0] EDGE_BANKS = edge_bank_table();

  function automatic logic [63:0][7:0] edge_bank_table();
    edge_bank_table = '0;
    for (int e = 0; e < EDGES; e++) begin
      edge_bank_table[e] = (8'd1 << slot_bank(5'(edge_p_slot(e)))) | (8'd1 << slot_bank(5'(edge_q_slot(e))));
    end
  endfunction

  logic [3:0][11:0]     first_group;
  logic [3:0][3:0]      context_group;
  logic [3:0][3:0]      context_lanes;
  logic [3:0][7:0]      context_banks;
  logic [3:0]           context_any;
  logic [3:0]           context_chosen;
  logic [3:0][11:0][3:0] group_lanes;
  logic [3:0][11:0][7:0] group_banks;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_lanes[k][g] = limit_lanes(ready[k][4*g +: 4]);
        group_banks[k][g] = '0;
        for (int l = 0; l < 4; l++) begin
          if (group_lanes[k][g][l]) begin
            group_banks[k][g] = group_banks[k][g] | EDGE_BANKS[4*g + l];
          end
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      context_any[k] = |group_ready[k];
      context_group[k] = '0;
      context_lanes[k] = '0;
      context_banks[k] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        first_group[k][g] = group_ready[k][g];
        for (int h = 0; h < g; h++) begin
          if (group_ready[k][h]) begin
            first_group[k][g] = 1'b0;
          end
        end
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (first_group[k][g]) begin
          context_group[k] = context_group[k] | 4'(g);
          context_lanes[k] = context_lanes[k] | group_lanes[k][g];
          context_banks[k] = context_banks[k] | group_banks[k][g];
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      context_chosen[k] = context_any[k] && ((context_any & slot_older[k]) == 4'd0);
    end
  end

  always_comb begin
    selected_next = '0;
    selected_banks_next = '0;
    for (int k = 0; k < 4; k++) begin
      if (context_chosen[k]) begin
        selected_next.valid = 1'b1;
        selected_next.context_index = {select_slot, 2'(k)};
        selected_next.group_index = selected_next.group_index | context_group[k];
        selected_next.lanes = selected_next.lanes | context_lanes[k];
        selected_banks_next = selected_banks_next | context_banks[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      selected <= '0;
      last_issue <= '0;
    end else begin
      selected <= selected_next;
      last_issue[turn] <= selected;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      selected_banks <= '0;
    end else begin
      selected_banks <= selected_banks_next;
    end
  end

  // ISSUE STAGE
  // Lanes are packed onto the first units when FILTER_UNITS is below 4.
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
    logic [11:0] bs;
    logic [5:0]  qp_p;
    logic [5:0]  qp_q;
    logic [4:0]  chroma_offset;
  } unit_filter_t;

  unit_route_t  [FU-1:0] issue_route;
  unit_filter_t [FU-1:0] issue_filter;
  logic [95:0] issue_bs;
  logic [3:0]  issue_left;

  assign issue_bs = context_bs[selected.context_index];
  assign issue_left = {selected.context_index[3:2], selected.context_index[1:0] - 2'd1};

  always_comb begin
    int unit;
    logic [5:0] e;
    logic [4:0] p_slot;
    logic [4:0] q_slot;
    logic [5:0] flags;
    logic [4:0] segment_low;
    logic [4:0] segment_high;
    logic [2:0] bs_low;
    logic [2:0] bs_high;
    logic [3:0] p_context;
    unit = 0;
    issue_route = '0;
    issue_filter = '0;
    for (int l = 0; l < 4; l++) begin
      e = {selected.group_index, 2'(l)};
      p_slot = P_SLOT[e];
      q_slot = Q_SLOT[e];
      flags = FLAGS[e];
      segment_low = BS_SEGMENT[e][4:0];
      segment_high = BS_SEGMENT[e][9:5];
      bs_low = issue_bs[3*segment_low +: 3];
      bs_high = issue_bs[3*segment_high +: 3];
      p_context = flags[2] ? issue_left : selected.context_index;
      if (selected.valid && selected.lanes[l] && unit < FU) begin
        issue_route[unit].valid = 1'b1;
        issue_route[unit].p_bank = slot_bank(p_slot);
        issue_route[unit].q_bank = slot_bank(q_slot);
        issue_route[unit].p_address = slot_address(p_context, p_slot);
        issue_route[unit].q_address = slot_address(selected.context_index, q_slot);
        issue_route[unit].horizontal = flags[0];
        issue_filter[unit].chroma = flags[1];
        issue_filter[unit].bs = {bs_high, bs_high, bs_low, bs_low};
        issue_filter[unit].qp_q = context_qp[selected.context_index];
        case (flags[4:3])
          CLASS_LEFT: issue_filter[unit].qp_p = context_qp_left[selected.context_index];
          CLASS_TOP: issue_filter[unit].qp_p = context_qp_above[selected.context_index];
          default: issue_filter[unit].qp_p = context_qp[selected.context_index];
        endcase
        if (!flags[1]) begin
          issue_filter[unit].chroma_offset = 5'd0;
        end else if (flags[5]) begin
          issue_filter[unit].chroma_offset = context_cr_offset[selected.context_index];
        end else begin
          issue_filter[unit].chroma_offset = context_cb_offset[selected.context_index];
        end
        unit = unit + 1;
      end
    end
  end

  // Bank read ports of the issued edges, latched by the macros in RA. The
  // enables come straight from the selection register because the output
  // arbiter takes the banks left over in the same cycle.
  logic [7:0] route_read_enable;

  assign issue_read_enable = selected.valid ? selected_banks : 8'd0;

  always_comb begin
    route_read_enable = '0;
    issue_read_address = '0;
    for (int u = 0; u < FU; u++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (issue_route[u].valid && issue_route[u].p_bank == 3'(b)) begin
          route_read_enable[b] = 1'b1;
          issue_read_address[b] = issue_read_address[b] | issue_route[u].p_address;
        end
        if (issue_route[u].valid && issue_route[u].q_bank == 3'(b)) begin
          route_read_enable[b] = 1'b1;
          issue_read_address[b] = issue_read_address[b] | issue_route[u].q_address;
        end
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

  // QP AND INDICES
  // RA maps chroma QP_Y through the QPc table, RD averages and adds the
  // filter offsets.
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
    offset_a_ra <= context_offset_a[selected.context_index];
    offset_b_ra <= context_offset_b[selected.context_index];
  end

  always_ff @(posedge clk) begin
    offset_a_rd <= offset_a_ra;
    offset_b_rd <= offset_b_ra;
    for (int u = 0; u < FU; u++) begin
      qp_p_rd[u] <= component_qp(filter_ra[u].chroma, filter_ra[u].qp_p, filter_ra[u].chroma_offset);
      qp_q_rd[u] <= component_qp(filter_ra[u].chroma, filter_ra[u].qp_q, filter_ra[u].chroma_offset);
      chroma_rd[u] <= filter_ra[u].chroma;
      bs_rd[u] <= filter_ra[u].bs;
    end
  end

  always_ff @(posedge clk) begin
    logic [6:0] average;
    for (int u = 0; u < FU; u++) begin
      average = (7'(qp_p_rd[u]) + 7'(qp_q_rd[u]) + 7'd1) >> 1;
      filter_index_a[6*u +: 6] <= clip_qp($signed({1'b0, average}) + $signed({{3{offset_a_rd[4]}}, offset_a_rd}));
      filter_index_b[6*u +: 6] <= clip_qp($signed({1'b0, average}) + $signed({{3{offset_b_rd[4]}}, offset_b_rd}));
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

  always_ff @(posedge clk) begin
    issue_history <= {issue_history[4:0], issue_tag};
    reset_history <= {reset_history[4:0], rst};
    turn_seen <= turn;
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_history == 6'd0) begin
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
    if (!rst) begin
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
