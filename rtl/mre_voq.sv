module mre_voq #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [52:0] push_flit,
  output logic [7:0]  queue_full,
  output logic [23:0] queue_count,

  input  logic        grant_valid,
  input  logic [2:0]  grant_dest,
  output logic        pop,

  output logic        push_valid,
  output logic [2:0]  push_dest,
  output logic        xo_valid,
  output logic [52:0] xo_flit
);

  localparam int INDEX_WIDTH = $clog2(QUEUE_DEPTH);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(QUEUE_DEPTH - 1);

  logic [2:0]  destination;
  logic [7:0]  queue_empty;
  logic [52:0] queue_head [8];

  assign destination = push_flit[8:6];
  assign pop = grant_valid && !queue_empty[grant_dest];

  // queues
  for (genvar queue = 0; queue < 8; queue++) begin : g_queue
    logic                   push_here;
    logic                   pop_here;
    logic [2:0]             count;
    logic                   full;
    logic                   empty;
    logic [INDEX_WIDTH-1:0] write_index;
    logic [INDEX_WIDTH-1:0] read_index;
    logic [52:0]            flit [QUEUE_DEPTH];

    assign push_here = push && destination == queue;
    assign pop_here = pop && grant_dest == queue;

    // late push selects among values prepared from the count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= 3'd0;
        full <= 1'b0;
        empty <= 1'b1;
        write_index <= '0;
        read_index <= '0;
      end else begin
        if (push_here && !pop_here) begin
          count <= count + 3'd1;
          full <= count == 3'(QUEUE_DEPTH - 1);
          empty <= 1'b0;
        end else if (pop_here && !push_here) begin
          count <= count - 3'd1;
          full <= 1'b0;
          empty <= count == 3'd1;
        end
        if (push_here)
          write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
        if (pop_here)
          read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
      end
    end

    for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
      logic        slot_clk;
      logic [52:0] stored;

      mre_clock_gate u_gate (
        .clk         (clk),
        .enable      (push_here && write_index == slot),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk)
        stored <= push_flit;

      assign flit[slot] = stored;
    end

    // a read index past the last entry never occurs; the loop keeps the mux free of unknowns
    always_comb begin
      queue_head[queue] = flit[0];
      for (int slot = 1; slot < QUEUE_DEPTH; slot++) begin
        if (read_index == INDEX_WIDTH'(slot)) begin
          queue_head[queue] = flit[slot];
        end
      end
    end
    assign queue_empty[queue] = empty;
    assign queue_full[queue] = full;
    assign queue_count[3*queue +: 3] = count;

    // the engine checks full before every push, and the allocator never grants an empty queue
    // the checks start once a reset has lasted four cycles, because every register starts at any value
    // and a reset synchronizer that starts at random can pass a one-cycle pulse before the real reset
    bit checks_armed = 1'b0;
    int unsigned reset_cycles = 0;

    always @(posedge clk) begin
      if (!rst_n) begin
        reset_cycles <= reset_cycles + 1;
      end else begin
        reset_cycles <= 0;
      end
      if (!rst_n && reset_cycles >= 3) begin
        checks_armed <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && checks_armed) begin
        assert (!(push_here && queue_full[queue]));
        assert (!(grant_valid && grant_dest == queue && queue_empty[queue]));
      end
    end
  end

  // allocator report
  always_ff @(posedge clk) begin
    if (!rst_n)
      push_valid <= 1'b0;
    else
      push_valid <= push;
    push_dest <= destination;
  end

  // crossbar output
  logic xo_clk;

  mre_clock_gate u_xo_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (xo_clk)
  );

  always_ff @(posedge xo_clk)
    xo_flit <= queue_head[grant_dest];

  always_ff @(posedge clk) begin
    if (!rst_n)
      xo_valid <= 1'b0;
    else
      xo_valid <= pop;
  end

endmodule
