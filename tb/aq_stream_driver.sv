// Luma stream and core reset driver

`timescale 1ns/1ps

module aq_stream_driver (
  input  logic        clk,
  output logic        rst_n,
  output logic        in_valid,
  output logic        in_sos,
  output logic [63:0] in_data
);
  import aq_model_pkg::*;
  import aq_bench_pkg::*;

  localparam int GAPS_NONE = 0;
  localparam int GAPS_RANDOM = 1;

  aq_stream_job jobs [$];
  aq_stream_job job = null;
  aq_random random = new(1);

  // Core reset
  int reset_request = 0;
  int reset_left = 0;
  bit resetting = 0;
  int keep_old = 0;
  int old_beats_left = 0;

  // Gaps
  int gap_left = 0;
  bit gap_noise = 0;
  int gap_count [6] = '{default: 0};
  int completing_gaps = 0;

  initial begin
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_sos = 1'b0;
    in_data = 64'd0;
  end

  function automatic void set_seed(int unsigned seed);
    random = new(seed ^ 32'h0051_AE00);
  endfunction

  function automatic void push(aq_stream_job next_job);
    jobs.push_back(next_job);
  endfunction

  function automatic bit busy();
    if (job != null)
      return 1;
    return jobs.size() != 0;
  endfunction

  task automatic wait_done();
    while (busy())
      @(posedge clk);
  endtask

  // Hold rst_n low for a number of clk edges. The current job goes on for keep_beats beats after the release.
  task automatic core_reset(int cycles, int keep_beats = 0);
    reset_request = cycles;
    keep_old = keep_beats;
    @(posedge clk);
    while (reset_request != 0 || resetting)
      @(posedge clk);
  endtask

  // Draw the gap ahead of the next beat, more often in the rows that complete blocks
  function automatic int next_gap(aq_stream_job current);
    int roll;
    if (current == null)
      return 0;
    if (current.gap_mode == GAPS_NONE)
      return 0;
    roll = random.range(0, 99);
    if (current.row % 16 == 15)
      roll = roll / 2 + 35;
    if (roll < 55)
      return 0;
    if (roll < 67)
      return 1;
    if (roll < 77)
      return 2;
    if (roll < 85)
      return 3;
    if (roll < 95)
      return random.range(4, 12);
    return random.range(33, 90);
  endfunction

  // Sort gaps by length, and count those ahead of a completing beat
  function automatic void count_gap(aq_stream_job current);
    if (gap_left > 12)
      gap_count[5]++;
    else if (gap_left > 3)
      gap_count[4]++;
    else
      gap_count[gap_left]++;
    if (gap_left > 0 && current.row % 16 == 15 && current.beat % 4 == 3)
      completing_gaps++;
  endfunction

  function automatic void drive_idle();
    in_valid <= 1'b0;
    if (gap_noise) begin
      in_sos <= random.chance(10);
      in_data <= {random.word(), random.word()};
    end else begin
      in_sos <= 1'b0;
    end
  endfunction

  function automatic void finish_job();
    job.done = 1;
    job = null;
    old_beats_left = 0;
  endfunction

  function automatic void drive_beat();
    bit first_beat;

    // Close a finished job
    if (job != null)
      if (job.finished())
        finish_job();

    // Take the next job. Keep these tests nested, because the simulator reused a stale comparison of job when they were joined.
    if (job == null)
      if (jobs.size() != 0)
        if (!resetting) begin
          job = jobs.pop_front();
          gap_left = 0;
        end

    // Idle or wait out a gap
    if (job == null) begin
      drive_idle();
      return;
    end
    if (gap_left > 0) begin
      gap_left--;
      drive_idle();
      return;
    end

    // Send the beat
    first_beat = !job.started;
    in_valid <= 1'b1;
    in_sos <= job.start_of_stripe & first_beat;
    in_data <= job.beat_data();
    job.started = 1;
    job.advance();

    // Drop stale beats after a reset
    if (old_beats_left > 0) begin
      old_beats_left--;
      if (old_beats_left == 0) begin
        finish_job();
        return;
      end
    end

    // Plan the gap ahead of the next beat
    gap_left = next_gap(job);
    if (job.gap_mode != GAPS_NONE)
      count_gap(job);
  endfunction

  always @(posedge clk) begin

    // Drive rst_n
    if (reset_request > 0) begin
      reset_left = reset_request;
      reset_request = 0;
      resetting = 1;
      rst_n <= 1'b0;
    end else if (resetting) begin
      reset_left--;
      if (reset_left == 0) begin
        resetting = 0;
        rst_n <= 1'b1;
        if (job != null) begin
          if (keep_old == 0)
            finish_job();
          else
            old_beats_left = keep_old;
        end
      end
    end

    drive_beat();
  end

endmodule
