// Two-stage H.264 edge filter for one four-line segment of 8-bit frame samples.
module dbf_filter_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic         in_chroma,
  input  logic [11:0]  in_bs,       // line l at [3l+2:3l]
  input  logic [7:0]   in_alpha,
  input  logic [4:0]   in_beta,
  input  logic [19:0]  in_tc0,      // line l at [5l+4:5l]
  input  logic [127:0] in_p,
  input  logic [127:0] in_q,
  output logic         out_valid,
  output logic [127:0] out_p,
  output logic [127:0] out_q
);

  // |a - b| < limit as the sign bits of two differences, so that each side is
  // one adder tree ending in a carry network.
  function automatic logic closer_than(input logic [7:0] a, input logic [7:0] b, input logic [7:0] limit);
    logic signed [9:0] a_side;
    logic signed [9:0] b_side;
    a_side = $signed({2'b00, a}) - $signed({2'b00, b}) - $signed({2'b00, limit});
    b_side = $signed({2'b00, b}) - $signed({2'b00, a}) - $signed({2'b00, limit});
    closer_than = a_side[9] && b_side[9];
  endfunction

  // STAGE F1: DECISIONS AND CANDIDATES
  // Every sum of every branch starts from the registered samples, and no
  // choice between sums is made in this stage. Synthesis merges sums that
  // a late signal chooses between into one adder behind the choice, which
  // would put an adder behind each compare.
  logic         f1_valid;
  logic [127:0] f1_p;
  logic [127:0] f1_q;
  logic [3:0]   f1_filter;          // filterSamplesFlag
  logic [3:0]   f1_bs_strong;       // bS 4
  logic         f1_chroma;
  logic [3:0]   f1_ap_small;        // ap < beta
  logic [3:0]   f1_aq_small;        // aq < beta
  logic [3:0]   f1_p_strong;
  logic [3:0]   f1_q_strong;
  logic [2:0]   f1_over [4];        // delta > tC0 + k
  logic [2:0]   f1_under [4];       // delta < -(tC0 + k)
  logic [3:0]   f1_p1_over;
  logic [3:0]   f1_p1_under;
  logic [3:0]   f1_q1_over;
  logic [3:0]   f1_q1_under;
  logic [4:0]   f1_tc0 [4];
  logic [4:0]   f1_tc [4];
  logic [8:0]   f1_delta [4];       // normal delta before the clip
  logic [7:0]   f1_p1_free [4];     // p1 + delta_p1 before the clip
  logic [7:0]   f1_q1_free [4];
  logic [7:0]   f1_p0_strong [4];
  logic [7:0]   f1_p1_strong [4];
  logic [7:0]   f1_p2_strong [4];
  logic [7:0]   f1_q0_strong [4];
  logic [7:0]   f1_q1_strong [4];
  logic [7:0]   f1_q2_strong [4];
  logic [7:0]   f1_p0_weak [4];
  logic [7:0]   f1_q0_weak [4];

  for (genvar l = 0; l < 4; l++) begin : g_decide
    logic [7:0] p0;
    logic [7:0] p1;
    logic [7:0] p2;
    logic [7:0] p3;
    logic [7:0] q0;
    logic [7:0] q1;
    logic [7:0] q2;
    logic [7:0] q3;
    logic [2:0] bs;
    logic [4:0] tc0;

    assign p0 = in_p[8*(4*l+0) +: 8];
    assign p1 = in_p[8*(4*l+1) +: 8];
    assign p2 = in_p[8*(4*l+2) +: 8];
    assign p3 = in_p[8*(4*l+3) +: 8];
    assign q0 = in_q[8*(4*l+0) +: 8];
    assign q1 = in_q[8*(4*l+1) +: 8];
    assign q2 = in_q[8*(4*l+2) +: 8];
    assign q3 = in_q[8*(4*l+3) +: 8];
    assign bs = in_bs[3*l +: 3];
    assign tc0 = in_tc0[5*l +: 5];

    // Threshold decisions
    logic alpha_ok;
    logic p_beta_ok;
    logic q_beta_ok;
    logic ap_small;
    logic aq_small;
    logic step_small;
    logic signed [9:0] p0_q0_step;
    logic signed [9:0] q0_p0_step;

    assign alpha_ok = closer_than(p0, q0, in_alpha);
    assign p_beta_ok = closer_than(p1, p0, {3'd0, in_beta});
    assign q_beta_ok = closer_than(q1, q0, {3'd0, in_beta});
    assign ap_small = closer_than(p2, p0, {3'd0, in_beta});
    assign aq_small = closer_than(q2, q0, {3'd0, in_beta});

    // |p0 - q0| < (alpha >> 2) + 2, with the 2 folded into the differences
    assign p0_q0_step = $signed({2'b00, p0}) - $signed({2'b00, q0}) - $signed({4'd0, in_alpha[7:2]}) - 10'sd2;
    assign q0_p0_step = $signed({2'b00, q0}) - $signed({2'b00, p0}) - $signed({4'd0, in_alpha[7:2]}) - 10'sd2;
    assign step_small = p0_q0_step[9] && q0_p0_step[9];

    // Normal delta against tC0, tC0 + 1 and tC0 + 2
    // delta = (4 (q0 - p0) + (p1 - q1) + 4) >> 3 is compared with tC scaled
    // up by 8, so that the floor never forms a word of its own.
    logic signed [11:0] delta_sum;
    logic signed [11:0] over_sum [3];
    logic signed [11:0] under_sum [3];
    logic [2:0]         over;
    logic [2:0]         under;

    assign delta_sum = $signed({2'b00, q0, 2'b00}) - $signed({2'b00, p0, 2'b00}) + $signed({4'd0, p1}) - $signed({4'd0, q1}) + 12'sd4;

    for (genvar k = 0; k < 3; k++) begin : g_tc
      localparam logic signed [11:0] TC_OFFSET = 12'(4 + 8 * k);

      assign over_sum[k] = $signed({2'b00, q0, 2'b00}) - $signed({2'b00, p0, 2'b00}) + $signed({4'd0, p1}) - $signed({4'd0, q1})
                           - $signed({4'd0, tc0, 3'd0}) - TC_OFFSET;
      assign under_sum[k] = $signed({2'b00, q0, 2'b00}) - $signed({2'b00, p0, 2'b00}) + $signed({4'd0, p1}) - $signed({4'd0, q1})
                            + $signed({4'd0, tc0, 3'd0}) + TC_OFFSET;
      assign over[k] = !over_sum[k][11];
      assign under[k] = under_sum[k][11];
    end

    // tC of the line: tC0 + 1 for chroma, tC0 + ap + aq for luma
    logic [4:0] tc;

    assign tc = tc0 + (in_chroma ? 5'd1 : ({4'd0, ap_small} + {4'd0, aq_small}));

    // Normal p1 and q1
    // p1 + delta_p1 reduces to (2 p2 + p0 + q0 + 1) >> 2, and the clip to
    // tC0 compares the same sum less 4 p1 against 4 tC0.
    logic signed [11:0] p1_over_sum;
    logic signed [11:0] p1_under_sum;
    logic signed [11:0] q1_over_sum;
    logic signed [11:0] q1_under_sum;
    logic [9:0]         p1_free_sum;
    logic [9:0]         q1_free_sum;

    assign p1_over_sum = $signed({3'd0, p2, 1'b0}) + $signed({4'd0, p0}) + $signed({4'd0, q0}) - $signed({2'b00, p1, 2'b00})
                         - $signed({5'd0, tc0, 2'b00}) - 12'sd3;
    assign p1_under_sum = $signed({3'd0, p2, 1'b0}) + $signed({4'd0, p0}) + $signed({4'd0, q0}) - $signed({2'b00, p1, 2'b00})
                          + $signed({5'd0, tc0, 2'b00}) + 12'sd1;
    assign q1_over_sum = $signed({3'd0, q2, 1'b0}) + $signed({4'd0, p0}) + $signed({4'd0, q0}) - $signed({2'b00, q1, 2'b00})
                         - $signed({5'd0, tc0, 2'b00}) - 12'sd3;
    assign q1_under_sum = $signed({3'd0, q2, 1'b0}) + $signed({4'd0, p0}) + $signed({4'd0, q0}) - $signed({2'b00, q1, 2'b00})
                          + $signed({5'd0, tc0, 2'b00}) + 12'sd1;
    assign p1_free_sum = {1'b0, p2, 1'b0} + {2'b00, p0} + {2'b00, q0} + 10'd1;
    assign q1_free_sum = {1'b0, q2, 1'b0} + {2'b00, p0} + {2'b00, q0} + 10'd1;

    // Strong and bS 4 filters
    logic [10:0] p0_strong_sum;
    logic [9:0]  p1_strong_sum;
    logic [10:0] p2_strong_sum;
    logic [10:0] q0_strong_sum;
    logic [9:0]  q1_strong_sum;
    logic [10:0] q2_strong_sum;
    logic [9:0]  p0_weak_sum;
    logic [9:0]  q0_weak_sum;

    assign p0_strong_sum = {3'd0, p2} + {2'd0, p1, 1'b0} + {2'd0, p0, 1'b0} + {2'd0, q0, 1'b0} + {3'd0, q1} + 11'd4;
    assign p1_strong_sum = {2'd0, p2} + {2'd0, p1} + {2'd0, p0} + {2'd0, q0} + 10'd2;
    assign p2_strong_sum = {2'd0, p3, 1'b0} + {2'd0, p2, 1'b0} + {3'd0, p2} + {3'd0, p1} + {3'd0, p0} + {3'd0, q0} + 11'd4;
    assign q0_strong_sum = {3'd0, q2} + {2'd0, q1, 1'b0} + {2'd0, q0, 1'b0} + {2'd0, p0, 1'b0} + {3'd0, p1} + 11'd4;
    assign q1_strong_sum = {2'd0, q2} + {2'd0, q1} + {2'd0, q0} + {2'd0, p0} + 10'd2;
    assign q2_strong_sum = {2'd0, q3, 1'b0} + {2'd0, q2, 1'b0} + {3'd0, q2} + {3'd0, q1} + {3'd0, q0} + {3'd0, p0} + 11'd4;
    assign p0_weak_sum = {1'b0, p1, 1'b0} + {2'd0, p0} + {2'd0, q1} + 10'd2;
    assign q0_weak_sum = {1'b0, q1, 1'b0} + {2'd0, q0} + {2'd0, p1} + 10'd2;

    always_ff @(posedge clk) begin
      f1_filter[l] <= (bs != 3'd0) && alpha_ok && p_beta_ok && q_beta_ok;
      f1_bs_strong[l] <= bs[2];
      f1_ap_small[l] <= ap_small;
      f1_aq_small[l] <= aq_small;
      f1_p_strong[l] <= ap_small && step_small;
      f1_q_strong[l] <= aq_small && step_small;
      f1_over[l] <= over;
      f1_under[l] <= under;
      f1_p1_over[l] <= !p1_over_sum[11];
      f1_p1_under[l] <= p1_under_sum[11];
      f1_q1_over[l] <= !q1_over_sum[11];
      f1_q1_under[l] <= q1_under_sum[11];
      f1_tc0[l] <= tc0;
      f1_tc[l] <= tc;
      f1_delta[l] <= delta_sum[11:3];
      f1_p1_free[l] <= p1_free_sum[9:2];
      f1_q1_free[l] <= q1_free_sum[9:2];
      f1_p0_strong[l] <= p0_strong_sum[10:3];
      f1_p1_strong[l] <= p1_strong_sum[9:2];
      f1_p2_strong[l] <= p2_strong_sum[10:3];
      f1_q0_strong[l] <= q0_strong_sum[10:3];
      f1_q1_strong[l] <= q1_strong_sum[9:2];
      f1_q2_strong[l] <= q2_strong_sum[10:3];
      f1_p0_weak[l] <= p0_weak_sum[9:2];
      f1_q0_weak[l] <= q0_weak_sum[9:2];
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

  // STAGE F2: CLIP AND SELECT
  logic [127:0] filtered_p;
  logic [127:0] filtered_q;

  for (genvar l = 0; l < 4; l++) begin : g_select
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

    // Compares for the tC of the line
    logic over;
    logic under;

    always_comb begin
      if (f1_chroma || (f1_ap_small[l] != f1_aq_small[l])) begin
        over = f1_over[l][1];
        under = f1_under[l][1];
      end else if (f1_ap_small[l]) begin
        over = f1_over[l][2];
        under = f1_under[l][2];
      end else begin
        over = f1_over[l][0];
        under = f1_under[l][0];
      end
    end

    // Normal p0 and q0
    logic signed [8:0] delta;
    logic signed [9:0] p0_sum;
    logic signed [9:0] q0_sum;
    logic [7:0]        p0_normal;
    logic [7:0]        q0_normal;

    always_comb begin
      if (over) begin
        delta = $signed({4'd0, f1_tc[l]});
      end else if (under) begin
        delta = -$signed({4'd0, f1_tc[l]});
      end else begin
        delta = $signed(f1_delta[l]);
      end
    end

    assign p0_sum = $signed({2'b00, p0}) + 10'(delta);
    assign q0_sum = $signed({2'b00, q0}) - 10'(delta);
    assign p0_normal = p0_sum[9] ? 8'd0 : (p0_sum[8] ? 8'd255 : p0_sum[7:0]);
    assign q0_normal = q0_sum[9] ? 8'd0 : (q0_sum[8] ? 8'd255 : q0_sum[7:0]);

    // Normal p1 and q1
    logic [7:0] p1_normal;
    logic [7:0] q1_normal;

    always_comb begin
      if (f1_p1_over[l]) begin
        p1_normal = p1 + {3'd0, f1_tc0[l]};
      end else if (f1_p1_under[l]) begin
        p1_normal = p1 - {3'd0, f1_tc0[l]};
      end else begin
        p1_normal = f1_p1_free[l];
      end
    end

    always_comb begin
      if (f1_q1_over[l]) begin
        q1_normal = q1 + {3'd0, f1_tc0[l]};
      end else if (f1_q1_under[l]) begin
        q1_normal = q1 - {3'd0, f1_tc0[l]};
      end else begin
        q1_normal = f1_q1_free[l];
      end
    end

    // Samples
    // Chroma changes p0 and q0 only.
    logic        p_strong;
    logic        q_strong;
    logic [31:0] line_p;
    logic [31:0] line_q;

    assign p_strong = !f1_chroma && f1_p_strong[l];
    assign q_strong = !f1_chroma && f1_q_strong[l];

    always_comb begin
      line_p = {p3, p2, p1, p0};
      line_q = {q3, q2, q1, q0};
      if (f1_filter[l] && f1_bs_strong[l]) begin
        if (p_strong) begin
          line_p[23:0] = {f1_p2_strong[l], f1_p1_strong[l], f1_p0_strong[l]};
        end else begin
          line_p[7:0] = f1_p0_weak[l];
        end
        if (q_strong) begin
          line_q[23:0] = {f1_q2_strong[l], f1_q1_strong[l], f1_q0_strong[l]};
        end else begin
          line_q[7:0] = f1_q0_weak[l];
        end
      end else if (f1_filter[l]) begin
        line_p[7:0] = p0_normal;
        line_q[7:0] = q0_normal;
        if (!f1_chroma && f1_ap_small[l]) begin
          line_p[15:8] = p1_normal;
        end
        if (!f1_chroma && f1_aq_small[l]) begin
          line_q[15:8] = q1_normal;
        end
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
