// Sub-block rank unit

module aq_rank (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          energy_load,
  input  logic [23:0]   energy_low,
  input  logic [23:0]   energy_high,
  input  logic          code_load,
  input  logic          code_valid,
  input  logic          code_second,
  input  logic          group_valid,
  input  logic          group_first,
  input  logic          list_valid,
  input  logic [7:0]    list_beat,
  input  logic [1:0]    list_block_row,
  output logic          se_ce,
  output logic          se_we,
  output logic [5:0]    se_addr,
  output logic [255:0]  se_wdata,
  input  logic [255:0]  se_rdata,
  output logic [11:0]   floor_code
);

  logic [11:0]  code_low;
  logic [11:0]  code_high;
  logic [11:0]  first_pair [2];
  logic [11:0]  group_codes [4];
  logic [11:0]  group_sorted [4];
  logic [11:0]  sorted_row [4];
  logic [15:0]  stored [12];
  logic [15:0]  incoming [4];
  logic [15:0]  merged [16];
  logic         list_read;
  logic         list_end;
  logic         read_last;
  logic [191:0] list_held;

  // Take the pair's log2 codes
  aq_log2 #(.WIDTH(24)) u_log2_low (
    .clk           (clk),
    .load_exponent (energy_load),
    .load_code     (code_load),
    .value         (energy_low),
    .code          (code_low)
  );

  aq_log2 #(.WIDTH(24)) u_log2_high (
    .clk           (clk),
    .load_exponent (energy_load),
    .load_code     (code_load),
    .value         (energy_high),
    .code          (code_high)
  );

  // Hold the first pair
  always_ff @(posedge clk) begin
    if (code_valid && !code_second) begin
      first_pair[0] <= code_low;
      first_pair[1] <= code_high;
    end
  end

  // Sort the sub-block row
  assign group_codes[0] = first_pair[0];
  assign group_codes[1] = first_pair[1];
  assign group_codes[2] = code_low;
  assign group_codes[3] = code_high;

  aq_sort4 u_sort4 (
    .codes  (group_codes),
    .sorted (group_sorted)
  );

  always_ff @(posedge clk) begin
    if (code_valid && code_second) begin
      sorted_row <= group_sorted;
    end
  end

  // Merge with the earlier rows
  always_comb begin
    for (int f = 0; f < 12; f++) begin
      stored[f] = group_first ? 16'hffff : list_held[16 * f +: 16];
    end
    for (int f = 0; f < 4; f++) begin
      incoming[f] = 16'(sorted_row[f]);
    end
  end

  aq_merge u_merge (
    .clk      (clk),
    .load     (group_valid),
    .stored   (stored),
    .incoming (incoming),
    .merged   (merged)
  );

  // Schedule the SE accesses
  assign list_read = list_valid && list_beat[1:0] == 2'd0;
  assign list_end = list_valid && list_beat[1:0] == 2'd3;
  assign se_ce = list_read || (list_end && list_block_row != 2'd3);
  assign se_we = list_end && list_block_row != 2'd3;
  assign se_addr = list_beat[7:2];

  always_comb begin
    for (int f = 0; f < 16; f++) begin
      se_wdata[16 * f +: 16] = merged[f];
    end
  end

  // Flag the cycle in which read data is valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_last <= 1'b0;
    end else begin
      read_last <= list_read;
    end
  end

  // Capture read data in its only valid cycle
  // The last four fields hold 0xFFFF whenever a merge reads them, so they are not kept.
  always_ff @(posedge clk) begin
    if (read_last) begin
      list_held <= se_rdata[191:0];
    end
  end

  // Take the fourth-lowest code
  always_ff @(posedge clk) begin
    if (list_end && list_block_row == 2'd3) begin
      floor_code <= merged[3][11:0];
    end
  end

  // Check the schedule
  a_se_read_cycle: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !read_last || $past(se_ce && !se_we)
  );

  a_se_one_stage: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !se_ce || list_valid
  );

endmodule
