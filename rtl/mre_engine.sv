module mre_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,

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

  input  logic [7:0]  queue_full,
  input  logic        notice_full,
  output logic        push,
  output logic [52:0] push_flit,
  output logic        walk_end,
  output logic [5:0]  walk_end_seq
);

  logic        fifo_available;
  logic [1:0]  fifo_start_slot;
  logic [7:0]  fifo_start_group;
  logic [1:0]  fifo_read_slot;
  logic [37:0] fifo_read_data;

  logic        walk_start;
  logic        group_read;
  logic        group_pending;
  logic        group_full;
  logic        group_valid;
  logic [8:0]  group_first;
  logic [31:0] group_data;

  logic        walking;
  logic        read_pending;
  logic        read_bank;
  logic [8:0]  next_ptr;
  logic [8:0]  read_ptr;
  logic [4:0]  node_count;
  logic [1:0]  walk_slot;
  logic        node_read;
  logic        empty_start;
  logic        bank_busy;
  logic [63:0] bank0_data;
  logic [63:0] bank1_data;
  logic [57:0] node_data;
  logic        node_last;

  logic        cfg_group;
  logic [1:0]  cfg_node;
  logic [7:0]  clear_index;
  logic        clearing;

  // descriptors
  mre_desc_fifo u_desc_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (deal_valid),
    .write_data  ({deal_seq, deal_desc}),
    .start       (walk_start),
    .available   (fifo_available),
    .start_slot  (fifo_start_slot),
    .start_group (fifo_start_group),
    .read_slot   (fifo_read_slot),
    .read_data   (fifo_read_data)
  );

  // configuration owns a macro port in its cycle
  assign cfg_group = cfg_valid && !cfg_table;
  assign cfg_node[0] = cfg_valid && cfg_table && !cfg_index[8];
  assign cfg_node[1] = cfg_valid && cfg_table && cfg_index[8];

  // group table clear after reset
  assign clearing = !cfg_init_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_index <= 8'd0;
      cfg_init_done <= 1'b0;
    end else if (clearing && !cfg_group) begin
      clear_index <= clear_index + 8'd1;
      if (clear_index == 8'd255)
        cfg_init_done <= 1'b1;
    end
  end

  // group table
  assign group_read = cfg_init_done && fifo_available && !group_full && !group_pending && !cfg_group;

  mre_sram_256x32 u_group_table (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .enable       (cfg_group || clearing || group_read),
    .write_enable (cfg_group ? cfg_write : clearing),
    .address      (cfg_group ? cfg_index[7:0] : (clearing ? clear_index : fifo_start_group)),
    .write_data   (cfg_group ? cfg_wdata[31:0] : 32'd0),
    .read_data    (group_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_pending <= 1'b0;
      group_full <= 1'b0;
    end else begin
      group_pending <= group_read;
      if (group_pending)
        group_full <= 1'b1;
      else if (walk_start)
        group_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (group_pending) begin
      group_valid <= group_data[31];
      group_first <= group_data[8:0];
    end
  end

  // node walk
  // a read is issued only while at most one node waits, because a stalled push stage cannot refuse the node in flight
  logic node_room;
  logic [1:0] node_used;

  assign node_room = !node_used[1];
  assign read_ptr = walking ? next_ptr : group_first;
  assign bank_busy = cfg_node[read_ptr[8]];
  assign node_read = !read_pending && node_room && !bank_busy && (walking || (group_full && group_valid));
  assign empty_start = !walking && !read_pending && node_room && group_full && !group_valid;
  assign walk_start = empty_start || (node_read && !walking);

  mre_sram_256x64 u_node_bank0 (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .enable       (cfg_node[0] || (node_read && !read_ptr[8])),
    .write_enable (cfg_node[0] && cfg_write),
    .address      (cfg_node[0] ? cfg_index[7:0] : read_ptr[7:0]),
    .write_data   (cfg_wdata),
    .read_data    (bank0_data)
  );

  mre_sram_256x64 u_node_bank1 (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .enable       (cfg_node[1] || (node_read && read_ptr[8])),
    .write_enable (cfg_node[1] && cfg_write),
    .address      (cfg_node[1] ? cfg_index[7:0] : read_ptr[7:0]),
    .write_data   (cfg_wdata),
    .read_data    (bank1_data)
  );

  assign node_data = read_bank ? bank1_data[57:0] : bank0_data[57:0];
  assign node_last = node_data[57] || node_count == 5'd31;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= node_read;
      if (node_read && !walking)
        walking <= 1'b1;
      else if (read_pending && node_last)
        walking <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (node_read)
      read_bank <= read_ptr[8];
    if (read_pending)
      next_ptr <= node_data[56:48];
    if (walk_start)
      node_count <= 5'd0;
    else if (read_pending)
      node_count <= node_count + 5'd1;
    if (walk_start)
      walk_slot <= fifo_start_slot;
  end

  // node buffer
  logic        node_write;
  logic [50:0] node_in;
  logic [50:0] node_slot [2];
  logic        node_write_ptr;
  logic        node_read_ptr;

  assign node_write = read_pending || empty_start;
  assign node_in = read_pending ? {walk_slot, node_last, node_data[47:0]} : {fifo_start_slot, 1'b1, 48'd0};

  for (genvar slot = 0; slot < 2; slot++) begin : g_node
    logic        node_clk;
    logic [50:0] stored;

    mre_clock_gate u_gate (
      .clk         (clk),
      .enable      (node_write && node_write_ptr == slot),
      .test_enable (scan_en),
      .gated_clk   (node_clk)
    );

    always_ff @(posedge node_clk)
      stored <= node_in;

    assign node_slot[slot] = stored;
  end

  // entry filter
  logic [50:0] head;
  logic        node_ready;
  logic        half;
  logic [23:0] entry;
  logic [5:0]  entry_port;
  logic        pruned;
  logic        eligible;
  logic        duplicate;
  logic        copy;
  logic        last_entry;
  logic        node_done;
  logic [63:0] served;
  logic [5:0]  packet_seq;
  logic [21:0] packet_handle;
  logic [2:0]  packet_tc;
  logic        prune_en;
  logic [5:0]  prune_port;

  assign head = node_slot[node_read_ptr];
  assign node_ready = node_used != 2'd0;
  assign entry = half ? head[47:24] : head[23:0];
  assign entry_port = entry[22:17];
  assign fifo_read_slot = head[50:49];
  assign {packet_seq, packet_handle, packet_tc, prune_en, prune_port} = fifo_read_data;
  assign pruned = prune_en && entry_port == prune_port;
  assign eligible = node_ready && entry[23] && !pruned;
  assign duplicate = eligible && served[entry_port];
  assign copy = eligible && !duplicate;
  assign last_entry = node_ready && half && head[48];

  // push stage
  logic        stage_copy;
  logic        stage_last;
  logic        stage_wrap;
  logic [52:0] stage_flit;
  logic        stall;
  logic        advance;

  assign stall = (stage_copy && queue_full[stage_flit[8:6]]) || (stage_last && notice_full);
  assign advance = !stall;
  assign node_done = advance && node_ready && half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_used <= 2'd0;
      node_write_ptr <= 1'b0;
      node_read_ptr <= 1'b0;
      half <= 1'b0;
      served <= 64'd0;
      stage_copy <= 1'b0;
      stage_last <= 1'b0;
    end else begin
      if (node_write && !node_done)
        node_used <= node_used + 2'd1;
      else if (node_done && !node_write)
        node_used <= node_used - 2'd1;
      if (node_write)
        node_write_ptr <= !node_write_ptr;
      if (node_done)
        node_read_ptr <= !node_read_ptr;
      if (advance) begin
        stage_copy <= copy;
        stage_last <= last_entry;
        if (node_ready)
          half <= !half;
        if (last_entry)
          served <= 64'd0;
        else if (copy)
          served[entry_port] <= 1'b1;
      end
    end
  end

  // flit is {seq slot, handle, encap, port, tc}
  always_ff @(posedge clk) begin
    if (advance && node_ready) begin
      stage_flit <= {packet_seq[4:0], packet_handle, entry[16:0], entry_port, packet_tc};
      stage_wrap <= packet_seq[5];
    end
  end

  assign push = stage_copy && advance;
  assign push_flit = stage_flit;
  assign walk_end = stage_last && advance;
  assign walk_end_seq = {stage_wrap, stage_flit[52:48]};

  // error events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_error <= 2'd0;
    end else begin
      cfg_error[0] <= advance && duplicate;
      cfg_error[1] <= read_pending && node_count == 5'd31 && !node_data[57];
    end
  end

  // configuration read return
  logic read_stage;
  logic read_table;
  logic read_node_bank;
  logic rdata_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage <= 1'b0;
      cfg_rvalid <= 1'b0;
    end else begin
      read_stage <= cfg_valid && !cfg_write;
      cfg_rvalid <= read_stage;
    end
  end

  always_ff @(posedge clk) begin
    read_table <= cfg_table;
    read_node_bank <= cfg_index[8];
  end

  mre_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_stage),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!read_table)
      cfg_rdata <= {32'd0, group_data};
    else if (read_node_bank)
      cfg_rdata <= bank1_data;
    else
      cfg_rdata <= bank0_data;
  end

endmodule
