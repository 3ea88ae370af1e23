// SRAM accesses after the core reset

module lp_gate_enable_reach (
  input logic clk_core,
  input logic rst_core_n,
  input logic half0_ce,
  input logic half1_ce,
  input logic pe_ce,
  input logic bs_ce,
  input logic se_ce
);

  logic core_reset_seen = 1'b0;

  // Mark the first core clock edge that samples the core reset
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_seen <= 1'b1;
    end
  end

  // Claim that no gated macro is accessed after the core reset
  // Each of these must fail with a trace. A pass would mean that the enable proof holds only vacuously.
  always_comb begin
    if (core_reset_seen) begin
      half0_reach: assert (!half0_ce);
      half1_reach: assert (!half1_ce);
      pe_reach: assert (!pe_ce);
      bs_reach: assert (!bs_ce);
      se_reach: assert (!se_ce);
    end
  end

endmodule

bind abraxas_aq lp_gate_enable_reach u_gate_enable_reach (
  .clk_core   (clk_core),
  .rst_core_n (rst_core_n),
  .half0_ce   (u_half_sram0.ce),
  .half1_ce   (u_half_sram1.ce),
  .pe_ce      (u_pe_sram.ce),
  .bs_ce      (u_bs_sram.ce),
  .se_ce      (u_se_sram.ce)
);
