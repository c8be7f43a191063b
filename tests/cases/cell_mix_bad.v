/* synthesized netlist far below the starting utilization */
module mdc(clk, d, q);
  input clk;
  input [1:0] d;
  output q;
  wire [1:0] stage;
  wire mixed;
  DFFHQNx1_ASAP7_75t_SL stage_a (.CLK(clk), .D(d[0]), .QN(stage[0]));
  DFFHQNx1_ASAP7_75t_SL stage_b (.CLK(clk), .D(d[1]), .QN(stage[1]));
  AO22x1_ASAP7_75t_R mux (.A1(stage[0]), .A2(d[1]), .B1(stage[1]), .B2(d[0]),
    .Y(mixed));
  INVx1_ASAP7_75t_L \invert$out  (.A(mixed), .Y(q));
endmodule
