// Half-resolution decimator

module aq_decimator
  import aq_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       load,
  input  logic [LANES*SAMPLE_W-1:0]  row_upper,
  input  logic [LANES*SAMPLE_W-1:0]  row_lower,
  output logic [2*SAMPLE_W-1:0]      half_pair,
  output logic [2*SAMPLE_W-1:0]      half_pair_held
);

  // Average each 2x2 group, rounded half up
  for (genvar i = 0; i < 2; i++) begin : g_average
    logic [SAMPLE_W+1:0] total;

    assign total = {2'b00, row_upper[SAMPLE_W*2*i +: SAMPLE_W]}
                 + {2'b00, row_upper[SAMPLE_W*(2*i+1) +: SAMPLE_W]}
                 + {2'b00, row_lower[SAMPLE_W*2*i +: SAMPLE_W]}
                 + {2'b00, row_lower[SAMPLE_W*(2*i+1) +: SAMPLE_W]}
                 + (SAMPLE_W+2)'(2);
    assign half_pair[SAMPLE_W*i +: SAMPLE_W] = SAMPLE_W'(total >> 2);
  end

  // Keep the pair for the next beat's write and for the half window
  always_ff @(posedge clk_core) begin
    if (load) begin
      half_pair_held <= half_pair;
    end
  end

endmodule
