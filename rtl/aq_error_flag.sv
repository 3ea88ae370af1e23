// Framing error status flag

module aq_error_flag (
  input  logic hclk,
  input  logic hresetn,
  input  logic err_req,
  input  logic clear,
  output logic err_ack,
  output logic flag_next
);

  logic err_req_sync;
  logic flag;

  // Synchronize the request
  aq_sync u_req_sync (
    .clk      (hclk),
    .data_in  (err_req),
    .data_out (err_req_sync)
  );

  assign err_ack = err_req_sync;

  // Set over clear
  assign flag_next = err_req_sync | (flag & ~clear);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      flag <= 1'b0;
    end else begin
      flag <= flag_next;
    end
  end

endmodule
