// Block slot, bank and edge tables shared by the engine's control modules.
package dbf_pkg;

  // Filter units per engine, 2 to 4
  localparam int FILTER_UNITS = 2;

  localparam int CONTEXTS = 16;
  localparam int ROW_SLOTS = 4;
  localparam int BANKS = 8;
  localparam int EDGES = 48;
  localparam int GROUPS = 12;
  localparam int PAIRS = 12;

  // Block order item codes beyond the 48 own edges
  localparam int ITEM_RIGHT = 48;
  localparam int ITEM_NONE = 63;

  // QP classes of an edge
  localparam logic [1:0] CLASS_INTERNAL = 2'd0;
  localparam logic [1:0] CLASS_LEFT = 2'd1;
  localparam logic [1:0] CLASS_TOP = 2'd2;

  // BLOCK SLOTS AND BANKS

  function automatic logic [2:0] slot_bank(input logic [4:0] slot);
    case (slot)
      5'd0, 5'd14, 5'd16, 5'd26: slot_bank = 3'd0;
      5'd1, 5'd15, 5'd17, 5'd27: slot_bank = 3'd1;
      5'd2, 5'd4, 5'd18, 5'd30: slot_bank = 3'd2;
      5'd3, 5'd5, 5'd19, 5'd31: slot_bank = 3'd3;
      5'd6, 5'd8, 5'd22, 5'd28: slot_bank = 3'd4;
      5'd7, 5'd9, 5'd23, 5'd29: slot_bank = 3'd5;
      5'd10, 5'd12, 5'd20, 5'd24: slot_bank = 3'd6;
      default: slot_bank = 3'd7;
    endcase
  endfunction

  // Word of the slot among the four words that a context owns in its bank
  function automatic logic [1:0] slot_rank(input logic [4:0] slot);
    case (slot)
      5'd0, 5'd1, 5'd2, 5'd3, 5'd6, 5'd7, 5'd10, 5'd11: slot_rank = 2'd0;
      5'd14, 5'd15, 5'd4, 5'd5, 5'd8, 5'd9, 5'd12, 5'd13: slot_rank = 2'd1;
      5'd16, 5'd17, 5'd18, 5'd19, 5'd22, 5'd23, 5'd20, 5'd21: slot_rank = 2'd2;
      default: slot_rank = 2'd3;
    endcase
  endfunction

  function automatic logic [5:0] slot_address(input logic [3:0] context_index, input logic [4:0] slot);
    slot_address = {context_index, slot_rank(slot)};
  endfunction

  // EDGES
  // Edge 4*g+l is lane l of issue group g. Groups 0 to 3 are luma vertical
  // edges 0 to 3, groups 4 to 7 luma horizontal edges packed so that each
  // group touches every bank once, and groups 8 to 11 are chroma V0, V1, H0
  // and H1 with Cb in lanes 0 and 1 and Cr in lanes 2 and 3.

  function automatic int luma_h_edge(input int g, input int l);
    int e;
    int x;
    case (g)
      4: begin
        e = (l < 2) ? 0 : 1;
        x = l;
      end
      5: begin
        e = (l < 2) ? 0 : 2;
        x = l + 2 - ((l < 2) ? 0 : 2);
      end
      6: begin
        e = (l < 2) ? 1 : 3;
        x = l % 2;
      end
      default: begin
        e = (l < 2) ? 2 : 3;
        x = (l < 2) ? l : l;
      end
    endcase
    luma_h_edge = 4 * e + x;
  endfunction

  function automatic int luma_h_index(input int e, input int x);
    int index;
    index = 0;
    for (int g = 4; g < 8; g++) begin
      for (int l = 0; l < 4; l++) begin
        if (luma_h_edge(g, l) == 4 * e + x) begin
          index = 4 * g + l;
        end
      end
    end
    luma_h_index = index;
  endfunction

  function automatic int edge_p_slot(input int edge_index);
    int g;
    int l;
    int base;
    int y;
    int x;
    int e;
    g = edge_index / 4;
    l = edge_index % 4;
    base = 16 + 4 * (l / 2);
    y = l % 2;
    x = l % 2;
    e = luma_h_edge(g, l) / 4;
    if (g == 0) begin
      edge_p_slot = 4 * l + 3;
    end else if (g < 4) begin
      edge_p_slot = 4 * l + g - 1;
    end else if (g < 8) begin
      edge_p_slot = (e == 0) ? 24 + luma_h_edge(g, l) % 4 : luma_h_edge(g, l) - 4;
    end else if (g == 8) begin
      edge_p_slot = base + 2 * y + 1;
    end else if (g == 9) begin
      edge_p_slot = base + 2 * y;
    end else if (g == 10) begin
      edge_p_slot = 28 + l;
    end else begin
      edge_p_slot = base + x;
    end
  endfunction

  function automatic int edge_q_slot(input int edge_index);
    int g;
    int l;
    int base;
    g = edge_index / 4;
    l = edge_index % 4;
    base = 16 + 4 * (l / 2);
    if (g < 4) begin
      edge_q_slot = 4 * l + g;
    end else if (g < 8) begin
      edge_q_slot = luma_h_edge(g, l);
    end else if (g == 8) begin
      edge_q_slot = base + 2 * (l % 2);
    end else if (g == 9) begin
      edge_q_slot = base + 2 * (l % 2) + 1;
    end else if (g == 10) begin
      edge_q_slot = base + l % 2;
    end else begin
      edge_q_slot = base + 2 + l % 2;
    end
  endfunction

  function automatic bit edge_p_left(input int edge_index);
    edge_p_left = (edge_index / 4 == 0) || (edge_index / 4 == 8);
  endfunction

  // Top MB edge, a picture edge in row 0
  function automatic bit edge_top(input int edge_index);
    int g;
    g = edge_index / 4;
    if (g == 10) begin
      edge_top = 1'b1;
    end else if (g == 4 || g == 5) begin
      edge_top = (edge_index % 4) < 2;
    end else begin
      edge_top = 1'b0;
    end
  endfunction

  function automatic bit edge_horizontal(input int edge_index);
    int g;
    g = edge_index / 4;
    edge_horizontal = (g >= 4 && g < 8) || g >= 10;
  endfunction

  function automatic bit edge_chroma(input int edge_index);
    edge_chroma = edge_index >= 32;
  endfunction

  function automatic logic [1:0] edge_class(input int edge_index);
    if (edge_p_left(edge_index)) begin
      edge_class = CLASS_LEFT;
    end else if (edge_top(edge_index)) begin
      edge_class = CLASS_TOP;
    end else begin
      edge_class = CLASS_INTERNAL;
    end
  endfunction

  // Chroma edges of lanes 2 and 3 are Cr
  function automatic bit edge_cr(input int edge_index);
    edge_cr = edge_chroma(edge_index) && (edge_index % 4) >= 2;
  endfunction

  // Index of the header's bS field used by line pair h (lines 2h, 2h+1),
  // counted in 3-bit segments: 0 to 15 in bs_v, 16 to 31 in bs_h.
  function automatic int edge_bs_segment(input int edge_index, input int h);
    int g;
    int l;
    g = edge_index / 4;
    l = edge_index % 4;
    if (g < 4) begin
      edge_bs_segment = 4 * g + l;
    end else if (g < 8) begin
      edge_bs_segment = 16 + luma_h_edge(g, l);
    end else if (g == 8) begin
      edge_bs_segment = 2 * (l % 2) + h;
    end else if (g == 9) begin
      edge_bs_segment = 8 + 2 * (l % 2) + h;
    end else if (g == 10) begin
      edge_bs_segment = 16 + 2 * (l % 2) + h;
    end else begin
      edge_bs_segment = 24 + 2 * (l % 2) + h;
    end
  endfunction

  // BLOCK ORDER
  // Item pos of the edge order of block slot, as an own edge index,
  // ITEM_RIGHT for the V0 edge of the next MB, or ITEM_NONE.

  function automatic int block_order(input int slot, input int pos);
    int x;
    int y;
    int left;
    int right;
    int top;
    int bottom;
    int lane_base;
    int n;
    int item [4];
    for (int i = 0; i < 4; i++) begin
      item[i] = ITEM_NONE;
    end
    if (slot >= 24) begin
      if (slot < 28) begin
        item[0] = luma_h_index(0, slot - 24);
      end else begin
        item[0] = 40 + slot - 28;
      end
    end else begin
      if (slot < 16) begin
        n = 4;
        x = slot % 4;
        y = slot / 4;
        left = 4 * x + y;
        right = (x < 3) ? 4 * (x + 1) + y : ITEM_RIGHT;
        top = luma_h_index(y, x);
        bottom = (y < 3) ? luma_h_index(y + 1, x) : ITEM_NONE;
      end else begin
        n = 2;
        lane_base = (slot >= 20) ? 2 : 0;
        x = (slot - 16) % 2;
        y = ((slot - 16) % 4) / 2;
        left = 4 * (8 + x) + lane_base + y;
        right = (x == 0) ? 4 * 9 + lane_base + y : ITEM_RIGHT;
        top = 4 * (10 + y) + lane_base + x;
        bottom = (y == 0) ? 4 * 11 + lane_base + x : ITEM_NONE;
      end
      item[0] = left;
      if (x < n - 1) begin
        item[1] = right;
        item[2] = top;
        item[3] = bottom;
      end else if (y < n - 1) begin
        item[1] = top;
        item[2] = bottom;
        item[3] = ITEM_RIGHT;
      end else begin
        item[1] = top;
        item[2] = ITEM_RIGHT;
      end
    end
    block_order = item[pos];
  endfunction

  // Own edges that must be done before edge_index, on the block given
  function automatic logic [47:0] preds_on_block(input int slot, input int item_code);
    logic [47:0] mask;
    bit found;
    int item;
    mask = '0;
    found = 1'b0;
    for (int pos = 0; pos < 4; pos++) begin
      item = block_order(slot, pos);
      if (item == item_code) begin
        found = 1'b1;
      end
      if (!found && item < EDGES) begin
        mask[item] = 1'b1;
      end
    end
    preds_on_block = mask;
  endfunction

  function automatic logic [47:0] own_preds(input int edge_index);
    logic [47:0] mask;
    mask = preds_on_block(edge_q_slot(edge_index), edge_index);
    if (!edge_p_left(edge_index)) begin
      mask = mask | preds_on_block(edge_p_slot(edge_index), edge_index);
    end
    own_preds = mask;
  endfunction

  // Edges of the left MB that must be done before its V0 edge_index
  function automatic logic [47:0] left_preds(input int edge_index);
    if (edge_p_left(edge_index)) begin
      left_preds = preds_on_block(edge_p_slot(edge_index), ITEM_RIGHT);
    end else begin
      left_preds = '0;
    end
  endfunction

  // Own edges of a block slot
  function automatic logic [47:0] block_edges(input int slot);
    logic [47:0] mask;
    int item;
    mask = '0;
    for (int pos = 0; pos < 4; pos++) begin
      item = block_order(slot, pos);
      if (item < EDGES) begin
        mask[item] = 1'b1;
      end
    end
    block_edges = mask;
  endfunction

  // Bit of the right-edge flags for a right-column block, or -1
  function automatic int block_right_index(input int slot);
    if (slot < 16) begin
      block_right_index = (slot % 4 == 3) ? slot / 4 : -1;
    end else if (slot < 24) begin
      block_right_index = ((slot - 16) % 2 == 1) ? 4 + (slot - 16) / 2 : -1;
    end else begin
      block_right_index = -1;
    end
  endfunction

  // Edges that do not exist at the left and top picture edges
  function automatic logic [47:0] left_picture_edges();
    logic [47:0] mask;
    mask = '0;
    for (int e = 0; e < EDGES; e++) begin
      mask[e] = edge_p_left(e);
    end
    left_picture_edges = mask;
  endfunction

  function automatic logic [47:0] top_picture_edges();
    logic [47:0] mask;
    mask = '0;
    for (int e = 0; e < EDGES; e++) begin
      mask[e] = edge_top(e);
    end
    top_picture_edges = mask;
  endfunction

  // OUTPUT PAIRS
  // Pair index 0 to 11 is an own pair, 12 to 15 the above pairs (slots 24
  // and 25, 26 and 27, 28 and 29, 30 and 31). Both blocks of a pair sit in
  // banks 2j and 2j+1 of one lane j, the left block in the even bank.

  function automatic int pair_lane(input int pair);
    case (pair)
      0, 7, 8, 13: pair_lane = 0;
      1, 2, 9, 15: pair_lane = 1;
      3, 4, 11, 14: pair_lane = 2;
      default: pair_lane = 3;
    endcase
  endfunction

  function automatic int pair_first_slot(input int pair);
    pair_first_slot = (pair < 12) ? 2 * pair : 24 + 2 * (pair - 12);
  endfunction

  // Pair of the MB above that an above pair holds: 6, 7, 9 and 11
  function automatic logic [3:0] above_pair_number(input logic [1:0] above);
    case (above)
      2'd0: above_pair_number = 4'd6;
      2'd1: above_pair_number = 4'd7;
      2'd2: above_pair_number = 4'd9;
      default: above_pair_number = 4'd11;
    endcase
  endfunction

  function automatic bit pair_bottom(input int pair);
    pair_bottom = (pair == 6) || (pair == 7) || (pair == 9) || (pair == 11);
  endfunction

  // CHROMA QP
  // QPc of the standard's table for qPI, for 8-bit video
  function automatic logic [5:0] chroma_qp(input logic [5:0] qpi);
    if (qpi < 6'd30) begin
      chroma_qp = qpi;
    end else begin
      case (qpi)
        6'd30: chroma_qp = 6'd29;
        6'd31: chroma_qp = 6'd30;
        6'd32: chroma_qp = 6'd31;
        6'd33: chroma_qp = 6'd32;
        6'd34: chroma_qp = 6'd32;
        6'd35: chroma_qp = 6'd33;
        6'd36: chroma_qp = 6'd34;
        6'd37: chroma_qp = 6'd34;
        6'd38: chroma_qp = 6'd35;
        6'd39: chroma_qp = 6'd35;
        6'd40: chroma_qp = 6'd36;
        6'd41: chroma_qp = 6'd36;
        6'd42: chroma_qp = 6'd37;
        6'd43: chroma_qp = 6'd37;
        6'd44: chroma_qp = 6'd37;
        6'd45: chroma_qp = 6'd38;
        6'd46: chroma_qp = 6'd38;
        6'd47: chroma_qp = 6'd38;
        6'd48: chroma_qp = 6'd39;
        6'd49: chroma_qp = 6'd39;
        6'd50: chroma_qp = 6'd39;
        default: chroma_qp = 6'd39;
      endcase
    end
  endfunction

  // FILTER THRESHOLDS
  // Tables 8-16 and 8-17 of the standard, padded to 64 entries with the
  // values of index 51 so that no index reads outside a table.
  localparam logic [7:0] ALPHA_TABLE [64] = '{
    8'd0,   8'd0,   8'd0,   8'd0,   8'd0,   8'd0,   8'd0,   8'd0,
    8'd0,   8'd0,   8'd0,   8'd0,   8'd0,   8'd0,   8'd0,   8'd0,
    8'd4,   8'd4,   8'd5,   8'd6,   8'd7,   8'd8,   8'd9,   8'd10,
    8'd12,  8'd13,  8'd15,  8'd17,  8'd20,  8'd22,  8'd25,  8'd28,
    8'd32,  8'd36,  8'd40,  8'd45,  8'd50,  8'd56,  8'd63,  8'd71,
    8'd80,  8'd90,  8'd101, 8'd113, 8'd127, 8'd144, 8'd162, 8'd182,
    8'd203, 8'd226, 8'd255, 8'd255, 8'd255, 8'd255, 8'd255, 8'd255,
    8'd255, 8'd255, 8'd255, 8'd255, 8'd255, 8'd255, 8'd255, 8'd255
  };

  localparam logic [4:0] BETA_TABLE [64] = '{
    5'd0,  5'd0,  5'd0,  5'd0,  5'd0,  5'd0,  5'd0,  5'd0,
    5'd0,  5'd0,  5'd0,  5'd0,  5'd0,  5'd0,  5'd0,  5'd0,
    5'd2,  5'd2,  5'd2,  5'd3,  5'd3,  5'd3,  5'd3,  5'd4,
    5'd4,  5'd4,  5'd6,  5'd6,  5'd7,  5'd7,  5'd8,  5'd8,
    5'd9,  5'd9,  5'd10, 5'd10, 5'd11, 5'd11, 5'd12, 5'd12,
    5'd13, 5'd13, 5'd14, 5'd14, 5'd15, 5'd15, 5'd16, 5'd16,
    5'd17, 5'd17, 5'd18, 5'd18, 5'd18, 5'd18, 5'd18, 5'd18,
    5'd18, 5'd18, 5'd18, 5'd18, 5'd18, 5'd18, 5'd18, 5'd18
  };

  localparam logic [4:0] TC0_BS1_TABLE [64] = '{
    5'd0,  5'd0,  5'd0,  5'd0,  5'd0,  5'd0,  5'd0,  5'd0,
    5'd0,  5'd0,  5'd0,  5'd0,  5'd0,  5'd0,  5'd0,  5'd0,
    5'd0,  5'd0,  5'd0,  5'd0,  5'd0,  5'd0,  5'd0,  5'd1,
    5'd1,  5'd1,  5'd1,  5'd1,  5'd1,  5'd1,  5'd1,  5'd1,
    5'd1,  5'd2,  5'd2,  5'd2,  5'd2,  5'd3,  5'd3,  5'd3,
    5'd4,  5'd4,  5'd4,  5'd5,  5'd6,  5'd6,  5'd7,  5'd8,
    5'd9,  5'd10, 5'd11, 5'd13, 5'd13, 5'd13, 5'd13, 5'd13,
    5'd13, 5'd13, 5'd13, 5'd13, 5'd13, 5'd13, 5'd13, 5'd13
  };

  localparam logic [4:0] TC0_BS2_TABLE [64] = '{
    5'd0,  5'd0,  5'd0,  5'd0,  5'd0,  5'd0,  5'd0,  5'd0,
    5'd0,  5'd0,  5'd0,  5'd0,  5'd0,  5'd0,  5'd0,  5'd0,
    5'd0,  5'd0,  5'd0,  5'd0,  5'd0,  5'd1,  5'd1,  5'd1,
    5'd1,  5'd1,  5'd1,  5'd1,  5'd1,  5'd1,  5'd1,  5'd2,
    5'd2,  5'd2,  5'd2,  5'd3,  5'd3,  5'd3,  5'd4,  5'd4,
    5'd5,  5'd5,  5'd6,  5'd7,  5'd8,  5'd8,  5'd10, 5'd11,
    5'd12, 5'd13, 5'd15, 5'd17, 5'd17, 5'd17, 5'd17, 5'd17,
    5'd17, 5'd17, 5'd17, 5'd17, 5'd17, 5'd17, 5'd17, 5'd17
  };

  localparam logic [4:0] TC0_BS3_TABLE [64] = '{
    5'd0,  5'd0,  5'd0,  5'd0,  5'd0,  5'd0,  5'd0,  5'd0,
    5'd0,  5'd0,  5'd0,  5'd0,  5'd0,  5'd0,  5'd0,  5'd0,
    5'd0,  5'd1,  5'd1,  5'd1,  5'd1,  5'd1,  5'd1,  5'd1,
    5'd1,  5'd1,  5'd1,  5'd2,  5'd2,  5'd2,  5'd2,  5'd3,
    5'd3,  5'd3,  5'd4,  5'd4,  5'd4,  5'd5,  5'd6,  5'd6,
    5'd7,  5'd8,  5'd9,  5'd10, 5'd11, 5'd13, 5'd14, 5'd16,
    5'd18, 5'd20, 5'd23, 5'd25, 5'd25, 5'd25, 5'd25, 5'd25,
    5'd25, 5'd25, 5'd25, 5'd25, 5'd25, 5'd25, 5'd25, 5'd25
  };

  // tC0 of a line, for bS 1 to 3. Lines of bS 0 and 4 never use it.
  function automatic logic [4:0] tc0_value(input logic [5:0] index_a, input logic [2:0] bs);
    case (bs[1:0])
      2'd1: tc0_value = TC0_BS1_TABLE[index_a];
      2'd2: tc0_value = TC0_BS2_TABLE[index_a];
      default: tc0_value = TC0_BS3_TABLE[index_a];
    endcase
  endfunction

endpackage
