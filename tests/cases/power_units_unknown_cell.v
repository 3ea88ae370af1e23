module abraxas_aq (clk,
    in_valid,
    scan_en,
    out_valid);
 input clk;
 input in_valid;
 input scan_en;
 output out_valid;

 wire clk_root;
 wire clk_core;
 wire clk_gated;
 wire valid_next;
 wire valid_held;
 wire valid_padded;
 wire enable;
 wire result_q;
 wire result_d;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clk_root));
 ICGx1_ASAP7_75t_L \u_clock_gate.u_cell  (.CLK(clk_root),
    .ENA(in_valid),
    .GCLK(clk_core),
    .SE(scan_en));
 ICGx1_ASAP7_75t_L \clockgate$_1  (.CLK(clk_core),
    .ENA(enable),
    .GCLK(clk_gated),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_R \u_back.u_result.out_valid$_DFF_P_  (.CLK(clk_core),
    .D(valid_next),
    .QN(valid_held),
    .SE(scan_en),
    .SI(in_valid));
 SDFHx1_ASAP7_75t_R \u_back.u_result.out_result[0]$_DFFE_PP_  (.CLK(clk_gated),
    .D(result_d),
    .QN(result_q),
    .SE(scan_en),
    .SI(valid_held));
 INVx1_ASAP7_75t_R _1_ (.A(in_valid),
    .Y(valid_next));
 NAND2x1_ASAP7_75t_R _2_ (.A(in_valid),
    .B(valid_held),
    .Y(enable));
 XOR9x1_ASAP7_75t_R _3_ (.A(result_q),
    .B(valid_padded),
    .Y(result_d));
 BUFx2_ASAP7_75t_R hold1 (.A(valid_held),
    .Y(valid_padded));
 BUFx2_ASAP7_75t_R output1 (.A(valid_held),
    .Y(out_valid));
endmodule
