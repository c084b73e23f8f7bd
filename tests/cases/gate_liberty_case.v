// One register behind the kit's clock gate and one on the plain clock, for
// tests/check_gate_liberty.tcl.
module gate_liberty_case (input clk, input scan_en, input enable, input d, output q_gated, output q_plain);
  wire gclk;
  wire qn_gated, qn_plain;
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_R u_gated (.CLK(gclk), .D(d), .QN(qn_gated));
  DFFHQNx1_ASAP7_75t_R u_plain (.CLK(clk), .D(d), .QN(qn_plain));
  assign q_gated = qn_gated;
  assign q_plain = qn_plain;
endmodule
