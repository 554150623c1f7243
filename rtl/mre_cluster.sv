module mre_cluster (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  input  logic         desc_valid,
  input  logic [39:0]  desc_data,
  output logic         desc_ready,

  output logic [15:0]  rel_valid,
  output logic [767:0] rel_data,
  input  logic [15:0]  rel_ready,

  input  logic         ahb_hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  ahb_haddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_fab_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic         scan_fab_out
);

  // reset synchronizers
  logic core_rst_sync_n;
  logic fab_rst_sync_n;

  mre_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_sync_n)
  );

  mre_reset_sync u_fab_reset_sync (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .rst_n_out (fab_rst_sync_n)
  );

  // partitions register their reset once more, so the top's own units take two stages to match
  logic [7:0] part_rst_n;
  logic       top_rst_stage_n;
  logic       top_rst_n;

  always @(posedge core_clk) begin
    part_rst_n <= {8{core_rst_sync_n}};
    top_rst_stage_n <= core_rst_sync_n;
    top_rst_n <= top_rst_stage_n;
  end

  // partition buses
  logic [7:0]   deal_valid;
  logic [39:0]  deal_desc;
  logic [5:0]   deal_seq;

  logic         cfg_valid;
  logic         cfg_write;
  logic         cfg_table;
  logic [8:0]   cfg_index;
  logic [63:0]  cfg_wdata;
  logic [63:0]  cfg_rdata;
  logic         cfg_rvalid;
  logic [7:0]   cfg_init_done;
  logic [15:0]  cfg_error;

  logic [7:0]   push_valid;
  logic [23:0]  push_dest;
  logic [7:0]   grant_valid;
  logic [23:0]  grant_dest;
  logic [7:0]   match_valid;
  logic [23:0]  match_source;

  logic [7:0]   xo_valid;
  logic [423:0] xo_flit;
  logic [7:0]   xi_valid;
  logic [423:0] xi_flit;

  logic [7:0]   note_out_valid;
  logic [47:0]  note_out_seq;
  logic [7:0]   note_valid;
  logic [47:0]  note_seq;

  logic [55:0]  retire_ptr;
  logic [15:0]  release_valid;
  logic [31:0]  part_scan_out;

  // command crossing
  logic         cmd_req;
  logic [1:0]   cmd_code;
  logic         cmd_table;
  logic [8:0]   cmd_index;
  logic [63:0]  cmd_wdata;
  logic         cmd_ack;
  logic [63:0]  cmd_result;
  logic         core_ready;
  logic [1:0]   core_errors;
  logic         core_active;
  logic         drain_mark;
  logic         drain_done;

  // configuration slave
  mre_ahb_slave u_ahb_slave (
    .fab_clk       (fab_clk),
    .rst_n         (fab_rst_sync_n),
    .fab_rst_pin_n (fab_rst_n),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr[11:2]),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .cmd_req       (cmd_req),
    .cmd_code      (cmd_code),
    .cmd_table     (cmd_table),
    .cmd_index     (cmd_index),
    .cmd_wdata     (cmd_wdata),
    .cmd_ack       (cmd_ack),
    .cmd_result    (cmd_result),
    .core_ready    (core_ready),
    .core_errors   (core_errors),
    .core_active   (core_active)
  );

  mre_cfg_bridge u_cfg_bridge (
    .core_clk      (core_clk),
    .rst_n         (top_rst_n),
    .fab_rst_pin_n (fab_rst_n),
    .scan_en       (scan_en),
    .cmd_req       (cmd_req),
    .cmd_code      (cmd_code),
    .cmd_table     (cmd_table),
    .cmd_index     (cmd_index),
    .cmd_wdata     (cmd_wdata),
    .cmd_ack       (cmd_ack),
    .cmd_result    (cmd_result),
    .core_ready    (core_ready),
    .core_errors   (core_errors),
    .core_active   (core_active),
    .cfg_init_done (cfg_init_done),
    .cfg_error     (cfg_error),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rdata     (cfg_rdata),
    .drain_mark    (drain_mark),
    .drain_done    (drain_done),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_table     (cfg_table),
    .cfg_index     (cfg_index),
    .cfg_wdata     (cfg_wdata)
  );

  // descriptors
  mre_dispatch u_dispatch (
    .core_clk      (core_clk),
    .rst_n         (top_rst_n),
    .reset_pin_n   (core_rst_n),
    .scan_en       (scan_en),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_ready    (desc_ready),
    .cfg_init_done (cfg_init_done),
    .note_valid    (note_valid),
    .retire_ptr    (retire_ptr),
    .drain_mark    (drain_mark),
    .drain_done    (drain_done),
    .deal_valid    (deal_valid),
    .deal_desc     (deal_desc),
    .deal_seq      (deal_seq)
  );

  // release crossbar
  mre_xbar_alloc u_xbar_alloc (
    .core_clk     (core_clk),
    .rst_n        (top_rst_n),
    .push_valid   (push_valid),
    .push_dest    (push_dest),
    .grant_valid  (grant_valid),
    .grant_dest   (grant_dest),
    .match_valid  (match_valid),
    .match_source (match_source)
  );

  mre_xbar u_xbar (
    .core_clk       (core_clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .match_valid    (match_valid),
    .match_source   (match_source),
    .xo_valid       (xo_valid),
    .xo_flit        (xo_flit),
    .xi_valid       (xi_valid),
    .xi_flit        (xi_flit),
    .note_out_valid (note_out_valid),
    .note_out_seq   (note_out_seq),
    .note_valid     (note_valid),
    .note_seq       (note_seq)
  );

  // release streams are held low from the moment the reset pin falls
  assign rel_valid = release_valid & {16{core_rst_n}};

  // scan chains run through the partition chains, top segments are stitched in layout
  assign scan_fab_out = 1'b0;

  // engine partitions, table reads answer from u_part0 only
  // verilator lint_off PINCONNECTEMPTY
  mre_partition u_part0 (
    .core_clk       (core_clk),
    .rst_n          (part_rst_n[0]),
    .deal_valid     (deal_valid[0]),
    .deal_desc      (deal_desc),
    .deal_seq       (deal_seq),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_table      (cfg_table),
    .cfg_index      (cfg_index),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_init_done  (cfg_init_done[0]),
    .cfg_error      (cfg_error[1:0]),
    .push_valid     (push_valid[0]),
    .push_dest      (push_dest[2:0]),
    .grant_valid    (grant_valid[0]),
    .grant_dest     (grant_dest[2:0]),
    .xo_valid       (xo_valid[0]),
    .xo_flit        (xo_flit[52:0]),
    .xi_valid       (xi_valid[0]),
    .xi_flit        (xi_flit[52:0]),
    .note_out_valid (note_out_valid[0]),
    .note_out_seq   (note_out_seq[5:0]),
    .note_in_valid  (note_valid),
    .note_in_seq    (note_seq),
    .retire_ptr     (retire_ptr[6:0]),
    .rel0_valid     (release_valid[0]),
    .rel0_ready     (rel_ready[0]),
    .rel0_data      (rel_data[47:0]),
    .rel1_valid     (release_valid[1]),
    .rel1_ready     (rel_ready[1]),
    .rel1_data      (rel_data[95:48]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ({part_scan_out[2:0], scan_in[0]}),
    .scan_out       (part_scan_out[3:0])
  );

  assign scan_out[0] = part_scan_out[3];

  mre_partition u_part1 (
    .core_clk       (core_clk),
    .rst_n          (part_rst_n[1]),
    .deal_valid     (deal_valid[1]),
    .deal_desc      (deal_desc),
    .deal_seq       (deal_seq),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_table      (cfg_table),
    .cfg_index      (cfg_index),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (),
    .cfg_rvalid     (),
    .cfg_init_done  (cfg_init_done[1]),
    .cfg_error      (cfg_error[3:2]),
    .push_valid     (push_valid[1]),
    .push_dest      (push_dest[5:3]),
    .grant_valid    (grant_valid[1]),
    .grant_dest     (grant_dest[5:3]),
    .xo_valid       (xo_valid[1]),
    .xo_flit        (xo_flit[105:53]),
    .xi_valid       (xi_valid[1]),
    .xi_flit        (xi_flit[105:53]),
    .note_out_valid (note_out_valid[1]),
    .note_out_seq   (note_out_seq[11:6]),
    .note_in_valid  (note_valid),
    .note_in_seq    (note_seq),
    .retire_ptr     (retire_ptr[13:7]),
    .rel0_valid     (release_valid[2]),
    .rel0_ready     (rel_ready[2]),
    .rel0_data      (rel_data[143:96]),
    .rel1_valid     (release_valid[3]),
    .rel1_ready     (rel_ready[3]),
    .rel1_data      (rel_data[191:144]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ({part_scan_out[6:4], scan_in[1]}),
    .scan_out       (part_scan_out[7:4])
  );

  assign scan_out[1] = part_scan_out[7];

  mre_partition u_part2 (
    .core_clk       (core_clk),
    .rst_n          (part_rst_n[2]),
    .deal_valid     (deal_valid[2]),
    .deal_desc      (deal_desc),
    .deal_seq       (deal_seq),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_table      (cfg_table),
    .cfg_index      (cfg_index),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (),
    .cfg_rvalid     (),
    .cfg_init_done  (cfg_init_done[2]),
    .cfg_error      (cfg_error[5:4]),
    .push_valid     (push_valid[2]),
    .push_dest      (push_dest[8:6]),
    .grant_valid    (grant_valid[2]),
    .grant_dest     (grant_dest[8:6]),
    .xo_valid       (xo_valid[2]),
    .xo_flit        (xo_flit[158:106]),
    .xi_valid       (xi_valid[2]),
    .xi_flit        (xi_flit[158:106]),
    .note_out_valid (note_out_valid[2]),
    .note_out_seq   (note_out_seq[17:12]),
    .note_in_valid  (note_valid),
    .note_in_seq    (note_seq),
    .retire_ptr     (retire_ptr[20:14]),
    .rel0_valid     (release_valid[4]),
    .rel0_ready     (rel_ready[4]),
    .rel0_data      (rel_data[239:192]),
    .rel1_valid     (release_valid[5]),
    .rel1_ready     (rel_ready[5]),
    .rel1_data      (rel_data[287:240]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ({part_scan_out[10:8], scan_in[2]}),
    .scan_out       (part_scan_out[11:8])
  );

  assign scan_out[2] = part_scan_out[11];

  mre_partition u_part3 (
    .core_clk       (core_clk),
    .rst_n          (part_rst_n[3]),
    .deal_valid     (deal_valid[3]),
    .deal_desc      (deal_desc),
    .deal_seq       (deal_seq),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_table      (cfg_table),
    .cfg_index      (cfg_index),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (),
    .cfg_rvalid     (),
    .cfg_init_done  (cfg_init_done[3]),
    .cfg_error      (cfg_error[7:6]),
    .push_valid     (push_valid[3]),
    .push_dest      (push_dest[11:9]),
    .grant_valid    (grant_valid[3]),
    .grant_dest     (grant_dest[11:9]),
    .xo_valid       (xo_valid[3]),
    .xo_flit        (xo_flit[211:159]),
    .xi_valid       (xi_valid[3]),
    .xi_flit        (xi_flit[211:159]),
    .note_out_valid (note_out_valid[3]),
    .note_out_seq   (note_out_seq[23:18]),
    .note_in_valid  (note_valid),
    .note_in_seq    (note_seq),
    .retire_ptr     (retire_ptr[27:21]),
    .rel0_valid     (release_valid[6]),
    .rel0_ready     (rel_ready[6]),
    .rel0_data      (rel_data[335:288]),
    .rel1_valid     (release_valid[7]),
    .rel1_ready     (rel_ready[7]),
    .rel1_data      (rel_data[383:336]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ({part_scan_out[14:12], scan_in[3]}),
    .scan_out       (part_scan_out[15:12])
  );

  assign scan_out[3] = part_scan_out[15];

  mre_partition u_part4 (
    .core_clk       (core_clk),
    .rst_n          (part_rst_n[4]),
    .deal_valid     (deal_valid[4]),
    .deal_desc      (deal_desc),
    .deal_seq       (deal_seq),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_table      (cfg_table),
    .cfg_index      (cfg_index),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (),
    .cfg_rvalid     (),
    .cfg_init_done  (cfg_init_done[4]),
    .cfg_error      (cfg_error[9:8]),
    .push_valid     (push_valid[4]),
    .push_dest      (push_dest[14:12]),
    .grant_valid    (grant_valid[4]),
    .grant_dest     (grant_dest[14:12]),
    .xo_valid       (xo_valid[4]),
    .xo_flit        (xo_flit[264:212]),
    .xi_valid       (xi_valid[4]),
    .xi_flit        (xi_flit[264:212]),
    .note_out_valid (note_out_valid[4]),
    .note_out_seq   (note_out_seq[29:24]),
    .note_in_valid  (note_valid),
    .note_in_seq    (note_seq),
    .retire_ptr     (retire_ptr[34:28]),
    .rel0_valid     (release_valid[8]),
    .rel0_ready     (rel_ready[8]),
    .rel0_data      (rel_data[431:384]),
    .rel1_valid     (release_valid[9]),
    .rel1_ready     (rel_ready[9]),
    .rel1_data      (rel_data[479:432]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ({part_scan_out[18:16], scan_in[4]}),
    .scan_out       (part_scan_out[19:16])
  );

  assign scan_out[4] = part_scan_out[19];

  mre_partition u_part5 (
    .core_clk       (core_clk),
    .rst_n          (part_rst_n[5]),
    .deal_valid     (deal_valid[5]),
    .deal_desc      (deal_desc),
    .deal_seq       (deal_seq),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_table      (cfg_table),
    .cfg_index      (cfg_index),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (),
    .cfg_rvalid     (),
    .cfg_init_done  (cfg_init_done[5]),
    .cfg_error      (cfg_error[11:10]),
    .push_valid     (push_valid[5]),
    .push_dest      (push_dest[17:15]),
    .grant_valid    (grant_valid[5]),
    .grant_dest     (grant_dest[17:15]),
    .xo_valid       (xo_valid[5]),
    .xo_flit        (xo_flit[317:265]),
    .xi_valid       (xi_valid[5]),
    .xi_flit        (xi_flit[317:265]),
    .note_out_valid (note_out_valid[5]),
    .note_out_seq   (note_out_seq[35:30]),
    .note_in_valid  (note_valid),
    .note_in_seq    (note_seq),
    .retire_ptr     (retire_ptr[41:35]),
    .rel0_valid     (release_valid[10]),
    .rel0_ready     (rel_ready[10]),
    .rel0_data      (rel_data[527:480]),
    .rel1_valid     (release_valid[11]),
    .rel1_ready     (rel_ready[11]),
    .rel1_data      (rel_data[575:528]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ({part_scan_out[22:20], scan_in[5]}),
    .scan_out       (part_scan_out[23:20])
  );

  assign scan_out[5] = part_scan_out[23];

  mre_partition u_part6 (
    .core_clk       (core_clk),
    .rst_n          (part_rst_n[6]),
    .deal_valid     (deal_valid[6]),
    .deal_desc      (deal_desc),
    .deal_seq       (deal_seq),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_table      (cfg_table),
    .cfg_index      (cfg_index),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (),
    .cfg_rvalid     (),
    .cfg_init_done  (cfg_init_done[6]),
    .cfg_error      (cfg_error[13:12]),
    .push_valid     (push_valid[6]),
    .push_dest      (push_dest[20:18]),
    .grant_valid    (grant_valid[6]),
    .grant_dest     (grant_dest[20:18]),
    .xo_valid       (xo_valid[6]),
    .xo_flit        (xo_flit[370:318]),
    .xi_valid       (xi_valid[6]),
    .xi_flit        (xi_flit[370:318]),
    .note_out_valid (note_out_valid[6]),
    .note_out_seq   (note_out_seq[41:36]),
    .note_in_valid  (note_valid),
    .note_in_seq    (note_seq),
    .retire_ptr     (retire_ptr[48:42]),
    .rel0_valid     (release_valid[12]),
    .rel0_ready     (rel_ready[12]),
    .rel0_data      (rel_data[623:576]),
    .rel1_valid     (release_valid[13]),
    .rel1_ready     (rel_ready[13]),
    .rel1_data      (rel_data[671:624]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ({part_scan_out[26:24], scan_in[6]}),
    .scan_out       (part_scan_out[27:24])
  );

  assign scan_out[6] = part_scan_out[27];

  mre_partition u_part7 (
    .core_clk       (core_clk),
    .rst_n          (part_rst_n[7]),
    .deal_valid     (deal_valid[7]),
    .deal_desc      (deal_desc),
    .deal_seq       (deal_seq),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_table      (cfg_table),
    .cfg_index      (cfg_index),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (),
    .cfg_rvalid     (),
    .cfg_init_done  (cfg_init_done[7]),
    .cfg_error      (cfg_error[15:14]),
    .push_valid     (push_valid[7]),
    .push_dest      (push_dest[23:21]),
    .grant_valid    (grant_valid[7]),
    .grant_dest     (grant_dest[23:21]),
    .xo_valid       (xo_valid[7]),
    .xo_flit        (xo_flit[423:371]),
    .xi_valid       (xi_valid[7]),
    .xi_flit        (xi_flit[423:371]),
    .note_out_valid (note_out_valid[7]),
    .note_out_seq   (note_out_seq[47:42]),
    .note_in_valid  (note_valid),
    .note_in_seq    (note_seq),
    .retire_ptr     (retire_ptr[55:49]),
    .rel0_valid     (release_valid[14]),
    .rel0_ready     (rel_ready[14]),
    .rel0_data      (rel_data[719:672]),
    .rel1_valid     (release_valid[15]),
    .rel1_ready     (rel_ready[15]),
    .rel1_data      (rel_data[767:720]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ({part_scan_out[30:28], scan_in[7]}),
    .scan_out       (part_scan_out[31:28])
  );

  assign scan_out[7] = part_scan_out[31];

  // verilator lint_on PINCONNECTEMPTY

endmodule
