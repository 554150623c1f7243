`timescale 1ns/1ps

module scan_shift_partition_tb;

  logic       core_clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_shift_checker #(
    .CHAINS (4)
  ) u_checker (
    .shift_clk (core_clk),
    .chain_in  (scan_in),
    .chain_out (scan_out)
  );

  // shift mode, functional inputs held low
  mre_partition u_dut (
    .core_clk       (core_clk),
    .rst_n          (1'b0),
    .deal_valid     (1'b0),
    .deal_desc      (40'd0),
    .deal_seq       (6'd0),
    .cfg_valid      (1'b0),
    .cfg_write      (1'b0),
    .cfg_table      (1'b0),
    .cfg_index      (9'd0),
    .cfg_wdata      (64'd0),
    .cfg_rdata      (),
    .cfg_rvalid     (),
    .cfg_init_done  (),
    .cfg_error      (),
    .push_valid     (),
    .push_dest      (),
    .grant_valid    (1'b0),
    .grant_dest     (3'd0),
    .xo_valid       (),
    .xo_flit        (),
    .xi_valid       (1'b0),
    .xi_flit        (53'd0),
    .note_out_valid (),
    .note_out_seq   (),
    .note_in_valid  (8'd0),
    .note_in_seq    (48'd0),
    .retire_ptr     (),
    .rel0_valid     (),
    .rel0_ready     (1'b0),
    .rel0_data      (),
    .rel1_valid     (),
    .rel1_ready     (1'b0),
    .rel1_data      (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
