// Compare-exchange element

module aq_compare_exchange #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  output logic [WIDTH-1:0] low,
  output logic [WIDTH-1:0] high
);

  logic swap;

  assign swap = second < first;
  assign low = swap ? second : first;
  assign high = swap ? first : second;

endmodule
