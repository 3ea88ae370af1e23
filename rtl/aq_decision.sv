// Block decision unit

module aq_decision
  import aq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                operand_load,
  input  logic                exponent_load,
  input  logic                code_load,
  input  logic                ratio_load,
  input  logic                align_load,
  input  logic                class_load,
  input  logic signed [31:0]  block_sums [8],
  input  logic [11:0]         floor_code,
  input  logic                apply_set,
  input  logic [THRESH_W-1:0] waiting_set,
  output logic [31:0]         result
);

  localparam logic [31:0] SUM_MAX = 32'h7fff_ffff;

  logic signed [31:0]  pair_max [2];
  logic signed [31:0]  coherence_max;
  logic [31:0]         lag_positive [2];
  logic [32:0]         energy_total;
  logic [32:0]         lag_total;
  logic [30:0]         coherence_value;
  logic [30:0]         energy_value;
  logic [30:0]         lag_value;
  logic [11:0]         coherence_code;
  logic [11:0]         energy_code;
  logic [11:0]         lag_code;
  logic signed [13:0]  coherence_ratio;
  logic signed [13:0]  lag_ratio;
  logic [11:0]         coherence_clamped;
  logic [11:0]         lag_clamped;
  logic [11:0]         coherence;
  logic [11:0]         correlation;
  logic [11:0]         coherence_aligned;
  logic [11:0]         correlation_aligned;
  logic [THRESH_W-1:0] active_set;
  logic [11:0]         coherence_threshold;
  logic [11:0]         correlation_threshold;
  logic [11:0]         floor_low;
  logic [11:0]         floor_high;
  logic [5:0]          strength;
  logic [5:0]          base_offset [4];
  logic [1:0]          block_class;
  logic [11:0]         floor_excess;
  logic [8:0]          slope;
  logic [1:0]          class_held;
  logic signed [5:0]   base_held;
  logic [8:0]          slope_held;
  logic [11:0]         floor_held;
  logic [11:0]         coherence_held;
  logic signed [10:0]  raised_offset;
  logic [5:0]          offset;

  // Form the decision operands
  always_comb begin
    pair_max[0] = (block_sums[0] > block_sums[1]) ? block_sums[0] : block_sums[1];
    pair_max[1] = (block_sums[2] > block_sums[3]) ? block_sums[2] : block_sums[3];
    coherence_max = (pair_max[0] > pair_max[1]) ? pair_max[0] : pair_max[1];
    lag_positive[0] = block_sums[5][31] ? '0 : unsigned'(block_sums[5]);
    lag_positive[1] = block_sums[7][31] ? '0 : unsigned'(block_sums[7]);
    energy_total = 33'(unsigned'(block_sums[4])) + 33'(unsigned'(block_sums[6]));
    lag_total = 33'(lag_positive[0]) + 33'(lag_positive[1]);
  end

  // Saturate the operand sums
  // The window bound keeps both sums far below 2^31, so the saturating arms stay idle from the ports.
  always_ff @(posedge clk) begin
    if (operand_load) begin
      coherence_value <= coherence_max[31] ? '0 : coherence_max[30:0];
      if (energy_total > 33'(SUM_MAX)) begin
        energy_value <= SUM_MAX[30:0];
      end else begin
        energy_value <= energy_total[30:0];
      end
      if (lag_total > 33'(SUM_MAX)) begin
        lag_value <= SUM_MAX[30:0];
      end else begin
        lag_value <= lag_total[30:0];
      end
    end
  end

  // Take the log2 codes of the three operands
  aq_log2 #(.WIDTH(31)) u_log2_coherence (
    .clk           (clk),
    .load_exponent (exponent_load),
    .load_code     (code_load),
    .value         (coherence_value),
    .code          (coherence_code)
  );

  aq_log2 #(.WIDTH(31)) u_log2_energy (
    .clk           (clk),
    .load_exponent (exponent_load),
    .load_code     (code_load),
    .value         (energy_value),
    .code          (energy_code)
  );

  aq_log2 #(.WIDTH(31)) u_log2_lag (
    .clk           (clk),
    .load_exponent (exponent_load),
    .load_code     (code_load),
    .value         (lag_value),
    .code          (lag_code)
  );

  // Form and clamp the ratios
  always_comb begin
    coherence_ratio = 14'(coherence_code) - 14'(energy_code) + 14'sd2048;
    lag_ratio = 14'(lag_code) - 14'(energy_code) + 14'sd2048;
    if (coherence_ratio < 0) begin
      coherence_clamped = '0;
    end else if (coherence_ratio > 14'sd4095) begin
      coherence_clamped = 12'hfff;
    end else begin
      coherence_clamped = coherence_ratio[11:0];
    end
    if (lag_ratio < 0) begin
      lag_clamped = '0;
    end else if (lag_ratio > 14'sd4095) begin
      lag_clamped = 12'hfff;
    end else begin
      lag_clamped = lag_ratio[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (ratio_load) begin
      coherence <= coherence_clamped;
      correlation <= lag_clamped;
    end
  end

  // Delay the ratios to meet the floor
  always_ff @(posedge clk) begin
    if (align_load) begin
      coherence_aligned <= coherence;
      correlation_aligned <= correlation;
    end
  end

  // Load the active set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_set <= THRESH_DEFAULT;
    end else if (apply_set) begin
      active_set <= waiting_set;
    end
  end

  assign coherence_threshold = active_set[COH_TH_LSB +: 12];
  assign correlation_threshold = active_set[ACORR_TH_LSB +: 12];
  assign floor_low = active_set[FLOOR_LO_LSB +: 12];
  assign floor_high = active_set[FLOOR_HI_LSB +: 12];
  assign base_offset[0] = active_set[QP_FLAT_LSB +: 6];
  assign base_offset[1] = active_set[QP_GRAIN_LSB +: 6];
  assign base_offset[2] = active_set[QP_TEXTURE_LSB +: 6];
  assign base_offset[3] = active_set[QP_BUSY_LSB +: 6];
  assign strength = active_set[STRENGTH_LSB +: 6];

  // Classify the block
  always_comb begin
    if (floor_code < floor_low) begin
      block_class = 2'd0;
    end else if (coherence_aligned < coherence_threshold && correlation_aligned < correlation_threshold) begin
      block_class = 2'd1;
    end else if (floor_code < floor_high) begin
      block_class = 2'd2;
    end else begin
      block_class = 2'd3;
    end
  end

  // Scale the floor excess
  assign floor_excess = floor_code - floor_low;
  assign slope = 9'((18'(floor_excess) * 18'(strength)) >> 9);

  // Register every use of the active set in this one stage, so that a set loaded behind a block
  // never reaches it.
  always_ff @(posedge clk) begin
    if (class_load) begin
      class_held <= block_class;
      base_held <= signed'(base_offset[block_class]);
      slope_held <= slope;
      floor_held <= floor_code;
      coherence_held <= coherence_aligned;
    end
  end

  // Raise the offset with the floor
  // Clamp only from above, because the added slope is never negative.
  assign raised_offset = 11'(base_held) + signed'(11'(slope_held));

  always_comb begin
    if (!class_held[1]) begin
      offset = base_held;
    end else if (raised_offset > 11'sd31) begin
      offset = 6'd31;
    end else begin
      offset = raised_offset[5:0];
    end
  end

  assign result = {offset, class_held, floor_held, coherence_held};

endmodule
