// Gray to binary conversion

module aq_gray_to_binary #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] binary
);

  // Fold the higher bits into each bit
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    assign binary[i] = ^gray[WIDTH-1:i];
  end

endmodule
