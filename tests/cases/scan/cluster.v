module mre_cluster(core_clk, core_rst_n, fab_clk, fab_rst_n, desc_valid, desc_data, desc_ready, rel_valid,
    rel_data, rel_ready, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hburst, ahb_hprot,
    ahb_hwdata, ahb_hready, ahb_hrdata, ahb_hreadyout, ahb_hresp, scan_en, scan_mode, scan_in, scan_out,
    scan_fab_in, scan_fab_out);
  input core_clk;
  input core_rst_n;
  input fab_clk;
  input fab_rst_n;
  input desc_valid;
  input [39:0] desc_data;
  output desc_ready;
  output [15:0] rel_valid;
  output [767:0] rel_data;
  input [15:0] rel_ready;
  input ahb_hsel;
  input [11:0] ahb_haddr;
  input [1:0] ahb_htrans;
  input ahb_hwrite;
  input [2:0] ahb_hsize;
  input [2:0] ahb_hburst;
  input [3:0] ahb_hprot;
  input [31:0] ahb_hwdata;
  input ahb_hready;
  output [31:0] ahb_hrdata;
  output ahb_hreadyout;
  output ahb_hresp;
  input scan_en;
  input scan_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;
  input scan_fab_in;
  output scan_fab_out;
  wire core_clk_buffered;
  wire fab_clk_buffered;
  wire [7:0] segment_q;
  wire [7:0] segment_held;
  wire [31:0] chain;
  wire [1:0] fabric_q;

  BUFx4_ASAP7_75t_R core_clk_buffer (.A(core_clk), .Y(core_clk_buffered));
  BUFx4_ASAP7_75t_R fab_clk_buffer (.A(fab_clk), .Y(fab_clk_buffered));

  mre_partition u_part0 (.core_clk(core_clk), .scan_en(scan_en), .scan_mode(scan_mode),
    .scan_in({ chain[2], chain[1], chain[0], scan_in[0] }),
    .scan_out({ chain[3], chain[2], chain[1], chain[0] }));
  DLLx1_ASAP7_75t_R scan_lockup_top_0 (.CLK(core_clk), .D(chain[3]), .Q(segment_held[0]));
  SDFHx1_ASAP7_75t_R \u_dispatch.retire[0]$_DFF_P_  (.CLK(core_clk_buffered), .D(desc_data[0]), .SE(scan_en), .SI(segment_held[0]), .QN(segment_q[0]));
  BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(segment_q[0]), .Y(scan_out[0]));

  mre_partition u_part1 (.core_clk(core_clk), .scan_en(scan_en), .scan_mode(scan_mode),
    .scan_in({ chain[6], chain[5], chain[4], scan_in[1] }),
    .scan_out({ chain[7], chain[6], chain[5], chain[4] }));
  DLLx1_ASAP7_75t_R scan_lockup_top_1 (.CLK(core_clk), .D(chain[7]), .Q(segment_held[1]));
  SDFHx1_ASAP7_75t_R \u_dispatch.retire[1]$_DFF_P_  (.CLK(core_clk_buffered), .D(desc_data[1]), .SE(scan_en), .SI(segment_held[1]), .QN(segment_q[1]));
  BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(segment_q[1]), .Y(scan_out[1]));

  mre_partition u_part2 (.core_clk(core_clk), .scan_en(scan_en), .scan_mode(scan_mode),
    .scan_in({ chain[10], chain[9], chain[8], scan_in[2] }),
    .scan_out({ chain[11], chain[10], chain[9], chain[8] }));
  DLLx1_ASAP7_75t_R scan_lockup_top_2 (.CLK(core_clk), .D(chain[11]), .Q(segment_held[2]));
  SDFHx1_ASAP7_75t_R \u_dispatch.retire[2]$_DFF_P_  (.CLK(core_clk_buffered), .D(desc_data[2]), .SE(scan_en), .SI(segment_held[2]), .QN(segment_q[2]));
  BUFx2_ASAP7_75t_R scan_out_buffer_2 (.A(segment_q[2]), .Y(scan_out[2]));

  mre_partition u_part3 (.core_clk(core_clk), .scan_en(scan_en), .scan_mode(scan_mode),
    .scan_in({ chain[14], chain[13], chain[12], scan_in[3] }),
    .scan_out({ chain[15], chain[14], chain[13], chain[12] }));
  DLLx1_ASAP7_75t_R scan_lockup_top_3 (.CLK(core_clk), .D(chain[15]), .Q(segment_held[3]));
  SDFHx1_ASAP7_75t_R \u_dispatch.retire[3]$_DFF_P_  (.CLK(core_clk_buffered), .D(desc_data[3]), .SE(scan_en), .SI(segment_held[3]), .QN(segment_q[3]));
  BUFx2_ASAP7_75t_R scan_out_buffer_3 (.A(segment_q[3]), .Y(scan_out[3]));

  mre_partition u_part4 (.core_clk(core_clk), .scan_en(scan_en), .scan_mode(scan_mode),
    .scan_in({ chain[18], chain[17], chain[16], scan_in[4] }),
    .scan_out({ chain[19], chain[18], chain[17], chain[16] }));
  DLLx1_ASAP7_75t_R scan_lockup_top_4 (.CLK(core_clk), .D(chain[19]), .Q(segment_held[4]));
  SDFHx1_ASAP7_75t_R \u_dispatch.retire[4]$_DFF_P_  (.CLK(core_clk_buffered), .D(desc_data[4]), .SE(scan_en), .SI(segment_held[4]), .QN(segment_q[4]));
  BUFx2_ASAP7_75t_R scan_out_buffer_4 (.A(segment_q[4]), .Y(scan_out[4]));

  mre_partition u_part5 (.core_clk(core_clk), .scan_en(scan_en), .scan_mode(scan_mode),
    .scan_in({ chain[22], chain[21], chain[20], scan_in[5] }),
    .scan_out({ chain[23], chain[22], chain[21], chain[20] }));
  DLLx1_ASAP7_75t_R scan_lockup_top_5 (.CLK(core_clk), .D(chain[23]), .Q(segment_held[5]));
  SDFHx1_ASAP7_75t_R \u_dispatch.retire[5]$_DFF_P_  (.CLK(core_clk_buffered), .D(desc_data[5]), .SE(scan_en), .SI(segment_held[5]), .QN(segment_q[5]));
  BUFx2_ASAP7_75t_R scan_out_buffer_5 (.A(segment_q[5]), .Y(scan_out[5]));

  mre_partition u_part6 (.core_clk(core_clk), .scan_en(scan_en), .scan_mode(scan_mode),
    .scan_in({ chain[26], chain[25], chain[24], scan_in[6] }),
    .scan_out({ chain[27], chain[26], chain[25], chain[24] }));
  DLLx1_ASAP7_75t_R scan_lockup_top_6 (.CLK(core_clk), .D(chain[27]), .Q(segment_held[6]));
  SDFHx1_ASAP7_75t_R \u_dispatch.retire[6]$_DFF_P_  (.CLK(core_clk_buffered), .D(desc_data[6]), .SE(scan_en), .SI(segment_held[6]), .QN(segment_q[6]));
  BUFx2_ASAP7_75t_R scan_out_buffer_6 (.A(segment_q[6]), .Y(scan_out[6]));

  mre_partition u_part7 (.core_clk(core_clk), .scan_en(scan_en), .scan_mode(scan_mode),
    .scan_in({ chain[30], chain[29], chain[28], scan_in[7] }),
    .scan_out({ chain[31], chain[30], chain[29], chain[28] }));
  DLLx1_ASAP7_75t_R scan_lockup_top_7 (.CLK(core_clk), .D(chain[31]), .Q(segment_held[7]));
  SDFHx1_ASAP7_75t_R \u_dispatch.retire[7]$_DFF_P_  (.CLK(core_clk_buffered), .D(desc_data[7]), .SE(scan_en), .SI(segment_held[7]), .QN(segment_q[7]));
  BUFx2_ASAP7_75t_R scan_out_buffer_7 (.A(segment_q[7]), .Y(scan_out[7]));

  SDFHx1_ASAP7_75t_R \u_ahb_slave.data_write$_DFF_P_  (.CLK(fab_clk_buffered), .D(ahb_hwrite), .SE(scan_en), .SI(scan_fab_in), .QN(fabric_q[0]));
  SDFHx1_ASAP7_75t_R \u_ahb_slave.error_first$_DFF_P_  (.CLK(fab_clk), .D(ahb_hsel), .SE(scan_en), .SI(fabric_q[0]), .QN(fabric_q[1]));
  assign scan_fab_out = fabric_q[1];
endmodule
