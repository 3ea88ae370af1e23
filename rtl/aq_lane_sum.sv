// Lane sums of one beat

module aq_lane_sum (
  input  logic               clk,
  input  logic               load,
  input  logic               cross_row,
  input  logic signed [19:0] cross_products [4][4],
  input  logic signed [19:0] lag_products [4][4],
  output logic signed [22:0] beat_sums [8],
  output logic        [21:0] beat_energy
);

  logic signed [22:0] cross_total [4];
  logic signed [22:0] lag_total [4];
  logic signed [22:0] energy_total;

  // Add the lanes
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      cross_total[d] = '0;
      lag_total[d] = '0;
      for (int l = 0; l < 4; l++) begin
        cross_total[d] = cross_total[d] + 23'(cross_products[d][l]);
        lag_total[d] = lag_total[d] + 23'(lag_products[d][l]);
      end
    end
  end

  // Add the beat energy
  always_comb begin
    energy_total = '0;
    for (int l = 0; l < 4; l++) begin
      energy_total = energy_total + 23'(lag_products[0][l]) + 23'(lag_products[2][l]);
    end
  end

  // Weigh cross-scale sums twice, on odd rows only
  always_ff @(posedge clk) begin
    if (load) begin
      for (int d = 0; d < 4; d++) begin
        beat_sums[d] <= cross_row ? cross_total[d] <<< 1 : '0;
        beat_sums[4 + d] <= lag_total[d];
      end
      beat_energy <= energy_total[21:0];
    end
  end

endmodule
