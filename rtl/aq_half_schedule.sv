// Half buffer schedule and half window

module aq_half_schedule
  import aq_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_core_n,
  input  logic                          access_valid,
  input  logic [7:0]                    access_beat,
  input  logic [2:0]                    access_row,
  input  logic [2:0]                    access_rows_seen,
  input  logic [2*SAMPLE_W-1:0]         half_pair,
  input  logic [2*SAMPLE_W-1:0]         half_pair_held,
  input  logic                          window_valid,
  input  logic [7:0]                    window_beat,
  input  logic [1:0]                    window_row,
  output logic [1:0]                    half_ce,
  output logic [1:0]                    half_we,
  output logic [2*8-1:0]                half_addr,
  output logic [2*LANES*SAMPLE_W-1:0]   half_wdata,
  input  logic [2*LANES*SAMPLE_W-1:0]   half_rdata,
  output logic [4*SAMPLE_W-1:0]         half_above,
  output logic [4*SAMPLE_W-1:0]         half_centre,
  output logic [4*SAMPLE_W-1:0]         half_below
);

  logic                      access_write;
  logic                      access_read;
  logic                      lower_buffer;
  logic                      centre_half;
  logic [6:0]                word;
  logic                      access_centre_exists;
  logic                      access_above_exists;
  logic                      window_centre_exists;
  logic                      window_above_exists;
  logic                      window_read;
  logic                      window_load;
  logic                      window_first;
  logic [LANES*SAMPLE_W-1:0] above_word;
  logic [LANES*SAMPLE_W-1:0] centre_word;
  logic [2*SAMPLE_W-1:0]     above_memory;
  logic [2*SAMPLE_W-1:0]     centre_memory;
  logic [2*SAMPLE_W-1:0]     above_pair;
  logic [2*SAMPLE_W-1:0]     centre_pair;
  logic [2*SAMPLE_W-1:0]     above_hold;
  logic [2*SAMPLE_W-1:0]     centre_hold;
  logic [2*SAMPLE_W-1:0]     above_current;
  logic [2*SAMPLE_W-1:0]     centre_current;
  logic [2*SAMPLE_W-1:0]     below_current;
  logic [2*SAMPLE_W-1:0]     above_left;
  logic [2*SAMPLE_W-1:0]     centre_left;
  logic [2*SAMPLE_W-1:0]     below_left;

  // Read rows R-1 and R on even beats of odd rows and write row R+1 on odd beats
  assign access_write = access_valid & access_row[0] & access_beat[0];
  assign access_read = access_valid & access_row[0] & !access_beat[0];

  // Find row R+1 by bits 1 and 2 of n, and the half that holds row R by bit 2 of n-3
  assign lower_buffer = access_row[1];
  assign centre_half = 1'((access_row - 3'd3) >> 2);
  assign word = access_beat[7:1];

  for (genvar b = 0; b < 2; b++) begin : g_access
    logic own;

    assign own = lower_buffer == 1'(b);

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        half_ce[b] <= 1'b0;
        half_we[b] <= 1'b0;
      end else begin
        half_ce[b] <= access_read | (access_write & own);
        half_we[b] <= access_write & own;
      end
    end

    // Give rows R+1 and R-1 opposite halves of the buffer that they share
    always_ff @(posedge clk_core) begin
      if (access_write && own) begin
        half_addr[8*b +: 8] <= {access_row[2], word};
      end else if (access_read && own) begin
        half_addr[8*b +: 8] <= {!access_row[2], word};
      end else if (access_read) begin
        half_addr[8*b +: 8] <= {centre_half, word};
      end
    end

    // Write the previous beat's pair and this beat's pair as one word
    // This beat's pair comes straight from the decimator, so that the macro
    // acts as register stage 5 and its read data is registered at stage 6.
    assign half_wdata[LANES*SAMPLE_W*b +: LANES*SAMPLE_W] = {half_pair, half_pair_held};
  end

  // Carry which of rows R and R-1 lie inside the stripe to the window stage
  always_ff @(posedge clk_core) begin
    access_centre_exists <= access_rows_seen >= 3'd3;
    access_above_exists <= access_rows_seen == 3'd4;
    window_centre_exists <= access_centre_exists;
    window_above_exists <= access_above_exists;
  end

  // Take rows R-1 and R from the buffers that hold them
  assign window_load = window_valid & window_row[0];
  assign window_read = window_load & !window_beat[0];
  assign window_first = window_beat == 8'd0;
  assign above_word = window_row[1] ? half_rdata[LANES*SAMPLE_W +: LANES*SAMPLE_W]
                                    : half_rdata[0 +: LANES*SAMPLE_W];
  assign centre_word = window_row[1] ? half_rdata[0 +: LANES*SAMPLE_W]
                                     : half_rdata[LANES*SAMPLE_W +: LANES*SAMPLE_W];

  // Use the read word's left pair now and its right pair on the odd beat after it
  assign above_memory = window_beat[0] ? above_hold : above_word[2*SAMPLE_W-1:0];
  assign centre_memory = window_beat[0] ? centre_hold : centre_word[2*SAMPLE_W-1:0];

  always_ff @(posedge clk_core) begin
    if (window_read) begin
      above_hold <= above_word[LANES*SAMPLE_W-1:2*SAMPLE_W];
      centre_hold <= centre_word[LANES*SAMPLE_W-1:2*SAMPLE_W];
    end
  end

  // Repeat half row 0 for half rows above the stripe
  assign centre_pair = window_centre_exists ? centre_memory : half_pair_held;
  assign above_pair = window_above_exists ? above_memory : centre_pair;

  // Shift the window by one pair, repeating column 0 left of the stripe
  always_ff @(posedge clk_core) begin
    if (window_load) begin
      above_current <= above_pair;
      centre_current <= centre_pair;
      below_current <= half_pair_held;
    end
  end

  always_ff @(posedge clk_core) begin
    if (window_load && window_first) begin
      above_left <= {2{above_pair[SAMPLE_W-1:0]}};
      centre_left <= {2{centre_pair[SAMPLE_W-1:0]}};
      below_left <= {2{half_pair_held[SAMPLE_W-1:0]}};
    end else if (window_load) begin
      above_left <= above_current;
      centre_left <= centre_current;
      below_left <= below_current;
    end
  end

  // Present columns 2k-2 to 2k+1
  assign half_above = {above_current, above_left};
  assign half_centre = {centre_current, centre_left};
  assign half_below = {below_current, below_left};

  // Check the access pattern and the use of read data
  for (genvar b = 0; b < 2; b++) begin : g_check
    write_enabled: assert property (@(posedge clk_core) disable iff (rst_core_n !== 1'b1)
      !half_we[b] || half_ce[b]);

    read_then_use: assert property (@(posedge clk_core) disable iff (rst_core_n !== 1'b1)
      $past(half_ce[b] && !half_we[b]) || !window_read);
  end

  write_alone: assert property (@(posedge clk_core) disable iff (rst_core_n !== 1'b1)
    half_we == 2'b00 || (half_ce == half_we && half_we != 2'b11));

  idle_on_even_rows: assert property (@(posedge clk_core) disable iff (rst_core_n !== 1'b1)
    $past(access_write || access_read) || half_ce == 2'b00);

endmodule
