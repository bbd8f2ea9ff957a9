// Unit testbench of the edge filter against a behavioural model of the standard's equations.
module tb_dbf_filter_unit;

  localparam int RANDOM_VECTORS = 6000;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         in_valid = 1'b0;
  logic         in_chroma = 1'b0;
  logic [11:0]  in_bs = '0;
  logic [7:0]   in_alpha = '0;
  logic [4:0]   in_beta = '0;
  logic [19:0]  in_tc0 = '0;
  logic [127:0] in_p = '0;
  logic [127:0] in_q = '0;
  logic         out_valid;
  logic [127:0] out_p;
  logic [127:0] out_q;

  dbf_filter_unit dut (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (in_valid),
    .in_chroma  (in_chroma),
    .in_bs      (in_bs),
    .in_alpha   (in_alpha),
    .in_beta    (in_beta),
    .in_tc0     (in_tc0),
    .in_p       (in_p),
    .in_q       (in_q),
    .out_valid  (out_valid),
    .out_p      (out_p),
    .out_q      (out_q)
  );

  always #5 clk = ~clk;

  // MODEL TABLES
  // Table 8-16 and Table 8-17, written as index ranges.
  function automatic int alpha_of(int index);
    int values [36] = '{4, 4, 5, 6, 7, 8, 9, 10, 12, 13, 15, 17, 20, 22, 25, 28, 32, 36,
                        40, 45, 50, 56, 63, 71, 80, 90, 101, 113, 127, 144, 162, 182, 203, 226, 255, 255};
    if (index < 16) return 0;
    return values[index - 16];
  endfunction

  function automatic int beta_of(int index);
    int values [36] = '{2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 6, 6, 7, 7, 8, 8, 9, 9,
                        10, 10, 11, 11, 12, 12, 13, 13, 14, 14, 15, 15, 16, 16, 17, 17, 18, 18};
    if (index < 16) return 0;
    return values[index - 16];
  endfunction

  function automatic int tc0_of(int index, int bs);
    int bs1 [35] = '{0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 2, 2,
                     2, 2, 3, 3, 3, 4, 4, 4, 5, 6, 6, 7, 8, 9, 10, 11, 13};
    int bs2 [35] = '{0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 2, 2, 2, 2,
                     3, 3, 3, 4, 4, 5, 5, 6, 7, 8, 8, 10, 11, 12, 13, 15, 17};
    int bs3 [35] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 4,
                     4, 4, 5, 6, 6, 7, 8, 9, 10, 11, 13, 14, 16, 18, 20, 23, 25};
    if (index < 17) return 0;
    case (bs)
      1: return bs1[index - 17];
      2: return bs2[index - 17];
      default: return bs3[index - 17];
    endcase
  endfunction

  function automatic int clip3(int low, int high, int value);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int abs_of(int value);
    return (value < 0) ? -value : value;
  endfunction

  // MODEL OF ONE LINE
  int category_count [12];
  string category_name [12] = '{"bS 0", "threshold off", "luma normal", "luma normal p1", "luma normal q1",
                                "luma strong p", "luma strong q", "luma bS 4 weak", "chroma normal",
                                "chroma bS 4", "delta clipped by tC", "p0/q0 saturated"};

  task automatic model_line(input int p_in [4], input int q_in [4], input int bs, input bit chroma,
                            input int index_a, input int index_b, output int p_out [4], output int q_out [4]);
    int alpha;
    int beta;
    int ap;
    int aq;
    int tc0;
    int tc;
    int delta;
    int raw;
    p_out = p_in;
    q_out = q_in;
    alpha = alpha_of(index_a);
    beta = beta_of(index_b);
    if (bs == 0) begin
      category_count[0]++;
      return;
    end
    if (!(abs_of(p_in[0] - q_in[0]) < alpha && abs_of(p_in[1] - p_in[0]) < beta && abs_of(q_in[1] - q_in[0]) < beta)) begin
      category_count[1]++;
      return;
    end
    ap = abs_of(p_in[2] - p_in[0]);
    aq = abs_of(q_in[2] - q_in[0]);
    if (bs < 4) begin
      tc0 = tc0_of(index_a, bs);
      if (chroma) begin
        tc = tc0 + 1;
        category_count[8]++;
      end else begin
        tc = tc0 + (ap < beta ? 1 : 0) + (aq < beta ? 1 : 0);
        category_count[2]++;
      end
      raw = (((q_in[0] - p_in[0]) * 4) + (p_in[1] - q_in[1]) + 4) >>> 3;
      delta = clip3(-tc, tc, raw);
      if (delta != raw) category_count[10]++;
      p_out[0] = clip3(0, 255, p_in[0] + delta);
      q_out[0] = clip3(0, 255, q_in[0] - delta);
      if (p_out[0] != p_in[0] + delta || q_out[0] != q_in[0] - delta) category_count[11]++;
      if (!chroma && ap < beta) begin
        p_out[1] = p_in[1] + clip3(-tc0, tc0, (p_in[2] + ((p_in[0] + q_in[0] + 1) >> 1) - (p_in[1] * 2)) >>> 1);
        category_count[3]++;
      end
      if (!chroma && aq < beta) begin
        q_out[1] = q_in[1] + clip3(-tc0, tc0, (q_in[2] + ((p_in[0] + q_in[0] + 1) >> 1) - (q_in[1] * 2)) >>> 1);
        category_count[4]++;
      end
    end else begin
      if (chroma) category_count[9]++;
      if (!chroma && ap < beta && abs_of(p_in[0] - q_in[0]) < ((alpha >> 2) + 2)) begin
        p_out[0] = (p_in[2] + 2 * p_in[1] + 2 * p_in[0] + 2 * q_in[0] + q_in[1] + 4) >> 3;
        p_out[1] = (p_in[2] + p_in[1] + p_in[0] + q_in[0] + 2) >> 2;
        p_out[2] = (2 * p_in[3] + 3 * p_in[2] + p_in[1] + p_in[0] + q_in[0] + 4) >> 3;
        category_count[5]++;
      end else begin
        p_out[0] = (2 * p_in[1] + p_in[0] + q_in[1] + 2) >> 2;
        if (!chroma) category_count[7]++;
      end
      if (!chroma && aq < beta && abs_of(p_in[0] - q_in[0]) < ((alpha >> 2) + 2)) begin
        q_out[0] = (p_in[1] + 2 * p_in[0] + 2 * q_in[0] + 2 * q_in[1] + q_in[2] + 4) >> 3;
        q_out[1] = (p_in[0] + q_in[0] + q_in[1] + q_in[2] + 2) >> 2;
        q_out[2] = (2 * q_in[3] + 3 * q_in[2] + q_in[1] + q_in[0] + p_in[0] + 4) >> 3;
        category_count[6]++;
      end else begin
        q_out[0] = (2 * q_in[1] + q_in[0] + p_in[1] + 2) >> 2;
        if (!chroma) category_count[7]++;
      end
    end
  endtask

  // MODEL OF ONE SEGMENT
  logic [255:0] expected_queue [$];

  task automatic model_segment(input logic [127:0] p_bits, input logic [127:0] q_bits, input logic [11:0] bs_bits,
                               input bit chroma, input int index_a, input int index_b, output logic [255:0] result);
    int p_in [4];
    int q_in [4];
    int p_out [4];
    int q_out [4];
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 4; i++) begin
        p_in[i] = p_bits[8*(4*l+i) +: 8];
        q_in[i] = q_bits[8*(4*l+i) +: 8];
      end
      model_line(p_in, q_in, int'(bs_bits[3*l +: 3]), chroma, index_a, index_b, p_out, q_out);
      if (chroma) begin
        p_out[2] = p_in[2];
        p_out[3] = p_in[3];
        q_out[2] = q_in[2];
        q_out[3] = q_in[3];
      end
      for (int i = 0; i < 4; i++) begin
        result[8*(4*l+i) +: 8] = 8'(p_out[i]);
        result[128 + 8*(4*l+i) +: 8] = 8'(q_out[i]);
      end
    end
  endtask

  // STIMULUS
  int errors = 0;
  bit break_expected = $test$plusargs("break_expected");  // negative run
  int checked = 0;

  function automatic int pick_index();
    int choice;
    choice = $urandom_range(0, 9);
    case (choice)
      0: return 0;
      1: return 51;
      2: return $urandom_range(15, 17);
      default: return $urandom_range(0, 51);
    endcase
  endfunction

  function automatic int near(int limit);
    int choice;
    choice = $urandom_range(0, 5);
    case (choice)
      0: return (limit > 0) ? limit - 1 : 0;
      1: return limit;
      2: return limit + 1;
      3: return $urandom_range(0, (limit > 0) ? limit : 1);
      default: return $urandom_range(0, 3);
    endcase
  endfunction

  function automatic int signed_step(int base, int step);
    int value;
    value = ($urandom_range(0, 1) == 1) ? base + step : base - step;
    return clip3(0, 255, value);
  endfunction

  task automatic drive(input logic [127:0] p_bits, input logic [127:0] q_bits, input logic [11:0] bs_bits,
                       input bit chroma, input int index_a, input int index_b);
    logic [255:0] result;
    model_segment(p_bits, q_bits, bs_bits, chroma, index_a, index_b, result);
    expected_queue.push_back(result);
    in_valid <= 1'b1;
    in_chroma <= chroma;
    in_bs <= bs_bits;
    in_alpha <= 8'(alpha_of(index_a));
    in_beta <= 5'(beta_of(index_b));
    for (int l = 0; l < 4; l++) begin
      in_tc0[5*l +: 5] <= 5'(tc0_of(index_a, int'(bs_bits[3*l +: 3])));
    end
    in_p <= p_bits;
    in_q <= q_bits;
    @(posedge clk);
    in_valid <= 1'b0;
    in_p <= 'x;
    in_q <= 'x;
  endtask

  task automatic random_segment();
    logic [127:0] p_bits;
    logic [127:0] q_bits;
    logic [11:0]  bs_bits;
    int index_a;
    int index_b;
    int alpha;
    int beta;
    int base;
    int p0;
    int q0;
    bit chroma;
    index_a = pick_index();
    index_b = ($urandom_range(0, 3) == 0) ? pick_index() : index_a;
    alpha = alpha_of(index_a);
    beta = beta_of(index_b);
    chroma = $urandom_range(0, 2) == 0;
    for (int l = 0; l < 4; l++) begin
      bs_bits[3*l +: 3] = 3'($urandom_range(0, 4));
      if ($urandom_range(0, 7) == 0) begin
        p_bits[32*l +: 32] = $urandom;
        q_bits[32*l +: 32] = $urandom;
      end else begin
        case ($urandom_range(0, 3))
          0: base = $urandom_range(0, 12);
          1: base = $urandom_range(243, 255);
          default: base = $urandom_range(0, 255);
        endcase
        p0 = base;
        if ($urandom_range(0, 2) == 0) begin
          q0 = signed_step(p0, near((alpha >> 2) + 2));
        end else begin
          q0 = signed_step(p0, near(alpha));
        end
        p_bits[8*(4*l+0) +: 8] = 8'(p0);
        q_bits[8*(4*l+0) +: 8] = 8'(q0);
        p_bits[8*(4*l+1) +: 8] = 8'(signed_step(p0, near(beta)));
        q_bits[8*(4*l+1) +: 8] = 8'(signed_step(q0, near(beta)));
        p_bits[8*(4*l+2) +: 8] = 8'(signed_step(p0, near(beta)));
        q_bits[8*(4*l+2) +: 8] = 8'(signed_step(q0, near(beta)));
        p_bits[8*(4*l+3) +: 8] = 8'(signed_step(p0, $urandom_range(0, 2 * beta + 1)));
        q_bits[8*(4*l+3) +: 8] = 8'(signed_step(q0, $urandom_range(0, 2 * beta + 1)));
      end
    end
    drive(p_bits, q_bits, bs_bits, chroma, index_a, index_b);
  endtask

  // THRESHOLD LINES
  // A line is built so that one quantity sits a chosen distance from its
  // limit, with the other conditions of filterSamplesFlag met where they can
  // be. Lines that can't be built are left flat.
  typedef enum int {
    EDGE_ALPHA,
    EDGE_P1_BETA,
    EDGE_Q1_BETA,
    EDGE_P2_BETA,
    EDGE_Q2_BETA,
    EDGE_STRONG,
    EDGE_DELTA,
    EDGE_P1_DELTA,
    EDGE_Q1_DELTA
  } edge_kind_t;

  int unbuilt_lines = 0;

  function automatic int small_step(int beta);
    return (beta > 1) ? $urandom_range(0, beta - 1) : 0;
  endfunction

  function automatic bit in_range(int value);
    return value >= 0 && value <= 255;
  endfunction

  function automatic int normal_delta(int p_in [4], int q_in [4]);
    return (((q_in[0] - p_in[0]) * 4) + (p_in[1] - q_in[1]) + 4) >>> 3;
  endfunction

  function automatic int side_delta(int x2, int x1, int p0, int q0);
    return (x2 + ((p0 + q0 + 1) >> 1) - (x1 * 2)) >>> 1;
  endfunction

  task automatic threshold_line(input edge_kind_t kind, input int target, input int alpha, input int beta,
                                output int p_out [4], output int q_out [4]);
    int p_try [4];
    int q_try [4];
    int sign;
    bit found;
    found = 1'b0;
    for (int attempt = 0; attempt < 400 && !found; attempt++) begin
      sign = ($urandom_range(0, 1) == 1) ? 1 : -1;
      p_try[0] = $urandom_range(0, 255);
      q_try[0] = p_try[0] + sign * ((alpha > 1) ? $urandom_range(0, alpha - 1) : 0);
      p_try[1] = p_try[0] + (($urandom_range(0, 1) == 1) ? 1 : -1) * small_step(beta);
      q_try[1] = q_try[0] + (($urandom_range(0, 1) == 1) ? 1 : -1) * small_step(beta);
      p_try[2] = p_try[0] + (($urandom_range(0, 1) == 1) ? 1 : -1) * $urandom_range(0, beta + 1);
      q_try[2] = q_try[0] + (($urandom_range(0, 1) == 1) ? 1 : -1) * $urandom_range(0, beta + 1);
      p_try[3] = p_try[2] + $urandom_range(0, 8) - 4;
      q_try[3] = q_try[2] + $urandom_range(0, 8) - 4;
      case (kind)
        EDGE_ALPHA: q_try[0] = p_try[0] + sign * target;
        EDGE_P1_BETA: p_try[1] = p_try[0] + sign * target;
        EDGE_Q1_BETA: q_try[1] = q_try[0] + sign * target;
        EDGE_P2_BETA: p_try[2] = p_try[0] + sign * target;
        EDGE_Q2_BETA: q_try[2] = q_try[0] + sign * target;
        EDGE_STRONG: q_try[0] = p_try[0] + sign * target;
        default: ;
      endcase
      found = 1'b1;
      for (int i = 0; i < 4; i++) begin
        found = found && in_range(p_try[i]) && in_range(q_try[i]);
      end
      case (kind)
        EDGE_DELTA: found = found && normal_delta(p_try, q_try) == target;
        EDGE_P1_DELTA: found = found && side_delta(p_try[2], p_try[1], p_try[0], q_try[0]) == target;
        EDGE_Q1_DELTA: found = found && side_delta(q_try[2], q_try[1], p_try[0], q_try[0]) == target;
        default: ;
      endcase
    end
    if (found) begin
      p_out = p_try;
      q_out = q_try;
    end else begin
      p_out = '{100, 100, 100, 100};
      q_out = '{100, 100, 100, 100};
      unbuilt_lines++;
    end
  endtask

  // One segment per kind and index, with the four lines at four distances
  // from the limit and random bS of 1 to 4
  task automatic threshold_segment(input edge_kind_t kind, input int index_a, input int index_b, input bit chroma);
    logic [127:0] p_bits;
    logic [127:0] q_bits;
    logic [11:0]  bs_bits;
    int alpha;
    int beta;
    int tc0;
    int target;
    int p_line [4];
    int q_line [4];
    alpha = alpha_of(index_a);
    beta = beta_of(index_b);
    for (int l = 0; l < 4; l++) begin
      bs_bits[3*l +: 3] = 3'((kind == EDGE_STRONG) ? 4 : $urandom_range(1, 4));
      if (kind >= EDGE_DELTA) begin
        bs_bits[3*l +: 3] = 3'($urandom_range(1, 3));
      end
      tc0 = tc0_of(index_a, int'(bs_bits[3*l +: 3]));
      case (kind)
        EDGE_ALPHA: target = alpha - 2 + l;
        EDGE_STRONG: target = (alpha >> 2) + l;
        EDGE_DELTA: target = (($urandom_range(0, 1) == 1) ? 1 : -1) * (tc0 + l);
        EDGE_P1_DELTA, EDGE_Q1_DELTA: target = (($urandom_range(0, 1) == 1) ? 1 : -1) * (tc0 + l - 1);
        default: target = beta - 2 + l;
      endcase
      threshold_line(kind, (target < 0 && kind < EDGE_DELTA) ? 0 : target, alpha, beta, p_line, q_line);
      for (int i = 0; i < 4; i++) begin
        p_bits[8*(4*l+i) +: 8] = 8'(p_line[i]);
        q_bits[8*(4*l+i) +: 8] = 8'(q_line[i]);
      end
    end
    drive(p_bits, q_bits, bs_bits, chroma, index_a, index_b);
  endtask

  // Lines at the rails whose delta passes tC, so that the clipped result
  // also saturates: line 0 lifts p0, line 1 lowers p0, line 2 lifts q0 and
  // line 3 lowers q0. A large beta against a small tC0 needs indexB above
  // indexA.
  task automatic rail_segment(input int index_a, input int index_b, input bit chroma);
    logic [127:0] p_bits;
    logic [127:0] q_bits;
    logic [11:0]  bs_bits;
    int alpha;
    int beta;
    int rail;
    int step;
    int p_line [4];
    int q_line [4];
    alpha = alpha_of(index_a);
    beta = beta_of(index_b);
    for (int l = 0; l < 4; l++) begin
      bs_bits[3*l +: 3] = 3'($urandom_range(1, 3));
      rail = $urandom_range(0, 3);
      step = $urandom_range(0, (alpha > 4) ? 3 : alpha - 1);
      case (l)
        0: begin
          p_line[0] = 255 - rail;
          q_line[0] = clip3(0, 255, p_line[0] + step);
          p_line[1] = clip3(0, 255, p_line[0] + beta - 1);
          q_line[1] = clip3(0, 255, q_line[0] - beta + 1);
        end
        1: begin
          p_line[0] = rail;
          q_line[0] = clip3(0, 255, p_line[0] - step);
          p_line[1] = clip3(0, 255, p_line[0] - beta + 1);
          q_line[1] = clip3(0, 255, q_line[0] + beta - 1);
        end
        2: begin
          q_line[0] = 255 - rail;
          p_line[0] = clip3(0, 255, q_line[0] + step);
          p_line[1] = clip3(0, 255, p_line[0] - beta + 1);
          q_line[1] = clip3(0, 255, q_line[0] + beta - 1);
        end
        default: begin
          q_line[0] = rail;
          p_line[0] = clip3(0, 255, q_line[0] - step);
          p_line[1] = clip3(0, 255, p_line[0] + beta - 1);
          q_line[1] = clip3(0, 255, q_line[0] - beta + 1);
        end
      endcase
      p_line[2] = clip3(0, 255, p_line[0] + $urandom_range(0, 2 * beta) - beta);
      q_line[2] = clip3(0, 255, q_line[0] + $urandom_range(0, 2 * beta) - beta);
      p_line[3] = p_line[2];
      q_line[3] = q_line[2];
      for (int i = 0; i < 4; i++) begin
        p_bits[8*(4*l+i) +: 8] = 8'(p_line[i]);
        q_bits[8*(4*l+i) +: 8] = 8'(q_line[i]);
      end
    end
    drive(p_bits, q_bits, bs_bits, chroma, index_a, index_b);
  endtask

  // TABLES OF THE DESCRIPTOR PIPELINE
  // The engine looks the thresholds up in dbf_pkg before the filter unit, so
  // those tables are held to the model here.
  task automatic check_tables();
    for (int index = 0; index < 64; index++) begin
      int model_index;
      model_index = (index > 51) ? 51 : index;
      if (int'(dbf_pkg::ALPHA_TABLE[index]) != alpha_of(model_index)) begin
        $error("alpha table at %0d: %0d", index, dbf_pkg::ALPHA_TABLE[index]);
        errors++;
      end
      if (int'(dbf_pkg::BETA_TABLE[index]) != beta_of(model_index)) begin
        $error("beta table at %0d: %0d", index, dbf_pkg::BETA_TABLE[index]);
        errors++;
      end
      for (int bs = 1; bs <= 3; bs++) begin
        if (int'(dbf_pkg::tc0_value(6'(index), 3'(bs))) != tc0_of(model_index, bs)) begin
          $error("tC0 table at %0d, bS %0d: %0d", index, bs, dbf_pkg::tc0_value(6'(index), 3'(bs)));
          errors++;
        end
      end
    end
  endtask

  // CHECKER
  logic [1:0] valid_delay = '0;

  always @(posedge clk) begin
    logic [255:0] expected;
    valid_delay <= {valid_delay[0], in_valid && !rst};
    if (!rst) begin
      if (out_valid !== valid_delay[1]) begin
        $error("out_valid %b, expected %b", out_valid, valid_delay[1]);
        errors++;
      end
      if (out_valid === 1'b1) begin
        expected = expected_queue.pop_front();
        checked++;
        if (checked == 1 && ({out_q, out_p} !== ({{4{8'd110, 8'd109, 8'd108, 8'd106}}, {4{8'd100, 8'd101, 8'd103, 8'd104}}} ^ 256'(break_expected)))) begin
          $error("100/110 step at QP 36: p %h q %h", out_p, out_q);
          errors++;
        end
        if ({out_q, out_p} !== expected) begin
          $error("segment %0d: out_p %h out_q %h, expected p %h q %h", checked, out_p, out_q,
                 expected[127:0], expected[255:128]);
          errors++;
        end
      end
    end
  end

  // DIRECTED CASES
  function automatic logic [127:0] flat(int value);
    return {16{8'(value)}};
  endfunction

  initial begin
    logic [127:0] p_bits;
    logic [127:0] q_bits;
    check_tables();
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    // Strong filtering of a 100/110 step at QP 36, worked by hand and checked as segment 1
    drive(flat(100), flat(110), {4{3'd4}}, 1'b0, 36, 36);

    // Every bS, luma and chroma, on the step
    for (int bs = 0; bs <= 4; bs++) begin
      drive(flat(100), flat(110), {4{3'(bs)}}, 1'b0, 36, 36);
      drive(flat(100), flat(110), {4{3'(bs)}}, 1'b1, 36, 36);
    end

    // Index limits
    for (int bs = 0; bs <= 4; bs++) begin
      drive(flat(100), flat(101), {4{3'(bs)}}, 1'b0, 0, 0);
      drive(flat(100), flat(160), {4{3'(bs)}}, 1'b0, 51, 51);
      drive(flat(100), flat(160), {4{3'(bs)}}, 1'b1, 51, 51);
      drive(flat(0), flat(250), {4{3'(bs)}}, 1'b0, 51, 51);
    end

    // Alpha threshold at indexA 40 (alpha 80), one line below, at and above
    p_bits = flat(100);
    q_bits = flat(100);
    q_bits[7:0] = 8'd179;
    q_bits[39:32] = 8'd180;
    q_bits[71:64] = 8'd181;
    q_bits[103:96] = 8'd21;
    drive(p_bits, q_bits, {4{3'd2}}, 1'b0, 40, 40);
    drive(p_bits, q_bits, {4{3'd4}}, 1'b0, 40, 40);

    // Every threshold at every index that filters, luma and chroma
    for (int index = 16; index <= 51; index++) begin
      for (int kind = EDGE_ALPHA; kind <= EDGE_Q1_DELTA; kind++) begin
        threshold_segment(edge_kind_t'(kind), index, index, 1'b0);
        threshold_segment(edge_kind_t'(kind), index, index, 1'b1);
      end
      threshold_segment(EDGE_ALPHA, index, $urandom_range(16, 51), 1'b0);
      threshold_segment(EDGE_DELTA, index, $urandom_range(16, 51), 1'b0);
      for (int index_b = index; index_b <= 51; index_b += 3) begin
        rail_segment(index, index_b, 1'b0);
        rail_segment(index, index_b, 1'b1);
      end
    end

    // Random segments, with gaps in valid
    for (int n = 0; n < RANDOM_VECTORS; n++) begin
      random_segment();
      if ($urandom_range(0, 7) == 0) @(posedge clk);
    end

    repeat (4) @(posedge clk);
    if (expected_queue.size() != 0) begin
      $error("%0d segments never came out", expected_queue.size());
      errors++;
    end
    for (int k = 0; k < 12; k++) begin
      $display("lines %s: %0d", category_name[k], category_count[k]);
    end
    $display("threshold lines that could not be built: %0d", unbuilt_lines);
    $display("segments checked %0d, errors %0d", checked, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
