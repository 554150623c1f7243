module mre_partition (core_clk, rst_n, deal_valid, deal_desc, deal_seq, cfg_valid, cfg_write, cfg_table,
    cfg_index, cfg_wdata, cfg_rdata, cfg_rvalid, cfg_init_done, cfg_error, push_valid, push_dest, grant_valid,
    grant_dest, xo_valid, xo_flit, xi_valid, xi_flit, note_out_valid, note_out_seq, note_in_valid, note_in_seq,
    retire_ptr, rel0_valid, rel0_ready, rel0_data, rel1_valid, rel1_ready, rel1_data, scan_en, scan_mode,
    scan_in, scan_out);
  input core_clk;
  input rst_n;
  input deal_valid;
  input [39:0] deal_desc;
  input [5:0] deal_seq;
  input cfg_valid;
  input cfg_write;
  input cfg_table;
  input [8:0] cfg_index;
  input [63:0] cfg_wdata;
  output [63:0] cfg_rdata;
  output cfg_rvalid;
  output cfg_init_done;
  output [1:0] cfg_error;
  output push_valid;
  output [2:0] push_dest;
  input grant_valid;
  input [2:0] grant_dest;
  output xo_valid;
  output [52:0] xo_flit;
  input xi_valid;
  input [52:0] xi_flit;
  output note_out_valid;
  output [5:0] note_out_seq;
  input [7:0] note_in_valid;
  input [47:0] note_in_seq;
  output [6:0] retire_ptr;
  output rel0_valid;
  input rel0_ready;
  output [47:0] rel0_data;
  output rel1_valid;
  input rel1_ready;
  output [47:0] rel1_data;
  input scan_en;
  input scan_mode;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire chain0_in;
  wire [2:0] chain0_q;
  wire gated_clk;
  wire [2:0] chain1_q;
  wire chain1_held;
  wire chain1_out;
  wire [3:0] chain2_q;
  wire chain2_inverted;
  wire [1:0] chain3_q;
  wire chain3_delayed;

  BUFx2_ASAP7_75t_R scan_in_buffer_0 (.A(scan_in[0]), .Y(chain0_in));
  SDFHx1_ASAP7_75t_R \u_engine.walk[0]$_DFF_P_  (.CLK(core_clk), .D(deal_desc[0]), .SE(scan_en), .SI(chain0_in), .QN(chain0_q[0]));
  SDFHx1_ASAP7_75t_R \u_engine.walk[1]$_DFF_P_  (.CLK(core_clk), .D(deal_desc[1]), .SE(scan_en), .SI(chain0_q[0]), .QN(chain0_q[1]));
  SDFHx2_ASAP7_75t_L \u_engine.walk[2]$_DFF_P_  (.CLK(core_clk), .D(deal_desc[2]), .SE(scan_en), .SI(chain0_q[1]), .QN(chain0_q[2]));
  assign scan_out[0] = chain0_q[2];

  ICGx1_ASAP7_75t_R \u_voq.u_gate.u_icg  (.CLK(core_clk), .ENA(grant_valid), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R \u_voq.stored[0]$_DFF_P_  (.CLK(gated_clk), .D(xi_flit[0]), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q[0]));
  SDFHx1_ASAP7_75t_R \u_voq.stored[1]$_DFF_P_  (.CLK(gated_clk), .D(xi_flit[1]), .SE(scan_en), .SI(chain1_q[0]), .QN(chain1_q[1]));
  DLLx1_ASAP7_75t_R scan_lockup_1_0 (.CLK(gated_clk), .D(chain1_q[1]), .Q(chain1_held));
  SDFHx1_ASAP7_75t_R \u_window.head[0]$_DFF_P_  (.CLK(core_clk), .D(xi_flit[2]), .SE(scan_en), .SI(chain1_held), .QN(chain1_q[2]));
  BUFx4_ASAP7_75t_SL scan_out_buffer_1 (.A(chain1_q[2]), .Y(chain1_out));
  assign scan_out[1] = chain1_out;

  SDFHx1_ASAP7_75t_R \u_window.done[0]$_DFF_P_  (.CLK(core_clk), .D(note_in_valid[0]), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_q[0]));
  SDFHx1_ASAP7_75t_R \u_window.done[1]$_DFF_P_  (.CLK(core_clk), .D(note_in_valid[1]), .SE(scan_en), .SI(chain2_q[0]), .QN(chain2_q[1]));
  INVx1_ASAP7_75t_R chain2_inverter (.A(chain2_q[1]), .Y(chain2_inverted));
  SDFHx1_ASAP7_75t_R \u_window.done[2]$_DFF_P_  (.CLK(core_clk), .D(note_in_valid[2]), .SE(scan_en), .SI(chain2_inverted), .QN(chain2_q[2]));
  SDFHx1_ASAP7_75t_R \u_window.done[3]$_DFF_P_  (.CLK(core_clk), .D(note_in_valid[3]), .SE(scan_en), .SI(chain2_q[2]), .QN(chain2_q[3]));
  assign scan_out[2] = chain2_q[3];

  SDFHx1_ASAP7_75t_R \retire_ptr[0]$_DFF_P_  (.CLK(core_clk), .D(rst_n), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_q[0]));
  BUFx2_ASAP7_75t_R hold1 (.A(chain3_q[0]), .Y(chain3_delayed));
  SDFHx1_ASAP7_75t_R \retire_ptr[1]$_DFF_P_  (.CLK(core_clk), .D(rst_n), .SE(scan_en), .SI(chain3_delayed), .QN(chain3_q[1]));
  assign scan_out[3] = chain3_q[1];
endmodule
