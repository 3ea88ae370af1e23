// Operand rounding

module aq_operand
  import aq_pkg::*;
(
  input  logic [SAMPLE_W+1:0]  response,
  output logic [OPERAND_W-1:0] operand
);

  logic [SAMPLE_W+2:0] rounded;
  logic [SAMPLE_W-2:0] scaled;
  logic                above_range;
  logic                below_range;

  // Add half of 16 and shift, extending the sign first since the sum can reach 2^17
  assign rounded = {response[SAMPLE_W+1], response} + (SAMPLE_W+3)'(8);
  assign scaled = (SAMPLE_W-1)'(rounded >> 4);

  // Saturate to 10 bits signed
  assign above_range = !scaled[SAMPLE_W-2] & (scaled[SAMPLE_W-3:OPERAND_W-1] != '0);
  assign below_range = scaled[SAMPLE_W-2] & (scaled[SAMPLE_W-3:OPERAND_W-1] != '1);

  always_comb begin
    if (above_range) begin
      operand = {1'b0, {(OPERAND_W-1){1'b1}}};
    end else if (below_range) begin
      operand = {1'b1, {(OPERAND_W-1){1'b0}}};
    end else begin
      operand = scaled[OPERAND_W-1:0];
    end
  end

endmodule
