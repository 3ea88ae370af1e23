// ECO 3 patch logic

module gray_hold_patch (
  input  logic [15:0] sync_n,
  input  logic [15:0] last_n,
  input  logic [15:0] held_n,
  output logic [15:0] last_d,
  output logic [15:0] held_d
);

  logic agree;

  // Keep the previous sample
  assign last_d = ~sync_n;

  // Load the held code when two successive samples agree
  assign agree = sync_n == last_n;
  assign held_d = agree ? ~sync_n : ~held_n;

endmodule
