module mre_partition (clk, a, y);
  input clk;
  input a;
  output reg y;

  INVx1_ASAP7_75t_SL invert_0 (.A(a), .Y(n));
  always @(posedge clk) y <= a;
endmodule
