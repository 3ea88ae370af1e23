// Directional filters of one position

module aq_filter
  import aq_pkg::*;
(
  input  logic [SAMPLE_W-1:0] centre,
  input  logic [SAMPLE_W-1:0] left,
  input  logic [SAMPLE_W-1:0] right,
  input  logic [SAMPLE_W-1:0] up,
  input  logic [SAMPLE_W-1:0] down,
  input  logic [SAMPLE_W-1:0] up_left,
  input  logic [SAMPLE_W-1:0] up_right,
  input  logic [SAMPLE_W-1:0] down_left,
  input  logic [SAMPLE_W-1:0] down_right,
  output logic [SAMPLE_W+1:0] horizontal,
  output logic [SAMPLE_W+1:0] vertical,
  output logic [SAMPLE_W+1:0] diagonal,
  output logic [SAMPLE_W+1:0] anti_diagonal
);

  aq_second_difference u_horizontal (
    .centre   (centre),
    .first    (left),
    .second   (right),
    .response (horizontal)
  );

  aq_second_difference u_vertical (
    .centre   (centre),
    .first    (up),
    .second   (down),
    .response (vertical)
  );

  aq_second_difference u_diagonal (
    .centre   (centre),
    .first    (up_left),
    .second   (down_right),
    .response (diagonal)
  );

  aq_second_difference u_anti_diagonal (
    .centre   (centre),
    .first    (up_right),
    .second   (down_left),
    .response (anti_diagonal)
  );

endmodule
