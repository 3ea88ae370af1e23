// Result scoreboard

`timescale 1ns/1ps

module aq_result_checker (
  input logic        clk,
  input logic        rst_n,
  input logic        in_valid,
  input logic        in_sos,
  input logic [63:0] in_data,
  input logic        out_valid,
  input logic [31:0] out_result
);
  import aq_model_pkg::*;
  import aq_bench_pkg::*;

  localparam int LATENCY = 18;
  localparam int LATENCY_LIMIT = 24;

  // Results due this many cycles after rst_n is first seen low may still leave
  localparam int RESET_WINDOW = 3;

  longint cycle = 0;
  bit started = 0;
  int reset_low = 0;
  longint reset_cycle = -1000;
  bit active = 0;
  int row = 0;
  int beat = 0;
  aq_stripe_record stripe = null;
  aq_stripe_record stripes [$];
  aq_expected_result expected [$];
  bit [31:0] held = 32'd0;

  // Counts and figures
  int matched = 0;
  int optional_matched = 0;
  int lost_by_reset = 0;
  int discarded_beats = 0;
  int frame_errors = 0;
  int latency_max = -1;
  int latency_min = 1 << 30;
  int class_count [4] = '{0, 0, 0, 0};
  int offset_count [64] = '{default: 0};
  int saturation_seen = 0;
  int coherence_clamped = 0;
  bit measuring = 0;
  longint measure_first = -1;
  longint measure_last = -1;
  longint measure_beats = 0;

  function automatic string block_detail(aq_block_t block);
    return $sformatf("sums CH %0d CV %0d CD %0d CA %0d AH0 %0d AH1 %0d AV0 %0d AV1 %0d, F %03h K %03h Q %03h",
                     block.sum[0], block.sum[1], block.sum[2], block.sum[3],
                     block.sum[4], block.sum[5], block.sum[6], block.sum[7],
                     block.floor_code, block.coherence, block.autocorrelation);
  endfunction

  // Keep the sets of the stripe that give this result, and fail when none does
  function automatic void check_result(aq_expected_result entry, bit [31:0] actual);
    int latency = int'(cycle - entry.in_cycle);
    aq_thresholds_t matching [$];
    string wanted = "";
    int class_index;
    int offset;

    foreach (entry.stripe.candidates[i]) begin
      bit [31:0] model = decide(entry.block, entry.stripe.candidates[i]);
      if (model == actual)
        matching.push_back(entry.stripe.candidates[i]);
      wanted = {wanted, $sformatf(" %s with [%s]", result_text(model), thresholds_text(entry.stripe.candidates[i]))};
    end
    if (matching.size() == 0) begin
      bench_fail($sformatf("%s: expected%s, actual %s; model %s",
                           entry.name(), wanted, result_text(actual), block_detail(entry.block)));
    end else begin
      entry.stripe.candidates = matching;
    end

    // Check the latency
    if (latency != LATENCY)
      bench_fail($sformatf("%s: latency %0d cycles, specified %0d", entry.name(), latency, LATENCY));
    if (latency > latency_max)
      latency_max = latency;
    if (latency < latency_min)
      latency_min = latency;

    // Count the result
    if (entry.optional)
      optional_matched++;
    else
      matched++;
    entry.stripe.results++;
    class_index = actual[25:24];
    offset = $signed(actual[31:26]);
    class_count[class_index]++;
    offset_count[offset + 32]++;
    saturation_seen |= entry.block.saturation;
    if (actual[11:0] == 12'hFFF)
      coherence_clamped++;
    tracker.result_emitted($realtime);
  endfunction

  function automatic bit head_lost();
    if (expected.size() == 0)
      return 0;
    if (!expected[0].optional)
      return 0;
    return cycle > expected[0].in_cycle + LATENCY;
  endfunction

  function automatic bit head_overdue();
    if (expected.size() == 0)
      return 0;
    if (expected[0].optional)
      return 0;
    return cycle - expected[0].in_cycle > LATENCY_LIMIT;
  endfunction

  function automatic void check_outputs();
    bit in_window = cycle > reset_cycle && cycle <= reset_cycle + RESET_WINDOW;
    aq_expected_result entry;
    if (!started)
      return;

    // Close a reset window
    if (cycle == reset_cycle + RESET_WINDOW + 1) begin
      held = 32'd0;
      tracker.results_cleared($realtime);
    end
    while (head_lost()) begin
      void'(expected.pop_front());
      lost_by_reset++;
    end

    // Match a result
    if (out_valid === 1'b1) begin
      if (expected.size() == 0) begin
        bench_fail($sformatf("out_valid with no block pending, out_result %s", result_text(out_result)));
      end else begin
        entry = expected.pop_front();
        check_result(entry, out_result);
      end
      held = out_result;
      return;
    end

    // Check the quiet cycle
    if (out_valid !== 1'b0)
      bench_fail("out_valid is unknown");
    if (head_overdue()) begin
      bench_fail($sformatf("%s: no result %0d cycles after its completing beat", expected[0].name(), LATENCY_LIMIT));
      void'(expected.pop_front());
    end
    if (in_window && out_result === 32'd0)
      held = 32'd0;
    else if (out_result !== held)
      bench_fail($sformatf("out_result moved from %08h to %08h while out_valid is low", held, out_result));
  endfunction

  // Lose the results in flight, except those that may leave before the reset reaches the output
  function automatic void start_reset();
    aq_expected_result kept [$];
    reset_cycle = cycle;
    tracker.core_reset($realtime);
    foreach (expected[i]) begin
      longint due = expected[i].in_cycle + LATENCY;
      if (due > cycle + RESET_WINDOW) begin
        lost_by_reset++;
      end else begin
        if (due > cycle)
          expected[i].optional = 1;
        kept.push_back(expected[i]);
      end
    end
    expected = kept;
    $display("core reset at %0.3f ns, %0d results in flight", $realtime, expected.size());
  endfunction

  // Give a new stripe the sets the core may be holding
  function automatic void start_stripe();
    stripe = new(stripes.size() + 1, $realtime);
    foreach (tracker.waiting[i])
      stripe.add_candidate(tracker.waiting[i]);
    if (tracker.copy_possible(cycle))
      stripe.add_candidate(tracker.copy_set);
    if (tracker.require_next) begin
      tracker.require_next = 0;
      if (stripe.candidates.size() != 1 || stripe.candidates[0] != tracker.required_set)
        bench_fail($sformatf("stripe %0d starts while the core may hold%s, and the run needs [%s]",
                             stripe.id, stripe.candidates_text(), thresholds_text(tracker.required_set)));
    end
    stripe.initial_candidates = stripe.candidates.size();
    stripes.push_back(stripe);
    tracker.stripe_taken($realtime);
    active = 1;
    row = 0;
    beat = 0;
    $display("stripe %0d taken at %0.3f ns with%s", stripe.id, $realtime, stripe.candidates_text());
  endfunction

  function automatic void take_inputs();

    // Follow rst_n
    if (rst_n !== 1'b1) begin
      reset_low++;
      if (reset_low == 1)
        start_reset();
      if (reset_low >= 8)
        started = 1;
      active = 0;
      return;
    end
    if (reset_low != 0) begin
      tracker.core_released($realtime);
      reset_low = 0;
    end
    if (in_valid !== 1'b1)
      return;

    // Start a stripe, or drop beats ahead of the first in_sos
    if (in_sos === 1'b1) begin
      if (active && beat != 0) begin
        frame_errors++;
        tracker.frame_error($realtime);
        $display("in_sos at row %0d beat %0d of stripe %0d", row, beat, stripe.id);
      end
      start_stripe();
    end else if (!active) begin
      discarded_beats++;
      return;
    end

    // Count beats for the sample rate
    if (measuring) begin
      if (measure_first < 0)
        measure_first = cycle;
      measure_last = cycle;
      measure_beats++;
    end

    // Store the beat and expect the block it completes
    stripe.picture.put_beat(row, beat, in_data);
    if (row % 16 == 15 && beat % 4 == 3) begin
      aq_expected_result entry = new(stripe, row / 16, beat / 4, cycle);
      expected.push_back(entry);
    end
    beat++;
    if (beat == BEATS_PER_ROW) begin
      beat = 0;
      row++;
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    tracker.clock_edge(cycle, $realtime);
    check_outputs();
    take_inputs();
  end

  // Report the set each stripe with a choice of sets was graded with
  function automatic void report_choices();
    foreach (stripes[i])
      if (stripes[i].initial_candidates > 1) begin
        if (stripes[i].results == 0)
          $display("stripe %0d could take %0d sets and gave no result", stripes[i].id, stripes[i].initial_candidates);
        else
          $display("stripe %0d could take %0d sets, its %0d results fit%s", stripes[i].id,
                   stripes[i].initial_candidates, stripes[i].results, stripes[i].candidates_text());
      end
  endfunction

  function automatic bit idle();
    return expected.size() == 0;
  endfunction

  function automatic real samples_per_cycle();
    if (measure_beats == 0)
      return 0.0;
    return 4.0 * measure_beats / (measure_last - measure_first + 1);
  endfunction

  function automatic aq_stripe_record last_stripe();
    return stripe;
  endfunction

endmodule
