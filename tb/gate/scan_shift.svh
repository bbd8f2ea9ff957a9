localparam int CHAINS = 8;
localparam real SHIFT_PERIOD_NS = 10.0;

int chain_count;
int chain_flops [CHAINS];
int chain_invert [CHAINS];
int pattern_bits;
int flip_chain;
int flip_index;
int unsigned random_state;

function automatic bit next_bit();
  random_state ^= random_state << 13;
  random_state ^= random_state >> 17;
  random_state ^= random_state << 5;
  return random_state[7];
endfunction

task automatic read_chain_plan();
  int seed;
  if (!$value$plusargs("chains=%d", chain_count) || chain_count != CHAINS) begin
    $display("SCAN FAIL: the chain plan gives %0d chains, the bench has %0d", chain_count, CHAINS);
    $finish;
  end
  for (int k = 0; k < CHAINS; k++) begin
    if (!$value$plusargs($sformatf("flops%0d=%%d", k), chain_flops[k])
        || !$value$plusargs($sformatf("invert%0d=%%d", k), chain_invert[k]) || chain_flops[k] < 1) begin
      $display("SCAN FAIL: no length or polarity for chain %0d", k);
      $finish;
    end
  end
  if (!$value$plusargs("pattern_bits=%d", pattern_bits)) begin
    pattern_bits = 64;
    for (int k = 0; k < CHAINS; k++) if (chain_flops[k] + 64 > pattern_bits) pattern_bits = chain_flops[k] + 64;
  end
  if (!$value$plusargs("seed=%d", seed)) seed = 1;
  random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
  if (!$value$plusargs("flip_chain=%d", flip_chain)) flip_chain = -1;
  if (!$value$plusargs("flip_index=%d", flip_index)) flip_index = pattern_bits / 2;
endtask

// Bit c enters at scan_in before rising edge c + 1 and must leave at
// scan_out after rising edge c + flops, through flops inversions. The
// output is read late in the low phase, where every end latch is open.
task automatic shift_chains(output int failures);
  bit pattern [CHAINS][$];
  int longest;
  int checked [CHAINS];
  int wrong [CHAINS];
  longest = 0;
  for (int k = 0; k < CHAINS; k++) if (chain_flops[k] > longest) longest = chain_flops[k];
  for (int k = 0; k < CHAINS; k++) begin
    checked[k] = 0;
    wrong[k] = 0;
  end

  for (int c = 0; c < longest + pattern_bits; c++) begin
    for (int k = 0; k < CHAINS; k++) begin
      bit value;
      value = next_bit();
      pattern[k].push_back(value);
      scan_in[k] = value;
    end
    @(posedge clk);
    #(SHIFT_PERIOD_NS * 0.9);
    for (int k = 0; k < CHAINS; k++) begin
      int index;
      logic expected;
      index = c + 1 - chain_flops[k];
      if (index < 0 || index >= pattern_bits) continue;
      expected = pattern[k][index] ^ chain_invert[k][0];
      if (k == flip_chain && index == flip_index) expected = !expected;
      checked[k]++;
      if (scan_out[k] !== expected) begin
        wrong[k]++;
        if (wrong[k] <= 4) $display("chain %0d: bit %0d left as %b, expected %b", k, index, scan_out[k], expected);
      end
    end
    #(SHIFT_PERIOD_NS * 0.05);
  end

  failures = 0;
  for (int k = 0; k < CHAINS; k++) begin
    $display("chain %0d: %0d flops, %sinverting, %0d bits compared, %0d wrong", k, chain_flops[k],
             chain_invert[k] ? "" : "non-", checked[k], wrong[k]);
    if (wrong[k] != 0 || checked[k] != pattern_bits) failures++;
  end
endtask

// The including bench declares clk, scan_en, test_mode, scan_in and scan_out.
task automatic run_scan();
  int failures;
  clk = 1'b0;
  scan_en = 1'b1;
  test_mode = 1'b1;
  scan_in = 8'b0;
  read_chain_plan();
  fork
    forever #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;
  join_none
  #(SHIFT_PERIOD_NS * 0.1);
  shift_chains(failures);
  if (failures == 0) $display("SCAN PASS");
  else $display("SCAN FAIL: %0d chains wrong", failures);
  $finish;
endtask
