// Full-resolution operands

module aq_full_operands
  import aq_pkg::*;
(
  input  logic                           clk_core,
  input  logic                           load,
  input  logic                           align,
  input  logic [6*SAMPLE_W-1:0]          above_window,
  input  logic [7*SAMPLE_W-1:0]          centre_window,
  input  logic [6*SAMPLE_W-1:0]          below_window,
  input  logic [4*SAMPLE_W-1:0]          next_window,
  output logic [(LANES+1)*OPERAND_W-1:0] qh,
  output logic [LANES*OPERAND_W-1:0]     qv,
  output logic [LANES*OPERAND_W-1:0]     qd,
  output logic [LANES*OPERAND_W-1:0]     qa,
  output logic [LANES*OPERAND_W-1:0]     qv_next
);

  logic [(LANES+1)*OPERAND_W-1:0] qh_operand;
  logic [LANES*OPERAND_W-1:0]     qv_operand;
  logic [LANES*OPERAND_W-1:0]     qd_operand;
  logic [LANES*OPERAND_W-1:0]     qa_operand;
  logic [LANES*OPERAND_W-1:0]     qv_next_operand;
  logic [SAMPLE_W+1:0]            horizontal_right;
  logic [(LANES+1)*OPERAND_W-1:0] qh_filtered;
  logic [LANES*OPERAND_W-1:0]     qv_filtered;
  logic [LANES*OPERAND_W-1:0]     qd_filtered;
  logic [LANES*OPERAND_W-1:0]     qa_filtered;
  logic [LANES*OPERAND_W-1:0]     qv_next_filtered;

  // Filter row r at columns 4k-2 to 4k+1, one column a lane
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int COLUMN = l + 1;

    logic [SAMPLE_W+1:0] horizontal;
    logic [SAMPLE_W+1:0] vertical;
    logic [SAMPLE_W+1:0] diagonal;
    logic [SAMPLE_W+1:0] anti_diagonal;
    logic [SAMPLE_W+1:0] vertical_next;

    aq_filter u_filter (
      .centre        (centre_window[SAMPLE_W*COLUMN +: SAMPLE_W]),
      .left          (centre_window[SAMPLE_W*(COLUMN-1) +: SAMPLE_W]),
      .right         (centre_window[SAMPLE_W*(COLUMN+1) +: SAMPLE_W]),
      .up            (above_window[SAMPLE_W*COLUMN +: SAMPLE_W]),
      .down          (below_window[SAMPLE_W*COLUMN +: SAMPLE_W]),
      .up_left       (above_window[SAMPLE_W*(COLUMN-1) +: SAMPLE_W]),
      .up_right      (above_window[SAMPLE_W*(COLUMN+1) +: SAMPLE_W]),
      .down_left     (below_window[SAMPLE_W*(COLUMN-1) +: SAMPLE_W]),
      .down_right    (below_window[SAMPLE_W*(COLUMN+1) +: SAMPLE_W]),
      .horizontal    (horizontal),
      .vertical      (vertical),
      .diagonal      (diagonal),
      .anti_diagonal (anti_diagonal)
    );

    // Filter row r+1 vertically for the lag-1 product
    aq_second_difference u_vertical_next (
      .centre   (below_window[SAMPLE_W*COLUMN +: SAMPLE_W]),
      .first    (centre_window[SAMPLE_W*COLUMN +: SAMPLE_W]),
      .second   (next_window[SAMPLE_W*l +: SAMPLE_W]),
      .response (vertical_next)
    );

    aq_operand u_horizontal (
      .response (horizontal),
      .operand  (qh_operand[OPERAND_W*l +: OPERAND_W])
    );

    aq_operand u_vertical (
      .response (vertical),
      .operand  (qv_operand[OPERAND_W*l +: OPERAND_W])
    );

    aq_operand u_diagonal (
      .response (diagonal),
      .operand  (qd_operand[OPERAND_W*l +: OPERAND_W])
    );

    aq_operand u_anti_diagonal (
      .response (anti_diagonal),
      .operand  (qa_operand[OPERAND_W*l +: OPERAND_W])
    );

    aq_operand u_vertical_next_operand (
      .response (vertical_next),
      .operand  (qv_next_operand[OPERAND_W*l +: OPERAND_W])
    );
  end

  // Filter column 4k+2 horizontally for lane 3's lag-1 product
  aq_second_difference u_horizontal_right (
    .centre   (centre_window[SAMPLE_W*5 +: SAMPLE_W]),
    .first    (centre_window[SAMPLE_W*4 +: SAMPLE_W]),
    .second   (centre_window[SAMPLE_W*6 +: SAMPLE_W]),
    .response (horizontal_right)
  );

  aq_operand u_horizontal_right_operand (
    .response (horizontal_right),
    .operand  (qh_operand[OPERAND_W*LANES +: OPERAND_W])
  );

  // Register the operands
  always_ff @(posedge clk_core) begin
    if (load) begin
      qh_filtered <= qh_operand;
      qv_filtered <= qv_operand;
      qd_filtered <= qd_operand;
      qa_filtered <= qa_operand;
      qv_next_filtered <= qv_next_operand;
    end
  end

  // Delay them by one stage to meet the half-resolution operands
  always_ff @(posedge clk_core) begin
    if (align) begin
      qh <= qh_filtered;
      qv <= qv_filtered;
      qd <= qd_filtered;
      qa <= qa_filtered;
      qv_next <= qv_next_filtered;
    end
  end

endmodule
