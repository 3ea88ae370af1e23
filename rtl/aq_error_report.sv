// Framing error request

module aq_error_report (
  input  logic clk_free,
  input  logic rst_core_n,
  input  logic frame_error,
  input  logic err_ack,
  output logic err_req
);

  logic err_ack_sync;
  logic err_pending;
  logic error_waiting;

  // Synchronize the acknowledge
  aq_sync u_ack_sync (
    .clk      (clk_free),
    .data_in  (err_ack),
    .data_out (err_ack_sync)
  );

  assign error_waiting = frame_error | err_pending;

  // Raise and drop the request
  always_ff @(posedge clk_free) begin
    if (!rst_core_n) begin
      err_req <= 1'b0;
    end else if (err_req) begin
      err_req <= ~err_ack_sync;
    end else begin
      err_req <= error_waiting & ~err_ack_sync;
    end
  end

  // Hold an error that arrives while the acknowledge falls
  // An error seen while err_req is high is already covered by that request,
  // so only the return phase needs to remember one.
  always_ff @(posedge clk_free) begin
    if (!rst_core_n) begin
      err_pending <= 1'b0;
    end else begin
      err_pending <= ~err_req & err_ack_sync & error_waiting;
    end
  end

endmodule
