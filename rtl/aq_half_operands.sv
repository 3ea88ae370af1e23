// Half-resolution operands

module aq_half_operands
  import aq_pkg::*;
(
  input  logic [4*SAMPLE_W-1:0]    half_above,
  input  logic [4*SAMPLE_W-1:0]    half_centre,
  input  logic [4*SAMPLE_W-1:0]    half_below,
  output logic [2*OPERAND_W-1:0]   ph,
  output logic [2*OPERAND_W-1:0]   pv,
  output logic [2*OPERAND_W-1:0]   pd,
  output logic [2*OPERAND_W-1:0]   pa
);

  // Filter half row R at columns 2k-1 and 2k
  for (genvar s = 0; s < 2; s++) begin : g_position
    localparam int COLUMN = s + 1;

    logic [SAMPLE_W+1:0] horizontal;
    logic [SAMPLE_W+1:0] vertical;
    logic [SAMPLE_W+1:0] diagonal;
    logic [SAMPLE_W+1:0] anti_diagonal;

    aq_filter u_filter (
      .centre        (half_centre[SAMPLE_W*COLUMN +: SAMPLE_W]),
      .left          (half_centre[SAMPLE_W*(COLUMN-1) +: SAMPLE_W]),
      .right         (half_centre[SAMPLE_W*(COLUMN+1) +: SAMPLE_W]),
      .up            (half_above[SAMPLE_W*COLUMN +: SAMPLE_W]),
      .down          (half_below[SAMPLE_W*COLUMN +: SAMPLE_W]),
      .up_left       (half_above[SAMPLE_W*(COLUMN-1) +: SAMPLE_W]),
      .up_right      (half_above[SAMPLE_W*(COLUMN+1) +: SAMPLE_W]),
      .down_left     (half_below[SAMPLE_W*(COLUMN-1) +: SAMPLE_W]),
      .down_right    (half_below[SAMPLE_W*(COLUMN+1) +: SAMPLE_W]),
      .horizontal    (horizontal),
      .vertical      (vertical),
      .diagonal      (diagonal),
      .anti_diagonal (anti_diagonal)
    );

    aq_operand u_horizontal (
      .response (horizontal),
      .operand  (ph[OPERAND_W*s +: OPERAND_W])
    );

    aq_operand u_vertical (
      .response (vertical),
      .operand  (pv[OPERAND_W*s +: OPERAND_W])
    );

    aq_operand u_diagonal (
      .response (diagonal),
      .operand  (pd[OPERAND_W*s +: OPERAND_W])
    );

    aq_operand u_anti_diagonal (
      .response (anti_diagonal),
      .operand  (pa[OPERAND_W*s +: OPERAND_W])
    );
  end

endmodule
