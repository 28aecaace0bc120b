// Small block with an unbalanced, all-SLVT clock tree, for the clock, slew and Vt checks.
module bad_block (clk, d, q);
  input clk;
  input d;
  output q;

  wire clk_1;
  wire clk_2;
  wire clk_3;
  wire clk_4;
  wire clk_5;
  wire clk_6;
  wire clk_7;
  wire clk_8;
  wire clk_9;
  wire clk_10;
  wire clk_11;
  wire clk_12;
  wire clk_13;
  wire clk_14;
  wire clk_15;
  wire clk_16;
  wire q0, q1, q2;

  BUFx2_ASAP7_75t_SL delay_0 (.A(clk), .Y(clk_1));
  BUFx2_ASAP7_75t_SL delay_1 (.A(clk_1), .Y(clk_2));
  BUFx2_ASAP7_75t_SL delay_2 (.A(clk_2), .Y(clk_3));
  BUFx2_ASAP7_75t_SL delay_3 (.A(clk_3), .Y(clk_4));
  BUFx2_ASAP7_75t_SL delay_4 (.A(clk_4), .Y(clk_5));
  BUFx2_ASAP7_75t_SL delay_5 (.A(clk_5), .Y(clk_6));
  BUFx2_ASAP7_75t_SL delay_6 (.A(clk_6), .Y(clk_7));
  BUFx2_ASAP7_75t_SL delay_7 (.A(clk_7), .Y(clk_8));
  BUFx2_ASAP7_75t_SL delay_8 (.A(clk_8), .Y(clk_9));
  BUFx2_ASAP7_75t_SL delay_9 (.A(clk_9), .Y(clk_10));
  BUFx2_ASAP7_75t_SL delay_10 (.A(clk_10), .Y(clk_11));
  BUFx2_ASAP7_75t_SL delay_11 (.A(clk_11), .Y(clk_12));
  BUFx2_ASAP7_75t_SL delay_12 (.A(clk_12), .Y(clk_13));
  BUFx2_ASAP7_75t_SL delay_13 (.A(clk_13), .Y(clk_14));
  BUFx2_ASAP7_75t_SL delay_14 (.A(clk_14), .Y(clk_15));
  BUFx2_ASAP7_75t_SL delay_15 (.A(clk_15), .Y(clk_16));

  DFFHQNx1_ASAP7_75t_SL late_flop (.CLK(clk_16), .D(d), .QN(q0));
  DFFHQNx1_ASAP7_75t_SL near_flop (.CLK(clk), .D(q0), .QN(q1));
  DFFHQNx1_ASAP7_75t_SL far_flop (.CLK(clk), .D(q1), .QN(q2));
  INVx1_ASAP7_75t_SL output_inverter (.A(q2), .Y(q));

endmodule
