// Luma capture

module aq_capture
  import aq_pkg::*;
(
  input  logic                       clk_free,
  input  logic                       rst_n,
  input  logic                       rst_stage1_n,
  input  logic                       in_valid,
  input  logic                       in_sos,
  input  logic [LANES*SAMPLE_W-1:0]  in_data,
  output logic                       capture_valid,
  output logic                       capture_sos,
  output logic [LANES*SAMPLE_W-1:0]  capture_data,
  output logic                       capture_busy,
  output logic                       capture_sos_in_flight
);

  logic                      stage1_valid;
  logic                      stage1_sos;
  logic [LANES*SAMPLE_W-1:0] stage1_data;

  // Register the ports
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_sos <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage1_sos <= in_valid & in_sos;
    end
  end

  always_ff @(posedge clk_free) begin
    if (in_valid) begin
      stage1_data <= in_data;
    end
  end

  // Register again for the gated domain
  always_ff @(posedge clk_free) begin
    if (!rst_stage1_n) begin
      capture_valid <= 1'b0;
      capture_sos <= 1'b0;
    end else begin
      capture_valid <= stage1_valid;
      capture_sos <= stage1_sos;
    end
  end

  always_ff @(posedge clk_free) begin
    if (stage1_valid) begin
      capture_data <= stage1_data;
    end
  end

  // Report occupancy
  assign capture_busy = stage1_valid | capture_valid;
  assign capture_sos_in_flight = stage1_sos | capture_sos;

endmodule
