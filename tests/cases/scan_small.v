// Three short scan chains for the scan shift check: chain 0 crosses into a gated clock behind
// buffers and back, chain 1 starts behind an input buffer, chain 2 is on cfg_clk.
module mdc (clk, cfg_clk, rst_n, cfg_rst_n, scan_en, scan_mode, data, scan_in, scan_out);
  input clk;
  input cfg_clk;
  input rst_n;
  input cfg_rst_n;
  input scan_en;
  input scan_mode;
  input data;
  input [2:0] scan_in;
  output [2:0] scan_out;
  wire gclk, gclk_a, gclk_b, gclk_c, q0, q1, q2, q3, si1, g0, c0, c1;

  ICGx1_ASAP7_75t_R \u_clk.u_gate.u_cell  (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(gclk));
  BUFx2_ASAP7_75t_R clkbuf_0 (.A(gclk), .Y(gclk_a));
  INVx1_ASAP7_75t_L clkbuf_1 (.A(gclk_a), .Y(gclk_b));
  INVx1_ASAP7_75t_SL clkbuf_2 (.A(gclk_b), .Y(gclk_c));

  SDFHx1_ASAP7_75t_R \u_a.f0  (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_L \u_a.f1  (.CLK(gclk_c), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  SDFHx2_ASAP7_75t_SL \u_a.q[1]$_DFF_P_  (.CLK(clk), .D(q1), .SE(scan_en), .SI(q1), .QN(q2));
  SDFHx1_ASAP7_75t_R \u_a.f3  (.CLK(clk), .D(q2), .SE(scan_en), .SI(q2), .QN(q3));
  BUFx2_ASAP7_75t_R output0 (.A(q3), .Y(scan_out[0]));

  BUFx2_ASAP7_75t_SL input1 (.A(scan_in[1]), .Y(si1));
  SDFHx1_ASAP7_75t_R \u_b.g0  (.CLK(gclk), .D(data), .SE(scan_en), .SI(si1), .QN(g0));
  SDFHx1_ASAP7_75t_R \u_b.g1  (.CLK(clk), .D(g0), .SE(scan_en), .SI(g0), .QN(scan_out[1]));

  SDFHx1_ASAP7_75t_R \u_c.c0  (.CLK(cfg_clk), .D(data), .SE(scan_en), .SI(scan_in[2]), .QN(c0));
  SDFHx1_ASAP7_75t_R \u_c.c1  (.CLK(cfg_clk), .D(c0), .SE(scan_en), .SI(c0), .QN(c1));
  SDFHx1_ASAP7_75t_R \u_c.c2  (.CLK(cfg_clk), .D(c1), .SE(scan_en), .SI(c1), .QN(scan_out[2]));

  TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
