module mre_desc_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [45:0] write_data,
  input  logic        start,
  output logic        available,
  output logic [1:0]  start_slot,
  output logic [7:0]  start_group,
  input  logic [1:0]  read_slot,
  output logic [37:0] read_data
);

  logic [2:0]  write_ptr;
  logic [2:0]  start_ptr;
  logic [45:0] entry [4];

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      start_ptr <= 3'd0;
    end else begin
      if (write_valid)
        write_ptr <= write_ptr + 3'd1;
      if (start)
        start_ptr <= start_ptr + 3'd1;
    end
  end

  assign available = write_ptr != start_ptr;
  assign start_slot = start_ptr[1:0];

  // entries
  // no full check is made: the dispatcher keeps at most four packets outstanding at an engine,
  // and the filter reads a slot only until its walk ends, which is before its notice
  for (genvar slot = 0; slot < 4; slot++) begin : g_entry
    logic        entry_clk;
    logic [45:0] stored;

    mre_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && write_ptr[1:0] == slot),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      stored <= write_data;

    assign entry[slot] = stored;
  end

  // group of the next walk and fields of the walk in the filter
  assign start_group = entry[start_ptr[1:0]][17:10];
  assign read_data = {entry[read_slot][45:18], entry[read_slot][9:0]};

endmodule
