// Block sum accumulator

module aq_block_accumulator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               beat_valid,
  input  logic [7:0]         beat,
  input  logic [3:0]         row,
  input  logic signed [22:0] beat_sums [8],
  output logic               bs_ce,
  output logic               bs_we,
  output logic [5:0]         bs_addr,
  output logic [255:0]       bs_wdata,
  input  logic [255:0]       bs_rdata,
  output logic signed [31:0] block_sums [8]
);

  localparam logic signed [33:0] SUM_MAX = 34'sh0_7fff_ffff;
  localparam logic signed [33:0] SUM_MIN = -34'sh0_8000_0000;

  logic                      segment_start;
  logic                      segment_end;
  logic                      first_row;
  logic                      last_row;
  logic                      read_last;
  logic [255:0]              sums_held;
  logic [7:0][24:0]          segment;
  logic signed [31:0]        stored [8];
  logic signed [33:0]        total [8];
  logic signed [31:0]        saturated [8];

  // Decode the beat at the accumulator stage
  assign segment_start = beat_valid && beat[1:0] == 2'd0;
  assign segment_end = beat_valid && beat[1:0] == 2'd3;
  assign first_row = row == 4'd0;
  assign last_row = row == 4'd15;

  // Schedule the BS accesses
  assign bs_ce = segment_start || segment_end;
  assign bs_we = segment_end;
  assign bs_addr = beat[7:2];

  // Flag the cycle in which read data is valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_last <= 1'b0;
    end else begin
      read_last <= segment_start;
    end
  end

  // Capture read data in its only valid cycle
  always_ff @(posedge clk) begin
    if (read_last) begin
      sums_held <= bs_rdata;
    end
  end

  // Accumulate the segment
  always_ff @(posedge clk) begin
    if (beat_valid && !segment_end) begin
      for (int s = 0; s < 8; s++) begin
        segment[s] <= segment_start ? 25'(beat_sums[s]) : segment[s] + 25'(beat_sums[s]);
      end
    end
  end

  // Add and saturate
  // No window can take a sum beyond 2^26 in magnitude, so both saturating arms stay idle
  // from the ports.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      stored[s] = first_row ? '0 : signed'(sums_held[32 * s +: 32]);
      total[s] = 34'(stored[s]) + 34'($signed(segment[s])) + 34'(beat_sums[s]);
      if (total[s] > SUM_MAX) begin
        saturated[s] = 32'(SUM_MAX);
      end else if (total[s] < SUM_MIN) begin
        saturated[s] = 32'(SUM_MIN);
      end else begin
        saturated[s] = 32'(total[s]);
      end
      bs_wdata[32 * s +: 32] = saturated[s];
    end
  end

  // Pass the final sums on
  always_ff @(posedge clk) begin
    if (segment_end && last_row) begin
      block_sums <= saturated;
    end
  end

  // Check the schedule
  a_bs_one_stage: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !bs_ce || beat_valid
  );

  a_bs_read_cycle: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !read_last || $past(bs_ce && !bs_we)
  );

endmodule
