// Activity window of a testbench run

`timescale 1ns/1ps

module power_window;

  abraxas_aq_tb bench ();

  real from_ns = 0.0;
  real to_ns = 0.0;
  string dump_file = "window.vcd";

  // Dump the block's own nets between the marks, then stop the run
  initial begin
    if (!$value$plusargs("window_from_ns=%f", from_ns) || !$value$plusargs("window_to_ns=%f", to_ns)) begin
      $error("power_window: +window_from_ns and +window_to_ns are required");
      $finish;
    end
    void'($value$plusargs("window_dump=%s", dump_file));
    $display("power window: %0.3f ns to %0.3f ns into %s", from_ns, to_ns, dump_file);
    #(from_ns);
    $dumpfile(dump_file);
    $dumpvars(1, bench.dut);
    #(to_ns - from_ns);
    $dumpflush;
    $display("power window: closed at %0.3f ns", $realtime);
    $finish;
  end

endmodule
