// ABRAXAS-AQ reference model

`timescale 1ns/1ps

package aq_model_pkg;

  localparam int STRIPE_WIDTH = 1024;
  localparam int BEATS_PER_ROW = 256;
  localparam int BLOCKS_PER_ROW = 64;
  localparam int OPERAND_MAX = 511;
  localparam int OPERAND_MIN = -512;
  localparam int CODE_MAX = 4095;
  localparam int RATIO_ONE = 2048;
  localparam longint SUM_MAX = 64'sd2147483647;
  localparam longint SUM_MIN = -64'sd2147483648;

  // Register reset values
  localparam bit [31:0] COH_ACORR_RESET = 32'h0700_0780;
  localparam bit [31:0] FLOOR_RESET = 32'h0900_0500;
  localparam bit [31:0] QP_BASE_RESET = 32'h0301_3F3D;
  localparam bit [31:0] STRENGTH_RESET = 32'h0000_0008;

  // Directions and block sums
  localparam int DIR_H = 0;
  localparam int DIR_V = 1;
  localparam int DIR_D = 2;
  localparam int DIR_A = 3;
  localparam int SUM_AH0 = 4;
  localparam int SUM_AH1 = 5;
  localparam int SUM_AV0 = 6;
  localparam int SUM_AV1 = 7;

  // Operand saturation seen in a block
  localparam int SAT_FULL_HIGH = 1;
  localparam int SAT_FULL_LOW = 2;
  localparam int SAT_HALF_HIGH = 4;
  localparam int SAT_HALF_LOW = 8;

  typedef struct packed {
    logic [5:0] strength;
    logic signed [5:0] qp_busy;
    logic signed [5:0] qp_texture;
    logic signed [5:0] qp_grain;
    logic signed [5:0] qp_flat;
    logic [11:0] floor_hi;
    logic [11:0] floor_lo;
    logic [11:0] acorr_th;
    logic [11:0] coh_th;
  } aq_thresholds_t;

  typedef struct {
    int sum [8];
    int energy [16];
    int code [16];
    int floor_code;
    int coherence;
    int autocorrelation;
    int saturation;
  } aq_block_t;

  // Threshold sets from register words
  function automatic aq_thresholds_t thresholds_from_registers(bit [31:0] coh_acorr,
                                                               bit [31:0] floor_word,
                                                               bit [31:0] qp_base,
                                                               bit [31:0] strength);
    aq_thresholds_t set;
    set.coh_th = coh_acorr[11:0];
    set.acorr_th = coh_acorr[27:16];
    set.floor_lo = floor_word[11:0];
    set.floor_hi = floor_word[27:16];
    set.qp_flat = qp_base[5:0];
    set.qp_grain = qp_base[13:8];
    set.qp_texture = qp_base[21:16];
    set.qp_busy = qp_base[29:24];
    set.strength = strength[5:0];
    return set;
  endfunction

  function automatic aq_thresholds_t default_thresholds();
    return thresholds_from_registers(COH_ACORR_RESET, FLOOR_RESET, QP_BASE_RESET, STRENGTH_RESET);
  endfunction

  function automatic string thresholds_text(aq_thresholds_t set);
    int flat = set.qp_flat;
    int grain = set.qp_grain;
    int texture = set.qp_texture;
    int busy = set.qp_busy;
    return $sformatf("coh %03h acorr %03h floor %03h..%03h qp %0d/%0d/%0d/%0d strength %0d",
                     set.coh_th, set.acorr_th, set.floor_lo, set.floor_hi,
                     flat, grain, texture, busy, set.strength);
  endfunction

  function automatic string result_text(bit [31:0] result);
    int offset = $signed(result[31:26]);
    return $sformatf("%08h (offset %0d class %0d floor %03h coh %03h)",
                     result, offset, result[25:24], result[23:12], result[11:0]);
  endfunction

  // Round half up by 16, ahead of saturation
  function automatic int rounded(int response);
    return (response + 8) >>> 4;
  endfunction

  function automatic int operand(int response);
    int value = rounded(response);
    if (value > OPERAND_MAX)
      return OPERAND_MAX;
    if (value < OPERAND_MIN)
      return OPERAND_MIN;
    return value;
  endfunction

  function automatic int saturation_flags(int response, int high_flag, int low_flag);
    int value = rounded(response);
    if (value > OPERAND_MAX)
      return high_flag;
    if (value < OPERAND_MIN)
      return low_flag;
    return 0;
  endfunction

  function automatic int saturate(longint value);
    if (value > SUM_MAX)
      return int'(SUM_MAX);
    if (value < SUM_MIN)
      return int'(SUM_MIN);
    return int'(value);
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int log2code(longint value);
    int exponent;
    longint mantissa;
    if (value <= 0)
      return 0;
    exponent = 0;
    while ((value >> (exponent + 1)) != 0)
      exponent++;
    if (exponent >= 7)
      mantissa = (value >> (exponent - 7)) & 127;
    else
      mantissa = (value << (7 - exponent)) & 127;
    return 128 * exponent + int'(mantissa);
  endfunction

  function automatic int fourth_lowest(int codes [16]);
    int sorted [16];
    sorted = codes;
    sorted.sort();
    return sorted[3];
  endfunction

  function automatic int qp_base_of(aq_thresholds_t set, int class_index);
    int base;
    case (class_index)
      0: base = set.qp_flat;
      1: base = set.qp_grain;
      2: base = set.qp_texture;
      default: base = set.qp_busy;
    endcase
    return base;
  endfunction

  // Codes of a block from its sums and energies
  function automatic aq_block_t finish_block(aq_block_t block);
    longint coherent;
    longint energy;
    longint autocorr;
    coherent = 0;
    for (int d = DIR_H; d <= DIR_A; d++)
      if (block.sum[d] > coherent)
        coherent = block.sum[d];
    energy = saturate(longint'(block.sum[SUM_AH0]) + longint'(block.sum[SUM_AV0]));
    autocorr = 0;
    if (block.sum[SUM_AH1] > 0)
      autocorr += block.sum[SUM_AH1];
    if (block.sum[SUM_AV1] > 0)
      autocorr += block.sum[SUM_AV1];
    autocorr = saturate(autocorr);
    block.coherence = clamp(log2code(coherent) - log2code(energy) + RATIO_ONE, 0, CODE_MAX);
    block.autocorrelation = clamp(log2code(autocorr) - log2code(energy) + RATIO_ONE, 0, CODE_MAX);
    foreach (block.energy[i])
      block.code[i] = log2code(block.energy[i]);
    block.floor_code = fourth_lowest(block.code);
    return block;
  endfunction

  function automatic int class_of(aq_block_t block, aq_thresholds_t set);
    int floor_lo = set.floor_lo;
    int floor_hi = set.floor_hi;
    int coh_th = set.coh_th;
    int acorr_th = set.acorr_th;
    if (block.floor_code < floor_lo)
      return 0;
    if (block.coherence < coh_th && block.autocorrelation < acorr_th)
      return 1;
    if (block.floor_code < floor_hi)
      return 2;
    return 3;
  endfunction

  function automatic bit [31:0] decide(aq_block_t block, aq_thresholds_t set);
    int class_index = class_of(block, set);
    int offset = qp_base_of(set, class_index);
    int floor_lo = set.floor_lo;
    int strength = set.strength;
    bit [5:0] offset_bits;
    bit [1:0] class_bits;
    bit [11:0] floor_bits;
    bit [11:0] coherence_bits;
    if (class_index >= 2)
      offset = clamp(offset + (((block.floor_code - floor_lo) * strength) >>> 9), -32, 31);
    offset_bits = offset[5:0];
    class_bits = class_index[1:0];
    floor_bits = block.floor_code[11:0];
    coherence_bits = block.coherence[11:0];
    return {offset_bits, class_bits, floor_bits, coherence_bits};
  endfunction

  // Samples of one stripe, and the statistics of its blocks
  class aq_stripe;
    int rows;
    bit [15:0] pixel [$];

    function new();
      rows = 0;
    endfunction

    function void put_beat(int row, int beat, bit [63:0] data);
      int base = row * STRIPE_WIDTH + 4 * beat;
      while (pixel.size() < base + 4)
        pixel.push_back(16'd0);
      for (int i = 0; i < 4; i++)
        pixel[base + i] = data[16 * i +: 16];
      if (row + 1 > rows)
        rows = row + 1;
    endfunction

    function void put_sample(int row, int column, int value);
      int index = row * STRIPE_WIDTH + column;
      while (pixel.size() <= index)
        pixel.push_back(16'd0);
      pixel[index] = value[15:0];
      if (row + 1 > rows)
        rows = row + 1;
    endfunction

    // Replicate the top and left edges
    function int sample(int n, int j);
      int index;
      if (n < 0)
        n = 0;
      if (j < 0)
        j = 0;
      index = n * STRIPE_WIDTH + j;
      if (j >= STRIPE_WIDTH || index >= pixel.size()) begin
        $error("model reads sample (%0d, %0d) that has not arrived", n, j);
        return 0;
      end
      return pixel[index];
    endfunction

    // Replicate the decimated edge, not a decimation of replicated samples
    function int half_sample(int R, int J);
      if (R < 0)
        R = 0;
      if (J < 0)
        J = 0;
      return (sample(2 * R, 2 * J) + sample(2 * R, 2 * J + 1)
              + sample(2 * R + 1, 2 * J) + sample(2 * R + 1, 2 * J + 1) + 2) >> 2;
    endfunction

    function int scale_sample(bit half, int r, int j);
      return half ? half_sample(r, j) : sample(r, j);
    endfunction

    function int response(bit half, int direction, int r, int j);
      int prior;
      int later;
      case (direction)
        DIR_H: begin
          prior = scale_sample(half, r, j - 1);
          later = scale_sample(half, r, j + 1);
        end
        DIR_V: begin
          prior = scale_sample(half, r - 1, j);
          later = scale_sample(half, r + 1, j);
        end
        DIR_D: begin
          prior = scale_sample(half, r - 1, j - 1);
          later = scale_sample(half, r + 1, j + 1);
        end
        default: begin
          prior = scale_sample(half, r - 1, j + 1);
          later = scale_sample(half, r + 1, j - 1);
        end
      endcase
      return 2 * scale_sample(half, r, j) - prior - later;
    endfunction

    function aq_block_t block(int b, int c);
      aq_block_t result;
      longint sum [8];
      int top = 16 * b - 2;
      int left = 16 * c - 2;
      int full [4][17][17];
      int half [4];
      int response_value;
      int flags = 0;

      // Take full-resolution operands, one row and column past the window for lag 1
      for (int rr = 0; rr <= 16; rr++)
        for (int jj = 0; jj <= 16; jj++)
          for (int d = DIR_H; d <= DIR_A; d++) begin
            response_value = response(1'b0, d, top + rr, left + jj);
            flags |= saturation_flags(response_value, SAT_FULL_HIGH, SAT_FULL_LOW);
            full[d][rr][jj] = operand(response_value);
          end

      foreach (sum[s])
        sum[s] = 0;
      foreach (result.energy[e])
        result.energy[e] = 0;

      // Accumulate products over the window
      for (int rr = 0; rr < 16; rr++) begin
        int r = top + rr;
        for (int jj = 0; jj < 16; jj++) begin
          int j = left + jj;
          int h = full[DIR_H][rr][jj];
          int v = full[DIR_V][rr][jj];

          // Pair odd rows with the aligned half-resolution row, at weight two
          if (r & 1) begin
            int R = (r - 1) / 2;
            int J = j >>> 1;
            for (int d = DIR_H; d <= DIR_A; d++) begin
              response_value = response(1'b1, d, R, J);
              flags |= saturation_flags(response_value, SAT_HALF_HIGH, SAT_HALF_LOW);
              half[d] = operand(response_value);
              sum[d] = saturate(sum[d] + 2 * full[d][rr][jj] * half[d]);
            end
          end

          sum[SUM_AH0] = saturate(sum[SUM_AH0] + h * h);
          sum[SUM_AH1] = saturate(sum[SUM_AH1] + h * full[DIR_H][rr][jj + 1]);
          sum[SUM_AV0] = saturate(sum[SUM_AV0] + v * v);
          sum[SUM_AV1] = saturate(sum[SUM_AV1] + v * full[DIR_V][rr + 1][jj]);
          result.energy[(rr / 4) * 4 + jj / 4] += h * h + v * v;
        end
      end

      foreach (sum[s])
        result.sum[s] = int'(sum[s]);
      result.saturation = flags;
      return finish_block(result);
    endfunction
  endclass

endpackage
