// Two-stage signed multiplier

module aq_multiplier (
  input  logic               clk,
  input  logic               load_partial,
  input  logic               load_product,
  input  logic signed [9:0]  multiplicand,
  input  logic signed [9:0]  multiplier,
  output logic signed [19:0] product
);

  logic signed [14:0] wide_multiplicand;
  logic signed [14:0] low_digit;
  logic signed [14:0] high_digit;
  logic signed [14:0] low_partial;
  logic signed [14:0] high_partial;

  // Split the multiplier
  assign wide_multiplicand = 15'(multiplicand);
  assign low_digit = signed'(15'(multiplier[4:0]));
  assign high_digit = 15'(signed'(multiplier[9:5]));

  // Form both partial products
  always_ff @(posedge clk) begin
    if (load_partial) begin
      low_partial <= wide_multiplicand * low_digit;
      high_partial <= wide_multiplicand * high_digit;
    end
  end

  // Add the weighted partial products
  always_ff @(posedge clk) begin
    if (load_product) begin
      product <= (20'(high_partial) <<< 5) + 20'(low_partial);
    end
  end

endmodule
