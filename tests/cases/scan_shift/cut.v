// Chain cut after its second flop

module scan_case (clk_core, clk_reg, scan_en, scan_in, scan_out, data);
  input clk_core;
  input clk_reg;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data;
  wire gated_clk;
  wire head_0;
  wire q0, q1, q1_bar, q2, q3, q4, q5, q6;

  ICGx1_ASAP7_75t_R gate_0 (.CLK(clk_core), .ENA(data), .SE(scan_en), .GCLK(gated_clk));
  BUFx2_ASAP7_75t_R scan_in_buffer_0 (.A(scan_in[0]), .Y(head_0));
  SDFHx1_ASAP7_75t_R \u_core.flop_q[0] (.CLK(gated_clk), .D(data), .SE(scan_en), .SI(head_0), .QN(q0));
  SDFHx1_ASAP7_75t_R \u_core.flop_q[1] (.CLK(gated_clk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  INVx1_ASAP7_75t_R chain_inverter (.A(q1), .Y(q1_bar));
  SDFHx1_ASAP7_75t_R \u_core.flop_q[2] (.CLK(clk_core), .D(q1), .SE(scan_en), .SI(data), .QN(q2));
  SDFHx1_ASAP7_75t_R \u_core.flop_q[3] (.CLK(clk_core), .D(q2), .SE(scan_en), .SI(q2), .QN(q3));
  BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(q3), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_R \u_reg.flop_q[0] (.CLK(clk_reg), .D(data), .SE(scan_en), .SI(scan_in[1]), .QN(q4));
  SDFHx1_ASAP7_75t_R \u_reg.flop_q[1] (.CLK(clk_reg), .D(q4), .SE(scan_en), .SI(q4), .QN(q5));
  SDFHx1_ASAP7_75t_R \u_reg.flop_q[2] (.CLK(clk_reg), .D(q5), .SE(scan_en), .SI(q5), .QN(q6));
  assign scan_out[1] = q6;
endmodule
