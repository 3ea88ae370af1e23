// SRAM clock gate enable properties

module lp_gate_enable_check (
  input logic clk_core,
  input logic rst_core_n,
  input logic scan_mode,
  input logic scan_en,
  input logic half0_enable,
  input logic half0_ce,
  input logic half1_enable,
  input logic half1_ce,
  input logic pe_enable,
  input logic pe_ce,
  input logic bs_enable,
  input logic bs_ce,
  input logic se_enable,
  input logic se_ce
);

  logic core_reset_seen = 1'b0;

  // Hold scan off
  // Functional mode ties scan_mode low, which keeps every clock gate's test enable off.
  // Functional mode ties scan_en low, so the chains stitched after synthesis stay out of use.
  always_comb begin
    scan_mode_low: assume (!scan_mode);
    scan_en_low: assume (!scan_en);
  end

  // Mark the first core clock edge that samples the core reset
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_seen <= 1'b1;
    end
  end

  // Compare each gate enable with its macro's access
  always_comb begin
    if (core_reset_seen) begin
      half0_gate_enable: assert (half0_enable == half0_ce);
      half1_gate_enable: assert (half1_enable == half1_ce);
      pe_gate_enable: assert (pe_enable == pe_ce);
      bs_gate_enable: assert (bs_enable == bs_ce);
      se_gate_enable: assert (se_enable == se_ce);
    end
  end

endmodule

bind abraxas_aq lp_gate_enable_check u_gate_enable_check (
  .clk_core     (clk_core),
  .rst_core_n   (rst_core_n),
  .scan_mode    (scan_mode),
  .scan_en      (scan_en),
  .half0_enable (u_half_clock_gate0.enable),
  .half0_ce     (u_half_sram0.ce),
  .half1_enable (u_half_clock_gate1.enable),
  .half1_ce     (u_half_sram1.ce),
  .pe_enable    (u_pe_clock_gate.enable),
  .pe_ce        (u_pe_sram.ce),
  .bs_enable    (u_bs_clock_gate.enable),
  .bs_ce        (u_bs_sram.ce),
  .se_enable    (u_se_clock_gate.enable),
  .se_ce        (u_se_sram.ce)
);
