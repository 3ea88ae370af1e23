// Beat and row counter

module aq_stream_counter (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       capture_valid,
  input  logic       capture_sos,
  output logic       accept,
  output logic [7:0] entry_beat,
  output logic [1:0] entry_buffer,
  output logic       beat_valid,
  output logic       beat_sos,
  output logic [7:0] beat_index,
  output logic [3:0] row_index,
  output logic [2:0] rows_seen,
  output logic       frame_error
);

  logic       stripe_active;
  logic       start;
  logic       row_end;
  logic [3:0] entry_row;
  logic [2:0] entry_rows_seen;

  // Take a beat once a stripe has started
  assign start = capture_valid & capture_sos;
  assign accept = capture_valid & (capture_sos | stripe_active);
  assign row_end = &beat_index;

  // Place the captured beat after the last one taken
  always_comb begin
    if (start) begin
      entry_beat = 8'd0;
      entry_row = 4'd0;
      entry_rows_seen = 3'd0;
    end else if (row_end) begin
      entry_beat = 8'd0;
      entry_row = row_index + 4'd1;
      entry_rows_seen = (rows_seen == 3'd4) ? rows_seen : rows_seen + 3'd1;
    end else begin
      entry_beat = beat_index + 8'd1;
      entry_row = row_index;
      entry_rows_seen = rows_seen;
    end
  end

  assign entry_buffer = entry_row[1:0];

  // Advance stage 3 and flag an in_sos away from beat 0 of a row
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      stripe_active <= 1'b0;
      beat_valid <= 1'b0;
      beat_sos <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      beat_valid <= accept;
      beat_sos <= start;
      frame_error <= start & stripe_active & !row_end;
      if (start) begin
        stripe_active <= 1'b1;
      end
    end
  end

  // Keep the position of the last beat taken
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      beat_index <= 8'd0;
      row_index <= 4'd0;
      rows_seen <= 3'd0;
    end else if (accept) begin
      beat_index <= entry_beat;
      row_index <= entry_row;
      rows_seen <= entry_rows_seen;
    end
  end

endmodule
