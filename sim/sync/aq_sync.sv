// Two-flop synchronizer with a random first stage

module aq_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic data_seen;
  logic sync_stage1;
  logic sync_stage2;

  assign data_out = sync_stage2;

  initial begin : stages
    string path;
    int unsigned seed;
    int unsigned path_hash;

    // Seed from the run's seed and the instance path
    // Every bit of a bus must draw apart from the others, or a many-bit step would always resolve whole.
    seed = 1;
    path_hash = 0;
    path = $sformatf("%m");
    void'($value$plusargs("seed=%d", seed));
    foreach (path[i])
      path_hash = path_hash * 31 + path[i];
    void'($urandom(seed ^ path_hash));

    // Resolve an input that moved since the last edge to its old or its new level
    forever begin
      @(posedge clk);
      if (data_in !== data_seen && $urandom() % 2 == 0)
        sync_stage1 <= data_seen;
      else
        sync_stage1 <= data_in;
      sync_stage2 <= sync_stage1;
      data_seen = data_in;
    end
  end

endmodule
