// ABRAXAS-AQ testbench classes

`timescale 1ns/1ps

package aq_bench_pkg;
  import aq_model_pkg::*;

  int failures = 0;

  function automatic void bench_fail(string message);
    failures++;
    $display("BENCH FAIL %0t ns: %s", $realtime, message);
    $error("%s", message);
  endfunction

  `include "aq_random.svh"
  `include "aq_content.svh"
  `include "aq_ahb_transfer.svh"
  `include "aq_stream_job.svh"
  `include "aq_stripe_record.svh"
  `include "aq_expected_result.svh"
  `include "aq_tracker.svh"

  aq_tracker tracker = new();
endpackage
