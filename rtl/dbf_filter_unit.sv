// Two-stage H.264 edge filter for one four-line segment of 8-bit frame samples.
module dbf_filter_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic         in_chroma,
  input  logic [11:0]  in_bs,       // line l at [3l+2:3l]
  input  logic [5:0]   in_index_a,
  input  logic [5:0]   in_index_b,
  input  logic [127:0] in_p,
  input  logic [127:0] in_q,
  output logic         out_valid,
  output logic [127:0] out_p,
  output logic [127:0] out_q
);

  // THRESHOLD TABLES
  // Table 8-16 and Table 8-17 of the standard, padded to 64 entries with the
  // values of index 51 so that no index reads outside the table.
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

  // Derived from Table 8-16 as (alpha >> 2) + 2, to keep the adder off the decision path
  localparam logic [6:0] STRONG_LIMIT_TABLE [64] = '{
    7'd2  , 7'd2  , 7'd2  , 7'd2  , 7'd2  , 7'd2  , 7'd2  , 7'd2,
    7'd2  , 7'd2  , 7'd2  , 7'd2  , 7'd2  , 7'd2  , 7'd2  , 7'd2,
    7'd3  , 7'd3  , 7'd3  , 7'd3  , 7'd3  , 7'd4  , 7'd4  , 7'd4,
    7'd5  , 7'd5  , 7'd5  , 7'd6  , 7'd7  , 7'd7  , 7'd8  , 7'd9,
    7'd10 , 7'd11 , 7'd12 , 7'd13 , 7'd14 , 7'd16 , 7'd17 , 7'd19,
    7'd22 , 7'd24 , 7'd27 , 7'd30 , 7'd33 , 7'd38 , 7'd42 , 7'd47,
    7'd52 , 7'd58 , 7'd65 , 7'd65 , 7'd65 , 7'd65 , 7'd65 , 7'd65,
    7'd65 , 7'd65 , 7'd65 , 7'd65 , 7'd65 , 7'd65 , 7'd65 , 7'd65
  };

  // STAGE F1: THRESHOLDS AND DECISIONS
  logic [7:0] alpha;
  logic [4:0] beta;
  logic [4:0] tc0_bs1;
  logic [4:0] tc0_bs2;
  logic [4:0] tc0_bs3;
  logic [6:0] strong_limit;

  assign alpha = ALPHA_TABLE[in_index_a];
  assign beta = BETA_TABLE[in_index_b];
  assign tc0_bs1 = TC0_BS1_TABLE[in_index_a];
  assign tc0_bs2 = TC0_BS2_TABLE[in_index_a];
  assign tc0_bs3 = TC0_BS3_TABLE[in_index_a];
  assign strong_limit = STRONG_LIMIT_TABLE[in_index_a];

  logic         f1_valid;
  logic [127:0] f1_p;
  logic [127:0] f1_q;
  logic         f1_chroma;
  logic [3:0]   f1_filter;       // filterSamplesFlag
  logic [3:0]   f1_bs_strong;    // bS 4
  logic [3:0]   f1_ap_small;     // ap < beta
  logic [3:0]   f1_aq_small;     // aq < beta
  logic [3:0]   f1_step_small;   // |p0 - q0| < (alpha >> 2) + 2
  logic [4:0]   f1_tc0 [4];
  logic [4:0]   f1_tc [4];
  logic signed [8:0] f1_delta_0 [4];
  logic signed [8:0] f1_delta_p1 [4];
  logic signed [8:0] f1_delta_q1 [4];

  for (genvar l = 0; l < 4; l++) begin : g_decide
    logic [7:0] p0;
    logic [7:0] p1;
    logic [7:0] p2;
    logic [7:0] q0;
    logic [7:0] q1;
    logic [7:0] q2;
    logic [2:0] bs;

    assign p0 = in_p[8*(4*l+0) +: 8];
    assign p1 = in_p[8*(4*l+1) +: 8];
    assign p2 = in_p[8*(4*l+2) +: 8];
    assign q0 = in_q[8*(4*l+0) +: 8];
    assign q1 = in_q[8*(4*l+1) +: 8];
    assign q2 = in_q[8*(4*l+2) +: 8];
    assign bs = in_bs[3*l +: 3];

    // Sample gradients
    logic [7:0] abs_p0_q0;
    logic [7:0] abs_p1_p0;
    logic [7:0] abs_q1_q0;
    logic [7:0] abs_p2_p0;
    logic [7:0] abs_q2_q0;

    assign abs_p0_q0 = (p0 > q0) ? (p0 - q0) : (q0 - p0);
    assign abs_p1_p0 = (p1 > p0) ? (p1 - p0) : (p0 - p1);
    assign abs_q1_q0 = (q1 > q0) ? (q1 - q0) : (q0 - q1);
    assign abs_p2_p0 = (p2 > p0) ? (p2 - p0) : (p0 - p2);
    assign abs_q2_q0 = (q2 > q0) ? (q2 - q0) : (q0 - q2);

    // Filter decisions
    logic filter_samples;
    logic bs_strong;
    logic ap_small;
    logic aq_small;
    logic step_small;

    assign filter_samples = (bs != 3'd0) && (abs_p0_q0 < alpha) && (abs_p1_p0 < {3'd0, beta}) && (abs_q1_q0 < {3'd0, beta});
    assign bs_strong = bs[2];
    assign ap_small = abs_p2_p0 < {3'd0, beta};
    assign aq_small = abs_q2_q0 < {3'd0, beta};
    assign step_small = abs_p0_q0 < {1'b0, strong_limit};

    // Clipping limits
    logic [4:0] tc0;
    logic [4:0] tc;

    always_comb begin
      case (bs[1:0])
        2'd1: tc0 = tc0_bs1;
        2'd2: tc0 = tc0_bs2;
        default: tc0 = tc0_bs3;
      endcase
    end

    assign tc = in_chroma ? (tc0 + 5'd1) : (tc0 + {4'd0, ap_small} + {4'd0, aq_small});

    // Normal filter deltas before clipping
    logic signed [11:0] delta_0_sum;
    logic [8:0]         average_p0_q0;
    logic signed [10:0] delta_p1_sum;
    logic signed [10:0] delta_q1_sum;

    assign delta_0_sum = ({2'b00, q0, 2'b00} - {2'b00, p0, 2'b00}) + ({4'd0, p1} - {4'd0, q1}) + 12'sd4;
    assign average_p0_q0 = ({1'b0, p0} + {1'b0, q0} + 9'd1) >> 1;
    assign delta_p1_sum = {3'd0, p2} + {2'd0, average_p0_q0} - {2'd0, p1, 1'b0};
    assign delta_q1_sum = {3'd0, q2} + {2'd0, average_p0_q0} - {2'd0, q1, 1'b0};

    always_ff @(posedge clk) begin
      f1_filter[l] <= filter_samples;
      f1_bs_strong[l] <= bs_strong;
      f1_ap_small[l] <= ap_small;
      f1_aq_small[l] <= aq_small;
      f1_step_small[l] <= step_small;
      f1_tc0[l] <= tc0;
      f1_tc[l] <= tc;
      f1_delta_0[l] <= delta_0_sum[11:3];
      f1_delta_p1[l] <= delta_p1_sum[9:1];
      f1_delta_q1[l] <= delta_q1_sum[9:1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      f1_valid <= 1'b0;
    end else begin
      f1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    f1_chroma <= in_chroma;
    f1_p <= in_p;
    f1_q <= in_q;
  end

  // STAGE F2: FILTERED SAMPLES
  logic [127:0] filtered_p;
  logic [127:0] filtered_q;

  for (genvar l = 0; l < 4; l++) begin : g_filter
    logic [7:0] p0;
    logic [7:0] p1;
    logic [7:0] p2;
    logic [7:0] p3;
    logic [7:0] q0;
    logic [7:0] q1;
    logic [7:0] q2;
    logic [7:0] q3;

    assign p0 = f1_p[8*(4*l+0) +: 8];
    assign p1 = f1_p[8*(4*l+1) +: 8];
    assign p2 = f1_p[8*(4*l+2) +: 8];
    assign p3 = f1_p[8*(4*l+3) +: 8];
    assign q0 = f1_q[8*(4*l+0) +: 8];
    assign q1 = f1_q[8*(4*l+1) +: 8];
    assign q2 = f1_q[8*(4*l+2) +: 8];
    assign q3 = f1_q[8*(4*l+3) +: 8];

    // Filter modes
    // The decisions are registered raw and combined here, because the
    // threshold tables make F1 the longer stage.
    logic normal;
    logic p1_normal_on;
    logic q1_normal_on;
    logic p_strong;
    logic q_strong;
    logic p_weak;
    logic q_weak;

    assign normal = f1_filter[l] && !f1_bs_strong[l];
    assign p1_normal_on = normal && !f1_chroma && f1_ap_small[l];
    assign q1_normal_on = normal && !f1_chroma && f1_aq_small[l];
    assign p_strong = f1_filter[l] && f1_bs_strong[l] && !f1_chroma && f1_ap_small[l] && f1_step_small[l];
    assign q_strong = f1_filter[l] && f1_bs_strong[l] && !f1_chroma && f1_aq_small[l] && f1_step_small[l];
    assign p_weak = f1_filter[l] && f1_bs_strong[l] && !p_strong;
    assign q_weak = f1_filter[l] && f1_bs_strong[l] && !q_strong;

    // Clipped normal deltas
    logic signed [8:0] tc;
    logic signed [8:0] tc0;
    logic signed [8:0] delta_0;
    logic signed [8:0] delta_p1;
    logic signed [8:0] delta_q1;

    assign tc = {4'd0, f1_tc[l]};
    assign tc0 = {4'd0, f1_tc0[l]};

    always_comb begin
      if (f1_delta_0[l] > tc) begin
        delta_0 = tc;
      end else if (f1_delta_0[l] < -tc) begin
        delta_0 = -tc;
      end else begin
        delta_0 = f1_delta_0[l];
      end
    end

    always_comb begin
      if (f1_delta_p1[l] > tc0) begin
        delta_p1 = tc0;
      end else if (f1_delta_p1[l] < -tc0) begin
        delta_p1 = -tc0;
      end else begin
        delta_p1 = f1_delta_p1[l];
      end
    end

    always_comb begin
      if (f1_delta_q1[l] > tc0) begin
        delta_q1 = tc0;
      end else if (f1_delta_q1[l] < -tc0) begin
        delta_q1 = -tc0;
      end else begin
        delta_q1 = f1_delta_q1[l];
      end
    end

    // Normal filter
    logic signed [9:0] p0_sum;
    logic signed [9:0] q0_sum;
    logic [7:0]        p0_normal;
    logic [7:0]        q0_normal;
    logic [7:0]        p1_normal;
    logic [7:0]        q1_normal;

    assign p0_sum = $signed({2'b00, p0}) + 10'(delta_0);
    assign q0_sum = $signed({2'b00, q0}) - 10'(delta_0);
    assign p0_normal = p0_sum[9] ? 8'd0 : (p0_sum[8] ? 8'd255 : p0_sum[7:0]);
    assign q0_normal = q0_sum[9] ? 8'd0 : (q0_sum[8] ? 8'd255 : q0_sum[7:0]);
    assign p1_normal = p1 + delta_p1[7:0];
    assign q1_normal = q1 + delta_q1[7:0];

    // Strong filter
    logic [10:0] p0_strong_sum;
    logic [9:0]  p1_strong_sum;
    logic [10:0] p2_strong_sum;
    logic [10:0] q0_strong_sum;
    logic [9:0]  q1_strong_sum;
    logic [10:0] q2_strong_sum;

    assign p0_strong_sum = {3'd0, p2} + {2'd0, p1, 1'b0} + {2'd0, p0, 1'b0} + {2'd0, q0, 1'b0} + {3'd0, q1} + 11'd4;
    assign p1_strong_sum = {2'd0, p2} + {2'd0, p1} + {2'd0, p0} + {2'd0, q0} + 10'd2;
    assign p2_strong_sum = {2'd0, p3, 1'b0} + {2'd0, p2, 1'b0} + {3'd0, p2} + {3'd0, p1} + {3'd0, p0} + {3'd0, q0} + 11'd4;
    assign q0_strong_sum = {3'd0, q2} + {2'd0, q1, 1'b0} + {2'd0, q0, 1'b0} + {2'd0, p0, 1'b0} + {3'd0, p1} + 11'd4;
    assign q1_strong_sum = {2'd0, q2} + {2'd0, q1} + {2'd0, q0} + {2'd0, p0} + 10'd2;
    assign q2_strong_sum = {2'd0, q3, 1'b0} + {2'd0, q2, 1'b0} + {3'd0, q2} + {3'd0, q1} + {3'd0, q0} + {3'd0, p0} + 11'd4;

    // Weak bS 4 filter
    logic [9:0] p0_weak_sum;
    logic [9:0] q0_weak_sum;

    assign p0_weak_sum = {1'b0, p1, 1'b0} + {2'd0, p0} + {2'd0, q1} + 10'd2;
    assign q0_weak_sum = {1'b0, q1, 1'b0} + {2'd0, q0} + {2'd0, p1} + 10'd2;

    // Sample select
    logic [31:0] line_p;
    logic [31:0] line_q;

    always_comb begin
      line_p = {p3, p2, p1, p0};
      line_q = {q3, q2, q1, q0};

      if (normal) begin
        line_p[7:0] = p0_normal;
        line_q[7:0] = q0_normal;
      end
      if (p1_normal_on) begin
        line_p[15:8] = p1_normal;
      end
      if (q1_normal_on) begin
        line_q[15:8] = q1_normal;
      end

      if (p_strong) begin
        line_p[23:0] = {p2_strong_sum[10:3], p1_strong_sum[9:2], p0_strong_sum[10:3]};
      end
      if (q_strong) begin
        line_q[23:0] = {q2_strong_sum[10:3], q1_strong_sum[9:2], q0_strong_sum[10:3]};
      end

      if (p_weak) begin
        line_p[7:0] = p0_weak_sum[9:2];
      end
      if (q_weak) begin
        line_q[7:0] = q0_weak_sum[9:2];
      end
    end

    assign filtered_p[32*l +: 32] = line_p;
    assign filtered_q[32*l +: 32] = line_q;
  end

  logic f2_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      f2_valid <= 1'b0;
    end else begin
      f2_valid <= f1_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_p <= filtered_p;
    out_q <= filtered_q;
  end

  assign out_valid = f2_valid;
endmodule
