module mre_partition #(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        deal_valid,
  input  logic [39:0] deal_desc,
  input  logic [5:0]  deal_seq,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic        cfg_table,
  input  logic [8:0]  cfg_index,
  input  logic [63:0] cfg_wdata,
  output logic [63:0] cfg_rdata,
  output logic        cfg_rvalid,
  output logic        cfg_init_done,
  output logic [1:0]  cfg_error,

  output logic        push_valid,
  output logic [2:0]  push_dest,
  input  logic        grant_valid,
  input  logic [2:0]  grant_dest,

  output logic        xo_valid,
  output logic [52:0] xo_flit,
  input  logic        xi_valid,
  input  logic [52:0] xi_flit,

  output logic        note_out_valid,
  output logic [5:0]  note_out_seq,
  input  logic [7:0]  note_in_valid,
  input  logic [47:0] note_in_seq,

  output logic [6:0]  retire_ptr,

  output logic        rel0_valid,
  input  logic        rel0_ready,
  output logic [47:0] rel0_data,
  output logic        rel1_valid,
  input  logic        rel1_ready,
  output logic [47:0] rel1_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // input registers
  logic        rst_n_q;
  logic        deal_valid_q;
  logic [39:0] deal_desc_q;
  logic [5:0]  deal_seq_q;
  logic        cfg_valid_q;
  logic        cfg_write_q;
  logic        cfg_table_q;
  logic [8:0]  cfg_index_q;
  logic [63:0] cfg_wdata_q;
  logic        grant_valid_q;
  logic [2:0]  grant_dest_q;

  always_ff @(posedge core_clk)
    rst_n_q <= rst_n;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      deal_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      grant_valid_q <= 1'b0;
    end else begin
      deal_valid_q <= deal_valid;
      cfg_valid_q <= cfg_valid;
      grant_valid_q <= grant_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    deal_desc_q <= deal_desc;
    deal_seq_q <= deal_seq;
    cfg_write_q <= cfg_write;
    cfg_table_q <= cfg_table;
    cfg_index_q <= cfg_index;
    cfg_wdata_q <= cfg_wdata;
    grant_dest_q <= grant_dest;
  end

  // engine
  logic        push;
  logic [52:0] push_flit;
  logic        walk_end;
  logic [5:0]  walk_end_seq;
  logic [7:0]  queue_full;
  logic [23:0] queue_count;
  logic        notice_full;
  logic        pop;

  mre_engine u_engine (
    .clk           (core_clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .deal_valid    (deal_valid_q),
    .deal_desc     (deal_desc_q),
    .deal_seq      (deal_seq_q),
    .cfg_valid     (cfg_valid_q),
    .cfg_write     (cfg_write_q),
    .cfg_table     (cfg_table_q),
    .cfg_index     (cfg_index_q),
    .cfg_wdata     (cfg_wdata_q),
    .cfg_rdata     (cfg_rdata),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_init_done (cfg_init_done),
    .cfg_error     (cfg_error),
    .queue_full    (queue_full),
    .notice_full   (notice_full),
    .push          (push),
    .push_flit     (push_flit),
    .walk_end      (walk_end),
    .walk_end_seq  (walk_end_seq)
  );

  // destination queues
  mre_voq #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_voq (
    .clk         (core_clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .push        (push),
    .push_flit   (push_flit),
    .queue_full  (queue_full),
    .queue_count (queue_count),
    .grant_valid (grant_valid_q),
    .grant_dest  (grant_dest_q),
    .pop         (pop),
    .push_valid  (push_valid),
    .push_dest   (push_dest),
    .xo_valid    (xo_valid),
    .xo_flit     (xo_flit)
  );

  // completion notices
  mre_notice_tracker u_notice_tracker (
    .clk            (core_clk),
    .rst_n          (rst_n_q),
    .walk_end       (walk_end),
    .walk_end_seq   (walk_end_seq),
    .pop            (pop),
    .pop_dest       (grant_dest_q),
    .queue_count    (queue_count),
    .notice_full    (notice_full),
    .note_out_valid (note_out_valid),
    .note_out_seq   (note_out_seq)
  );

  // reorder window
  mre_window u_window (
    .core_clk      (core_clk),
    .rst_n         (rst_n_q),
    .xi_valid      (xi_valid),
    .xi_flit       (xi_flit),
    .note_in_valid (note_in_valid),
    .note_in_seq   (note_in_seq),
    .retire_ptr    (retire_ptr),
    .rel0_valid    (rel0_valid),
    .rel0_ready    (rel0_ready),
    .rel0_data     (rel0_data),
    .rel1_valid    (rel1_valid),
    .rel1_ready    (rel1_ready),
    .rel1_data     (rel1_data),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode)
  );

  // chains are stitched in layout
  assign scan_out = 4'd0;

endmodule
