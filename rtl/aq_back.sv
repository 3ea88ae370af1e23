// ABRAXAS-AQ back end

module aq_back
  import aq_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                fe_valid,
  input  logic                fe_sos,
  input  logic [7:0]          fe_beat,
  input  logic [3:0]          fe_row,
  input  logic [5*10-1:0]     fe_qh,
  input  logic [4*10-1:0]     fe_qv,
  input  logic [4*10-1:0]     fe_qd,
  input  logic [4*10-1:0]     fe_qa,
  input  logic [4*10-1:0]     fe_qv_next,
  input  logic [2*10-1:0]     fe_ph,
  input  logic [2*10-1:0]     fe_pv,
  input  logic [2*10-1:0]     fe_pd,
  input  logic [2*10-1:0]     fe_pa,
  input  logic [THRESH_W-1:0] waiting_set,
  output logic                pe_ce,
  output logic                pe_we,
  output logic [6:0]          pe_addr,
  output logic [63:0]         pe_wdata,
  input  logic [63:0]         pe_rdata,
  output logic                bs_ce,
  output logic                bs_we,
  output logic [5:0]          bs_addr,
  output logic [255:0]        bs_wdata,
  input  logic [255:0]        bs_rdata,
  output logic                se_ce,
  output logic                se_we,
  output logic [5:0]          se_addr,
  output logic [255:0]        se_wdata,
  input  logic [255:0]        se_rdata,
  output logic                out_valid,
  output logic [31:0]         out_result,
  output logic                back_busy,
  output logic                sos_in_flight
);

  // Beats keep their tags through the SE stage at 8
  localparam int TAG_STAGES = 8;

  logic                beat_valid [TAG_STAGES + 1];
  logic                start_mark [TAG_STAGES + 1];
  logic [7:0]          beat_number [TAG_STAGES + 1];
  logic [3:0]          row_number [TAG_STAGES + 1];
  logic                block_end [4:TAG_STAGES];
  logic                pair_end [4:TAG_STAGES];
  logic                mark_decision;
  logic                result_decision;
  logic                result_class;
  logic                tag_busy;
  logic signed [9:0]   horizontal [5];
  logic signed [9:0]   vertical [4];
  logic signed [9:0]   vertical_next [4];
  logic signed [9:0]   full_operands [4][4];
  logic signed [9:0]   half_operands [4][2];
  logic signed [9:0]   lag_multiplicands [4][4];
  logic signed [9:0]   lag_multipliers [4][4];
  logic signed [19:0]  cross_products [4][4];
  logic signed [19:0]  lag_products [4][4];
  logic signed [22:0]  beat_sums [8];
  logic [21:0]         beat_energy;
  logic [23:0]         energy_low;
  logic [23:0]         energy_high;
  logic signed [31:0]  block_sums [8];
  logic [11:0]         floor_code;
  logic [31:0]         result;

  // Tag the bundle as stage 0
  assign beat_valid[0] = fe_valid;
  assign start_mark[0] = fe_valid && fe_sos;
  assign beat_number[0] = fe_beat;
  assign row_number[0] = fe_row;

  // Move every beat one stage a cycle
  for (genvar s = 1; s <= TAG_STAGES; s++) begin : g_tag
    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        beat_valid[s] <= 1'b0;
        start_mark[s] <= 1'b0;
      end else begin
        beat_valid[s] <= beat_valid[s - 1];
        start_mark[s] <= start_mark[s - 1];
      end
    end

    always_ff @(posedge clk_core) begin
      if (beat_valid[s - 1]) begin
        beat_number[s] <= beat_number[s - 1];
        row_number[s] <= row_number[s - 1];
      end
    end
  end

  // Decode the completing beats
  for (genvar s = 4; s <= TAG_STAGES; s++) begin : g_decode
    assign block_end[s] = beat_valid[s] && row_number[s] == 4'd15 && beat_number[s][1:0] == 2'd3;
    assign pair_end[s] = beat_valid[s] && row_number[s][1:0] == 2'd3 && beat_number[s][0];
  end

  // Carry marks and results on
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      mark_decision <= 1'b0;
      result_decision <= 1'b0;
      result_class <= 1'b0;
    end else begin
      mark_decision <= start_mark[TAG_STAGES];
      result_decision <= block_end[TAG_STAGES];
      result_class <= result_decision;
    end
  end

  // Report the pipeline state
  always_comb begin
    sos_in_flight = mark_decision;
    tag_busy = mark_decision || result_decision || result_class;
    for (int s = 1; s <= TAG_STAGES; s++) begin
      sos_in_flight = sos_in_flight || start_mark[s];
      tag_busy = tag_busy || beat_valid[s];
    end
  end

  assign back_busy = tag_busy || out_valid;

  // Unpack the operands
  always_comb begin
    for (int l = 0; l < 5; l++) begin
      horizontal[l] = fe_qh[10 * l +: 10];
    end
    for (int l = 0; l < 4; l++) begin
      vertical[l] = fe_qv[10 * l +: 10];
      vertical_next[l] = fe_qv_next[10 * l +: 10];
      full_operands[0][l] = fe_qh[10 * l +: 10];
      full_operands[1][l] = fe_qv[10 * l +: 10];
      full_operands[2][l] = fe_qd[10 * l +: 10];
      full_operands[3][l] = fe_qa[10 * l +: 10];
    end
    for (int h = 0; h < 2; h++) begin
      half_operands[0][h] = fe_ph[10 * h +: 10];
      half_operands[1][h] = fe_pv[10 * h +: 10];
      half_operands[2][h] = fe_pd[10 * h +: 10];
      half_operands[3][h] = fe_pa[10 * h +: 10];
    end
  end

  // Pair the lag-0 and lag-1 operands
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lag_multiplicands[0][l] = horizontal[l];
      lag_multipliers[0][l] = horizontal[l];
      lag_multiplicands[1][l] = horizontal[l];
      lag_multipliers[1][l] = horizontal[l + 1];
      lag_multiplicands[2][l] = vertical[l];
      lag_multipliers[2][l] = vertical[l];
      lag_multiplicands[3][l] = vertical[l];
      lag_multipliers[3][l] = vertical_next[l];
    end
  end

  // Multiply the operand pairs
  // Lane l pairs with half slice l/2, and the cross-scale multipliers hold still on even rows.
  for (genvar d = 0; d < 4; d++) begin : g_direction
    for (genvar l = 0; l < 4; l++) begin : g_lane
      aq_multiplier u_cross (
        .clk          (clk_core),
        .load_partial (beat_valid[0] && row_number[0][0]),
        .load_product (beat_valid[1] && row_number[1][0]),
        .multiplicand (full_operands[d][l]),
        .multiplier   (half_operands[d][l / 2]),
        .product      (cross_products[d][l])
      );

      aq_multiplier u_lag (
        .clk          (clk_core),
        .load_partial (beat_valid[0]),
        .load_product (beat_valid[1]),
        .multiplicand (lag_multiplicands[d][l]),
        .multiplier   (lag_multipliers[d][l]),
        .product      (lag_products[d][l])
      );
    end
  end

  // Add the lanes
  aq_lane_sum u_lane_sum (
    .clk            (clk_core),
    .load           (beat_valid[2]),
    .cross_row      (row_number[2][0]),
    .cross_products (cross_products),
    .lag_products   (lag_products),
    .beat_sums      (beat_sums),
    .beat_energy    (beat_energy)
  );

  // Accumulate at stage 3
  aq_energy_accumulator u_energy_accumulator (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .beat_valid  (beat_valid[3]),
    .beat        (beat_number[3]),
    .group_row   (row_number[3][1:0]),
    .beat_energy (beat_energy),
    .pe_ce       (pe_ce),
    .pe_we       (pe_we),
    .pe_addr     (pe_addr),
    .pe_wdata    (pe_wdata),
    .pe_rdata    (pe_rdata),
    .energy_low  (energy_low),
    .energy_high (energy_high)
  );

  aq_block_accumulator u_block_accumulator (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .beat_valid (beat_valid[3]),
    .beat       (beat_number[3]),
    .row        (row_number[3]),
    .beat_sums  (beat_sums),
    .bs_ce      (bs_ce),
    .bs_we      (bs_we),
    .bs_addr    (bs_addr),
    .bs_wdata   (bs_wdata),
    .bs_rdata   (bs_rdata),
    .block_sums (block_sums)
  );

  // Rank the sub-blocks
  aq_rank u_rank (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .energy_load    (pair_end[4]),
    .energy_low     (energy_low),
    .energy_high    (energy_high),
    .code_load      (pair_end[5]),
    .code_valid     (pair_end[6]),
    .code_second    (beat_number[6][1]),
    .group_valid    (pair_end[7] && beat_number[7][1]),
    .group_first    (row_number[7][3:2] == 2'd0),
    .list_valid     (beat_valid[8] && row_number[8][1:0] == 2'd3),
    .list_beat      (beat_number[8]),
    .list_block_row (row_number[8][3:2]),
    .se_ce          (se_ce),
    .se_we          (se_we),
    .se_addr        (se_addr),
    .se_wdata       (se_wdata),
    .se_rdata       (se_rdata),
    .floor_code     (floor_code)
  );

  // Decide at stage 9 with the active threshold set
  aq_decision u_decision (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .operand_load  (block_end[4]),
    .exponent_load (block_end[5]),
    .code_load     (block_end[6]),
    .ratio_load    (block_end[7]),
    .align_load    (block_end[8]),
    .class_load    (result_decision),
    .block_sums    (block_sums),
    .floor_code    (floor_code),
    .apply_set     (mark_decision),
    .waiting_set   (waiting_set),
    .result        (result)
  );

  // Align and register the result
  aq_result u_result (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .result_valid (result_class),
    .result       (result),
    .out_valid    (out_valid),
    .out_result   (out_result)
  );

endmodule
