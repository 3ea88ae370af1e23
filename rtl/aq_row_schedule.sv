// Row buffer schedule

module aq_row_schedule
  import aq_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_core_n,
  input  logic                          accept,
  input  logic [7:0]                    entry_beat,
  input  logic [1:0]                    entry_buffer,
  input  logic [LANES*SAMPLE_W-1:0]     capture_data,
  input  logic                          beat_valid,
  input  logic [1:0]                    beat_buffer,
  input  logic [2:0]                    rows_seen,
  output logic [3:0]                    row_ce,
  output logic [3:0]                    row_we,
  output logic [4*8-1:0]                row_addr,
  output logic [4*LANES*SAMPLE_W-1:0]   row_wdata,
  input  logic [4*LANES*SAMPLE_W-1:0]   row_rdata,
  output logic [LANES*SAMPLE_W-1:0]     row_above,
  output logic [LANES*SAMPLE_W-1:0]     row_centre,
  output logic [LANES*SAMPLE_W-1:0]     row_below,
  output logic [LANES*SAMPLE_W-1:0]     row_next
);

  logic [LANES*SAMPLE_W-1:0] beat_data;
  logic [LANES*SAMPLE_W-1:0] buffer_word [4];
  logic [1:0]                above_buffer;
  logic [1:0]                centre_buffer;
  logic [1:0]                below_buffer;
  logic [3:0]                write_request;
  logic [3:0]                read_request;

  // Write row n into buffer n mod 4 and read the other three at the same word
  // The buffers are driven from capture stage 2 and the counter, so that each
  // macro acts as register stage 3 and its read data is registered at stage 4.
  for (genvar i = 0; i < 4; i++) begin : g_buffer
    assign write_request[i] = accept & (entry_buffer == 2'(i));
    assign read_request[i] = accept & (entry_buffer != 2'(i));
    assign row_ce[i] = write_request[i] | read_request[i];
    assign row_we[i] = write_request[i];
    assign row_addr[8*i +: 8] = entry_beat;
    assign row_wdata[LANES*SAMPLE_W*i +: LANES*SAMPLE_W] = capture_data;
    assign buffer_word[i] = row_rdata[LANES*SAMPLE_W*i +: LANES*SAMPLE_W];
  end

  // Hold row n beside the read data
  always_ff @(posedge clk_core) begin
    if (accept) begin
      beat_data <= capture_data;
    end
  end

  // Pick rows n-1, n-2 and n-3 from the read data
  assign below_buffer = beat_buffer - 2'd1;
  assign centre_buffer = beat_buffer - 2'd2;
  assign above_buffer = beat_buffer - 2'd3;

  // Repeat row 0 for rows above the stripe
  assign row_next = beat_data;
  assign row_below = (rows_seen >= 3'd1) ? buffer_word[below_buffer] : beat_data;
  assign row_centre = (rows_seen >= 3'd2) ? buffer_word[centre_buffer] : row_below;
  assign row_above = (rows_seen >= 3'd3) ? buffer_word[above_buffer] : row_centre;

  // Check one access a macro per beat and the use of read data
  for (genvar i = 0; i < 4; i++) begin : g_check
    read_then_use: assert property (@(posedge clk_core) disable iff (rst_core_n !== 1'b1)
      $past(read_request[i]) || !(beat_valid && beat_buffer != 2'(i)
                                  && rows_seen >= {1'b0, beat_buffer - 2'(i)}));
  end

  one_write_per_beat: assert property (@(posedge clk_core) disable iff (rst_core_n !== 1'b1)
    !accept || write_request == 4'b0001 || write_request == 4'b0010
    || write_request == 4'b0100 || write_request == 4'b1000);

  access_per_beat: assert property (@(posedge clk_core) disable iff (rst_core_n !== 1'b1)
    row_ce == 4'd0 || accept);

endmodule
