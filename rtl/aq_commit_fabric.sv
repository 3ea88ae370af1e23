// Fabric side of the commit handshake

module aq_commit_fabric
  import aq_pkg::*;
(
  input  logic                hclk,
  input  logic                hresetn,
  input  logic                commit_write,
  input  logic                commit_address,
  input  logic [THRESH_W-1:0] working_set,
  input  logic                commit_ack,
  input  logic                core_unconfigured,
  output logic                commit_req,
  output logic [THRESH_W-1:0] commit_set,
  output logic                commit_busy,
  output logic                commit_pending_next,
  output logic                committed_next,
  output logic                core_unconfigured_sync
);

  logic commit_ack_sync;
  logic committed;
  logic rerequest;
  logic commit_req_next;

  // Synchronize the core levels
  aq_sync u_ack_sync (
    .clk      (hclk),
    .data_in  (commit_ack),
    .data_out (commit_ack_sync)
  );

  aq_sync u_unconfigured_sync (
    .clk      (hclk),
    .data_in  (core_unconfigured),
    .data_out (core_unconfigured_sync)
  );

  // Busy from the data phase on
  // A COMMIT in its data phase counts as pending, so a COMMIT right behind it
  // gets ERROR and a STATUS read right behind it sees the commit.
  assign commit_busy = commit_req | commit_ack_sync | commit_write;

  // Request the last set again after a core reset
  // A COMMIT in its address phase blocks this, because its data phase would
  // load the commit set while the request is up.
  assign rerequest = core_unconfigured_sync & committed & ~commit_req & ~commit_ack_sync & ~commit_address;

  // Drive the four-phase request
  assign commit_req_next = commit_write | rerequest | (commit_req & ~commit_ack_sync);
  assign commit_pending_next = commit_req_next | commit_ack_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      commit_req <= 1'b0;
    end else begin
      commit_req <= commit_req_next;
    end
  end

  // Record that a set was committed
  assign committed_next = committed | commit_write;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      committed <= 1'b0;
    end else begin
      committed <= committed_next;
    end
  end

  // Load the commit set
  // It has no reset, so a fabric reset in mid-handshake leaves the core to
  // copy either this set or the one before it, never a changing one.
  always_ff @(posedge hclk) begin
    if (commit_write) begin
      commit_set <= working_set;
    end
  end

endmodule
