module mre_partition (core_clk, scan_in, scan_out);
  input core_clk;
  input [3:0] scan_in;
  output [3:0] scan_out;
  SDFHx1_ASAP7_75t_R flop_0 (.CLK(core_clk), .SI(scan_in[0]) .QN(scan_out[0]));
endmodule
