// Sub-block energy accumulator

module aq_energy_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic [7:0]  beat,
  input  logic [1:0]  group_row,
  input  logic [21:0] beat_energy,
  output logic        pe_ce,
  output logic        pe_we,
  output logic [6:0]  pe_addr,
  output logic [63:0] pe_wdata,
  input  logic [63:0] pe_rdata,
  output logic [23:0] energy_low,
  output logic [23:0] energy_high
);

  logic        even_beat;
  logic        odd_beat;
  logic        first_row;
  logic        last_row;
  logic        read_last;
  logic [23:0] held_low;
  logic [23:0] held_high;
  logic [23:0] stored_low;
  logic [23:0] stored_high;
  logic [21:0] even_energy;
  logic [23:0] sum_low;
  logic [23:0] sum_high;

  // Decode the beat at the accumulator stage
  assign even_beat = beat_valid && !beat[0];
  assign odd_beat = beat_valid && beat[0];
  assign first_row = group_row == 2'd0;
  assign last_row = group_row == 2'd3;

  // Schedule the PE accesses
  assign pe_ce = even_beat || (odd_beat && !last_row);
  assign pe_we = odd_beat && !last_row;
  assign pe_addr = beat[7:1];

  // Flag the cycle in which read data is valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_last <= 1'b0;
    end else begin
      read_last <= even_beat;
    end
  end

  // Capture read data in its only valid cycle
  always_ff @(posedge clk) begin
    if (read_last) begin
      held_low <= pe_rdata[23:0];
      held_high <= pe_rdata[55:32];
    end
  end

  // Hold the even beat's energy
  always_ff @(posedge clk) begin
    if (even_beat) begin
      even_energy <= beat_energy;
    end
  end

  // Select the stored partial energies
  // An odd beat right behind its read takes the word from the macro output, which is valid
  // in that cycle only.
  always_comb begin
    if (first_row) begin
      stored_low = '0;
      stored_high = '0;
    end else if (read_last) begin
      stored_low = pe_rdata[23:0];
      stored_high = pe_rdata[55:32];
    end else begin
      stored_low = held_low;
      stored_high = held_high;
    end
  end

  // Add both columns of the pair
  assign sum_low = stored_low + 24'(even_energy);
  assign sum_high = stored_high + 24'(beat_energy);
  assign pe_wdata = {8'd0, sum_high, 8'd0, sum_low};

  // Pass completed energies on
  always_ff @(posedge clk) begin
    if (odd_beat && last_row) begin
      energy_low <= sum_low;
      energy_high <= sum_high;
    end
  end

  // Check the schedule
  a_pe_one_stage: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !pe_ce || beat_valid
  );

  a_pe_read_cycle: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !read_last || $past(pe_ce && !pe_we)
  );

endmodule
