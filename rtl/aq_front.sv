// ABRAXAS-AQ front end

module aq_front
  import aq_pkg::*;
(
  input  logic                          clk_free,
  input  logic                          clk_core,
  input  logic                          rst_n,
  input  logic                          rst_stage1_n,
  input  logic                          rst_core_n,
  input  logic                          in_valid,
  input  logic                          in_sos,
  input  logic [63:0]                   in_data,
  output logic [3:0]                    row_ce,
  output logic [3:0]                    row_we,
  output logic [4*8-1:0]                row_addr,
  output logic [4*64-1:0]               row_wdata,
  input  logic [4*64-1:0]               row_rdata,
  output logic [1:0]                    half_ce,
  output logic [1:0]                    half_we,
  output logic [2*8-1:0]                half_addr,
  output logic [2*64-1:0]               half_wdata,
  input  logic [2*64-1:0]               half_rdata,
  output logic                          capture_busy,
  output logic                          front_busy,
  output logic                          sos_in_flight,
  output logic                          sos_taken,
  output logic                          frame_error,
  output logic                          fe_valid,
  output logic                          fe_sos,
  output logic [7:0]                    fe_beat,
  output logic [3:0]                    fe_row,
  output logic [5*OPERAND_W-1:0]        fe_qh,
  output logic [4*OPERAND_W-1:0]        fe_qv,
  output logic [4*OPERAND_W-1:0]        fe_qd,
  output logic [4*OPERAND_W-1:0]        fe_qa,
  output logic [4*OPERAND_W-1:0]        fe_qv_next,
  output logic [2*OPERAND_W-1:0]        fe_ph,
  output logic [2*OPERAND_W-1:0]        fe_pv,
  output logic [2*OPERAND_W-1:0]        fe_pd,
  output logic [2*OPERAND_W-1:0]        fe_pa
);

  localparam int FRONT_STAGES = 7;

  logic                           capture_valid;
  logic                           capture_sos;
  logic [LANES*SAMPLE_W-1:0]      capture_data;
  logic                           capture_sos_in_flight;

  logic                           accept;
  logic [7:0]                     entry_beat;
  logic [1:0]                     entry_buffer;
  logic                           beat_valid;
  logic                           beat_sos;
  logic [7:0]                     beat_index;
  logic [3:0]                     row_index;
  logic [2:0]                     rows_seen;

  logic                           position4_valid;
  logic                           position4_sos;
  logic [7:0]                     position4_beat;
  logic [3:0]                     position4_row;

  logic                           position5_valid;
  logic                           position5_sos;
  logic [7:0]                     position5_beat;
  logic [3:0]                     position5_row;

  logic                           position6_valid;
  logic                           position6_sos;
  logic [7:0]                     position6_beat;
  logic [3:0]                     position6_row;

  logic [LANES*SAMPLE_W-1:0]      row_above;
  logic [LANES*SAMPLE_W-1:0]      row_centre;
  logic [LANES*SAMPLE_W-1:0]      row_below;
  logic [LANES*SAMPLE_W-1:0]      row_next;

  logic [6*SAMPLE_W-1:0]          above_window;
  logic [7*SAMPLE_W-1:0]          centre_window;
  logic [7*SAMPLE_W-1:0]          below_window;
  logic [6*SAMPLE_W-1:0]          next_window;

  logic [2*SAMPLE_W-1:0]          half_pair;
  logic [2*SAMPLE_W-1:0]          half_pair_held;
  logic [4*SAMPLE_W-1:0]          half_above;
  logic [4*SAMPLE_W-1:0]          half_centre;
  logic [4*SAMPLE_W-1:0]          half_below;

  logic [(LANES+1)*OPERAND_W-1:0] qh;
  logic [LANES*OPERAND_W-1:0]     qv;
  logic [LANES*OPERAND_W-1:0]     qd;
  logic [LANES*OPERAND_W-1:0]     qa;
  logic [LANES*OPERAND_W-1:0]     qv_next;
  logic [2*OPERAND_W-1:0]         ph;
  logic [2*OPERAND_W-1:0]         pv;
  logic [2*OPERAND_W-1:0]         pd;
  logic [2*OPERAND_W-1:0]         pa;

  // Capture stages 1 and 2
  aq_capture u_capture (
    .clk_free              (clk_free),
    .rst_n                 (rst_n),
    .rst_stage1_n          (rst_stage1_n),
    .in_valid              (in_valid),
    .in_sos                (in_sos),
    .in_data               (in_data),
    .capture_valid         (capture_valid),
    .capture_sos           (capture_sos),
    .capture_data          (capture_data),
    .capture_busy          (capture_busy),
    .capture_sos_in_flight (capture_sos_in_flight)
  );

  // Stage 3 counter and row buffers
  aq_stream_counter u_counter (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .capture_valid (capture_valid),
    .capture_sos   (capture_sos),
    .accept        (accept),
    .entry_beat    (entry_beat),
    .entry_buffer  (entry_buffer),
    .beat_valid    (beat_valid),
    .beat_sos      (beat_sos),
    .beat_index    (beat_index),
    .row_index     (row_index),
    .rows_seen     (rows_seen),
    .frame_error   (frame_error)
  );

  aq_row_schedule u_row_schedule (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .accept       (accept),
    .entry_beat   (entry_beat),
    .entry_buffer (entry_buffer),
    .capture_data (capture_data),
    .beat_valid   (beat_valid),
    .beat_buffer  (row_index[1:0]),
    .rows_seen    (rows_seen),
    .row_ce       (row_ce),
    .row_we       (row_we),
    .row_addr     (row_addr),
    .row_wdata    (row_wdata),
    .row_rdata    (row_rdata),
    .row_above    (row_above),
    .row_centre   (row_centre),
    .row_below    (row_below),
    .row_next     (row_next)
  );

  // Stage 4 window
  aq_position_stage u_position4 (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .previous_valid (beat_valid),
    .previous_sos   (beat_sos),
    .previous_beat  (beat_index),
    .previous_row   (row_index),
    .valid          (position4_valid),
    .sos            (position4_sos),
    .beat           (position4_beat),
    .row            (position4_row)
  );

  aq_window u_window (
    .clk_core      (clk_core),
    .load          (beat_valid),
    .first_beat    (beat_index == 8'd0),
    .row_above     (row_above),
    .row_centre    (row_centre),
    .row_below     (row_below),
    .row_next      (row_next),
    .above_window  (above_window),
    .centre_window (centre_window),
    .below_window  (below_window),
    .next_window   (next_window)
  );

  // Stage 5 operands and half buffers
  aq_position_stage u_position5 (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .previous_valid (position4_valid),
    .previous_sos   (position4_sos),
    .previous_beat  (position4_beat),
    .previous_row   (position4_row),
    .valid          (position5_valid),
    .sos            (position5_sos),
    .beat           (position5_beat),
    .row            (position5_row)
  );

  aq_decimator u_decimator (
    .clk_core       (clk_core),
    .load           (position4_valid & position4_row[0]),
    .row_upper      (below_window[7*SAMPLE_W-1:3*SAMPLE_W]),
    .row_lower      (next_window[6*SAMPLE_W-1:2*SAMPLE_W]),
    .half_pair      (half_pair),
    .half_pair_held (half_pair_held)
  );

  aq_full_operands u_full_operands (
    .clk_core      (clk_core),
    .load          (position4_valid),
    .align         (position5_valid),
    .above_window  (above_window),
    .centre_window (centre_window),
    .below_window  (below_window[6*SAMPLE_W-1:0]),
    .next_window   (next_window[4*SAMPLE_W-1:0]),
    .qh            (qh),
    .qv            (qv),
    .qd            (qd),
    .qa            (qa),
    .qv_next       (qv_next)
  );

  // Stage 6 half window
  aq_position_stage u_position6 (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .previous_valid (position5_valid),
    .previous_sos   (position5_sos),
    .previous_beat  (position5_beat),
    .previous_row   (position5_row),
    .valid          (position6_valid),
    .sos            (position6_sos),
    .beat           (position6_beat),
    .row            (position6_row)
  );

  aq_half_schedule u_half_schedule (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .access_valid     (beat_valid),
    .access_beat      (beat_index),
    .access_row       (row_index[2:0]),
    .access_rows_seen (rows_seen),
    .half_pair        (half_pair),
    .half_pair_held   (half_pair_held),
    .window_valid     (position5_valid),
    .window_beat      (position5_beat),
    .window_row       (position5_row[1:0]),
    .half_ce          (half_ce),
    .half_we          (half_we),
    .half_addr        (half_addr),
    .half_wdata       (half_wdata),
    .half_rdata       (half_rdata),
    .half_above       (half_above),
    .half_centre      (half_centre),
    .half_below       (half_below)
  );

  aq_half_operands u_half_operands (
    .half_above  (half_above),
    .half_centre (half_centre),
    .half_below  (half_below),
    .ph          (ph),
    .pv          (pv),
    .pd          (pd),
    .pa          (pa)
  );

  // Stage 7 bundle
  aq_bundle_register u_bundle (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .position_valid (position6_valid),
    .position_sos   (position6_sos),
    .position_beat  (position6_beat),
    .position_row   (position6_row),
    .qh             (qh),
    .qv             (qv),
    .qd             (qd),
    .qa             (qa),
    .qv_next        (qv_next),
    .ph             (ph),
    .pv             (pv),
    .pd             (pd),
    .pa             (pa),
    .fe_valid       (fe_valid),
    .fe_sos         (fe_sos),
    .fe_beat        (fe_beat),
    .fe_row         (fe_row),
    .fe_qh          (fe_qh),
    .fe_qv          (fe_qv),
    .fe_qd          (fe_qd),
    .fe_qa          (fe_qa),
    .fe_qv_next     (fe_qv_next),
    .fe_ph          (fe_ph),
    .fe_pv          (fe_pv),
    .fe_pd          (fe_pd),
    .fe_pa          (fe_pa)
  );

  // Report occupancy and the start mark
  assign front_busy = beat_valid | position4_valid | position5_valid | position6_valid | fe_valid;
  assign sos_in_flight = capture_sos_in_flight | beat_sos | position4_sos | position5_sos
                       | position6_sos | fe_sos;
  assign sos_taken = beat_sos;

  // Check the bundle latency
  bundle_latency: assert property (@(posedge clk_core) disable iff (rst_core_n !== 1'b1)
    !$past(beat_valid, FRONT_STAGES - 3) || fe_valid);

endmodule
