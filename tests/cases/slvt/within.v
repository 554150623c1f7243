module queue_slice (clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;
  wire [1:0] n;

  SDFHx1_ASAP7_75t_R stage_0 (.CLK(clk), .D(d[0]), .SE(1'b0), .SI(1'b0), .QN(n[0]));
  SDFHx1_ASAP7_75t_R stage_1 (.CLK(clk), .D(d[1]), .SE(1'b0), .SI(1'b0), .QN(n[1]));
  INVx1_ASAP7_75t_SL invert_0 (.A(n[0]), .Y(q[0]));
  INVx1_ASAP7_75t_SL invert_1 (.A(n[1]), .Y(q[1]));
  BUFx2_ASAP7_75t_L hold_0 (.A(d[0]), .Y());
  BUFx2_ASAP7_75t_L hold_1 (.A(d[1]), .Y());
  NAND2xp5_ASAP7_75t_R join_0 (.A(d[0]), .B(d[1]), .Y());
  TAPCELL_ASAP7_75t_R tap_0 ();
endmodule

module top (clk, d, q);
  input clk;
  input [1:0] d;
  output [3:0] q;
  wire [31:0] unused;

  queue_slice slice_0 (.clk(clk), .d(d), .q(q[1:0]));
  queue_slice slice_1 (.clk(clk), .d(d), .q(q[3:2]));
  BUFx4_ASAP7_75t_SL \clock_buffer[0]  (.A(clk), .Y());
  BUFx4_ASAP7_75t_SL clock_buffer_1 (.A(clk), .Y());
  AND2x2_ASAP7_75t_R gate_0 (.A(d[0]), .B(d[1]), .Y());
  AND2x2_ASAP7_75t_L gate_1 (.A(d[0]), .B(d[1]), .Y());
  INVx1_ASAP7_75t_R invert_2 (.A(d[0]), .Y());
  INVx1_ASAP7_75t_R invert_3 (.A(d[1]), .Y());
  NOR2xp33_ASAP7_75t_SL steer_0 (.A(d[0]), .B(d[1]), .Y());
  NOR2xp33_ASAP7_75t_SL steer_1 (.A(d[1]), .B(d[0]), .Y());
  NOR2xp33_ASAP7_75t_R steer_2 (.A(d[0]), .B(d[0]), .Y());
  NOR2xp33_ASAP7_75t_L steer_3 (.A(d[1]), .B(d[1]), .Y());
  NOR2xp33_ASAP7_75t_L steer_4 (.A(d[0]), .B(d[1]), .Y());
  fakeram7_256x32 u_macro (.clk(clk), .ce_in(1'b0), .we_in(1'b0), .addr_in(8'd0), .wd_in(32'd0), .rd_out(unused));
  FILLERxp5_ASAP7_75t_R fill_0 ();
  assign q[0] = q[1];
endmodule
