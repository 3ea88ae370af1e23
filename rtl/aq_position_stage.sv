// Beat position pipeline stage

module aq_position_stage (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       previous_valid,
  input  logic       previous_sos,
  input  logic [7:0] previous_beat,
  input  logic [3:0] previous_row,
  output logic       valid,
  output logic       sos,
  output logic [7:0] beat,
  output logic [3:0] row
);

  // Advance the valid bit and start mark
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      valid <= 1'b0;
      sos <= 1'b0;
    end else begin
      valid <= previous_valid;
      sos <= previous_sos;
    end
  end

  // Carry the position with the beat
  always_ff @(posedge clk_core) begin
    if (previous_valid) begin
      beat <= previous_beat;
      row <= previous_row;
    end
  end

endmodule
