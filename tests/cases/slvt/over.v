module mre_partition (a, y);
  input a;
  output y;
  wire [7:0] n;

  INVx1_ASAP7_75t_SL invert_0 (.A(a), .Y(n[0]));
  INVx1_ASAP7_75t_SL invert_1 (.A(n[0]), .Y(n[1]));
  INVx1_ASAP7_75t_SL invert_2 (.A(n[1]), .Y(n[2]));
  INVx1_ASAP7_75t_R invert_3 (.A(n[2]), .Y(n[3]));
  INVx1_ASAP7_75t_R invert_4 (.A(n[3]), .Y(n[4]));
  INVx1_ASAP7_75t_R invert_5 (.A(n[4]), .Y(n[5]));
  INVx1_ASAP7_75t_L invert_6 (.A(n[5]), .Y(n[6]));
  INVx1_ASAP7_75t_L invert_7 (.A(n[6]), .Y(n[7]));
  INVx1_ASAP7_75t_L invert_8 (.A(n[7]), .Y(y));
endmodule
