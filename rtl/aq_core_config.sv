// Core threshold configuration

module aq_core_config
  import aq_pkg::*;
(
  input  logic                clk_free,
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                gate_enable,
  input  logic                front_sos_in_flight,
  input  logic                back_sos_in_flight,
  input  logic                commit_req,
  input  logic [THRESH_W-1:0] commit_set,
  output logic                commit_ack,
  output logic                commit_waiting,
  output logic                core_unconfigured,
  output logic [THRESH_W-1:0] waiting_set
);

  logic commit_req_sync;
  logic sos_in_flight;
  logic copy;

  // Synchronize the commit request
  aq_sync u_req_sync (
    .clk      (clk_free),
    .data_in  (commit_req),
    .data_out (commit_req_sync)
  );

  // Decide the copy
  // The copy also waits for the open gate, because the waiting set is on the
  // gated clock while the acknowledge is on the free-running one.
  assign commit_waiting = commit_req_sync & ~commit_ack;
  assign sos_in_flight = front_sos_in_flight | back_sos_in_flight;
  assign copy = commit_waiting & ~sos_in_flight & gate_enable;

  // Acknowledge until the request drops
  always_ff @(posedge clk_free) begin
    if (!rst_core_n) begin
      commit_ack <= 1'b0;
    end else if (copy) begin
      commit_ack <= 1'b1;
    end else if (!commit_req_sync) begin
      commit_ack <= 1'b0;
    end
  end

  // Track the unconfigured state
  always_ff @(posedge clk_free) begin
    if (!rst_core_n) begin
      core_unconfigured <= 1'b1;
    end else if (copy) begin
      core_unconfigured <= 1'b0;
    end
  end

  // Load the waiting set
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      waiting_set <= THRESH_DEFAULT;
    end else if (copy) begin
      waiting_set <= commit_set;
    end
  end

endmodule
