// SRAM clock edges and accesses of a testbench run

`timescale 1ns/1ps

module sram_activity;

  abraxas_aq_tb bench ();

  localparam int MACROS = 9;

  string names [MACROS] = '{"u_row_sram0", "u_row_sram1", "u_row_sram2", "u_row_sram3",
                            "u_half_sram0", "u_half_sram1", "u_pe_sram", "u_bs_sram", "u_se_sram"};
  longint edges [MACROS];
  longint reads [MACROS];
  longint writes [MACROS];
  longint unknown [MACROS];
  longint port_edges = 0;
  real from_ns = 0.0;
  real to_ns = 1.0e12;

  // Count only inside the window, if one is given
  function automatic bit counting();
    return $realtime >= from_ns && $realtime < to_ns;
  endfunction

  // Count one macro's clock edges and the accesses it takes at them
  `define SRAM_COUNT(index, instance) \
    always @(posedge bench.dut.instance.clk) begin \
      if (counting()) begin \
        edges[index]++; \
        if (bench.dut.instance.ce === 1'b1 && bench.dut.instance.we === 1'b1) begin \
          writes[index]++; \
        end else if (bench.dut.instance.ce === 1'b1 && bench.dut.instance.we === 1'b0) begin \
          reads[index]++; \
        end else if (bench.dut.instance.ce !== 1'b0) begin \
          unknown[index]++; \
        end \
      end \
    end

  `SRAM_COUNT(0, u_row_sram0)
  `SRAM_COUNT(1, u_row_sram1)
  `SRAM_COUNT(2, u_row_sram2)
  `SRAM_COUNT(3, u_row_sram3)
  `SRAM_COUNT(4, u_half_sram0)
  `SRAM_COUNT(5, u_half_sram1)
  `SRAM_COUNT(6, u_pe_sram)
  `SRAM_COUNT(7, u_bs_sram)
  `SRAM_COUNT(8, u_se_sram)

  always @(posedge bench.dut.clk) begin
    if (counting()) begin
      port_edges++;
    end
  end

  // Take the window from the command line
  initial begin
    for (int index = 0; index < MACROS; index++) begin
      edges[index] = 0;
      reads[index] = 0;
      writes[index] = 0;
      unknown[index] = 0;
    end
    void'($value$plusargs("count_from_ns=%f", from_ns));
    void'($value$plusargs("count_to_ns=%f", to_ns));
    $display("sram activity: counting from %0.3f ns", from_ns);
  end

  // Print the counts when the bench finishes
  final begin
    $display("sram activity: run ended at %0.3f ns", $realtime);
    $display("sram activity: clk port edges %0d", port_edges);
    for (int index = 0; index < MACROS; index++) begin
      $display("sram activity: %s edges %0d reads %0d writes %0d unknown %0d",
               names[index], edges[index], reads[index], writes[index], unknown[index]);
    end
  end

endmodule
