// Gray count receiver

module aq_gray_sync #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] binary
);

  logic [WIDTH-1:0] gray_sync;

  // Synchronize each bit
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    aq_sync u_sync (
      .clk      (clk),
      .data_in  (gray[i]),
      .data_out (gray_sync[i])
    );
  end

  // Convert the sampled code
  aq_gray_to_binary #(
    .WIDTH (WIDTH)
  ) u_convert (
    .gray   (gray_sync),
    .binary (binary)
  );

endmodule
