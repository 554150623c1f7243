module mre_notice_tracker (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        walk_end,
  input  logic [5:0]  walk_end_seq,
  input  logic        pop,
  input  logic [2:0]  pop_dest,
  input  logic [23:0] queue_count,
  output logic        notice_full,

  output logic        note_out_valid,
  output logic [5:0]  note_out_seq
);

  logic       end_stage;
  logic [5:0] end_stage_seq;
  logic [2:0] occupancy;
  logic [1:0] head;
  logic [1:0] tail;
  logic [3:0] pending;
  logic [5:0] pending_seq [4];
  logic [23:0] remaining [4];
  logic [7:0] pop_queue;
  logic [3:0] drained;
  logic       launch;

  assign pop_queue = pop ? 8'(1) << pop_dest : 8'd0;

  // walk end
  always_ff @(posedge clk) begin
    if (!rst_n)
      end_stage <= 1'b0;
    else
      end_stage <= walk_end;
    end_stage_seq <= walk_end_seq;
  end

  // occupancy counts the end stage too, so a full tracker holds the next walk end in the engine
  always_ff @(posedge clk) begin
    if (!rst_n)
      occupancy <= 3'd0;
    else if (walk_end && !launch)
      occupancy <= occupancy + 3'd1;
    else if (launch && !walk_end)
      occupancy <= occupancy - 3'd1;
  end

  assign notice_full = occupancy == 3'd4;

  // pending packets
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic record;

    assign record = end_stage && tail == entry;
    assign drained[entry] = pending[entry] && remaining[entry] == 24'd0;

    always_ff @(posedge clk) begin
      if (!rst_n)
        pending[entry] <= 1'b0;
      else if (record)
        pending[entry] <= 1'b1;
      else if (launch && head == entry)
        pending[entry] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (record)
        pending_seq[entry] <= end_stage_seq;
    end

    // record the queue occupancy of the walk end, less this cycle's pop
    for (genvar queue = 0; queue < 8; queue++) begin : g_queue
      always_ff @(posedge clk) begin
        if (record)
          remaining[entry][3*queue +: 3] <= queue_count[3*queue +: 3] - {2'd0, pop_queue[queue]};
        else if (pop_queue[queue] && remaining[entry][3*queue +: 3] != 3'd0)
          remaining[entry][3*queue +: 3] <= remaining[entry][3*queue +: 3] - 3'd1;
      end
    end
  end

  // notice launch in walk end order
  assign launch = drained[head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      note_out_valid <= 1'b0;
    end else begin
      if (end_stage)
        tail <= tail + 2'd1;
      if (launch)
        head <= head + 2'd1;
      note_out_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (launch)
      note_out_seq <= pending_seq[head];
  end

endmodule
