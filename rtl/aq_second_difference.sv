// Second difference

module aq_second_difference
  import aq_pkg::*;
(
  input  logic [SAMPLE_W-1:0] centre,
  input  logic [SAMPLE_W-1:0] first,
  input  logic [SAMPLE_W-1:0] second,
  output logic [SAMPLE_W+1:0] response
);

  // Form 2c - a - b, which always fits 18 bits signed
  assign response = {1'b0, centre, 1'b0} - {2'b00, first} - {2'b00, second};

endmodule
