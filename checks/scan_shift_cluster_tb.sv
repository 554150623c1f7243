`timescale 1ns/1ps

module scan_shift_cluster_tb;

  logic       shift_clk;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic       scan_fab_in;
  logic       scan_fab_out;

  scan_shift_checker #(
    .CHAINS (9)
  ) u_checker (
    .shift_clk (shift_clk),
    .chain_in  ({scan_fab_in, scan_in}),
    .chain_out ({scan_fab_out, scan_out})
  );

  // both clocks take the shift clock, functional inputs held low
  mre_cluster u_dut (
    .core_clk      (shift_clk),
    .core_rst_n    (1'b0),
    .fab_clk       (shift_clk),
    .fab_rst_n     (1'b0),
    .desc_valid    (1'b0),
    .desc_data     (40'd0),
    .desc_ready    (),
    .rel_valid     (),
    .rel_data      (),
    .rel_ready     (16'd0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_fab_in   (scan_fab_in),
    .scan_fab_out  (scan_fab_out)
  );

endmodule
