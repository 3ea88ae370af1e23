// Stream kept running through the idle windows

module idle_power_stream_running;
  import aq_bench_pkg::*;

  real from_ns;

  // Send a full-rate stripe from an idle window's start, as an upstream that never stops would
  initial
    if ($value$plusargs("window_from_ns=%f", from_ns)) begin
      #(from_ns);
      if (abraxas_aq_tb.test == "idle") begin
        void'(abraxas_aq_tb.stripe(abraxas_aq_tb.picture(aq_content::WORKLOAD, abraxas_aq_tb.seed + 90), 16));
        $display("idle_power_stream_running: stripe sent into the window at %0.3f ns", $realtime);
      end
    end
endmodule

bind abraxas_aq_tb idle_power_stream_running stream_running ();
