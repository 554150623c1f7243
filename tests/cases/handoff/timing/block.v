module block (core_clk, data_in, ready, valid, done);
  input core_clk;
  input [1:0] data_in;
  input ready;
  output valid;
  output done;

  wire clock_leaf;
  wire both;
  wire q0;
  wire q1;
  wire joined;
  wire q2;
  wire q3;

  BUFx4f_ASAP7_75t_R clock_buffer (.A(core_clk), .Y(clock_leaf));
  AND2x2_ASAP7_75t_R input_and (.A(data_in[0]), .B(data_in[1]), .Y(both));
  DFFHQNx1_ASAP7_75t_R \stage_reg[0]  (.CLK(clock_leaf), .D(both), .QN(q0));
  DFFHQNx1_ASAP7_75t_R \stage_reg[1]  (.CLK(clock_leaf), .D(ready), .QN(q1));
  NAND2xp5_ASAP7_75t_R input_nand (.A(q0), .B(q1), .Y(joined));
  DFFHQNx1_ASAP7_75t_R \stage_reg[2]  (.CLK(clock_leaf), .D(joined), .QN(q2));
  DFFHQNx1_ASAP7_75t_R \stage_reg[3]  (.CLK(clock_leaf), .D(q2), .QN(q3));
  INVx2_ASAP7_75t_R valid_driver (.A(q2), .Y(valid));
  INVx2_ASAP7_75t_R done_driver (.A(q3), .Y(done));
endmodule
