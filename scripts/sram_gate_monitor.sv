// SRAM clock edges and accesses of a netlist run

`timescale 1ns/1ps

module sram_edge_counter #(
  parameter string NAME = ""
) (
  input logic core_clk,
  input logic macro_clk,
  input logic ce,
  input logic counting,
  input logic released
);

  longint edges = 0;
  longint accesses = 0;
  longint unknown_edges = 0;
  longint unknown_accesses = 0;
  longint unknown_in_reset = 0;
  logic ce_settled = 1'bx;
  logic previous_clk = 1'bx;

  // Take the enable at the core clock's falling edge, where the zero-delay run has settled it. Reading it at the
  // rising edge itself would race the flops that the same edge updates.
  always @(negedge core_clk) begin
    ce_settled = ce;
  end

  // Count the core clock edges at which the macro is accessed
  always @(posedge core_clk) begin
    if (counting && core_clk === 1'b1) begin
      if (ce_settled === 1'b1) begin
        accesses++;
      end else if (ce_settled !== 1'b0) begin
        if (released) begin
          unknown_accesses++;
        end else begin
          unknown_in_reset++;
        end
      end
    end
  end

  // Count the rising edges at the macro's clock pin, and every change to or from an unknown level apart. Unknown
  // levels before the first release of the core reset are the run's start from X and are counted on their own.
  always @(macro_clk) begin
    if (counting) begin
      if (previous_clk === 1'b0 && macro_clk === 1'b1) begin
        edges++;
      end else if ($isunknown(previous_clk) || $isunknown(macro_clk)) begin
        if (released) begin
          unknown_edges++;
        end else begin
          unknown_in_reset++;
        end
      end
    end
    previous_clk = macro_clk;
  end

  function void report();
    $display("SRAM GATE %s edges %0d accesses %0d unknown_edges %0d unknown_accesses %0d unknown_in_reset %0d",
             NAME, edges, accesses, unknown_edges, unknown_accesses, unknown_in_reset);
  endfunction

endmodule

module sram_gate_monitor;

  abraxas_aq_tb bench ();

  real from_ns = 0.0;
  real to_ns = 0.0;
  bit to_end = 1'b1;
  logic counting = 1'b0;
  logic released = 1'b0;
  longint core_edges = 0;

  // Count at every SRAM, the four ungated row buffers among them
  sram_edge_counter #(.NAME("u_row_sram0.u_macro")) row0 (
    .core_clk(bench.dut.clk), .macro_clk(bench.dut.\u_row_sram0.u_macro .clk), .ce(bench.dut.\u_row_sram0.u_macro .ce_in),
    .counting(counting), .released(released));
  sram_edge_counter #(.NAME("u_row_sram1.u_macro")) row1 (
    .core_clk(bench.dut.clk), .macro_clk(bench.dut.\u_row_sram1.u_macro .clk), .ce(bench.dut.\u_row_sram1.u_macro .ce_in),
    .counting(counting), .released(released));
  sram_edge_counter #(.NAME("u_row_sram2.u_macro")) row2 (
    .core_clk(bench.dut.clk), .macro_clk(bench.dut.\u_row_sram2.u_macro .clk), .ce(bench.dut.\u_row_sram2.u_macro .ce_in),
    .counting(counting), .released(released));
  sram_edge_counter #(.NAME("u_row_sram3.u_macro")) row3 (
    .core_clk(bench.dut.clk), .macro_clk(bench.dut.\u_row_sram3.u_macro .clk), .ce(bench.dut.\u_row_sram3.u_macro .ce_in),
    .counting(counting), .released(released));
  sram_edge_counter #(.NAME("u_half_sram0.u_macro")) half0 (
    .core_clk(bench.dut.clk), .macro_clk(bench.dut.\u_half_sram0.u_macro .clk), .ce(bench.dut.\u_half_sram0.u_macro .ce_in),
    .counting(counting), .released(released));
  sram_edge_counter #(.NAME("u_half_sram1.u_macro")) half1 (
    .core_clk(bench.dut.clk), .macro_clk(bench.dut.\u_half_sram1.u_macro .clk), .ce(bench.dut.\u_half_sram1.u_macro .ce_in),
    .counting(counting), .released(released));
  sram_edge_counter #(.NAME("u_pe_sram.u_macro")) pe (
    .core_clk(bench.dut.clk), .macro_clk(bench.dut.\u_pe_sram.u_macro .clk), .ce(bench.dut.\u_pe_sram.u_macro .ce_in),
    .counting(counting), .released(released));
  sram_edge_counter #(.NAME("u_bs_sram.u_macro")) bs (
    .core_clk(bench.dut.clk), .macro_clk(bench.dut.\u_bs_sram.u_macro .clk), .ce(bench.dut.\u_bs_sram.u_macro .ce_in),
    .counting(counting), .released(released));
  sram_edge_counter #(.NAME("u_se_sram.u_macro")) se (
    .core_clk(bench.dut.clk), .macro_clk(bench.dut.\u_se_sram.u_macro .clk), .ce(bench.dut.\u_se_sram.u_macro .ce_in),
    .counting(counting), .released(released));

  // Count the core clock's own edges
  always @(posedge bench.dut.clk) begin
    if (counting) begin
      core_edges++;
    end
  end

  task automatic report_all();
    $display("SRAM GATE CORE EDGES %0d", core_edges);
    row0.report();
    row1.report();
    row2.report();
    row3.report();
    half0.report();
    half1.report();
    pe.report();
    bs.report();
    se.report();
  endtask

  // Note the first release of the core reset
  initial begin
    wait (bench.dut.rst_n === 1'b0);
    wait (bench.dut.rst_n === 1'b1);
    released = 1'b1;
    $display("SRAM GATE RESET RELEASED %0.3f", $realtime);
  end

  // Open the window, and close it at its end or at the end of the run
  initial begin
    void'($value$plusargs("window_from_ns=%f", from_ns));
    if ($value$plusargs("window_to_ns=%f", to_ns)) begin
      to_end = 1'b0;
    end
    if (to_end) begin
      $display("sram gate window: %0.3f ns to the end of the run", from_ns);
    end else begin
      $display("sram gate window: %0.3f ns to %0.3f ns", from_ns, to_ns);
    end
    #(from_ns);
    counting = 1'b1;
    $display("SRAM GATE WINDOW OPEN %0.3f", $realtime);
    if (!to_end) begin
      #(to_ns - from_ns);
      counting = 1'b0;
      $display("SRAM GATE WINDOW CLOSED %0.3f", $realtime);
      report_all();
    end
  end

  // Close a window that runs to the end of the run
  final begin
    if (to_end && counting) begin
      $display("SRAM GATE WINDOW CLOSED %0.3f", $realtime);
      report_all();
    end
    $display("SRAM GATE RUN END %0.3f", $realtime);
  end

endmodule
