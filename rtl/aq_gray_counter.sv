// Gray-coded event counter

module aq_gray_counter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             increment,
  output logic [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_next;

  assign count_next = count + 1'b1;

  // Advance the binary count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (increment) begin
      count <= count_next;
    end
  end

  // Register the Gray code
  // The hclk synchronizers sample this register with no logic in between,
  // so a count changes exactly one bit of what they see.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gray <= '0;
    end else if (increment) begin
      gray <= count_next ^ (count_next >> 1);
    end
  end

endmodule
