module mre_window (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        xi_valid,
  input  logic [52:0] xi_flit,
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
  input  logic        scan_mode
);

  // copy input register
  logic        copy_valid;
  logic [52:0] copy_flit;
  logic        copy_clock;

  mre_clock_gate u_copy_gate (
    .clk         (core_clk),
    .enable      (xi_valid),
    .test_enable (scan_en),
    .gated_clk   (copy_clock)
  );

  always @(posedge core_clk) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
    end else begin
      copy_valid <= xi_valid;
    end
  end

  always @(posedge copy_clock) begin
    copy_flit <= xi_flit;
  end

  // notice input register
  logic [7:0]  notice_valid;
  logic [47:0] notice_seq;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      notice_valid <= 8'd0;
    end else begin
      notice_valid <= note_in_valid;
    end
  end

  always @(posedge core_clk) begin
    notice_seq <= note_in_seq;
  end

  // slot address of the incoming copy
  logic [2:0] copy_port;
  logic [4:0] copy_slot;

  assign copy_port = copy_flit[5:3];
  assign copy_slot = copy_flit[52:48];

  // slot valid flops, done flops and wrap tags
  logic [31:0] slot_valid [8];
  logic [31:0] done;
  logic [31:0] tag;

  // heads and retire pointer
  logic [6:0] head [8];
  logic [6:0] retire;

  logic [7:0] head_valid;
  logic [7:0] head_skip;

  // copies read for a port and not yet taken at its stream; a head skips only with none, so the
  // buffered copies are always the last positions that the head has passed
  logic [2:0] buffered [8];
  logic [7:0] port_taken;

  always @(*) begin
    for (int port = 0; port < 8; port++) begin
      head_valid[port] = slot_valid[port][head[port][4:0]];
      head_skip[port] = ~head_valid[port] & done[head[port][4:0]] & (tag[head[port][4:0]] == head[port][5]) & (buffered[port] == 3'd0);
    end
  end

  // release streams: four ports each
  logic [3:0] stream_request [2];
  logic [3:0] stream_grant [2];
  logic [1:0] stream_credit_ok;
  logic [1:0] stream_read;
  logic [1:0] stream_port [2];
  logic [6:0] stream_address [2];

  always @(*) begin
    for (int stream = 0; stream < 2; stream++) begin
      stream_request[stream] = head_valid[stream*4 +: 4];
      stream_read[stream] = stream_credit_ok[stream] & (|stream_request[stream]);
      stream_port[stream] = 2'd0;
      for (int index = 0; index < 4; index++) begin
        if (stream_grant[stream][index]) begin
          stream_port[stream] = index[1:0];
        end
      end
      stream_address[stream] = {stream_port[stream], head[{stream[0], stream_port[stream]}][4:0]};
    end
  end

  for (genvar stream = 0; stream < 2; stream++) begin : g_arbiter
    mre_rr_arbiter #(.N(4)) u_arbiter (
      .clk     (core_clk),
      .rst_n   (rst_n),
      .request (stream_request[stream]),
      .advance (stream_read[stream]),
      .grant   (stream_grant[stream])
    );
  end

  logic [7:0] head_release;

  always @(*) begin
    for (int port = 0; port < 8; port++) begin
      head_release[port] = stream_read[port / 4] & stream_grant[port / 4][port % 4];
    end
  end

  // head and slot valid updates
  always @(posedge core_clk) begin
    if (!rst_n) begin
      for (int port = 0; port < 8; port++) begin
        head[port] <= 7'd0;
        slot_valid[port] <= 32'd0;
        buffered[port] <= 3'd0;
      end
    end else begin
      for (int port = 0; port < 8; port++) begin
        buffered[port] <= buffered[port] + {2'd0, head_release[port]} - {2'd0, port_taken[port]};
        if (head_release[port]) begin
          slot_valid[port][head[port][4:0]] <= 1'b0;
        end
        if (copy_valid && (copy_port == port[2:0])) begin
          slot_valid[port][copy_slot] <= 1'b1;
        end
        if (head_release[port] || head_skip[port]) begin
          head[port] <= head[port] + 7'd1;
        end
      end
    end
  end

  // retire passes s once every head has passed it and its done flop is set
  logic [6:0] head_offset [8];
  logic [7:0] head_passed;
  logic       retire_pass;

  always @(*) begin
    for (int port = 0; port < 8; port++) begin
      head_offset[port] = head[port] - retire;
      head_passed[port] = (head_offset[port] - {4'd0, buffered[port]}) != 7'd0;
    end
  end

  assign retire_pass = (&head_passed) & done[retire[4:0]] & (tag[retire[4:0]] == retire[5]);

  always @(posedge core_clk) begin
    if (!rst_n) begin
      retire <= 7'd0;
      done <= 32'd0;
    end else begin
      if (retire_pass) begin
        retire <= retire + 7'd1;
        done[retire[4:0]] <= 1'b0;
      end
      for (int engine = 0; engine < 8; engine++) begin
        if (notice_valid[engine]) begin
          done[notice_seq[engine*6 +: 5]] <= 1'b1;
        end
      end
    end
  end

  always @(posedge core_clk) begin
    for (int engine = 0; engine < 8; engine++) begin
      if (notice_valid[engine]) begin
        tag[notice_seq[engine*6 +: 5]] <= notice_seq[engine*6 + 5];
      end
    end
  end

  assign retire_ptr = retire;

  // window macros, one per stream
  logic [63:0] read_data [2];

  mre_rf_128x64 u_window_ram0 (
    .clk           (core_clk),
    .scan_mode     (scan_mode),
    .write_enable  (copy_valid & ~copy_port[2]),
    .write_address ({copy_port[1:0], copy_slot}),
    .write_data    ({16'd0, copy_flit[47:0]}),
    .read_enable   (stream_read[0]),
    .read_address  (stream_address[0]),
    .read_data     (read_data[0])
  );

  mre_rf_128x64 u_window_ram1 (
    .clk           (core_clk),
    .scan_mode     (scan_mode),
    .write_enable  (copy_valid & copy_port[2]),
    .write_address ({copy_port[1:0], copy_slot}),
    .write_data    ({16'd0, copy_flit[47:0]}),
    .read_enable   (stream_read[1]),
    .read_address  (stream_address[1]),
    .read_data     (read_data[1])
  );

  // output queues of three entries; entry 0 drives the port
  logic [1:0]  read_pending;
  logic [1:0]  queue_count [2];
  logic [1:0]  stream_ready;
  logic [1:0]  stream_pop;
  logic [1:0]  stream_valid;
  logic [47:0] stream_data [2];

  assign stream_ready = {rel1_ready, rel0_ready};

  // a read is issued only while the queue and the read in flight leave an entry free
  always @(*) begin
    for (int stream = 0; stream < 2; stream++) begin
      stream_credit_ok[stream] = ({1'b0, queue_count[stream]} + {2'b00, read_pending[stream]}) <= 3'd2;
      stream_pop[stream] = stream_valid[stream] & stream_ready[stream];
    end
  end

  logic [1:0] count_next [2];

  always @(*) begin
    for (int stream = 0; stream < 2; stream++) begin
      count_next[stream] = queue_count[stream] - {1'b0, stream_pop[stream]} + {1'b0, read_pending[stream]};
    end
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      read_pending <= 2'b00;
      stream_valid <= 2'b00;
      for (int stream = 0; stream < 2; stream++) begin
        queue_count[stream] <= 2'd0;
      end
    end else begin
      read_pending <= stream_read;
      for (int stream = 0; stream < 2; stream++) begin
        queue_count[stream] <= count_next[stream];
        stream_valid[stream] <= count_next[stream] != 2'd0;
      end
    end
  end

  for (genvar stream = 0; stream < 2; stream++) begin : g_queue
    logic [47:0] queue_data [3];
    logic [1:0]  queue_port [3];
    logic [1:0]  read_port;
    logic [47:0] data_if_pop [3];
    logic [1:0]  port_if_pop [3];
    logic [47:0] data_if_hold [3];
    logic [1:0]  port_if_hold [3];
    logic        queue_clock;

    always @(posedge core_clk) begin
      read_port <= stream_port[stream];
    end

    // next entries for both outcomes of the port handshake, so that the late ready input only
    // selects between them
    always @(*) begin
      for (int entry = 0; entry < 3; entry++) begin
        if (read_pending[stream] && (queue_count[stream] == entry[1:0] + 2'd1)) begin
          data_if_pop[entry] = read_data[stream][47:0];
          port_if_pop[entry] = read_port;
        end else if (entry < 2) begin
          data_if_pop[entry] = queue_data[entry + 1];
          port_if_pop[entry] = queue_port[entry + 1];
        end else begin
          data_if_pop[entry] = queue_data[entry];
          port_if_pop[entry] = queue_port[entry];
        end
        if (read_pending[stream] && (queue_count[stream] == entry[1:0])) begin
          data_if_hold[entry] = read_data[stream][47:0];
          port_if_hold[entry] = read_port;
        end else begin
          data_if_hold[entry] = queue_data[entry];
          port_if_hold[entry] = queue_port[entry];
        end
      end
    end

    mre_clock_gate u_queue_gate (
      .clk         (core_clk),
      .enable      (stream_pop[stream] | read_pending[stream]),
      .test_enable (scan_en),
      .gated_clk   (queue_clock)
    );

    always @(posedge queue_clock) begin
      for (int entry = 0; entry < 3; entry++) begin
        if (stream_pop[stream]) begin
          queue_data[entry] <= data_if_pop[entry];
          queue_port[entry] <= port_if_pop[entry];
        end else begin
          queue_data[entry] <= data_if_hold[entry];
          queue_port[entry] <= port_if_hold[entry];
        end
      end
    end

    assign stream_data[stream] = queue_data[0];

    for (genvar index = 0; index < 4; index++) begin : g_taken
      assign port_taken[stream*4 + index] = stream_pop[stream] & (queue_port[0] == index);
    end
  end

  assign rel0_valid = stream_valid[0];
  assign rel0_data = stream_data[0];
  assign rel1_valid = stream_valid[1];
  assign rel1_data = stream_data[1];

  // ordering invariants
  // the checks start once a reset has lasted four cycles, because every register starts at any value
  // and a reset synchronizer that starts at random can pass a one-cycle pulse before the real reset
  bit checks_armed = 1'b0;
  int unsigned reset_cycles = 0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      reset_cycles <= reset_cycles + 1;
    end else begin
      reset_cycles <= 0;
    end
    if (!rst_n && reset_cycles >= 3) begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (rst_n && checks_armed) begin
      assert (!(copy_valid && slot_valid[copy_port][copy_slot]))
        else $error("copy written into a valid slot: port %0d slot %0d", copy_port, copy_slot);
      for (int port = 0; port < 8; port++) begin
        assert (head_offset[port] <= 7'd32)
          else $error("head %0d is %0d past the retire pointer", port, head_offset[port]);
        assert (!(done[head[port][4:0]] && (tag[head[port][4:0]] != head[port][5]) && (head_offset[port] != 7'd32)))
          else $error("head %0d meets a done flop of another lap without having lapped", port);
      end
    end
  end

endmodule
