// One gated register, the smallest netlist that the spare stage can add a cluster to
module abraxas_aq_l2(clk, enable, data, result);
  input clk;
  input enable;
  input data;
  output result;
  wire gated_clock;
  ICGx1_ASAP7_75t_L clockgate$_1 (
    .GCLK(gated_clock),
    .CLK(clk),
    .ENA(enable),
    .SE(1'b0)
  );
  DFFHQNx1_ASAP7_75t_R \held$_DFFE_PP_  (
    .CLK(gated_clock),
    .D(data),
    .QN(result)
  );
endmodule
