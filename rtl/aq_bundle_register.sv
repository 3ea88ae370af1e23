// Operand bundle register

module aq_bundle_register
  import aq_pkg::*;
(
  input  logic                           clk_core,
  input  logic                           rst_core_n,
  input  logic                           position_valid,
  input  logic                           position_sos,
  input  logic [7:0]                     position_beat,
  input  logic [3:0]                     position_row,
  input  logic [(LANES+1)*OPERAND_W-1:0] qh,
  input  logic [LANES*OPERAND_W-1:0]     qv,
  input  logic [LANES*OPERAND_W-1:0]     qd,
  input  logic [LANES*OPERAND_W-1:0]     qa,
  input  logic [LANES*OPERAND_W-1:0]     qv_next,
  input  logic [2*OPERAND_W-1:0]         ph,
  input  logic [2*OPERAND_W-1:0]         pv,
  input  logic [2*OPERAND_W-1:0]         pd,
  input  logic [2*OPERAND_W-1:0]         pa,
  output logic                           fe_valid,
  output logic                           fe_sos,
  output logic [7:0]                     fe_beat,
  output logic [3:0]                     fe_row,
  output logic [(LANES+1)*OPERAND_W-1:0] fe_qh,
  output logic [LANES*OPERAND_W-1:0]     fe_qv,
  output logic [LANES*OPERAND_W-1:0]     fe_qd,
  output logic [LANES*OPERAND_W-1:0]     fe_qa,
  output logic [LANES*OPERAND_W-1:0]     fe_qv_next,
  output logic [2*OPERAND_W-1:0]         fe_ph,
  output logic [2*OPERAND_W-1:0]         fe_pv,
  output logic [2*OPERAND_W-1:0]         fe_pd,
  output logic [2*OPERAND_W-1:0]         fe_pa
);

  // Advance the valid bit and start mark
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      fe_valid <= 1'b0;
      fe_sos <= 1'b0;
    end else begin
      fe_valid <= position_valid;
      fe_sos <= position_sos;
    end
  end

  // Register the position and full-resolution operands of every beat
  always_ff @(posedge clk_core) begin
    if (position_valid) begin
      fe_beat <= position_beat;
      fe_row <= position_row;
      fe_qh <= qh;
      fe_qv <= qv;
      fe_qd <= qd;
      fe_qa <= qa;
      fe_qv_next <= qv_next;
    end
  end

  // Register half-resolution operands on odd rows only
  always_ff @(posedge clk_core) begin
    if (position_valid && position_row[0]) begin
      fe_ph <= ph;
      fe_pv <= pv;
      fe_pd <= pd;
      fe_pa <= pa;
    end
  end

endmodule
