module mre_cluster (core_clk, din, dout);
  input core_clk;
  input din;
  output dout;

  wire part0_clock;
  wire part1_clock;
  wire launch_q;
  wire from_part0;
  wire from_part1;
  wire capture_q;

  BUFx4_ASAP7_75t_R clock_buffer0 (.A(core_clk), .Y(part0_clock));
  BUFx4_ASAP7_75t_R clock_buffer1 (.A(core_clk), .Y(part1_clock));
  DFFHQNx1_ASAP7_75t_R launch (.CLK(core_clk), .D(din), .QN(launch_q));
  mre_partition u_part0 (.core_clk(part0_clock), .d(launch_q), .q(from_part0));
  mre_partition u_part1 (.core_clk(part1_clock), .d(from_part0), .q(from_part1));
  DFFHQNx1_ASAP7_75t_R capture ( (.CLK(core_clk), .D(from_part1), .QN(capture_q));
  INVx2_ASAP7_75t_R output_inverter (.A(capture_q), .Y(dout));
endmodule
