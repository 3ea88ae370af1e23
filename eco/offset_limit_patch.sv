// ECO 1 patch logic

module offset_limit_patch (
  input  logic        hsel,
  input  logic        hready,
  input  logic        htrans_active,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [11:0] haddr,
  input  logic [5:0]  hwdata_min,
  input  logic [5:0]  hwdata_max,
  input  logic        hresetn,
  input  logic        waiting_reset_n,
  input  logic        decision_reset_n,
  input  logic        limit_write_n,
  input  logic [11:0] working_n,
  input  logic [11:0] commit_n,
  input  logic [11:0] waiting_n,
  input  logic [11:0] active_n,
  input  logic [5:0]  min_held_n,
  input  logic [5:0]  max_held_n,
  input  logic [11:0] read_next,
  input  logic [5:0]  result_next,
  output logic        limit_write_d,
  output logic        limit_enable,
  output logic [11:0] working_d,
  output logic [11:0] commit_d,
  output logic [11:0] waiting_d,
  output logic [11:0] active_d,
  output logic [5:0]  min_held_d,
  output logic [5:0]  max_held_d,
  output logic [11:0] read_d,
  output logic [5:0]  result_d
);

  // OFFSET_MAX in the upper six bits, OFFSET_MIN in the lower six
  localparam logic [11:0] LIMIT_DEFAULT = {6'h1f, 6'h20};

  logic              limit_access;
  logic              limit_write;
  logic              limit_read;
  logic [11:0]       working;
  logic [11:0]       limit_next;
  logic signed [5:0] active_min;
  logic signed [5:0] active_max;
  logic signed [5:0] min_held;
  logic signed [5:0] max_held;
  logic signed [5:0] offset;
  logic signed [5:0] offset_limited;

  // Decode a word transfer to 0x020
  assign limit_access = hsel & hready & htrans_active & (hsize == 3'b010) & (haddr == 12'h020);
  assign limit_write_d = hresetn & limit_access & hwrite;
  assign limit_read = hresetn & limit_access & ~hwrite;

  // Load the working limits on their write or the fabric reset
  assign limit_write = ~limit_write_n;
  assign limit_enable = limit_write | ~hresetn;
  assign working_d = hresetn ? {hwdata_max, hwdata_min} : LIMIT_DEFAULT;

  // Read back the value after the write in the data phase
  assign working = ~working_n;
  assign limit_next = limit_write ? {hwdata_max, hwdata_min} : working;
  assign read_d = read_next | ({12{limit_read}} & limit_next);

  // Pass the limits along the commit, waiting and active sets
  assign commit_d = working;
  assign waiting_d = waiting_reset_n ? ~commit_n : LIMIT_DEFAULT;
  assign active_d = decision_reset_n ? ~waiting_n : LIMIT_DEFAULT;

  // Hold min(OFFSET_MIN, OFFSET_MAX) and OFFSET_MAX at stage 17
  assign active_min = signed'(~active_n[5:0]);
  assign active_max = signed'(~active_n[11:6]);
  assign min_held_d = (active_min < active_max) ? active_min : active_max;
  assign max_held_d = active_max;

  // Limit the offset ahead of the output register
  assign min_held = signed'(~min_held_n);
  assign max_held = signed'(~max_held_n);
  assign offset = signed'(result_next);

  always_comb begin
    if (offset > max_held) begin
      offset_limited = max_held;
    end else if (offset < min_held) begin
      offset_limited = min_held;
    end else begin
      offset_limited = offset;
    end
  end

  assign result_d = decision_reset_n ? offset_limited : 6'd0;

endmodule
