// Full-resolution window registers

module aq_window
  import aq_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       load,
  input  logic                       first_beat,
  input  logic [LANES*SAMPLE_W-1:0]  row_above,
  input  logic [LANES*SAMPLE_W-1:0]  row_centre,
  input  logic [LANES*SAMPLE_W-1:0]  row_below,
  input  logic [LANES*SAMPLE_W-1:0]  row_next,
  output logic [6*SAMPLE_W-1:0]      above_window,
  output logic [7*SAMPLE_W-1:0]      centre_window,
  output logic [7*SAMPLE_W-1:0]      below_window,
  output logic [6*SAMPLE_W-1:0]      next_window
);

  logic [LANES*SAMPLE_W-1:0] above_current;
  logic [LANES*SAMPLE_W-1:0] centre_current;
  logic [LANES*SAMPLE_W-1:0] below_current;
  logic [LANES*SAMPLE_W-1:0] next_current;
  logic [3*SAMPLE_W-1:0]     above_left;
  logic [3*SAMPLE_W-1:0]     centre_left;
  logic [3*SAMPLE_W-1:0]     below_left;
  logic [2*SAMPLE_W-1:0]     next_left;

  // Load the beat's four columns
  always_ff @(posedge clk_core) begin
    if (load) begin
      above_current <= row_above;
      centre_current <= row_centre;
      below_current <= row_below;
      next_current <= row_next;
    end
  end

  // Keep the previous beat's right columns, or repeat column 0 left of the stripe
  always_ff @(posedge clk_core) begin
    if (load && first_beat) begin
      above_left <= {3{row_above[SAMPLE_W-1:0]}};
      centre_left <= {3{row_centre[SAMPLE_W-1:0]}};
      below_left <= {3{row_below[SAMPLE_W-1:0]}};
      next_left <= {2{row_next[SAMPLE_W-1:0]}};
    end else if (load) begin
      above_left <= above_current[LANES*SAMPLE_W-1:SAMPLE_W];
      centre_left <= centre_current[LANES*SAMPLE_W-1:SAMPLE_W];
      below_left <= below_current[LANES*SAMPLE_W-1:SAMPLE_W];
      next_left <= next_current[LANES*SAMPLE_W-1:2*SAMPLE_W];
    end
  end

  // Present columns 4k-3 to 4k+3 as far as the filters and the decimator reach
  assign above_window = {above_current[3*SAMPLE_W-1:0], above_left};
  assign centre_window = {centre_current, centre_left};
  assign below_window = {below_current, below_left};
  assign next_window = {next_current, next_left};

endmodule
