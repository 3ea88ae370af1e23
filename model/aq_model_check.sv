// Reference model directed checks

module aq_model_check;
  import aq_model_pkg::*;

  int failures = 0;
  int checks = 0;

  function automatic void expect_equal(string what, longint actual, longint expected);
    checks++;
    if (actual != expected) begin
      failures++;
      $display("MODEL FAIL %s: expected %0d (%0h), got %0d (%0h)", what, expected, expected, actual, actual);
    end
  endfunction

  function automatic aq_stripe flat_stripe(int rows, int level);
    aq_stripe stripe = new();
    for (int n = 0; n < rows; n++)
      for (int j = 0; j < STRIPE_WIDTH; j++)
        stripe.put_sample(n, j, level);
    return stripe;
  endfunction

  function automatic aq_block_t stats(int floor_code, int coherence, int autocorrelation);
    aq_block_t block;
    foreach (block.sum[i])
      block.sum[i] = 0;
    foreach (block.energy[i])
      block.energy[i] = 0;
    foreach (block.code[i])
      block.code[i] = 0;
    block.floor_code = floor_code;
    block.coherence = coherence;
    block.autocorrelation = autocorrelation;
    block.saturation = 0;
    return block;
  endfunction

  task automatic check_log2code();
    $display("model check: log2code");
    expect_equal("log2code(0)", log2code(0), 0);
    expect_equal("log2code(1)", log2code(1), 0);
    expect_equal("log2code(2)", log2code(2), 128);
    expect_equal("log2code(3)", log2code(3), 192);
    expect_equal("log2code(255)", log2code(255), 1023);
    expect_equal("log2code(256)", log2code(256), 1024);
    expect_equal("log2code(1000)", log2code(1000), 1274);
    expect_equal("log2code(1280)", log2code(1280), 1312);
    expect_equal("log2code(120000)", log2code(120000), 2154);
    expect_equal("log2code(2^31-1)", log2code(64'd2147483647), 3967);
  endtask

  task automatic check_operand();
    $display("model check: operand rounding and saturation");
    expect_equal("q(0)", operand(0), 0);
    expect_equal("q(7)", operand(7), 0);
    expect_equal("q(8)", operand(8), 1);
    expect_equal("q(-8)", operand(-8), 0);
    expect_equal("q(-9)", operand(-9), -1);
    expect_equal("q(24)", operand(24), 2);
    expect_equal("q(-24)", operand(-24), -1);
    expect_equal("q(-1600)", operand(-1600), -100);
    expect_equal("q(8175)", operand(8175), 511);
    expect_equal("q(8184)", operand(8184), 511);
    expect_equal("q(-8184)", operand(-8184), -511);
    expect_equal("q(-8200)", operand(-8200), -512);
    expect_equal("q(-8201)", operand(-8201), -512);
    expect_equal("q(131070)", operand(131070), 511);
    expect_equal("q(-131070)", operand(-131070), -512);
  endtask

  task automatic check_rank_and_saturation();
    int codes [16] = '{9, 3, 5, 1, 1, 7, 8, 2, 6, 4, 0, 11, 12, 13, 14, 15};
    int ties [16] = '{7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 2, 2, 2, 9};
    $display("model check: fourth-lowest and saturating sums");
    expect_equal("fourth lowest of a mixed list", fourth_lowest(codes), 2);
    expect_equal("fourth lowest with ties", fourth_lowest(ties), 7);
    expect_equal("saturate above", saturate(64'sd3000000000), 2147483647);
    expect_equal("saturate below", saturate(-64'sd3000000000), -64'sd2147483648);
    expect_equal("saturate inside", saturate(-64'sd123), -123);
  endtask

  task automatic check_decision();
    aq_thresholds_t set = default_thresholds();
    aq_thresholds_t steep = set;
    $display("model check: classes and offsets");
    expect_equal("default COH_TH", set.coh_th, 12'h780);
    expect_equal("default ACORR_TH", set.acorr_th, 12'h700);
    expect_equal("default FLOOR_LO", set.floor_lo, 12'h500);
    expect_equal("default FLOOR_HI", set.floor_hi, 12'h900);
    expect_equal("default flat base", qp_base_of(set, 0), -3);
    expect_equal("default busy base", qp_base_of(set, 3), 3);
    expect_equal("default STRENGTH", set.strength, 8);
    expect_equal("flat below FLOOR_LO", decide(stats(12'h4FF, 12'h800, 12'h800), set), 32'hF44FF800);
    expect_equal("grain at FLOOR_LO", decide(stats(12'h500, 12'h77F, 12'h6FF), set), 32'hFD50077F);
    expect_equal("texture at FLOOR_LO", decide(stats(12'h500, 12'h780, 12'h000), set), 32'h06500780);
    expect_equal("texture below FLOOR_HI", decide(stats(12'h8FF, 12'h780, 12'h000), set), 32'h428FF780);
    expect_equal("busy at FLOOR_HI", decide(stats(12'h900, 12'h780, 12'h000), set), 32'h4F900780);
    steep.strength = 6'd63;
    steep.qp_texture = -6'sd32;
    expect_equal("busy offset saturates high", decide(stats(12'hFFF, 12'hFFF, 12'hFFF), steep), 32'h7FFFFFFF);
    expect_equal("texture offset at the low end", decide(stats(12'h500, 12'hFFF, 12'hFFF), steep), 32'h82500FFF);
  endtask

  task automatic check_flat();
    aq_stripe stripe = flat_stripe(16, 30000);
    $display("model check: flat stripe");
    for (int c = 0; c < BLOCKS_PER_ROW; c++)
      expect_equal($sformatf("flat block (0,%0d)", c), decide(stripe.block(0, c), default_thresholds()), 32'hF4000800);
  endtask

  task automatic check_bright_sample();
    aq_stripe stripe = flat_stripe(32, 0);
    aq_block_t block;
    $display("model check: single bright sample");
    stripe.put_sample(20, 20, 1600);
    block = stripe.block(1, 1);
    expect_equal("bright CH", block.sum[0], 0);
    expect_equal("bright CV", block.sum[1], -5000);
    expect_equal("bright CD", block.sum[2], -5000);
    expect_equal("bright CA", block.sum[3], 0);
    expect_equal("bright AH0", block.sum[4], 60000);
    expect_equal("bright AH1", block.sum[5], -40000);
    expect_equal("bright AV0", block.sum[6], 60000);
    expect_equal("bright AV1", block.sum[7], -40000);
    for (int i = 0; i < 16; i++)
      expect_equal($sformatf("bright energy %0d", i), block.energy[i], i == 5 ? 120000 : 0);
    expect_equal("bright code 5", block.code[5], 2154);
    expect_equal("bright result", decide(block, default_thresholds()), 32'hF4000000);
    expect_equal("left neighbour", decide(stripe.block(1, 0), default_thresholds()), 32'hF4000800);
    expect_equal("upper neighbour", decide(stripe.block(0, 1), default_thresholds()), 32'hF4000800);
  endtask

  task automatic check_top_edge();
    aq_stripe stripe = flat_stripe(32, 0);
    aq_block_t block;
    $display("model check: replicated top edge");
    for (int j = 0; j < STRIPE_WIDTH; j++)
      stripe.put_sample(0, j, 1600);
    for (int c = 0; c < BLOCKS_PER_ROW; c += 21) begin
      block = stripe.block(0, c);
      expect_equal("top edge CH", block.sum[0], 0);
      expect_equal("top edge CV", block.sum[1], -160000);
      expect_equal("top edge CD", block.sum[2], -160000);
      expect_equal("top edge CA", block.sum[3], -160000);
      expect_equal("top edge AV0", block.sum[6], 320000);
      expect_equal("top edge AV1", block.sum[7], -160000);
      expect_equal("top edge energy 0", block.energy[0], 80000);
      expect_equal("top edge energy 4", block.energy[4], 0);
      expect_equal("top edge result", decide(block, default_thresholds()), 32'hF4000000);
    end
    expect_equal("below the edge", decide(stripe.block(1, 5), default_thresholds()), 32'hF4000800);
  endtask

  // Rows 0, 0, L, L and the same picture turned by 90 degrees
  task automatic check_texture();
    aq_stripe across = new();
    aq_stripe down = new();
    aq_block_t block_across;
    aq_block_t block_down;
    $display("model check: regular texture and its 90-degree turn");
    for (int n = 0; n < 32; n++)
      for (int j = 0; j < STRIPE_WIDTH; j++) begin
        across.put_sample(n, j, (n % 4) >= 2 ? 1000 : 0);
        down.put_sample(n, j, (j % 4) >= 2 ? 1000 : 0);
      end
    block_across = across.block(1, 3);
    block_down = down.block(1, 3);
    expect_equal("texture CV", block_across.sum[1], 2000000);
    expect_equal("texture CD", block_across.sum[2], 2000000);
    expect_equal("texture AV0", block_across.sum[6], 1000064);
    expect_equal("texture AV1", block_across.sum[7], 64);
    expect_equal("turned CH", block_down.sum[0], 2000000);
    expect_equal("turned AH0", block_down.sum[4], 1000064);
    expect_equal("turned AH1", block_down.sum[5], 64);
    expect_equal("texture result", decide(block_across, default_thresholds()), 32'h327F4880);
    expect_equal("turned result", decide(block_down, default_thresholds()), 32'h327F4880);
    for (int c = 1; c < BLOCKS_PER_ROW; c++)
      expect_equal($sformatf("equal coherence in block (1,%0d)", c),
                   across.block(1, c).coherence, down.block(1, c).coherence);
  endtask

  task automatic check_checkerboard();
    aq_stripe stripe = new();
    aq_block_t block;
    $display("model check: full-swing checkerboard");
    for (int n = 0; n < 32; n++)
      for (int j = 0; j < STRIPE_WIDTH; j++)
        stripe.put_sample(n, j, ((n + j) % 2) ? 65535 : 0);
    block = stripe.block(1, 1);
    expect_equal("checkerboard AH0", block.sum[4], 66977920);
    expect_equal("checkerboard AH1", block.sum[5], -66977792);
    expect_equal("checkerboard energy", block.energy[7], 8372240);
    expect_equal("checkerboard saturation", block.saturation, SAT_FULL_HIGH | SAT_FULL_LOW);
    expect_equal("checkerboard result", decide(block, default_thresholds()), 32'hFDB7F000);
  endtask

  initial begin
    check_log2code();
    check_operand();
    check_rank_and_saturation();
    check_decision();
    check_flat();
    check_bright_sample();
    check_top_edge();
    check_texture();
    check_checkerboard();
    if (failures == 0)
      $display("MODEL PASS, %0d checks", checks);
    else
      $display("MODEL FAIL, %0d of %0d checks", failures, checks);
    $finish;
  end

endmodule
