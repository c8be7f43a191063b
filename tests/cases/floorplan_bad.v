module mdc (clk);
  input clk;
  fakeram_256x128 \u_l1.u_data0.u_ram  (.clk(clk));
  DFFHQNx1_ASAP7_75t_R \u_fe.stage_a  (.CLK(clk));
endmodule
