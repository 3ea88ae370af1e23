// Output register

module aq_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        result_valid,
  input  logic [31:0] result,
  output logic        out_valid,
  output logic [31:0] out_result
);

  // Hold the last result while no new one arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_result <= '0;
    end else begin
      out_valid <= result_valid;
      if (result_valid) begin
        out_result <= result;
      end
    end
  end

endmodule
