// Piecewise-linear log2 code

module aq_log2 #(
  parameter int WIDTH = 24
) (
  input  logic             clk,
  input  logic             load_exponent,
  input  logic             load_code,
  input  logic [WIDTH-1:0] value,
  output logic [11:0]      code
);

  logic [4:0]       exponent;
  logic [4:0]       exponent_held;
  logic [WIDTH-1:0] value_held;
  logic [6:0]       mantissa;

  // Find the leading one
  always_comb begin
    exponent = '0;
    for (int i = 1; i < WIDTH; i++) begin
      if (value[i]) begin
        exponent = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_exponent) begin
      exponent_held <= exponent;
      value_held <= value;
    end
  end

  // Take the mantissa below it
  assign mantissa = 7'((value_held << (5'(WIDTH - 1) - exponent_held)) >> (WIDTH - 8));

  always_ff @(posedge clk) begin
    if (load_code) begin
      code <= {exponent_held, mantissa};
    end
  end

endmodule
