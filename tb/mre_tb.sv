`timescale 1ns/1ps

module mre_tb;

  localparam int STREAMS = 16;
  localparam int PORTS = 64;
  localparam int NODES = 512;
  localparam int MAX_PACKETS = 8192;
  localparam int CANDIDATES = 3;
  localparam int WALK_LIMIT = 32;
  localparam int IN_FLIGHT_LIMIT = 32;
  localparam int MAX_OPS = 128;

  localparam logic [11:0] REG_TABLE_SEL = 12'h000;
  localparam logic [11:0] REG_WDATA_LO = 12'h004;
  localparam logic [11:0] REG_WDATA_HI = 12'h008;
  localparam logic [11:0] REG_RDATA_LO = 12'h00C;
  localparam logic [11:0] REG_RDATA_HI = 12'h010;
  localparam logic [11:0] REG_COMMAND = 12'h014;
  localparam logic [11:0] REG_STATUS = 12'h018;

  localparam logic [31:0] CMD_WRITE = 32'd1;
  localparam logic [31:0] CMD_READ = 32'd2;
  localparam logic [31:0] CMD_CLEAR = 32'd3;

  localparam logic GROUP_TABLE = 1'b0;
  localparam logic NODE_TABLE = 1'b1;

  typedef int int_queue_t[$];

  // clocks and resets
  real  period_ns;
  real  fab_period_ns;
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  real  fab_stretch_ns = 0.0;

  // descriptor port
  logic        desc_valid = 1'b0;
  logic [39:0] desc_data = '0;
  wire         desc_ready;

  // release streams
  wire  [15:0]  rel_valid;
  wire  [767:0] rel_data;
  logic [15:0]  rel_ready = '0;

  // configuration slave
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         ahb_hready;

  logic      scan_mode = 1'b0;
  wire [7:0] scan_out;
  wire       scan_fab_out;

  assign ahb_hready = ahb_hreadyout;

  mre_cluster dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_ready    (desc_ready),
    .rel_valid     (rel_valid),
    .rel_data      (rel_data),
    .rel_ready     (rel_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_mode     (scan_mode),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .scan_fab_in   (1'b0),
    .scan_fab_out  (scan_fab_out)
  );

  // run state
  string  test_name;
  int     seed;
  int     error_count = 0;
  longint cycle = 0;
  longint fab_cycle = 0;
  longint watchdog_cycles = 200000;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %0.3f ns (core cycle %0d): %s", $realtime, cycle, message);
    if (error_count == 40) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // random sources
  // Each process draws from its own xorshift state, so the traffic does not depend on how a
  // simulator orders processes within a time step.
  localparam int RNG_TEST = 0;
  localparam int RNG_TRAFFIC = 1;
  localparam int RNG_READY = 2;
  logic [31:0] rng [3];

  function automatic logic [31:0] random32(int source);
    logic [31:0] x;
    x = rng[source];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng[source] = x;
    return x;
  endfunction

  function automatic int random_below(int source, int bound);
    return int'(random32(source) % bound);
  endfunction

  // table images
  logic [31:0] group_shadow [256];
  logic [63:0] node_shadow [NODES];
  int          free_nodes [$];

  logic        pending_valid = 1'b0;
  logic        pending_table;
  logic [8:0]  pending_index;
  logic [63:0] pending_value;

  function automatic logic [31:0] make_group(logic valid, logic [8:0] first);
    return {valid, 22'd0, first};
  endfunction

  function automatic logic [23:0] make_entry(logic valid, logic [5:0] port, logic [16:0] encap);
    return {valid, port, encap};
  endfunction

  function automatic logic [63:0] make_node(logic [23:0] entry0, logic [23:0] entry1, logic [8:0] next, logic last);
    return {6'd0, last, next, entry1, entry0};
  endfunction

  function automatic logic [39:0] make_descriptor_word(logic [21:0] handle, logic [7:0] group, logic [2:0] tc,
                                                       logic prune_en, logic [5:0] prune_port);
    return {handle, group, tc, prune_en, prune_port};
  endfunction

  // expected copies of one descriptor, walked over the table images into walk_*
  logic [63:0] walk_ports;
  logic [16:0] walk_encap [PORTS];
  logic        walk_duplicate;
  logic        walk_limit;

  function automatic void expand(logic [39:0] descriptor, logic use_override, logic override_table,
                                 logic [8:0] override_index, logic [63:0] override_value);
    logic [31:0] group_entry;
    logic [8:0]  pointer;
    logic [63:0] node;
    logic [23:0] entry;
    logic [5:0]  port;
    walk_ports = '0;
    walk_duplicate = 1'b0;
    walk_limit = 1'b0;
    group_entry = group_shadow[descriptor[17:10]];
    if (use_override && override_table == GROUP_TABLE && override_index[7:0] == descriptor[17:10])
      group_entry = override_value[31:0];
    if (!group_entry[31])
      return;
    pointer = group_entry[8:0];
    for (int walked = 1; walked <= WALK_LIMIT; walked++) begin
      node = node_shadow[pointer];
      if (use_override && override_table == NODE_TABLE && override_index == pointer)
        node = override_value;
      for (int side = 0; side < 2; side++) begin
        entry = (side == 0) ? node[23:0] : node[47:24];
        port = entry[22:17];
        if (!entry[23])
          continue;
        if (descriptor[6] && port == descriptor[5:0])
          continue;
        if (walk_ports[port]) begin
          walk_duplicate = 1'b1;
          continue;
        end
        walk_ports[port] = 1'b1;
        walk_encap[port] = entry[16:0];
      end
      if (node[57])
        return;
      pointer = node[56:48];
    end
    walk_limit = 1'b1;
  endfunction

  function automatic int count_ports(logic [63:0] ports);
    int total = 0;
    for (int p = 0; p < PORTS; p++)
      total += int'(ports[p]);
    return total;
  endfunction

  // packet records, indexed by acceptance order
  logic [39:0]       packet_desc [MAX_PACKETS];
  logic [63:0]       candidate_ports [MAX_PACKETS][CANDIDATES];
  logic [16:0]       candidate_encap [MAX_PACKETS][CANDIDATES][PORTS];
  logic              candidate_duplicate [MAX_PACKETS][CANDIDATES];
  logic              candidate_limit [MAX_PACKETS][CANDIDATES];
  int                packet_candidates [MAX_PACKETS];
  logic [CANDIDATES-1:0] packet_alive [MAX_PACKETS];
  logic [63:0]       packet_seen [MAX_PACKETS];
  logic [16:0]       packet_seen_encap [MAX_PACKETS][PORTS];
  logic [63:0]       packet_skipped [MAX_PACKETS];
  logic              packet_discarded [MAX_PACKETS];
  logic              packet_complete [MAX_PACKETS];
  longint            packet_cycle [MAX_PACKETS];
  longint            packet_out_cycle [MAX_PACKETS];

  int     packets = 0;
  int     incomplete = 0;
  int     discard_from = 0;
  int     sticky_from = 0;
  int     last_index [PORTS];
  longint released_total = 0;

  function automatic void update_complete(int index);
    logic done;
    done = 1'b0;
    for (int c = 0; c < packet_candidates[index]; c++)
      if (packet_alive[index][c] && candidate_ports[index][c] == packet_seen[index])
        done = 1'b1;
    if (done != packet_complete[index]) begin
      packet_complete[index] = done;
      incomplete += done ? -1 : 1;
    end
  endfunction

  // adds walk_* as a possible copy list of the packet, unless known or already ruled out
  function automatic void add_candidate(int index);
    logic same;
    int   slot;
    for (int c = 0; c < packet_candidates[index]; c++) begin
      same = candidate_ports[index][c] == walk_ports && candidate_duplicate[index][c] == walk_duplicate
             && candidate_limit[index][c] == walk_limit;
      for (int p = 0; p < PORTS; p++)
        if (walk_ports[p] && candidate_encap[index][c][p] != walk_encap[p])
          same = 1'b0;
      if (same)
        return;
    end
    if ((walk_ports & packet_skipped[index]) != 0)
      return;
    if ((walk_ports & packet_seen[index]) != packet_seen[index])
      return;
    for (int p = 0; p < PORTS; p++)
      if (packet_seen[index][p] && walk_encap[p] != packet_seen_encap[index][p])
        return;
    if (packet_candidates[index] == CANDIDATES) begin
      fail($sformatf("bench limit: packet %0d has more than %0d possible copy lists", index, CANDIDATES));
      return;
    end
    slot = packet_candidates[index];
    candidate_ports[index][slot] = walk_ports;
    for (int p = 0; p < PORTS; p++)
      candidate_encap[index][slot][p] = walk_encap[p];
    candidate_duplicate[index][slot] = walk_duplicate;
    candidate_limit[index][slot] = walk_limit;
    packet_alive[index][slot] = 1'b1;
    packet_candidates[index]++;
    update_complete(index);
  endfunction

  function automatic void accept_packet(logic [39:0] descriptor);
    int index;
    index = packets;
    if (index >= MAX_PACKETS) begin
      fail("bench limit: too many packets in one run");
      return;
    end
    if (descriptor[30:18] != 13'(index))
      fail($sformatf("bench fault: descriptor %0d taken out of turn", descriptor[30:18]));
    if (incomplete >= IN_FLIGHT_LIMIT)
      fail($sformatf("descriptor taken while %0d earlier packets still miss copies (limit %0d in flight)",
                     incomplete, IN_FLIGHT_LIMIT));
    else if (index - IN_FLIGHT_LIMIT >= discard_from && !packet_complete[index - IN_FLIGHT_LIMIT])
      fail($sformatf("descriptor taken while packet %0d, %0d before it, still misses copies (limit %0d in flight)",
                     index - IN_FLIGHT_LIMIT, IN_FLIGHT_LIMIT, IN_FLIGHT_LIMIT));
    packet_desc[index] = descriptor;
    packet_candidates[index] = 0;
    packet_alive[index] = '0;
    packet_seen[index] = '0;
    packet_skipped[index] = '0;
    packet_discarded[index] = 1'b0;
    packet_complete[index] = 1'b1;
    packet_cycle[index] = cycle;
    packets++;
    expand(descriptor, 1'b0, 1'b0, 9'd0, 64'd0);
    add_candidate(index);
    if (pending_valid) begin
      expand(descriptor, 1'b1, pending_table, pending_index, pending_value);
      add_candidate(index);
    end
  endfunction

  // packet j passed port without a copy there
  function automatic void skip_port(int index, int port);
    logic had_alive;
    had_alive = packet_alive[index] != 0;
    packet_skipped[index][port] = 1'b1;
    for (int c = 0; c < packet_candidates[index]; c++)
      if (candidate_ports[index][c][port])
        packet_alive[index][c] = 1'b0;
    if (had_alive && packet_alive[index] == 0)
      fail($sformatf("port %0d: copy of packet %0d (handle %h) lost, a later packet's copy came first",
                     port, index, packet_desc[index][39:18]));
    update_complete(index);
  endfunction

  function automatic void check_copy(int stream, logic [47:0] copy);
    int          port;
    int          index;
    logic [21:0] handle;
    logic        matched;
    port = int'(copy[8:3]);
    handle = copy[47:26];
    index = int'(handle[12:0]);
    released_total++;
    if (copy[8:5] != 4'(stream)) begin
      fail($sformatf("stream %0d released a copy for port %0d", stream, port));
      return;
    end
    if (index >= packets || packet_desc[index][39:18] != handle) begin
      fail($sformatf("stream %0d released a copy with unknown handle %h (port %0d)", stream, handle, port));
      return;
    end
    if (packet_discarded[index]) begin
      fail($sformatf("port %0d: copy of packet %0d released after the core reset that discarded it", port, index));
      return;
    end
    if (index <= last_index[port]) begin
      fail($sformatf("port %0d: copy of packet %0d released after packet %0d (out of order or repeated)",
                     port, index, last_index[port]));
      return;
    end
    for (int j = last_index[port] + 1; j < index; j++)
      if (!packet_discarded[j])
        skip_port(j, port);
    matched = 1'b0;
    for (int c = 0; c < packet_candidates[index]; c++) begin
      if (!packet_alive[index][c])
        continue;
      if (candidate_ports[index][c][port] && candidate_encap[index][c][port] == copy[25:9])
        matched = 1'b1;
      else
        packet_alive[index][c] = 1'b0;
    end
    if (copy[2:0] != packet_desc[index][9:7])
      fail($sformatf("port %0d: copy of packet %0d has tc %0d, descriptor gave %0d",
                     port, index, copy[2:0], packet_desc[index][9:7]));
    else if (!matched)
      fail($sformatf("port %0d: unexpected copy of packet %0d (group %0d, encap %h)",
                     port, index, packet_desc[index][17:10], copy[25:9]));
    packet_seen[index][port] = 1'b1;
    packet_seen_encap[index][port] = copy[25:9];
    packet_out_cycle[index] = cycle;
    last_index[port] = index;
    update_complete(index);
  endfunction

  function automatic void discard_in_flight();
    for (int j = discard_from; j < packets; j++) begin
      packet_discarded[j] = 1'b1;
      packet_complete[j] = 1'b1;
    end
    incomplete = 0;
    discard_from = packets;
    sticky_from = packets;
    model_on = 1'b0;
    for (int g = 0; g < 256; g++)
      group_shadow[g] = '0;
  endfunction

  // deal model
  // The dispatcher deals each packet to the engine with the fewest packets outstanding, ties in
  // round-robin order from one past the engine dealt last, and a packet counts from its deal until
  // its notice returns. The ports show neither, so runs that need a packet at a given engine follow
  // the rule here from the observed acceptance cycles. A packet with copies counts until its last
  // copy is out, which its notice never follows, so the model holds only while no deal falls
  // between the two. An empty packet counts for deals of packets taken up to 13 cycles after it,
  // as measured on the RTL.
  localparam int EMPTY_RETURN = 14;

  logic   model_on = 1'b0;
  int     model_pointer = 0;
  int     model_engine [MAX_PACKETS];
  longint model_taken [MAX_PACKETS];

  function automatic logic packet_empty(int index);
    return packet_candidates[index] == 1 && candidate_ports[index][0] == '0;
  endfunction

  function automatic void model_deal(int index);
    int load [8];
    int best;
    int engine;
    model_taken[index] = cycle;
    model_engine[index] = -1;
    if (!model_on)
      return;
    for (int e = 0; e < 8; e++)
      load[e] = 0;
    for (int j = index - IN_FLIGHT_LIMIT; j < index; j++) begin
      if (j < discard_from || model_engine[j] < 0)
        continue;
      if (packet_empty(j) ? cycle < model_taken[j] + EMPTY_RETURN : !packet_complete[j])
        load[model_engine[j]]++;
    end
    best = -1;
    for (int step = 0; step < 8; step++) begin
      engine = (model_pointer + step) % 8;
      if (best < 0 || load[engine] < load[best])
        best = engine;
    end
    model_engine[index] = best;
    model_pointer = (best + 1) % 8;
  endfunction

  // the model starts from a core reset, with every engine idle and engine 0 first in tie order
  task automatic model_start(input string what);
    if (packets != discard_from)
      fail($sformatf("bench fault: %s must start right after a core reset", what));
    model_on = 1'b1;
    model_pointer = 0;
  endtask

  // round robin within a stream
  // Armed only while every expected copy of the stream already sits in its slot. The first three
  // releases are skipped, because the output queue may have read them while copies were still
  // arriving.
  logic order_armed [STREAMS];
  int   order_count [STREAMS];
  int   order_last [STREAMS];
  int   order_left [STREAMS][4];

  function automatic void arm_stream_order();
    for (int k = 0; k < STREAMS; k++) begin
      order_armed[k] = 1'b0;
      order_count[k] = 0;
      order_last[k] = 0;
      for (int i = 0; i < 4; i++)
        order_left[k][i] = 0;
    end
    for (int j = discard_from; j < packets; j++) begin
      if (packet_discarded[j] || packet_complete[j])
        continue;
      if (packet_candidates[j] != 1) begin
        fail($sformatf("bench fault: packet %0d has more than one copy list while stream order is checked", j));
        continue;
      end
      for (int p = 0; p < PORTS; p++)
        if (candidate_ports[j][0][p] && !packet_seen[j][p]) begin
          order_left[p / 4][p % 4]++;
          order_armed[p / 4] = 1'b1;
        end
    end
  endfunction

  function automatic void check_stream_order(int stream, logic [47:0] copy);
    int port;
    int expected;
    int left;
    if (!order_armed[stream])
      return;
    port = int'(copy[4:3]);
    if (order_count[stream] >= 3) begin
      expected = -1;
      for (int step = 1; step <= 4 && expected < 0; step++)
        if (order_left[stream][(order_last[stream] + step) % 4] > 0)
          expected = (order_last[stream] + step) % 4;
      if (port != expected)
        fail($sformatf("stream %0d released port %0d after port %0d, round robin among the waiting ports gives port %0d",
                       stream, 4 * stream + port, 4 * stream + order_last[stream], 4 * stream + expected));
    end
    if (order_left[stream][port] > 0)
      order_left[stream][port]--;
    order_last[stream] = port;
    order_count[stream]++;
    left = 0;
    for (int i = 0; i < 4; i++)
      left += order_left[stream][i];
    if (left == 0)
      order_armed[stream] = 1'b0;
  endfunction

  // racy table writes
  // A packet taken up to 32 packets before the COMMAND write can still be waiting for its group
  // read, so those and every packet taken until busy clears may see either table content.
  function automatic void open_table_write(logic table_id, logic [8:0] index, logic [63:0] value);
    int first;
    pending_valid = 1'b1;
    pending_table = table_id;
    pending_index = index;
    pending_value = value;
    first = packets - (IN_FLIGHT_LIMIT + 1);
    if (first < discard_from)
      first = discard_from;
    for (int j = first; j < packets; j++) begin
      expand(packet_desc[j], 1'b1, table_id, index, value);
      add_candidate(j);
    end
  endfunction

  function automatic void close_table_write(logic applied);
    if (pending_valid && applied) begin
      if (pending_table == GROUP_TABLE)
        group_shadow[pending_index[7:0]] = pending_value[31:0];
      else
        node_shadow[pending_index] = pending_value;
    end
    pending_valid = 1'b0;
  endfunction

  // descriptor source
  logic [39:0] desc_queue [$];
  int          next_descriptor = 0;
  logic        traffic_on = 1'b0;
  int          traffic_mode = 0;
  int          pattern_base = 0;
  int          gap_percent = 0;
  int          change_percent = 0;
  int          prune_percent = 0;
  int          active_groups [$];
  int          whole_groups [$];

  function automatic logic [39:0] descriptor_for(int index, int group, logic [2:0] tc, logic prune_en, logic [5:0] prune_port);
    logic [21:0] handle;
    handle = {random32(RNG_TRAFFIC)[8:0], 13'(index)};
    return make_descriptor_word(handle, 8'(group), tc, prune_en, prune_port);
  endfunction

  function automatic logic [39:0] random_descriptor(int index);
    int   group;
    int   offset;
    logic prune_en;
    offset = index - pattern_base;
    if (traffic_mode == 1 && offset >= 0 && offset % 32 == 0 && offset / 32 < whole_groups.size())
      group = whole_groups[offset / 32];
    else
      group = active_groups[random_below(RNG_TRAFFIC, active_groups.size())];
    prune_en = random_below(RNG_TRAFFIC, 100) < prune_percent;
    return descriptor_for(index, group, random32(RNG_TRAFFIC)[2:0], prune_en, random32(RNG_TRAFFIC)[5:0]);
  endfunction

  function automatic void send(int group, logic [2:0] tc, logic prune_en, logic [5:0] prune_port);
    desc_queue.push_back(descriptor_for(next_descriptor, group, tc, prune_en, prune_port));
    next_descriptor++;
  endfunction

  // release sinks
  int          ready_percent [STREAMS];
  logic [15:0] ready_hold_low = '0;

  // sampled outputs
  // Outputs are sampled shortly before each rising edge and inputs are driven shortly after it,
  // so no value is read or written in the time step of an edge in any simulator.
  localparam real SKEW = 0.05;

  event         core_sample;
  event         core_settle;
  event         core_drive;
  event         fab_sample;
  event         fab_drive;
  realtime      core_sample_time = -1.0;
  realtime      fab_sample_time = -1.0;
  realtime      fab_drive_time = -1.0;
  logic         s_desc_ready;
  logic [15:0]  s_rel_valid;
  logic [767:0] s_rel_data;
  logic         s_core_rst_n;
  logic         s_hready;
  logic         s_hresp;
  logic [31:0]  s_hrdata;
  logic         s_fab_rst_n;

  // Inputs change only between core_settle and core_sample, so an output that moves in that time
  // depends on an input without a flop between them.
  logic         settle_desc_ready;
  logic [15:0]  settle_rel_valid;
  logic [767:0] settle_rel_data;
  realtime      settle_time = -1.0;

  always @(core_settle) begin
    settle_desc_ready = desc_ready;
    settle_rel_valid = rel_valid;
    settle_rel_data = rel_data;
    settle_time = $realtime;
  end

  always @(core_sample) begin
    if (settle_time >= 0.0 && core_fall_time < settle_time && core_rise_time < settle_time) begin
      if (desc_ready !== settle_desc_ready)
        fail("desc_ready changed between clock edges, so it follows an input combinationally");
      if (rel_valid !== settle_rel_valid || rel_data !== settle_rel_data)
        fail("rel_valid or rel_data changed between clock edges, so they follow an input combinationally");
    end
    s_desc_ready = desc_ready;
    s_rel_valid = rel_valid;
    s_rel_data = rel_data;
    s_core_rst_n = core_rst_n;
    core_sample_time = $realtime;
  end

  logic data_phase = 1'b0;
  logic s_data_phase = 1'b0;

  always @(fab_sample) begin
    s_data_phase = data_phase;
    if (!fab_rst_n)
      data_phase = 1'b0;
    else if (ahb_hreadyout)
      data_phase = ahb_hsel && ahb_htrans[1];
    s_hready = ahb_hreadyout;
    s_hresp = ahb_hresp;
    s_hrdata = ahb_hrdata;
    s_fab_rst_n = fab_rst_n;
    fab_sample_time = $realtime;
  end

  // protocol history
  logic [15:0]  rel_valid_last = '0;
  logic [15:0]  rel_ready_last = '0;
  logic [767:0] rel_data_last = '0;
  realtime      core_fall_time = -1.0;
  realtime      core_rise_time = -1.0;
  realtime      core_edge_time = -1.0;
  longint       core_rise_cycle = -1;
  logic         waiting_desc_ready = 1'b0;
  longint       desc_ready_rise_cycle = -1;
  longint       first_accept_cycle = -1;

  always @(negedge core_rst_n) begin
    core_fall_time = $realtime;
    discard_in_flight();
    #0.001;
    if (!core_rst_n && (desc_ready !== 1'b0 || rel_valid !== '0))
      fail($sformatf("desc_ready %b rel_valid %h just after core_rst_n fell", desc_ready, rel_valid));
  end

  always @(posedge core_rst_n)
    core_rise_time = $realtime;

  // core side: releases, then acceptance, then the next drive
  always @(core_drive) begin
    realtime edge_time;
    logic    reset_at_edge;
    logic    reset_between;
    logic    taken;
    cycle = cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d core cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
    edge_time = core_sample_time + SKEW * period_ns;
    reset_at_edge = !s_core_rst_n || (core_fall_time > core_sample_time && core_fall_time <= edge_time);
    reset_between = reset_at_edge || core_fall_time > core_edge_time;

    // reset behaviour
    if (!s_core_rst_n && (s_desc_ready !== 1'b0 || s_rel_valid !== '0))
      fail($sformatf("desc_ready %b rel_valid %h while core_rst_n is low", s_desc_ready, s_rel_valid));
    if ($isunknown(s_desc_ready) || $isunknown(s_rel_valid))
      fail($sformatf("unknown control output: desc_ready %b rel_valid %b", s_desc_ready, s_rel_valid));
    if (core_rise_time > core_fall_time && core_rise_time > core_edge_time && core_rise_time <= edge_time) begin
      core_rise_cycle = cycle;
      waiting_desc_ready = 1'b1;
    end
    if (waiting_desc_ready && s_desc_ready === 1'b1 && !reset_at_edge) begin
      waiting_desc_ready = 1'b0;
      desc_ready_rise_cycle = cycle;
      if (cycle - core_rise_cycle < 256 || cycle - core_rise_cycle > 272)
        fail($sformatf("desc_ready rose %0d core cycles after core_rst_n rose (256 to 272 allowed)",
                       cycle - core_rise_cycle));
      else
        $display("desc_ready rose %0d core cycles after core_rst_n rose", cycle - core_rise_cycle);
    end

    // release streams
    for (int k = 0; k < STREAMS; k++) begin
      if (!reset_between && rel_valid_last[k] && !rel_ready_last[k]) begin
        if (!s_rel_valid[k])
          fail($sformatf("stream %0d dropped rel_valid before its copy was taken", k));
        else if (s_rel_data[48*k +: 48] != rel_data_last[48*k +: 48])
          fail($sformatf("stream %0d changed rel_data while waiting for rel_ready", k));
      end
      if (s_rel_valid[k] && $isunknown(s_rel_data[48*k +: 48]))
        fail($sformatf("stream %0d offers unknown rel_data", k));
      if (s_rel_valid[k] && rel_ready[k] && !reset_at_edge) begin
        check_copy(k, s_rel_data[48*k +: 48]);
        check_stream_order(k, s_rel_data[48*k +: 48]);
      end
    end
    rel_valid_last = reset_at_edge ? '0 : s_rel_valid;
    rel_ready_last = rel_ready;
    rel_data_last = s_rel_data;

    // descriptor port
    taken = desc_valid && s_desc_ready && !reset_at_edge;
    if (taken) begin
      if (first_accept_cycle < 0 || first_accept_cycle < core_rise_cycle)
        first_accept_cycle = cycle;
      accept_packet(desc_data);
      model_deal(packets - 1);
      void'(desc_queue.pop_front());
    end
    if (traffic_on)
      while (desc_queue.size() < 4) begin
        desc_queue.push_back(random_descriptor(next_descriptor));
        next_descriptor++;
      end
    if (desc_valid && !taken) begin
      // the source may change or withdraw an offer that was not taken
      if (change_percent > 0 && random_below(RNG_TRAFFIC, 100) < change_percent) begin
        if (random32(RNG_TRAFFIC)[0]) begin
          desc_valid = 1'b0;
        end else begin
          desc_queue[0] = random_descriptor(int'(desc_queue[0][30:18]));
          desc_data = desc_queue[0];
        end
      end
    end else if (desc_queue.size() > 0 && (gap_percent == 0 || random_below(RNG_TRAFFIC, 100) >= gap_percent)) begin
      desc_valid = 1'b1;
      desc_data = desc_queue[0];
    end else begin
      desc_valid = 1'b0;
    end

    // sink readiness
    for (int k = 0; k < STREAMS; k++)
      rel_ready[k] = !ready_hold_low[k] && random_below(RNG_READY, 100) < ready_percent[k];

    core_edge_time = edge_time;
  end

  // fabric side checks
  realtime fab_fall_time = -1.0;
  realtime fab_rise_time = -1.0;
  realtime fab_edge_time = -1.0;
  longint  fab_rise_cycle = -1000;
  int      fab_low_edges = 0;
  logic    fab_checks_on = 1'b0;
  logic    hresp_last = 1'b0;
  logic    hready_last = 1'b1;

  always @(negedge fab_rst_n) begin
    fab_fall_time = $realtime;
    table_select_known = 1'b0;
    #0.001;
    if (!fab_rst_n && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail($sformatf("hreadyout %b hresp %b just after fab_rst_n fell", ahb_hreadyout, ahb_hresp));
  end

  always @(posedge fab_rst_n)
    fab_rise_time = $realtime;

  always @(fab_drive) begin
    realtime edge_time;
    logic    reset_between;
    fab_cycle = fab_cycle + 1;
    edge_time = fab_sample_time + SKEW * period_ns;
    reset_between = !s_fab_rst_n || fab_fall_time > fab_edge_time;
    if (fab_rise_time > fab_fall_time && fab_rise_time > fab_edge_time && fab_rise_time <= edge_time)
      fab_rise_cycle = fab_cycle;
    if (!s_fab_rst_n) begin
      fab_low_edges++;
      if (fab_low_edges >= 4)
        fab_checks_on = 1'b1;
    end else begin
      fab_low_edges = 0;
    end

    if (fab_checks_on) begin
      if ($isunknown(s_hready) || $isunknown(s_hresp))
        fail($sformatf("unknown control output: hreadyout %b hresp %b", s_hready, s_hresp));
      if (!s_fab_rst_n && (s_hready !== 1'b1 || s_hresp !== 1'b0))
        fail($sformatf("hreadyout %b hresp %b while fab_rst_n is low", s_hready, s_hresp));
      if (s_fab_rst_n && fab_cycle - fab_rise_cycle >= 3 && !reset_between) begin
        if (s_hresp && !s_data_phase)
          fail("ERROR response without a transfer in its data phase");
        if (!s_hready && !s_data_phase)
          fail("wait state without a transfer in its data phase");
        if (hresp_last && !hready_last && !(s_hresp && s_hready))
          fail("ERROR response did not end with hresp and hreadyout high in its second cycle");
        if (s_hresp && s_hready && !(hresp_last && !hready_last))
          fail("ERROR response without its first cycle");
      end
    end
    hresp_last = s_hresp;
    hready_last = s_hready;

    fab_edge_time = edge_time;
  end

  // configuration master
  logic        op_write [MAX_OPS];
  logic [11:0] op_address [MAX_OPS];
  logic [31:0] op_wdata [MAX_OPS];
  logic [2:0]  op_size [MAX_OPS];
  logic [31:0] op_rdata [MAX_OPS];
  logic        op_error [MAX_OPS];
  int          op_waits [MAX_OPS];
  int          op_count = 0;
  logic        bus_immediate = 1'b0;
  longint      command_fab_cycle = -1;
  realtime     command_time = -1.0;
  logic [31:0] table_select_written = '0;
  logic        table_select_known = 1'b0;

  // group write drain
  // a group write holds busy until the packets dealt before it reached the tables are retired. It
  // reaches them within the 32 fab cycles of a node write, so only packets taken by then count. Once
  // their last copy is released, only the retire pointers and the handshake remain, which a node
  // write's 32 fab cycles cover. Busy must therefore clear within 34 fab cycles (32 and the polling
  // slack) of that release, counted from 32 fab cycles after the COMMAND write at the earliest, and
  // never while a packet taken before the COMMAND write misses a copy.
  logic        command_group = 1'b0;
  logic        command_group_known = 1'b0;
  logic        command_seen_idle = 1'b0;
  int          command_packets = 0;
  int          drain_horizon = -1;
  int          drain_cursor = 0;
  longint      drain_release_cycle = -1;
  longint      older_release_cycle = -1;
  longint      group_busy_longest = 0;
  longint      group_busy_after_release = 0;

  // a packet with two possible copy lists still open is never counted as released
  function automatic logic packet_settled(int index);
    int alive;
    if (packet_discarded[index])
      return 1'b1;
    alive = 0;
    for (int c = 0; c < packet_candidates[index]; c++)
      alive += int'(packet_alive[index][c]);
    return packet_complete[index] && alive == 1;
  endfunction

  always @(fab_drive) begin
    if (command_group && command_fab_cycle >= 0 && !command_seen_idle) begin
      if (drain_horizon < 0 && fab_cycle - command_fab_cycle >= 32)
        drain_horizon = packets;
      if (drain_cursor < discard_from)
        drain_cursor = discard_from;
      while (drain_cursor < packets && packet_settled(drain_cursor))
        drain_cursor++;
      if (drain_cursor >= command_packets && older_release_cycle < 0)
        older_release_cycle = fab_cycle;
      if (drain_horizon >= 0 && drain_cursor >= drain_horizon && drain_release_cycle < 0)
        drain_release_cycle = fab_cycle;
    end
  end

  function automatic void op_add(logic write, logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    op_write[op_count] = write;
    op_address[op_count] = address;
    op_wdata[op_count] = data;
    op_size[op_count] = size;
    op_count++;
  endfunction

  // Transfers are pipelined, so the address phase of one overlaps the data phase of the one before.
  // The master starts right after a fab_clk edge, or at any time when no transfer is open.
  task automatic bus_run();
    int next_address;
    int in_data;
    int finished;
    next_address = 0;
    in_data = -1;
    finished = 0;
    for (int i = 0; i < op_count; i++) begin
      op_waits[i] = 0;
      op_error[i] = 1'b0;
      op_rdata[i] = '0;
    end
    if (!bus_immediate && $realtime != fab_drive_time)
      @(fab_drive);
    bus_immediate = 1'b0;
    while (finished < op_count) begin
      if (next_address < op_count) begin
        ahb_hsel = 1'b1;
        ahb_htrans = (next_address > 0 && random32(RNG_TEST)[0]) ? 2'b11 : 2'b10;
        ahb_haddr = op_address[next_address];
        ahb_hwrite = op_write[next_address];
        ahb_hsize = op_size[next_address];
        ahb_hburst = 3'd0;
        ahb_hprot = 4'b0011;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
      if (in_data >= 0)
        ahb_hwdata = op_write[in_data] ? op_wdata[in_data] : 32'd0;
      @(fab_drive);
      if (!s_fab_rst_n) begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        fail("fabric reset during a transfer of the bench");
        return;
      end
      if (s_hready) begin
        if (in_data >= 0) begin
          op_rdata[in_data] = s_hrdata;
          op_error[in_data] = s_hresp;
          if (!op_write[in_data] && !s_hresp && $isunknown(s_hrdata))
            fail($sformatf("read of 0x%03h returned unknown data %h", op_address[in_data], s_hrdata));
          if (op_address[in_data] == REG_TABLE_SEL && op_write[in_data] && !s_hresp) begin
            table_select_written = op_wdata[in_data];
            table_select_known = 1'b1;
          end
          if (op_address[in_data] == REG_COMMAND && op_write[in_data] && !s_hresp) begin
            command_fab_cycle = fab_cycle;
            command_time = $realtime;
            command_group = op_wdata[in_data] == CMD_WRITE && !(table_select_known && table_select_written[16]);
            command_group_known = command_group && table_select_known;
            command_seen_idle = 1'b0;
            command_packets = packets;
            drain_horizon = -1;
            drain_release_cycle = -1;
            older_release_cycle = -1;
            drain_cursor = discard_from;
          end
          finished++;
        end
        if (next_address < op_count) begin
          in_data = next_address;
          next_address++;
        end else begin
          in_data = -1;
        end
      end else if (in_data >= 0) begin
        op_waits[in_data]++;
      end
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;

    // response timing outside the first cycles after a fabric reset
    for (int i = 0; i < op_count; i++) begin
      if (fab_cycle - fab_rise_cycle > op_count + 6) begin
        if (!op_error[i] && op_waits[i] != 0)
          fail($sformatf("OKAY transfer to 0x%03h took %0d wait states", op_address[i], op_waits[i]));
        if (op_error[i] && op_waits[i] != 1)
          fail($sformatf("ERROR response to 0x%03h took %0d cycles", op_address[i], op_waits[i] + 1));
      end
    end
  endtask

  task automatic bus_single(input logic write, input logic [11:0] address, input logic [31:0] data);
    op_count = 0;
    op_add(write, address, data);
    bus_run();
  endtask

  // first idle STATUS after a group write
  function automatic void check_group_idle();
    if (command_fab_cycle < 0 || !command_group || command_seen_idle)
      return;
    command_seen_idle = 1'b1;
    if (core_fall_time > command_time - 40.0 * fab_period_ns || fab_fall_time > command_time)
      return;
    if (command_group_known)
      for (int j = discard_from; j < command_packets; j++)
        if (!packet_discarded[j] && !packet_complete[j]) begin
          fail($sformatf("busy cleared for a group write while packet %0d, taken before its COMMAND write, still misses copies", j));
          break;
        end
    if (fab_cycle - command_fab_cycle > group_busy_longest)
      group_busy_longest = fab_cycle - command_fab_cycle;
    if (older_release_cycle >= 0 && fab_cycle - older_release_cycle > group_busy_after_release)
      group_busy_after_release = fab_cycle - older_release_cycle;
  endfunction

  // polls STATUS until no command runs and the core is ready
  task automatic bus_wait_ready(input int limit);
    for (int poll = 0; poll < limit; poll++) begin
      bus_single(1'b0, REG_STATUS, 32'd0);
      if (op_error[0])
        fail("STATUS read got ERROR");
      if (!op_rdata[0][0])
        check_group_idle();
      if (!op_rdata[0][0] && op_rdata[0][1]) begin
        close_table_write(1'b1);
        return;
      end
      if (op_rdata[0][0] && op_rdata[0][1] && command_fab_cycle >= 0 && !command_group && fab_cycle - command_fab_cycle > 34
          && core_fall_time < command_time - 40.0 * fab_period_ns && fab_fall_time < command_time) begin
        fail($sformatf("busy still set %0d fab cycles after the COMMAND write", fab_cycle - command_fab_cycle));
        command_fab_cycle = -1;
      end
      if (op_rdata[0][0] && op_rdata[0][1] && command_fab_cycle >= 0 && command_group && drain_release_cycle >= 0
          && fab_cycle - drain_release_cycle > 34
          && core_fall_time < command_time - 40.0 * fab_period_ns && fab_fall_time < command_time) begin
        fail($sformatf("busy still set %0d fab cycles after the COMMAND write of a group entry, %0d after the packets taken before it were released",
                       fab_cycle - command_fab_cycle, fab_cycle - drain_release_cycle));
        command_fab_cycle = -1;
      end
    end
    fail($sformatf("STATUS did not show idle and core_ready within %0d polls", limit));
  endtask

  // One table write: the data registers are rewritten while the previous command may still
  // run, then the command starts once busy is clear.
  task automatic bus_table_write(input logic table_id, input logic [8:0] index, input logic [63:0] value);
    op_count = 0;
    op_add(1'b1, REG_TABLE_SEL, {15'd0, table_id, 7'd0, index});
    op_add(1'b1, REG_WDATA_LO, value[31:0]);
    if (table_id == NODE_TABLE)
      op_add(1'b1, REG_WDATA_HI, value[63:32]);
    bus_run();
    for (int i = 0; i < 3; i++)
      if (op_error[i])
        fail("table register write got ERROR");
    bus_wait_ready(400);
    open_table_write(table_id, index, value);
    bus_single(1'b1, REG_COMMAND, CMD_WRITE);
    if (op_error[0]) begin
      fail($sformatf("table write command (table %0d index %0d) got ERROR", table_id, index));
      close_table_write(1'b0);
    end
  endtask

  task automatic bus_table_read(input logic table_id, input logic [8:0] index, output logic [63:0] value);
    bus_wait_ready(400);
    op_count = 0;
    op_add(1'b1, REG_TABLE_SEL, {15'd0, table_id, 7'd0, index});
    op_add(1'b1, REG_COMMAND, CMD_READ);
    bus_run();
    if (op_error[0] || op_error[1])
      fail($sformatf("table read command (table %0d index %0d) got ERROR", table_id, index));
    bus_wait_ready(400);
    op_count = 0;
    op_add(1'b0, REG_RDATA_LO, 32'd0);
    op_add(1'b0, REG_RDATA_HI, 32'd0);
    bus_run();
    value = {op_rdata[1], op_rdata[0]};
    if (op_error[0] || op_error[1])
      fail("RDATA read got ERROR");
  endtask

  // bus requests
  // Every bus sequence runs in the one driver process below. Tests hand it a request and wait,
  // because a simulator may otherwise copy the whole sequence into every place it is called.
  localparam int CALL_NONE = 0;
  localparam int CALL_RUN = 1;
  localparam int CALL_WAIT_READY = 2;
  localparam int CALL_TABLE_WRITE = 3;
  localparam int CALL_TABLE_READ = 4;
  localparam int CALL_WRITE_LIST = 5;
  localparam int CALL_DRAIN = 6;
  localparam int CALL_STICKY = 7;

  int          call_kind = CALL_NONE;
  logic        call_table;
  logic [8:0]  call_index;
  logic [63:0] call_value;
  int          call_limit;
  int_queue_t  call_ports;
  string       call_what;

  initial begin
    forever begin
      wait (call_kind != CALL_NONE);
      case (call_kind)
        CALL_RUN:
          bus_run();
        CALL_WAIT_READY:
          bus_wait_ready(call_limit);
        CALL_TABLE_WRITE:
          bus_table_write(call_table, call_index, call_value);
        CALL_TABLE_READ:
          bus_table_read(call_table, call_index, call_value);
        CALL_WRITE_LIST:
          service_write_list(call_ports, call_index);
        CALL_DRAIN:
          service_drain(call_what, call_limit);
        CALL_STICKY:
          service_check_sticky(call_what);
        default:
          fail("bench fault: unknown bus request");
      endcase
      call_kind = CALL_NONE;
    end
  end

  task automatic bus_call(input int kind);
    call_kind = kind;
    wait (call_kind == CALL_NONE);
    op_count = 0;
  endtask

  task automatic ahb_run();
    bus_call(CALL_RUN);
  endtask

  task automatic drain(input string what, input int limit = 6000);
    call_what = what;
    call_limit = limit;
    bus_call(CALL_DRAIN);
  endtask

  task automatic check_sticky(input string what);
    call_what = what;
    bus_call(CALL_STICKY);
  endtask

  task automatic wait_ready(input int limit = 400);
    call_limit = limit;
    bus_call(CALL_WAIT_READY);
  endtask

  task automatic table_write(input logic table_id, input logic [8:0] index, input logic [63:0] value);
    call_table = table_id;
    call_index = index;
    call_value = value;
    bus_call(CALL_TABLE_WRITE);
  endtask

  task automatic table_read(input logic table_id, input logic [8:0] index, output logic [63:0] value);
    call_table = table_id;
    call_index = index;
    bus_call(CALL_TABLE_READ);
    value = call_value;
  endtask

  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] data, input logic [2:0] size,
                            output logic [31:0] rdata, output logic error);
    op_count = 0;
    op_add(write, address, data, size);
    ahb_run();
    rdata = op_rdata[0];
    error = op_error[0];
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    ahb_access(1'b1, address, data, 3'd2, rdata, error);
    if (error)
      fail($sformatf("write of %h to 0x%03h got ERROR", data, address));
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    ahb_access(1'b0, address, 32'd0, 3'd2, data, error);
    if (error)
      fail($sformatf("read of 0x%03h got ERROR", address));
  endtask

  task automatic register_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    register_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: 0x%03h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic command(input logic [31:0] code, output logic error);
    logic [31:0] rdata;
    ahb_access(1'b1, REG_COMMAND, code, 3'd2, rdata, error);
  endtask

  task automatic table_expect(input logic table_id, input logic [8:0] index, input logic [63:0] expected, input string what);
    logic [63:0] value;
    string       name;
    name = table_id ? "node" : "group";
    table_read(table_id, index, value);
    if (value !== expected)
      fail($sformatf("%s: %s entry %0d reads %h, expected %h", what, name, index, value, expected));
  endtask

  task automatic clear_sticky();
    logic error;
    wait_ready();
    command(CMD_CLEAR, error);
    if (error)
      fail("clear command got ERROR");
    wait_ready();
    sticky_from = packets;
  endtask

  // the sticky flags that the packets since the last clear must and may have raised
  task automatic service_check_sticky(input string what);
    logic [31:0] status;
    logic        must_duplicate;
    logic        may_duplicate;
    logic        must_limit;
    logic        may_limit;
    logic        all_duplicate;
    logic        all_limit;
    logic        done [MAX_PACKETS];
    for (int j = sticky_from; j < packets; j++)
      done[j] = packet_complete[j];
    repeat (10) @(fab_drive);
    must_duplicate = 1'b0;
    may_duplicate = 1'b0;
    must_limit = 1'b0;
    may_limit = 1'b0;
    for (int j = sticky_from; j < packets; j++) begin
      if (packet_discarded[j])
        continue;
      all_duplicate = 1'b1;
      all_limit = 1'b1;
      for (int c = 0; c < packet_candidates[j]; c++) begin
        if (!packet_alive[j][c])
          continue;
        may_duplicate |= candidate_duplicate[j][c];
        may_limit |= candidate_limit[j][c];
        all_duplicate &= candidate_duplicate[j][c];
        all_limit &= candidate_limit[j][c];
      end
      if (packet_alive[j] != 0 && done[j]) begin
        must_duplicate |= all_duplicate;
        must_limit |= all_limit;
      end
    end
    bus_single(1'b0, REG_STATUS, 32'd0);
    status = op_rdata[0];
    if (op_error[0])
      fail("STATUS read got ERROR");
    if ((must_duplicate && !status[8]) || (!may_duplicate && status[8]))
      fail($sformatf("%s: STATUS[8] (duplicate port) is %b, expected %b", what, status[8], must_duplicate));
    if ((must_limit && !status[9]) || (!may_limit && status[9]))
      fail($sformatf("%s: STATUS[9] (walk limit) is %b, expected %b", what, status[9], must_limit));
    if ((status & ~32'h0000_0303) != 0)
      fail($sformatf("%s: STATUS reserved bits read %h", what, status));
  endtask

  // list building
  function automatic void init_node_pool();
    int order [NODES];
    int other;
    int swap;
    for (int n = 0; n < NODES; n++)
      order[n] = n;
    for (int n = NODES - 1; n > 0; n--) begin
      other = random_below(RNG_TEST, n + 1);
      swap = order[n];
      order[n] = order[other];
      order[other] = swap;
    end
    free_nodes.delete();
    for (int n = 0; n < NODES; n++)
      free_nodes.push_back(order[n]);
  endfunction

  function automatic logic [8:0] take_node();
    if (free_nodes.size() == 0) begin
      fail("bench limit: node pool exhausted");
      return 9'd0;
    end
    return 9'(free_nodes.pop_front());
  endfunction

  function automatic int_queue_t random_ports(int size);
    int_queue_t  ports;
    logic [63:0] chosen;
    int          total;
    chosen = '0;
    total = 0;
    while (total < size) begin
      int port;
      port = random_below(RNG_TEST, PORTS);
      if (!chosen[port]) begin
        chosen[port] = 1'b1;
        total++;
      end
    end
    for (int p = 0; p < PORTS; p++)
      if (chosen[p])
        ports.push_back(p);
    return ports;
  endfunction

  function automatic int_queue_t port_range(int first, int last);
    int_queue_t ports;
    for (int p = first; p <= last; p++)
      ports.push_back(p);
    return ports;
  endfunction

  // writes a list of the ports, two per node, in fresh nodes and returns its first node
  task automatic service_write_list(input int_queue_t ports, output logic [8:0] first);
    int          count;
    int          nodes;
    logic [8:0]  pointers [$];
    logic [23:0] entry0;
    logic [23:0] entry1;
    count = ports.size();
    nodes = (count + 1) / 2;
    for (int n = 0; n < nodes; n++)
      pointers.push_back(take_node());
    for (int n = 0; n < nodes; n++) begin
      entry0 = make_entry(1'b1, 6'(ports[2*n]), random32(RNG_TEST)[16:0]);
      entry1 = (2*n + 1 < count) ? make_entry(1'b1, 6'(ports[2*n+1]), random32(RNG_TEST)[16:0]) : 24'd0;
      bus_table_write(NODE_TABLE, pointers[n], make_node(entry0, entry1, (n + 1 < nodes) ? pointers[n+1] : 9'd0, n + 1 == nodes));
    end
    first = pointers[0];
  endtask

  task automatic write_list(input int_queue_t ports, output logic [8:0] first);
    call_ports = ports;
    bus_call(CALL_WRITE_LIST);
    first = call_index;
  endtask

  task automatic write_group(input int group, input int_queue_t ports);
    logic [8:0] first;
    write_list(ports, first);
    table_write(GROUP_TABLE, 9'(group), {32'd0, make_group(1'b1, first)});
  endtask

  // random ascending groups 8 to 32 ports, numbered from first
  task automatic write_random_groups(input int first, input int count);
    for (int g = first; g < first + count; g++) begin
      write_group(g, random_ports(8 + random_below(RNG_TEST, 25)));
      active_groups.push_back(g);
    end
  endtask

  // traffic control
  task automatic set_ready(input int percent);
    for (int k = 0; k < STREAMS; k++)
      ready_percent[k] = percent;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(core_drive);
  endtask

  task automatic fab_cycles(input int count);
    repeat (count) @(fab_drive);
  endtask

  task automatic wait_accepts(input int count, input int limit = 20000);
    int target;
    target = packets + count;
    for (int waited = 0; packets < target; waited++) begin
      if (waited > limit) begin
        fail($sformatf("only %0d of %0d descriptors taken within %0d cycles", count - (target - packets), count, limit));
        return;
      end
      @(core_drive);
    end
  endtask

  task automatic report_missing();
    int shown;
    shown = 0;
    for (int j = discard_from; j < packets && shown < 6; j++) begin
      if (packet_discarded[j] || packet_complete[j])
        continue;
      for (int c = 0; c < packet_candidates[j]; c++)
        if (packet_alive[j][c])
          fail($sformatf("packet %0d (group %0d, taken in cycle %0d) never released %0d copies, ports %h",
                         j, packet_desc[j][17:10], packet_cycle[j],
                         count_ports(candidate_ports[j][c] & ~packet_seen[j]),
                         candidate_ports[j][c] & ~packet_seen[j]));
      if (packet_alive[j] == 0)
        fail($sformatf("packet %0d (group %0d) matches none of its possible copy lists", j, packet_desc[j][17:10]));
      shown++;
    end
  endtask

  // stops the source and waits until every expected copy is out
  task automatic service_drain(input string what, input int limit);
    int waited;
    traffic_on = 1'b0;
    waited = 0;
    while ((desc_queue.size() > 0 || incomplete > 0) && waited < limit) begin
      @(core_drive);
      waited++;
    end
    if (desc_queue.size() > 0)
      fail($sformatf("%s: %0d descriptors never taken", what, desc_queue.size()));
    if (incomplete > 0) begin
      fail($sformatf("%s: %0d packets still miss copies %0d cycles after the source stopped", what, incomplete, limit));
      report_missing();
    end
    core_cycles(80);
    for (int j = discard_from; j < packets; j++)
      if (!packet_discarded[j] && !packet_complete[j]) begin
        report_missing();
        break;
      end
  endtask

  // core reset pulse at an odd point of the cycle
  logic core_pulse_done = 1'b1;

  task automatic pulse_core_reset(input int low_cycles);
    core_pulse_done = 1'b0;
    @(core_drive);
    #(period_ns * 0.25);
    core_rst_n = 1'b0;
    core_cycles(low_cycles);
    #(period_ns * 0.4);
    core_rst_n = 1'b1;
    core_pulse_done = 1'b1;
  endtask

  task automatic wait_core_pulse();
    while (!core_pulse_done)
      @(core_drive);
  endtask

  task automatic pulse_fab_reset(input int low_cycles, input real rise_offset);
    @(fab_drive);
    #(fab_period_ns * 0.15);
    fab_rst_n = 1'b0;
    fab_cycles(low_cycles);
    #(fab_period_ns * rise_offset);
    fab_rst_n = 1'b1;
  endtask

  // runs

  task automatic run_workload();
    longint start_count;
    longint start_cycle;
    real    figure;
    set_ready(100);

    // one group of every size from 8 to 32, so a uniform choice of group is a uniform size
    for (int size = 8; size <= 32; size++) begin
      write_group(size - 8, random_ports(size));
      active_groups.push_back(size - 8);
    end
    wait_ready();
    traffic_on = 1'b1;
    wait_accepts(1);
    core_cycles(600);
    start_count = released_total;
    start_cycle = cycle;
    core_cycles(2400);
    figure = real'(released_total - start_count) / real'(cycle - start_cycle);
    $display("workload: %0d packets taken, %0d copies released in %0d measured cycles",
             packets, released_total - start_count, cycle - start_cycle);
    $display("FIGURE copies_per_cycle %0.2f", figure);
    if (figure < 6.0)
      fail($sformatf("sustained workload reached %0.2f copies per cycle, at least 6.0 required", figure));
    drain("workload");
    check_sticky("workload");
  endtask

  task automatic run_backpressure();
    for (int k = 0; k < STREAMS; k++)
      ready_percent[k] = 30 + random_below(RNG_TEST, 61);
    change_percent = 20;
    prune_percent = 10;
    write_random_groups(0, 14);
    wait_ready();
    traffic_on = 1'b1;
    core_cycles(800);

    // stream 1 of u_part0 (ports 4 to 7) stalls while the others run
    ready_hold_low[1] = 1'b1;
    core_cycles(200);
    ready_hold_low[1] = 1'b0;
    core_cycles(600);

    // four more streams stall in turn, each long enough to fill the window
    for (int k = 0; k < STREAMS; k += 5) begin
      ready_hold_low[k] = 1'b1;
      core_cycles(120);
      ready_hold_low[k] = 1'b0;
    end
    core_cycles(300);
    drain("backpressure", 10000);
    check_sticky("backpressure");
    held_port_alone();
    $display("backpressure: %0d packets, %0d copies", packets, released_total);
  endtask

  // One port alone holds the retire point: its stream is held not-ready, three packets put a copy
  // on that port and nowhere else, and the empty packets behind them are done at every head. The
  // copies read out for the port but not taken keep its packets in flight, so exactly 32
  // descriptors are taken until the stream moves again. Each local port index takes its turn, in
  // partition p for local port p.
  task automatic held_port_alone();
    int first_packet;
    int port;
    change_percent = 0;
    set_ready(100);
    for (int index = 0; index < 8; index++)
      write_group(30 + index, '{9 * index});
    wait_ready();
    for (int index = 0; index < 8; index++) begin
      port = 9 * index;
      ready_hold_low[port / 4] = 1'b1;
      first_packet = packets;
      for (int n = 0; n < 3; n++)
        send(30 + index, 3'(n), 1'b0, 6'd0);
      for (int n = 0; n < IN_FLIGHT_LIMIT + 4; n++)
        send(255, 3'(n), 1'b0, 6'd0);
      wait_accepts(IN_FLIGHT_LIMIT, 2000);
      core_cycles(100);
      if (packets - first_packet != IN_FLIGHT_LIMIT)
        fail($sformatf("%0d descriptors taken while three copies for port %0d wait on a stream held not-ready, expected %0d",
                       packets - first_packet, port, IN_FLIGHT_LIMIT));
      ready_hold_low[port / 4] = 1'b0;
      drain($sformatf("port %0d released alone", port));
      expect_copies(first_packet, first_packet + 3, 30 + index, 64'd1 << port, '0, "packets held at one port");
    end
  endtask

  task automatic run_whole_partition();
    set_ready(100);
    write_group(200, {port_range(0, 7), port_range(56, 63)});
    write_group(201, port_range(0, 63));
    write_random_groups(0, 10);
    wait_ready();
    whole_groups = {200, 200, 200, 201, 201, 201};
    traffic_mode = 1;
    pattern_base = next_descriptor + 40;
    traffic_on = 1'b1;
    wait_accepts(40 + 32 * 6 + 100);
    drain("whole_partition");
    check_sticky("whole_partition");
    for (int j = pattern_base; j < pattern_base + 32 * 6; j += 32)
      if (!packet_complete[j] || count_ports(packet_seen[j]) != (packet_desc[j][17:10] == 8'd200 ? 16 : 64))
        fail($sformatf("whole-partition packet %0d released %0d copies", j, count_ports(packet_seen[j])));
    $display("whole_partition: whole-partition groups at packets %0d to %0d in steps of 32, %0d packets in all",
             pattern_base, pattern_base + 32 * 5, packets);
  endtask

  // a COMMAND write d ns after core_rst_n falls, for d from 0 to 16
  task automatic command_sweep();
    logic [31:0] value;
    logic [8:0]  index;
    logic        error;
    logic [31:0] rdata;
    realtime     command_edge;
    string       outcomes;
    string       response;
    int          edges_ahead;
    int          refused;
    int          taken;
    refused = 0;
    taken = 0;
    outcomes = "";
    for (int offset = 0; offset <= 16; offset++) begin
      index = 9'(160 + offset);
      value = make_group(1'b1, 9'(random32(RNG_TEST)));
      wait_ready();
      op_count = 0;
      op_add(1'b1, REG_TABLE_SEL, {23'd0, index});
      op_add(1'b1, REG_WDATA_LO, value);
      ahb_run();

      // the address phase is sampled edges_ahead fab_clk edges from here
      edges_ahead = 2 + int'($floor(17.0 / fab_period_ns));
      command_edge = $realtime - SKEW * period_ns + real'(edges_ahead) * fab_period_ns;
      core_pulse_done = 1'b0;
      fork
        begin
          #(command_edge - real'(offset) - $realtime);
          core_rst_n = 1'b0;
          core_cycles(16);
          #(period_ns * 0.4);
          core_rst_n = 1'b1;
          core_pulse_done = 1'b1;
        end
      join_none
      fab_cycles(edges_ahead - 1);
      ahb_access(1'b1, REG_COMMAND, CMD_WRITE, 3'd2, rdata, error);
      wait_core_pulse();
      wait_ready(600);
      if (error)
        refused++;
      else
        taken++;
      outcomes = {outcomes, error ? "E" : "O"};
      response = error ? "ERROR" : "OKAY";
      group_shadow[index[7:0]] = error ? 32'd0 : value;
      table_expect(GROUP_TABLE, index, {32'd0, group_shadow[index[7:0]]},
                   $sformatf("COMMAND %0d ns after core_rst_n fell (%s)", offset, response));
      if (offset > 0)
        table_expect(GROUP_TABLE, index - 9'd1, 64'd0, "group entry after the next core reset");
    end
    $display("core_reset: of the swept commands %0d were refused and %0d carried out, by offset 0 to 16 ns: %s",
             refused, taken, outcomes);
  endtask

  task automatic run_core_reset();
    logic [31:0] status;
    logic [31:0] saved [7];
    longint      fall_cycle;
    for (int k = 0; k < STREAMS; k++)
      ready_percent[k] = 60 + random_below(RNG_TEST, 41);
    gap_percent = 10;
    write_random_groups(0, 6);
    write_group(6, {port_range(10, 13), port_range(12, 14)});
    active_groups.push_back(6);
    wait_ready();
    for (int g = 0; g < 7; g++)
      saved[g] = group_shadow[g];
    traffic_on = 1'b1;
    core_cycles(500);

    // visible registers must survive the core reset
    op_count = 0;
    op_add(1'b1, REG_TABLE_SEL, 32'h0001_0155);
    op_add(1'b1, REG_WDATA_LO, 32'h5A5A_1234);
    op_add(1'b1, REG_WDATA_HI, 32'hC3C3_8765);
    ahb_run();
    check_sticky("before the core reset");

    // reset in mid-traffic, the descriptors still queued are taken after the clear
    fall_cycle = cycle;
    fork
      pulse_core_reset(24);
    join_none
    fab_cycles(5);
    register_read(REG_STATUS, status);
    if (status[1])
      fail("STATUS[1] (core_ready) still 1 while core_rst_n has been low for 20 ns");
    wait_core_pulse();
    traffic_on = 1'b0;
    wait_ready(400);
    if (desc_ready_rise_cycle <= fall_cycle)
      fail("desc_ready did not rise after the core reset");
    check_sticky("after the core reset");
    register_expect(REG_TABLE_SEL, 32'h0001_0155, "TABLE_SEL across a core reset");
    register_expect(REG_WDATA_LO, 32'h5A5A_1234, "WDATA_LO across a core reset");
    register_expect(REG_WDATA_HI, 32'hC3C3_8765, "WDATA_HI across a core reset");
    for (int g = 0; g < 7; g++)
      table_expect(GROUP_TABLE, 9'(g), 64'd0, "group table after the core reset");

    // cleared groups give empty packets, then the group entries return over the kept nodes
    for (int i = 0; i < 24; i++)
      send(i % 7, 3'(i), 1'b0, 6'd0);
    drain("empty groups after the core reset");
    for (int g = 0; g < 7; g++)
      table_write(GROUP_TABLE, 9'(g), {32'd0, saved[g]});
    wait_ready();
    table_expect(GROUP_TABLE, 9'd3, {32'd0, saved[3]}, "group rewritten after the core reset");
    traffic_on = 1'b1;
    core_cycles(600);
    drain("traffic after the core reset");
    check_sticky("traffic after the core reset");

    command_sweep();
  endtask

  task automatic run_fab_reset();
    int          landed;
    logic [31:0] status;
    logic [31:0] value;
    logic        error;
    for (int k = 0; k < STREAMS; k++)
      ready_percent[k] = 70 + random_below(RNG_TEST, 31);
    write_random_groups(0, 7);
    write_group(7, {port_range(40, 43), port_range(41, 41)});
    active_groups.push_back(7);
    wait_ready();
    traffic_on = 1'b1;
    core_cycles(400);

    // a group write that the core side has taken when the fabric reset falls
    value = group_shadow[0];
    table_write(GROUP_TABLE, 9'd9, {32'd0, value});
    core_cycles(12);
    pulse_fab_reset(5, 0.55);
    wait_ready();
    table_expect(GROUP_TABLE, 9'd9, {32'd0, value}, "group write taken before the fabric reset");
    register_read(REG_STATUS, status);
    if (!status[8])
      fail("STATUS[8] (duplicate port) was lost in the fabric reset");
    active_groups.push_back(9);

    // fabric reset 0 to 9 core cycles after a COMMAND write, then the write is issued again
    landed = 0;
    for (int delay = 0; delay < 10; delay++) begin
      logic [63:0] entry;
      value = make_group(1'b1, 9'(random32(RNG_TEST)));
      wait_ready();
      op_count = 0;
      op_add(1'b1, REG_TABLE_SEL, 32'd10 + 32'(delay));
      op_add(1'b1, REG_WDATA_LO, value);
      op_add(1'b1, REG_COMMAND, CMD_WRITE);
      ahb_run();
      if (op_error[2])
        fail("group write before an early fabric reset got ERROR");
      #(period_ns * (real'(delay) + 0.3));
      fab_rst_n = 1'b0;
      fab_cycles(4);
      #(fab_period_ns * 0.6);
      fab_rst_n = 1'b1;
      wait_ready();
      table_read(GROUP_TABLE, 9'(10 + delay), entry);
      if (entry !== 64'd0 && entry !== {32'd0, value})
        fail($sformatf("group write cut by a fabric reset after %0d core cycles left %h", delay, entry));
      if (entry === {32'd0, value})
        landed++;
      table_write(GROUP_TABLE, 9'(10 + delay), {32'd0, value});
      wait_ready();
      table_expect(GROUP_TABLE, 9'(10 + delay), {32'd0, value}, "group write issued again after a fabric reset");
    end

    $display("fab_reset: %0d of 10 commands cut by a fabric reset had taken effect", landed);

    // second fabric reset with the bus idle, traffic still running
    core_cycles(200);
    pulse_fab_reset(4, 0.8);
    core_cycles(400);
    drain("fab_reset", 8000);
    check_sticky("fab_reset");
    $display("fab_reset: %0d packets, %0d copies", packets, released_total);
  endtask

  task automatic run_reset_first_access();
    logic [31:0] value;
    logic        error;
    logic [31:0] rdata;
    logic [31:0] table_value;
    set_ready(100);
    write_random_groups(0, 2);
    wait_ready();

    // register access in the first fab cycles after the fabric reset
    for (int start = 0; start < 4; start++) begin
      value = random32(RNG_TEST);
      table_value = make_group(1'b1, 9'(random32(RNG_TEST)));
      pulse_fab_reset(4, 0.35 + 0.1 * start);
      if (start > 0)
        fab_cycles(start);
      else
        bus_immediate = 1'b1;
      op_count = 0;
      op_add(1'b1, REG_WDATA_LO, value);
      op_add(1'b0, REG_WDATA_LO, 32'd0);
      op_add(1'b1, REG_TABLE_SEL, 32'd20 + 32'(start));
      op_add(1'b0, REG_TABLE_SEL, 32'd0);
      op_add(1'b1, REG_WDATA_LO, table_value);
      op_add(1'b1, REG_COMMAND, CMD_WRITE);
      op_add(1'b0, REG_STATUS, 32'd0);
      ahb_run();
      for (int i = 0; i < 7; i++)
        if (op_error[i])
          fail($sformatf("transfer %0d after the fabric reset (start cycle %0d) got ERROR", i, start));
      if (op_rdata[1] !== value)
        fail($sformatf("WDATA_LO written in fab cycle %0d after reset reads %h, expected %h", start, op_rdata[1], value));
      if (op_rdata[3] !== 32'd20 + 32'(start))
        fail($sformatf("TABLE_SEL written after the fabric reset reads %h", op_rdata[3]));
      if (!op_rdata[6][0])
        fail("STATUS read directly after a COMMAND write shows busy 0");
      group_shadow[20 + start] = table_value;
      wait_ready();
      table_expect(GROUP_TABLE, 9'(20 + start), {32'd0, table_value},
                   $sformatf("group write issued in fab cycle %0d after the fabric reset", start));
    end

    // a descriptor waits through the core reset, and a command follows the rise at once
    fork
      pulse_core_reset(24);
    join_none
    core_cycles(3);
    send(0, 3'd5, 1'b0, 6'd0);
    op_count = 0;
    op_add(1'b1, REG_TABLE_SEL, 32'd30);
    op_add(1'b1, REG_WDATA_LO, make_group(1'b1, 9'd77));
    ahb_run();
    wait_core_pulse();
    command(CMD_WRITE, error);
    if (!error)
      fail("COMMAND write right after core_rst_n rose got OKAY while the group tables clear");
    wait_ready(600);
    table_expect(GROUP_TABLE, 9'd30, 64'd0, "group after a refused COMMAND");
    if (first_accept_cycle != desc_ready_rise_cycle)
      fail($sformatf("waiting descriptor taken in cycle %0d, desc_ready rose in cycle %0d",
                     first_accept_cycle, desc_ready_rise_cycle));

    // a command as soon as core_ready reads 1
    register_write(REG_WDATA_LO, make_group(1'b1, 9'd78));
    command(CMD_WRITE, error);
    if (error)
      fail("COMMAND write once core_ready is 1 got ERROR");
    group_shadow[30] = make_group(1'b1, 9'd78);
    table_expect(GROUP_TABLE, 9'd30, {32'd0, group_shadow[30]}, "first command after the clear");

    // the groups come back and traffic resumes
    for (int g = 0; g < 2; g++)
      write_group(g, random_ports(8 + random_below(RNG_TEST, 25)));
    wait_ready();
    for (int i = 0; i < 60; i++)
      send(i % 2, 3'(i), 1'b0, 6'd0);
    drain("reset_first_access");
    check_sticky("reset_first_access");
  endtask

  task automatic run_table_write();
    logic [8:0]  first;
    logic [63:0] node;
    int          group;
    set_ready(90);
    prune_percent = 10;
    gap_percent = 15;
    write_random_groups(0, 8);
    wait_ready();
    traffic_on = 1'b1;
    core_cycles(300);

    // new list in unused nodes, then the group entry moves to it
    for (int round = 0; round < 4; round++) begin
      group = round * 2;
      write_list(random_ports(8 + random_below(RNG_TEST, 25)), first);
      table_write(GROUP_TABLE, 9'(group), {32'd0, make_group(1'b1, first)});
      wait_ready();
      core_cycles(250);
    end

    // a node of a live list rewritten in place with new encapsulation
    first = group_shadow[1][8:0];
    node = node_shadow[first];
    node[16:0] = ~node[16:0];
    node[40:24] = node[40:24] ^ 17'h1_5555;
    table_write(NODE_TABLE, first, node);
    wait_ready();
    core_cycles(250);

    // a read and a clear under traffic
    table_expect(GROUP_TABLE, 9'd5, {32'd0, group_shadow[5]}, "group read under traffic");
    clear_sticky();
    core_cycles(100);

    // a group emptied and filled again under traffic
    table_write(GROUP_TABLE, 9'd3, {32'd0, make_group(1'b0, group_shadow[3][8:0])});
    wait_ready();
    core_cycles(150);
    table_write(GROUP_TABLE, 9'd3, {32'd0, make_group(1'b1, group_shadow[3][8:0])});
    wait_ready();
    core_cycles(200);
    drain("table_write");
    check_sticky("table_write");
    $display("table_write: %0d packets, %0d copies", packets, released_total);
    $display("table_write: group writes held busy for up to %0d fab cycles, up to %0d after the release of the packets taken before them",
             group_busy_longest, group_busy_after_release);
  endtask

  // The ports do not show when the last copy of a burst reaches its slot, so every stream is held
  // not-ready for 400 cycles after the last descriptor, several times what the engines and the
  // crossbar need for a burst.
  task automatic order_burst(input int group, input int count, input string what);
    ready_hold_low = '1;
    for (int i = 0; i < count; i++)
      send(group, 3'(i), 1'b0, 6'd0);
    wait_accepts(count);
    core_cycles(400);
    arm_stream_order();
    ready_hold_low = '0;
    drain(what);
  endtask

  task automatic wait_complete(input string what, input int limit = 2000);
    for (int waited = 0; desc_queue.size() > 0 || incomplete > 0; waited++) begin
      if (waited > limit) begin
        fail($sformatf("%s: %0d packets still miss copies after %0d cycles", what, incomplete, limit));
        report_missing();
        return;
      end
      @(core_drive);
    end
  endtask

  // An engine holds four packets from walk end to notice. In a burst of 32 from idle, engine 0
  // gets packets 0, 8, 16 and 24. Packet 0 leaves eight copies in its queue for u_part6, which
  // the other engines keep busy, so its notice is late. Packets 8, 16 and 24 then walk back to
  // back, each with one copy for port 21 in the last entry of its node. Every packet up to 24 has
  // a copy there, so port 21 needs no notice and releases packets 8 to 24 in consecutive cycles.
  // An engine that waited for the first notice at its third or fourth walk end would leave a gap
  // in that run. With queues of depth 2 that notice returns in time, and no gap shows.
  task automatic engine_capacity();
    int_queue_t ports;
    logic [8:0] node;
    int         first_packet;
    int         group;
    int         span;
    ports = {21};
    write_group(24, ports);
    ports = {ports, port_range(48, 55)};
    write_group(25, ports);
    ports = {21, 48, 49, 50, 51};
    write_group(26, ports);
    write_group(27, port_range(48, 55));
    node = take_node();
    table_write(NODE_TABLE, node, make_node(24'd0, make_entry(1'b1, 6'd21, random32(RNG_TEST)[16:0]), 9'd0, 1'b1));
    table_write(GROUP_TABLE, 9'd28, {32'd0, make_group(1'b1, node)});
    set_ready(100);
    wait_ready();

    // packet n goes to engine n mod 8
    model_start("engine_capacity");
    first_packet = packets;
    for (int n = 0; n < IN_FLIGHT_LIMIT; n++) begin
      if (n == 0)
        group = 25;
      else if (n % 8 == 0)
        group = 28;
      else if (n < 8)
        group = 26;
      else if (n < 24)
        group = 24;
      else
        group = 27;
      send(group, 3'(n), 1'b0, 6'd0);
    end
    wait_accepts(IN_FLIGHT_LIMIT, 200);
    drain("four packets at one engine", 1000);
    model_on = 1'b0;
    for (int n = 0; n < IN_FLIGHT_LIMIT; n++)
      if (model_engine[first_packet + n] != n % 8) begin
        fail($sformatf("bench fault: the deal model gives packet %0d of the capacity burst to engine %0d",
                       n, model_engine[first_packet + n]));
        break;
      end

    span = int'(packet_out_cycle[first_packet + 24] - packet_out_cycle[first_packet + 8]);
    if (span > 16)
      fail($sformatf("engine_capacity: port 21 took %0d cycles from packet 8 to packet 24, which engine 0 walked back to back (16 expected)",
                     span));
    $display("engine_capacity: port 21 released packets 8 to 24 in %0d cycles, packet 24 in cycle %0d, the last copy of packet 0 in cycle %0d",
             span + 1, packet_out_cycle[first_packet + 24], packet_out_cycle[first_packet]);
  endtask

  task automatic run_release_order();
    int_queue_t ports;
    set_ready(100);
    engine_capacity();

    // every port, then two or three ports of each stream in turn
    write_group(0, port_range(0, 63));
    ports.delete();
    for (int k = 0; k < STREAMS; k++)
      case (k % 4)
        0: ports = {ports, 4 * k, 4 * k + 1, 4 * k + 3};
        1: ports = {ports, 4 * k + 1, 4 * k + 2};
        2: ports = {ports, 4 * k, 4 * k + 2, 4 * k + 3};
        default: ports = {ports, 4 * k, 4 * k + 3};
      endcase
    write_group(1, ports);

    // ports 0 to 3 and ports 4 to 7 of each partition
    for (int part = 0; part < 8; part++) begin
      write_group(2 + part, port_range(8 * part, 8 * part + 3));
      write_group(10 + part, port_range(8 * part + 4, 8 * part + 7));
    end
    wait_ready();

    order_burst(0, 12, "all ports of every stream");
    for (int k = 0; k < STREAMS; k++)
      ready_percent[k] = 40 + random_below(RNG_TEST, 61);
    order_burst(1, 12, "two or three ports of every stream");
    order_burst(0, 8, "all ports under random readiness");

    // Every engine's queue for the hot partition drains at one copy per eight cycles, so the
    // empty packets that follow finish early and fill the engines' notice queues. Group 200 is
    // never written and stays empty.
    set_ready(100);
    for (int part = 0; part < 8; part++) begin
      for (int n = 0; n < 16; n++)
        send(2 + part, 3'(n), 1'b0, 6'd0);
      for (int n = 0; n < 16; n++)
        send(200, 3'(n), 1'b0, 6'd0);
      drain("notices held behind a hot partition");
    end

    // A packet for idle ports goes first, and three packets for the other ports of its partition
    // then slow its queue down. A notice that left before the last copy of the first packet would
    // let an idle head skip. Four packets a round step the first packet through the engines and
    // their notice entries, and an empty packet every eighth round shifts that order, so the
    // first packet meets every engine, notice entry and partition once in 256 rounds.
    for (int round = 0; round < 256; round++) begin
      send(10 + round % 8, 3'd0, 1'b0, 6'd0);
      for (int n = 0; n < 3; n++)
        send(2 + round % 8, 3'(n), 1'b0, 6'd0);
      if (round % 8 == 7)
        send(200, 3'd0, 1'b0, 6'd0);
      wait_complete("packets for idle ports");
      core_cycles(8);
    end
    drain("release_order");
    check_sticky("release_order");
  endtask

  // run helpers
  function automatic logic [63:0] port_mask(int_queue_t ports);
    logic [63:0] mask;
    mask = '0;
    foreach (ports[i])
      mask[ports[i]] = 1'b1;
    return mask;
  endfunction

  function automatic int_queue_t list_nodes(logic [8:0] first);
    int_queue_t nodes;
    logic [8:0] pointer;
    pointer = first;
    for (int n = 0; n < WALK_LIMIT; n++) begin
      nodes.push_back(int'(pointer));
      if (node_shadow[pointer][57])
        break;
      pointer = node_shadow[pointer][56:48];
    end
    return nodes;
  endfunction

  // every packet of the group in [first, last) released exactly one of the port sets
  function automatic void expect_copies(int first, int last, int group, logic [63:0] ports, logic [63:0] other_ports,
                                        string what);
    for (int j = first; j < last; j++) begin
      if (packet_discarded[j] || packet_desc[j][17:10] != 8'(group))
        continue;
      if (packet_seen[j] != ports && !(other_ports != 0 && packet_seen[j] == other_ports))
        fail($sformatf("%s: packet %0d of group %0d released copies at ports %h, expected %h", what, j, group,
                       packet_seen[j], ports));
    end
  endfunction

  task automatic wait_released(input int first, input int last, input logic [63:0] ports, input string what,
                               input int limit = 2000);
    logic all;
    for (int waited = 0; ; waited++) begin
      all = 1'b1;
      for (int j = first; j < last; j++)
        if ((packet_seen[j] & ports) != ports)
          all = 1'b0;
      if (all)
        return;
      if (waited > limit) begin
        fail($sformatf("%s: copies not released within %0d cycles", what, limit));
        return;
      end
      @(core_drive);
    end
  endtask

  // a 64-port packet keeps its engine busy for over 64 cycles while empty packets fill the window
  // behind it. An empty packet's notice returns 12 cycles after its deal, so the empty packets are
  // spaced to find an idle engine each time (two cycles apart among seven engines, seven cycles per
  // three among six) and none waits behind a long one. With one long packet in 32, the tie order
  // then gives its engine the packet 36 later. With two, each of the two gets the packet exactly 32
  // later, in the same slot with the other wrap bit. The deal model confirms both.
  task automatic run_wrap_jump();
    int longs;
    int first_packet;
    int next;
    int jumps;
    int same_slot;
    set_ready(100);
    write_group(0, port_range(0, 63));
    wait_ready();
    model_start("wrap_jump");
    first_packet = packets;
    for (int round = 0; round < 9; round++) begin
      longs = 1 + round % 2;
      for (int n = 0; n < longs; n++)
        send(0, 3'(n), 1'b0, 6'd0);
      wait_accepts(longs, 2000);
      for (int n = longs; n < 32; n++) begin
        send(255, 3'(n), 1'b0, 6'd0);
        wait_accepts(1, 2000);
        if (longs == 2 && n % 3 == 0)
          core_cycles(1);
      end
    end
    drain("wrap_jump", 2000);
    expect_copies(first_packet, packets, 0, '1, '0, "wrap_jump");

    // every long packet's engine gets its next packet 32 or more later
    jumps = 0;
    same_slot = 0;
    for (int j = first_packet; j < packets; j++) begin
      if (packet_desc[j][17:10] != 8'd0)
        continue;
      next = j + 1;
      while (next < packets && model_engine[next] != model_engine[j])
        next++;
      if (next == packets)
        continue;
      if (next - j < IN_FLIGHT_LIMIT)
        fail($sformatf("wrap_jump: engine %0d got packet %0d only %0d after its 64-port packet %0d",
                       model_engine[j], next, next - j, j));
      else
        jumps++;
      if (next - j == IN_FLIGHT_LIMIT)
        same_slot++;
    end
    if (jumps < 8 || same_slot < 4)
      fail($sformatf("wrap_jump: %0d engines got their next packet 32 or more after a 64-port packet, %0d of them in the same slot (8 and 4 expected)",
                     jumps, same_slot));
    $display("wrap_jump: %0d jumps of 32 or more after a 64-port packet, %0d to the same slot", jumps, same_slot);
  endtask

  // a 32-port packet that starts at port 0 of u_part0, then 31 empty packets that fill the window
  task automatic run_first_of_32();
    int_queue_t  ports;
    logic [63:0] masks [3];
    int          first_packet;
    ports = {0};
    for (int p = 2; p < PORTS; p += 2)
      ports.push_back(p);
    write_group(0, ports);
    masks[0] = port_mask(ports);
    ports = port_range(0, 31);
    write_group(1, ports);
    masks[1] = port_mask(ports);
    ports = {0};
    for (int p = 33; p < PORTS; p++)
      ports.push_back(p);
    write_group(2, ports);
    masks[2] = port_mask(ports);
    set_ready(100);
    wait_ready();
    first_packet = packets;

    // rounds back to back, each long packet in slot 0 waits for the one before to retire
    for (int round = 0; round < 6; round++) begin
      send(round % 3, 3'(round), 1'b0, 6'd0);
      for (int n = 1; n < 32; n++)
        send(255, 3'(n), 1'b0, 6'd0);
    end
    wait_accepts(192, 3000);
    wait_complete("first_of_32 back to back", 1000);

    // one round at a time, and under random readiness
    for (int round = 0; round < 3; round++) begin
      if (round == 2)
        set_ready(50);
      send(round, 3'(round), 1'b0, 6'd0);
      for (int n = 1; n < 32; n++)
        send(255, 3'(n), 1'b0, 6'd0);
      wait_accepts(32, 1000);
      wait_complete($sformatf("first_of_32 round %0d", round), 1500);
    end
    drain("first_of_32", 1000);
    for (int g = 0; g < 3; g++)
      expect_copies(first_packet, packets, g, masks[g], '0, "first_of_32");
  endtask

  // group 10 moves from list A (even ports) to list B (ports 4k+1) while packets of list A hold
  // copies on stream 0, held not-ready. Its old nodes then carry group 11 (ports 4k+3). Under
  // traffic of both, group 10 moves again to list D (even ports, new nodes), and the nodes of list B
  // carry group 12 (ports 4k+3) as soon as busy has cleared.
  task automatic run_group_rewrite();
    int_queue_t  old_ports;
    int_queue_t  new_ports;
    int_queue_t  other_ports;
    int_queue_t  nodes;
    logic [63:0] old_mask;
    logic [63:0] new_mask;
    logic [63:0] other_mask;
    logic [63:0] hold_mask;
    logic [8:0]  first;
    logic [31:0] status;
    logic        error;
    int          before_first;
    int          before_last;
    int          after_first;
    int          moved_first;
    int          moved_after;
    set_ready(100);
    for (int p = 0; p < PORTS; p++)
      case (p % 4)
        1: new_ports.push_back(p);
        3: other_ports.push_back(p);
        default: old_ports.push_back(p);
      endcase
    old_mask = port_mask(old_ports);
    new_mask = port_mask(new_ports);
    other_mask = port_mask(other_ports);
    hold_mask = 64'hF;
    write_group(10, old_ports);
    wait_ready();

    // packets of list A walked, their copies for ports 0 and 2 held
    ready_hold_low[0] = 1'b1;
    before_first = packets;
    for (int n = 0; n < 4; n++)
      send(10, 3'(n), 1'b0, 6'd0);
    wait_accepts(4);
    before_last = packets;
    wait_released(before_first, before_last, old_mask & ~hold_mask, "list A on free streams");

    // list B in unused nodes, then the group entry
    nodes = list_nodes(group_shadow[10][8:0]);
    write_list(new_ports, first);
    table_write(GROUP_TABLE, 9'd10, {32'd0, make_group(1'b1, first)});
    for (int poll = 0; poll < 30; poll++) begin
      register_read(REG_STATUS, status);
      if (!status[0]) begin
        fail($sformatf("busy cleared for a group write while %0d packets taken before it hold copies on a stream held not-ready",
                       before_last - before_first));
        break;
      end
    end
    command(CMD_READ, error);
    if (!error)
      fail("COMMAND write while a group write waits for older packets got OKAY");
    ready_hold_low[0] = 1'b0;
    wait_ready();
    for (int j = before_first; j < before_last; j++)
      if (packet_seen[j] != old_mask)
        fail($sformatf("busy cleared with packet %0d of the old list at ports %h, expected %h", j, packet_seen[j], old_mask));

    // the old nodes carry group 11 at once
    for (int n = 0; n < nodes.size(); n++)
      table_write(NODE_TABLE, 9'(nodes[n]),
                  make_node(n < other_ports.size() ? make_entry(1'b1, 6'(other_ports[n]), random32(RNG_TEST)[16:0]) : 24'd0,
                            24'd0, (n + 1 < nodes.size()) ? 9'(nodes[n+1]) : 9'd0, n + 1 == nodes.size()));
    table_write(GROUP_TABLE, 9'd11, {32'd0, make_group(1'b1, 9'(nodes[0]))});
    wait_ready();
    after_first = packets;
    for (int n = 0; n < 24; n++)
      send(10 + n % 2, 3'(n), 1'b0, 6'd0);
    drain("group 10 and group 11 after the reuse");
    expect_copies(before_first, before_last, 10, old_mask, '0, "group 10 taken before the write");
    expect_copies(after_first, packets, 10, new_mask, '0, "group 10 taken after busy cleared");
    expect_copies(after_first, packets, 11, other_mask, '0, "group 11 on the reused nodes");

    // the same under traffic, with slow streams. A packet taken up to 32 packets before the
    // COMMAND write can still wait at its engine for the group read, so it may take either list.
    nodes = list_nodes(group_shadow[10][8:0]);
    write_list(old_ports, first);
    for (int k = 0; k < STREAMS; k++)
      ready_percent[k] = 50 + random_below(RNG_TEST, 51);
    active_groups = {10, 11};
    traffic_on = 1'b1;
    core_cycles(300);
    table_write(GROUP_TABLE, 9'd10, {32'd0, make_group(1'b1, first)});
    moved_first = command_packets - (IN_FLIGHT_LIMIT + 1);
    if (moved_first < after_first)
      moved_first = after_first;
    wait_ready();
    moved_after = packets;
    for (int n = 0; n < nodes.size(); n++)
      table_write(NODE_TABLE, 9'(nodes[n]),
                  make_node(make_entry(1'b1, 6'(other_ports[2*n]), random32(RNG_TEST)[16:0]),
                            make_entry(1'b1, 6'(other_ports[2*n+1]), random32(RNG_TEST)[16:0]),
                            (n + 1 < nodes.size()) ? 9'(nodes[n+1]) : 9'd0, n + 1 == nodes.size()));
    table_write(GROUP_TABLE, 9'd12, {32'd0, make_group(1'b1, 9'(nodes[0]))});
    wait_ready();
    active_groups.push_back(12);
    core_cycles(400);
    drain("group_rewrite under traffic", 4000);
    expect_copies(after_first, moved_first, 10, new_mask, '0, "group 10 before the second write");
    expect_copies(moved_first, moved_after, 10, new_mask, old_mask, "group 10 during the second write");
    expect_copies(moved_after, packets, 10, old_mask, '0, "group 10 after the second write");
    expect_copies(after_first, packets, 11, other_mask, '0, "group 11");
    expect_copies(moved_after, packets, 12, other_mask, '0, "group 12 on the reused nodes");
    check_sticky("group_rewrite");
  endtask

  // a group write whose COMMAND write ends lead ns after core_rst_n falls, negative for a reset after
  // it. The bus starts at a fab_clk edge, so the data phase ends two fab_clk periods later.
  task automatic held_write(input logic [8:0] index, input logic [31:0] value, input real lead);
    logic error;
    op_count = 0;
    op_add(1'b1, REG_TABLE_SEL, {23'd0, index});
    op_add(1'b1, REG_WDATA_LO, value);
    ahb_run();
    fab_cycles(1);
    core_pulse_done = 1'b0;
    fork
      begin
        #(2.0 * fab_period_ns - SKEW * period_ns - lead);
        core_rst_n = 1'b0;
        core_cycles(24);
        #(period_ns * 0.4);
        core_rst_n = 1'b1;
        core_pulse_done = 1'b1;
      end
    join_none
    command(CMD_WRITE, error);
    if (error)
      fail($sformatf("group write %0.1f ns after core_rst_n fell got ERROR", lead));
  endtask

  task automatic run_held_command();
    logic [31:0] value;
    logic [31:0] status;
    logic [8:0]  node;
    logic [8:0]  index;
    logic [63:0] node_value;
    logic [31:0] other_select;
    logic [31:0] other_low;
    logic [31:0] other_high;
    logic        error;
    real         lead;
    int          first_packet;
    node = take_node();
    if (node == 9'd70)
      node = take_node();

    // the reset falls just after the COMMAND write, or the write ends 3 ns into the reset, before
    // core_ready falls. TABLE_SEL and WDATA then take other values, a group index in round 0 and the
    // node table at the same index in round 1.
    for (int round = 0; round < 2; round++) begin
      lead = round == 0 ? -0.9 : 3.0;
      value = make_group(1'b1, node);
      node_value = make_node(make_entry(1'b1, 6'(17 + round), random32(RNG_TEST)[16:0]), 24'd0, 9'd0, 1'b1);
      table_write(NODE_TABLE, node, node_value);
      table_write(NODE_TABLE, 9'd70, ~node_value & 64'h03FF_FFFF_FFFF_FFFF);
      wait_ready();
      held_write(9'd70, value, lead);
      other_select = round == 0 ? 32'd71 : 32'h0001_0046;
      other_low = random32(RNG_TEST);
      other_high = random32(RNG_TEST);
      op_count = 0;
      op_add(1'b1, REG_TABLE_SEL, other_select);
      op_add(1'b1, REG_WDATA_LO, other_low);
      op_add(1'b1, REG_WDATA_HI, other_high);
      ahb_run();
      fab_cycles(4);
      register_read(REG_STATUS, status);
      if (!status[0] || status[1])
        fail($sformatf("STATUS %h while a group write is held through the clear, expected busy 1 and core_ready 0", status));
      command(CMD_WRITE, error);
      if (!error)
        fail("COMMAND write during the group table clear got OKAY");
      wait_core_pulse();
      wait_ready(600);
      register_expect(REG_TABLE_SEL, other_select, "TABLE_SEL written while a command was held");
      register_expect(REG_WDATA_LO, other_low, "WDATA_LO written while a command was held");
      register_expect(REG_WDATA_HI, other_high, "WDATA_HI written while a command was held");
      group_shadow[70] = value;
      table_expect(GROUP_TABLE, 9'd70, {32'd0, value}, $sformatf("group write %0.1f ns after the reset fell", lead));
      if (round == 0)
        table_expect(GROUP_TABLE, 9'd71, 64'd0, "other group index while a command was held");
      else
        table_expect(NODE_TABLE, 9'd70, ~node_value & 64'h03FF_FFFF_FFFF_FFFF, "node at the same index while a command was held");
      table_expect(NODE_TABLE, node, node_value, "node kept through the core reset");

      // the written group works
      first_packet = packets;
      for (int n = 0; n < 4; n++)
        send(70, 3'(n), 1'b0, 6'd0);
      drain("packets of the held group write");
      expect_copies(first_packet, packets, 70, 64'd1 << (17 + round), '0, "packets of the held group write");
    end

    // a fabric reset during the clear, once the core side holds the command
    for (int round = 0; round < 2; round++) begin
      lead = round == 0 ? 3.0 : -0.9;
      index = 9'(72 + 2 * round);
      value = make_group(1'b1, node);
      held_write(index, value, lead);
      wait_core_pulse();
      core_cycles(20);
      pulse_fab_reset(5, 0.45);
      register_read(REG_STATUS, status);
      if (!status[0] || status[1])
        fail($sformatf("STATUS %h after a fabric reset while a group write is held, expected busy 1 and core_ready 0", status));
      op_count = 0;
      op_add(1'b1, REG_TABLE_SEL, 32'(index + 9'd1));
      op_add(1'b1, REG_WDATA_LO, make_group(1'b1, 9'd5));
      op_add(1'b1, REG_COMMAND, CMD_WRITE);
      ahb_run();
      if (!op_error[2])
        fail("COMMAND write after a fabric reset, with a group write held, got OKAY");
      for (int poll = 0; poll < 200; poll++) begin
        register_read(REG_STATUS, status);
        if (!status[0])
          break;
      end
      if (status[0] || !status[1])
        fail($sformatf("STATUS %h after the clear, expected busy 0 and core_ready 1", status));
      group_shadow[index[7:0]] = value;
      table_expect(GROUP_TABLE, index, {32'd0, value},
                   $sformatf("group write %0.1f ns after the core reset fell, then a fabric reset", lead));
      table_expect(GROUP_TABLE, index + 9'd1, 64'd0, "group of a refused COMMAND write");
      for (int n = 0; n < 4; n++)
        send(index, 3'(n), 1'b0, 6'd0);
      drain("packets of the group write held through a fabric reset");
    end
    check_sticky("held_command");
  endtask

  // busy through a core reset that meets a command
  // core_rst_n falls offset ns after the COMMAND write's data phase ends, while STATUS is read in
  // every fab_clk cycle from the COMMAND write on. Busy may stay 1 until the command is carried out
  // for the last time, or fall once and stay 0, but never rises again without a COMMAND write.
  localparam real BUSY_STEP_NS = 0.5;
  localparam int  BUSY_SETTLED_READS = 32;
  localparam int  BUSY_CHUNKS = 4;

  string busy_names [4] = '{"group write", "node write", "table read", "clear"};
  string busy_outcomes [4];
  string busy_rises [4];

  task automatic busy_reset_step(input int kind, input real offset, input logic [8:0] node);
    logic [31:0] code;
    logic [8:0]  index;
    logic [63:0] value;
    logic [63:0] readback;
    logic [31:0] status;
    logic [31:0] rdata_low;
    logic [31:0] rdata_high;
    logic        seen_idle;
    logic        seen_not_ready;
    logic        rose_again;
    real         idle_at;
    int          elapsed;
    int          settled_reads;
    string       what;

    what = $sformatf("%s, core_rst_n fell %0.2f ns after the COMMAND write", busy_names[kind], offset);
    index = kind == 1 ? node : 9'd200;
    value = kind == 1 ? make_node(make_entry(1'b1, random32(RNG_TEST)[5:0], random32(RNG_TEST)[16:0]),
                                  make_entry(1'b1, random32(RNG_TEST)[5:0], random32(RNG_TEST)[16:0]),
                                  9'(random32(RNG_TEST)), random32(RNG_TEST)[0])
                      : {32'd0, make_group(1'b1, 9'(random32(RNG_TEST)))};
    code = kind == 3 ? CMD_CLEAR : (kind == 2 ? CMD_READ : CMD_WRITE);
    wait_ready();

    // the read's group entry is set and RDATA holds a node first, so a stale result shows
    if (kind == 2) begin
      table_write(GROUP_TABLE, index, value);
      table_expect(NODE_TABLE, node, node_shadow[node], "node read ahead of the swept table read");
    end

    op_count = 0;
    op_add(1'b1, REG_TABLE_SEL, {15'd0, kind == 1, 7'd0, index});
    op_add(1'b1, REG_WDATA_LO, value[31:0]);
    op_add(1'b1, REG_WDATA_HI, value[63:32]);
    ahb_run();
    fab_cycles(1);

    // the bus starts at this fab_clk edge, so the COMMAND write's data phase ends two periods later
    core_pulse_done = 1'b0;
    fork
      begin
        #(2.0 * fab_period_ns - SKEW * period_ns + offset);
        core_rst_n = 1'b0;
        core_cycles(8);
        #(period_ns * 0.4);
        core_rst_n = 1'b1;
        core_pulse_done = 1'b1;
      end
    join_none

    // COMMAND, then STATUS back to back
    // A new bus sequence costs one idle cycle, so only the reads after the first MAX_OPS - 1 have a gap.
    seen_idle = 1'b0;
    seen_not_ready = 1'b0;
    rose_again = 1'b0;
    idle_at = -1.0;
    elapsed = 0;
    settled_reads = -1;
    for (int chunk = 0; chunk < BUSY_CHUNKS && settled_reads < BUSY_SETTLED_READS; chunk++) begin
      op_count = 0;
      if (chunk == 0)
        op_add(1'b1, REG_COMMAND, code);
      else
        elapsed++;
      while (op_count < MAX_OPS)
        op_add(1'b0, REG_STATUS, 32'd0);
      ahb_run();
      if (chunk == 0 && op_error[0]) begin
        fail($sformatf("%s: COMMAND write before the reset got ERROR", what));
        break;
      end
      for (int i = chunk == 0 ? 1 : 0; i < MAX_OPS; i++) begin
        status = op_rdata[i];
        elapsed++;
        if (op_error[i])
          fail($sformatf("%s: STATUS read got ERROR", what));
        if (elapsed == 1 && !status[0])
          fail($sformatf("%s: the STATUS read right after the COMMAND write reads %h, busy 0", what, status));
        if (status[0] && seen_idle && !rose_again) begin
          rose_again = 1'b1;
          fail($sformatf("%s: busy read 1 again %0.0f ns after the write, after reading 0 at %0.0f ns with no COMMAND write between (STATUS %h)",
                         what, elapsed * fab_period_ns, idle_at, status));
        end
        if (!status[0] && !seen_idle) begin
          seen_idle = 1'b1;
          idle_at = elapsed * fab_period_ns;
        end
        if (!status[1])
          seen_not_ready = 1'b1;
        if (settled_reads >= 0)
          settled_reads++;
        else if (!status[0] && status[1] && seen_not_ready)
          settled_reads = 0;
      end
    end
    if (!seen_not_ready)
      fail($sformatf("%s: core_ready never read 0", what));
    else if (settled_reads < 0)
      fail($sformatf("%s: busy 0 with core_ready 1 not read within %0.0f ns", what, elapsed * fab_period_ns));
    wait_core_pulse();
    wait_ready(600);

    // a write takes effect before the reset only or again after the clear, a read gives either content
    case (kind)
      0: begin
        table_read(GROUP_TABLE, index, readback);
        if (readback !== value && readback !== 64'd0)
          fail($sformatf("%s: group entry %0d reads %h, expected %h or 0", what, index, readback, value));
        group_shadow[index[7:0]] = readback[31:0];
        busy_outcomes[kind] = {busy_outcomes[kind], readback == 64'd0 ? "0" : "W"};
      end
      1: begin
        node_shadow[index] = value;
        table_expect(NODE_TABLE, index, value, what);
        busy_outcomes[kind] = {busy_outcomes[kind], "W"};
      end
      2: begin
        register_read(REG_RDATA_LO, rdata_low);
        register_read(REG_RDATA_HI, rdata_high);
        if ({rdata_high, rdata_low} !== value && {rdata_high, rdata_low} !== 64'd0)
          fail($sformatf("%s: RDATA reads %h, expected %h from before the clear or 0 from after it",
                         what, {rdata_high, rdata_low}, value));
        busy_outcomes[kind] = {busy_outcomes[kind], {rdata_high, rdata_low} == 64'd0 ? "A" : "B"};
      end
      default: begin
        register_expect(REG_STATUS, 32'h0000_0002, what);
        busy_outcomes[kind] = {busy_outcomes[kind], "C"};
      end
    endcase
    if (rose_again)
      busy_rises[kind] = {busy_rises[kind], $sformatf(" %0.2f", offset)};
  endtask

  task automatic run_busy_core_reset();
    logic [8:0] node;
    node = take_node();
    table_write(NODE_TABLE, node, make_node(make_entry(1'b1, 6'd21, 17'h0_1234), make_entry(1'b1, 6'd42, 17'h1_5678),
                                            9'd0, 1'b1));
    for (int kind = 0; kind < 4; kind++) begin
      busy_outcomes[kind] = "";
      busy_rises[kind] = "";
      for (int step = 0; step * BUSY_STEP_NS <= 16.0; step++)
        busy_reset_step(kind, step * BUSY_STEP_NS, node);
      $display("busy_core_reset: %s by offset 0 to 16 ns in %0.2f ns steps: %s, busy rose again at:%s",
               busy_names[kind], BUSY_STEP_NS, busy_outcomes[kind], busy_rises[kind] == "" ? " none" : busy_rises[kind]);
    end
    check_sticky("busy_core_reset");
  endtask

  // power-up with a command request pending
  // At power-up the fabric side's request flop and command registers can hold a valid command until
  // the fabric side's synchronized reset clears them. The bench reaches no flop, so it builds that
  // state at the ports: both resets fall together just after the data phase of a group write's
  // COMMAND write, before either synchronizer has asserted. No STATUS read may then show busy, and
  // the group entry must read 0 after the clear.
  // The outcome repeats with every core period of fab_clk shift, so the step of 0.235 ns puts the 17
  // steps at 17 phases about 60 ps apart within the core period.
  localparam real POWER_UP_STEP_NS = 0.235;
  localparam int  POWER_UP_STEPS = 17;
  localparam int  POWER_UP_READS = 100;
  localparam int  POWER_UP_SETTLED_READS = 32;
  localparam int  POWER_UP_CHUNKS = 3;

  string power_up_orders [2] = '{"core reset released first", "fabric reset released first"};

  task automatic power_up_step(input int order, input real shift, input logic whole_table, output string outcome);
    logic [8:0]  index;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] first_busy;
    logic [63:0] readback;
    realtime     fall_time;
    realtime     last_edge;
    real         core_low;
    logic        ready_seen;
    int          busy_reads;
    int          first_busy_read;
    int          odd_reads;
    int          elapsed;
    int          settled_reads;
    int          other_written;
    int          first_other;
    string       what;
    string       problem;

    index = 9'(random_below(RNG_TEST, 256));
    value = make_group(1'b1, 9'(random32(RNG_TEST)));
    wait_ready();

    // shift fab_clk while its reset is high
    fab_stretch_ns = POWER_UP_STEP_NS;
    fab_cycles(2);

    // the COMMAND write goes alone, so the bus returns as its data phase ends
    op_count = 0;
    op_add(1'b1, REG_TABLE_SEL, {23'd0, index});
    op_add(1'b1, REG_WDATA_LO, value);
    op_add(1'b1, REG_WDATA_HI, random32(RNG_TEST));
    ahb_run();
    op_count = 0;
    op_add(1'b1, REG_COMMAND, CMD_WRITE);
    ahb_run();
    if (op_error[0])
      fail($sformatf("%s, fab_clk shifted %0.3f ns: COMMAND write before the power-up got ERROR",
                     power_up_orders[order], shift));

    // both resets fall at once, and the core reset's handler empties the group shadow
    fall_time = $realtime;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    command_fab_cycle = -1;
    last_edge = core_sample_time + SKEW * period_ns;
    if (last_edge > fall_time)
      last_edge = last_edge - period_ns;
    what = $sformatf("%s, fab_clk shifted %0.3f ns, resets fell %0.3f ns after a core_clk edge",
                     power_up_orders[order], shift, fall_time - last_edge);

    // core_rst_n rises halfway to the edge after its sixth (or twentieth) low edge, so it is low for
    // exactly that many edges and at least that many periods
    core_low = (order == 0 ? 6.0 : 20.0) * period_ns + 0.5 * (period_ns - (fall_time - last_edge));
    core_pulse_done = 1'b0;
    fork
      begin
        #(core_low);
        core_rst_n = 1'b1;
        core_pulse_done = 1'b1;
      end
    join_none
    fab_cycles(4);
    #(fab_period_ns * 0.15);
    fab_rst_n = 1'b1;

    // STATUS in every fab_clk cycle from the rise of fab_rst_n
    bus_immediate = 1'b1;
    ready_seen = 1'b0;
    busy_reads = 0;
    first_busy_read = 0;
    first_busy = '0;
    odd_reads = 0;
    elapsed = 0;
    settled_reads = -1;
    for (int chunk = 0; chunk < POWER_UP_CHUNKS && settled_reads < POWER_UP_SETTLED_READS; chunk++) begin

      // a new bus sequence leaves one cycle without a read
      if (chunk > 0)
        elapsed++;
      op_count = 0;
      while (op_count < POWER_UP_READS)
        op_add(1'b0, REG_STATUS, 32'd0);
      ahb_run();
      for (int i = 0; i < POWER_UP_READS; i++) begin
        status = op_rdata[i];
        elapsed++;
        if (op_error[i])
          fail($sformatf("%s: STATUS read got ERROR", what));
        if (status[0]) begin
          if (busy_reads == 0) begin
            first_busy_read = elapsed;
            first_busy = status;
          end
          busy_reads++;
        end
        if ((status & ~32'h0000_0003) != 0)
          odd_reads++;
        if (status[1])
          ready_seen = 1'b1;
        if (settled_reads >= 0)
          settled_reads++;
        else if (status[1])
          settled_reads = 0;
      end
    end
    wait_core_pulse();
    wait_ready(600);

    // the cut group write must not land
    table_read(GROUP_TABLE, index, readback);
    other_written = 0;
    first_other = -1;
    if (whole_table)
      for (int g = 0; g < 256; g++) begin
        logic [63:0] entry;
        if (g == int'(index))
          continue;
        table_read(GROUP_TABLE, 9'(g), entry);
        if (entry !== 64'd0) begin
          if (other_written == 0)
            first_other = g;
          other_written++;
        end
      end

    problem = "";
    if (busy_reads > 0)
      problem = $sformatf("%s busy read 1 in %0d of %0d STATUS reads from the rise of fab_rst_n, first in read %0d (STATUS %h),",
                          problem, busy_reads, elapsed, first_busy_read, first_busy);
    if (!ready_seen)
      problem = $sformatf("%s core_ready never read 1 in %0d STATUS reads,", problem, elapsed);
    if (odd_reads > 0)
      problem = $sformatf("%s %0d STATUS reads showed a sticky error or a reserved bit,", problem, odd_reads);
    if (readback !== 64'd0)
      problem = $sformatf("%s group entry %0d reads %h after the clear, so the cut write of %h was carried out,",
                          problem, index, readback, value);
    if (other_written > 0)
      problem = $sformatf("%s %0d other group entries read other than 0, first entry %0d,", problem, other_written, first_other);
    if (problem != "")
      fail($sformatf("%s:%s", what, problem.substr(0, problem.len() - 2)));
    if (busy_reads > 0 && (readback !== 64'd0 || other_written > 0))
      outcome = "X";
    else if (busy_reads > 0)
      outcome = "B";
    else if (readback !== 64'd0 || other_written > 0)
      outcome = "W";
    else if (problem != "")
      outcome = "?";
    else
      outcome = "-";
  endtask

  task automatic run_power_up_request();
    string outcome;
    string outcomes;
    string failed;
    for (int order = 0; order < 2; order++) begin
      outcomes = "";
      failed = "";
      for (int step = 1; step <= POWER_UP_STEPS; step++) begin
        power_up_step(order, step * POWER_UP_STEP_NS, order == 0 && step == 1, outcome);
        outcomes = {outcomes, outcome};
        if (outcome != "-")
          failed = {failed, $sformatf(" %0.3f", step * POWER_UP_STEP_NS)};
      end
      $display("power_up_request: %s, fab_clk shifted in %0d steps of %0.3f ns: %s, failed at:%s",
               power_up_orders[order], POWER_UP_STEPS, POWER_UP_STEP_NS, outcomes, failed == "" ? " none" : failed);
    end
    check_sticky("power_up_request");
  endtask

  // the dispatcher deals to the engine with the fewest packets outstanding, ties in round-robin
  // order, so eight packets sent back to back with every engine idle go to eight different engines
  // in a fixed order and leave the tie order where it was, as long as no notice returns within the
  // burst. The faulty packet takes each of the eight positions in turn, and the deal model confirms
  // that each burst went to all eight engines and the faulty packets to every engine.
  task automatic run_error_each_engine();
    logic [8:0] chain [$];
    logic [7:0] burst_engines;
    logic [7:0] faulty_engines [2];
    int         first_packet;
    for (int n = 0; n < 18; n++)
      chain.push_back(take_node());
    for (int n = 0; n < 16; n++)
      table_write(NODE_TABLE, chain[n], make_node(make_entry(1'b1, 6'(2 * n), random32(RNG_TEST)[16:0]),
                                                  make_entry(1'b1, 6'(2 * n + 33), random32(RNG_TEST)[16:0]),
                                                  chain[n+1], 1'b0));
    // a tail of two nodes without valid entries that point at each other
    table_write(NODE_TABLE, chain[16], make_node(24'd0, make_entry(1'b0, 6'd5, 17'd5), chain[17], 1'b0));
    table_write(NODE_TABLE, chain[17], make_node(make_entry(1'b0, 6'd6, 17'd6), 24'd0, chain[16], 1'b0));
    table_write(GROUP_TABLE, 9'd20, {32'd0, make_group(1'b1, chain[0])});
    write_group(21, '{9, 30, 47, 30, 61});
    set_ready(100);
    wait_ready();
    check_model('{
      '{8'd20, 1'b0, 6'd0, 7'd32, 1'b0, 1'b1},
      '{8'd21, 1'b0, 6'd0, 7'd4, 1'b1, 1'b0}});
    clear_sticky();
    model_start("error_each_engine");
    for (int kind = 0; kind < 2; kind++)
      faulty_engines[kind] = '0;
    for (int position = 0; position < 8; position++)
      for (int kind = 0; kind < 2; kind++) begin
        first_packet = packets;
        for (int n = 0; n < 8; n++)
          send(n == position ? 20 + kind : 255, 3'(n), 1'b0, 6'd0);
        drain($sformatf("%s at deal position %0d", kind ? "duplicate port" : "looped list", position), 1000);
        burst_engines = '0;
        for (int j = first_packet; j < first_packet + 8; j++)
          if (model_engine[j] >= 0)
            burst_engines[model_engine[j]] = 1'b1;
        if (burst_engines != '1)
          fail($sformatf("error_each_engine: the deal model gives burst %0d to engines %b, not to all eight",
                         2 * position + kind, burst_engines));
        faulty_engines[kind][model_engine[first_packet + position]] = 1'b1;
        check_sticky($sformatf("%s at deal position %0d", kind ? "duplicate port" : "looped list", position));
        clear_sticky();
      end
    for (int kind = 0; kind < 2; kind++)
      if (faulty_engines[kind] != '1)
        fail($sformatf("error_each_engine: by the deal model the %s reached engines %b only",
                       kind ? "duplicate port" : "looped list", faulty_engines[kind]));
    check_sticky("after the last clear");
  endtask

  // the bench model itself, against hand counts
  typedef struct packed {
    logic [7:0] group;
    logic       prune_en;
    logic [5:0] prune_port;
    logic [6:0] copies;
    logic       duplicate;
    logic       limit;
  } model_case_t;

  task automatic check_model(input model_case_t cases [$]);
    foreach (cases[i]) begin
      expand(make_descriptor_word(22'd0, cases[i].group, 3'd0, cases[i].prune_en, cases[i].prune_port),
             1'b0, 1'b0, 9'd0, 64'd0);
      if (count_ports(walk_ports) != int'(cases[i].copies) || walk_duplicate != cases[i].duplicate || walk_limit != cases[i].limit)
        fail($sformatf("bench model: group %0d gives %0d copies dup %b limit %b, expected %0d %b %b",
                       cases[i].group, count_ports(walk_ports), walk_duplicate, walk_limit,
                       cases[i].copies, cases[i].duplicate, cases[i].limit));
    end
  endtask

  task automatic sticky_case(input int group, input logic prune_en, input logic [5:0] prune_port, input string what);
    clear_sticky();
    check_sticky({what, " after clear"});
    send(group, 3'd1, prune_en, prune_port);
    send(group, 3'd6, prune_en, prune_port);
    drain(what);
    check_sticky(what);
  endtask

  // scan_mode alone, with scan_en low, holds every macro enable low: a table read returns the word
  // that the group table last delivered, and table writes leave both tables as they were
  task automatic scan_mode_tables();
    logic [8:0]  node;
    logic [63:0] value;
    logic [31:0] held;
    int          first_packet;
    write_group(62, '{4, 13, 22, 31, 40});
    write_group(63, '{5, 14, 23, 32, 41, 50});
    wait_ready();
    node = group_shadow[62][8:0];
    held = group_shadow[62];
    table_expect(GROUP_TABLE, 9'd62, {32'd0, held}, "group read before scan_mode");
    core_cycles(4);
    scan_mode = 1'b1;
    core_cycles(4);
    table_read(GROUP_TABLE, 9'd63, value);
    if (value !== {32'd0, held})
      fail($sformatf("group read under scan_mode returned %h, the macro's last word was %h and entry 63 holds %h",
                     value, {32'd0, held}, {32'd0, group_shadow[63]}));

    // writes of both tables, which must not land
    op_count = 0;
    op_add(1'b1, REG_TABLE_SEL, 32'd62);
    op_add(1'b1, REG_WDATA_LO, make_group(1'b1, ~node));
    op_add(1'b1, REG_COMMAND, CMD_WRITE);
    ahb_run();
    wait_ready();
    op_count = 0;
    op_add(1'b1, REG_TABLE_SEL, {15'd0, NODE_TABLE, 7'd0, node});
    op_add(1'b1, REG_WDATA_LO, ~node_shadow[node][31:0]);
    op_add(1'b1, REG_WDATA_HI, {6'd0, ~node_shadow[node][57:32]});
    op_add(1'b1, REG_COMMAND, CMD_WRITE);
    ahb_run();
    for (int i = 0; i < 4; i++)
      if (op_error[i])
        fail($sformatf("transfer %0d of a table write under scan_mode got ERROR", i));
    wait_ready();
    core_cycles(4);
    scan_mode = 1'b0;
    core_cycles(4);

    table_expect(GROUP_TABLE, 9'd62, {32'd0, group_shadow[62]}, "group written under scan_mode");
    table_expect(GROUP_TABLE, 9'd63, {32'd0, group_shadow[63]}, "group read under scan_mode");
    table_expect(NODE_TABLE, node, node_shadow[node], "node written under scan_mode");
    first_packet = packets;
    for (int n = 0; n < 8; n++)
      send(62 + n % 2, 3'(n), 1'b0, 6'd0);
    drain("packets after scan_mode");
    expect_copies(first_packet, packets, 62, port_mask('{4, 13, 22, 31, 40}), '0, "group 62 after scan_mode");
    expect_copies(first_packet, packets, 63, port_mask('{5, 14, 23, 32, 41, 50}), '0, "group 63 after scan_mode");
  endtask

  task automatic run_corner_cases();
    logic [11:0] unmapped [4] = '{12'h01C, 12'h020, 12'h100, 12'hFFC};
    logic [31:0] codes [5] = '{32'd0, 32'd4, 32'd7, 32'hFFFF_FFFF, 32'h0000_0101};
    logic [31:0] rdata;
    logic        error;
    logic [8:0]  nodes [$];
    logic [8:0]  first;
    logic [63:0] value;
    set_ready(100);

    // register map
    register_write(REG_TABLE_SEL, 32'hFFFF_FFFF);
    register_expect(REG_TABLE_SEL, 32'h0001_01FF, "TABLE_SEL reserved bits");
    register_write(REG_WDATA_LO, 32'hA5A5_0F0F);
    register_write(REG_WDATA_HI, 32'h0F0F_A5A5);
    register_expect(REG_WDATA_LO, 32'hA5A5_0F0F, "WDATA_LO");
    register_expect(REG_WDATA_HI, 32'h0F0F_A5A5, "WDATA_HI");
    register_expect(REG_COMMAND, 32'd0, "COMMAND");
    foreach (unmapped[i]) begin
      register_write(unmapped[i], 32'hDEAD_BEEF);
      register_expect(unmapped[i], 32'd0, "unmapped address");
    end

    // wrong size
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_access(1'b1, REG_WDATA_LO, 32'h1111_2222, 3'(size), rdata, error);
      if (!error)
        fail($sformatf("write with hsize %0d got OKAY", size));
      ahb_access(1'b0, REG_WDATA_LO, 32'd0, 3'(size), rdata, error);
      if (!error)
        fail($sformatf("read with hsize %0d got OKAY", size));
    end
    register_expect(REG_WDATA_LO, 32'hA5A5_0F0F, "WDATA_LO after writes of the wrong size");
    ahb_access(1'b1, REG_COMMAND, CMD_WRITE, 3'd1, rdata, error);
    if (!error)
      fail("COMMAND write with hsize 1 got OKAY");
    register_read(REG_STATUS, rdata);
    if (rdata[0])
      fail("a COMMAND write of the wrong size set busy");

    // lists for the replication rules
    init_node_pool();
    write_group(40, '{3, 9, 3, 20});
    write_group(41, '{5, 5, 17});
    write_group(42, '{1, 2, 40, 63});
    write_group(43, '{60, 50, 2, 33, 7});
    write_group(44, port_range(0, 39));

    // one port per node, so 40 nodes walk past the limit
    nodes.delete();
    for (int n = 0; n < 40; n++)
      nodes.push_back(take_node());
    for (int n = 0; n < 40; n++)
      table_write(NODE_TABLE, nodes[n], make_node(make_entry(n % 2 == 0, 6'(n % 2 == 0 ? n : 63 - n), 17'(n)),
                                                  make_entry(n % 2 == 1, 6'(n % 2 == 1 ? n : 63 - n), 17'(1000 + n)),
                                                  (n + 1 < 40) ? nodes[n+1] : 9'd0, n == 39));
    table_write(GROUP_TABLE, 9'd45, {32'd0, make_group(1'b1, nodes[0])});
    table_write(GROUP_TABLE, 9'd46, {32'd0, make_group(1'b1, nodes[8])});
    table_write(GROUP_TABLE, 9'd47, {32'd0, make_group(1'b1, nodes[7])});

    // looped lists, a self loop, invalid entries and an empty list
    nodes.delete();
    for (int n = 0; n < 6; n++)
      nodes.push_back(take_node());
    table_write(NODE_TABLE, nodes[0], make_node(make_entry(1'b1, 6'd1, 17'h0_0101), make_entry(1'b1, 6'd2, 17'h0_0102), nodes[1], 1'b0));
    table_write(NODE_TABLE, nodes[1], make_node(make_entry(1'b1, 6'd3, 17'h0_0103), make_entry(1'b1, 6'd4, 17'h0_0104), nodes[0], 1'b0));
    table_write(NODE_TABLE, nodes[2], make_node(make_entry(1'b1, 6'd5, 17'h1_0005), make_entry(1'b0, 6'd6, 17'h1_0006), nodes[2], 1'b0));
    table_write(NODE_TABLE, nodes[3], make_node(make_entry(1'b0, 6'd8, 17'h0_0008), make_entry(1'b1, 6'd9, 17'h0_0009), nodes[4], 1'b0));
    table_write(NODE_TABLE, nodes[4], make_node(make_entry(1'b0, 6'd10, 17'h0_0010), make_entry(1'b0, 6'd11, 17'h0_0011), nodes[5], 1'b0));
    table_write(NODE_TABLE, nodes[5], make_node(make_entry(1'b1, 6'd12, 17'h0_0012), make_entry(1'b1, 6'd9, 17'h0_0013), 9'h1FF, 1'b1));
    table_write(GROUP_TABLE, 9'd48, {32'd0, make_group(1'b1, nodes[0])});
    table_write(GROUP_TABLE, 9'd49, {32'd0, make_group(1'b1, nodes[2])});
    table_write(GROUP_TABLE, 9'd50, {32'd0, make_group(1'b1, nodes[3])});
    table_write(GROUP_TABLE, 9'd51, {32'd0, make_group(1'b1, nodes[4])});
    table_write(GROUP_TABLE, 9'd52, {32'd0, make_group(1'b0, nodes[0])});
    // index bit 8 is not used for the group table
    table_write(GROUP_TABLE, 9'h100 | 9'd53, {32'd0, make_group(1'b1, group_shadow[42][8:0])});
    wait_ready();

    check_model('{
      '{8'd40, 1'b0, 6'd0, 7'd3, 1'b1, 1'b0},
      '{8'd41, 1'b0, 6'd0, 7'd2, 1'b1, 1'b0},
      '{8'd41, 1'b1, 6'd5, 7'd1, 1'b0, 1'b0},
      '{8'd42, 1'b1, 6'd40, 7'd3, 1'b0, 1'b0},
      '{8'd42, 1'b1, 6'd7, 7'd4, 1'b0, 1'b0},
      '{8'd42, 1'b0, 6'd40, 7'd4, 1'b0, 1'b0},
      '{8'd44, 1'b0, 6'd0, 7'd40, 1'b0, 1'b0},
      '{8'd45, 1'b0, 6'd0, 7'd32, 1'b0, 1'b1},
      '{8'd46, 1'b0, 6'd0, 7'd32, 1'b0, 1'b0},
      '{8'd47, 1'b0, 6'd0, 7'd32, 1'b0, 1'b1},
      '{8'd48, 1'b0, 6'd0, 7'd4, 1'b1, 1'b1},
      '{8'd49, 1'b0, 6'd0, 7'd1, 1'b1, 1'b1},
      '{8'd50, 1'b0, 6'd0, 7'd2, 1'b1, 1'b0},
      '{8'd51, 1'b0, 6'd0, 7'd2, 1'b0, 1'b0},
      '{8'd52, 1'b0, 6'd0, 7'd0, 1'b0, 1'b0},
      '{8'd53, 1'b0, 6'd0, 7'd4, 1'b0, 1'b0},
      '{8'd99, 1'b0, 6'd0, 7'd0, 1'b0, 1'b0}});

    // read-back of both tables
    table_expect(GROUP_TABLE, 9'd53, {32'd0, group_shadow[53]}, "group written with index bit 8");
    table_expect(GROUP_TABLE, 9'd52, {32'd0, group_shadow[52]}, "group with valid 0");
    for (int n = 0; n < 4; n++)
      table_expect(NODE_TABLE, nodes[n], node_shadow[nodes[n]], "node");
    value = make_node(make_entry(1'b1, 6'd63, 17'h1_FFFF), make_entry(1'b1, 6'd0, 17'h0_0001), 9'h155, 1'b1);
    table_write(NODE_TABLE, 9'h1FE, value);
    table_write(NODE_TABLE, 9'h0FE, ~value & 64'h03FF_FFFF_FFFF_FFFF);
    table_expect(NODE_TABLE, 9'h1FE, value, "node in bank 1");
    table_expect(NODE_TABLE, 9'h0FE, ~value & 64'h03FF_FFFF_FFFF_FFFF, "node in bank 0");

    // pruning, empty groups and invalid entries raise no flag
    clear_sticky();
    send(42, 3'd2, 1'b1, 6'd40);
    send(42, 3'd3, 1'b1, 6'd7);
    send(42, 3'd4, 1'b0, 6'd40);
    send(42, 3'd5, 1'b1, 6'd1);
    send(52, 3'd0, 1'b0, 6'd0);
    send(99, 3'd0, 1'b0, 6'd0);
    send(51, 3'd7, 1'b0, 6'd0);
    send(53, 3'd1, 1'b0, 6'd0);
    send(44, 3'd1, 1'b1, 6'd39);
    send(46, 3'd2, 1'b0, 6'd0);
    drain("pruning and empty groups");
    check_sticky("pruning and empty groups");

    // each flag alone, then both, cleared in between
    sticky_case(40, 1'b0, 6'd0, "duplicate across nodes");
    sticky_case(41, 1'b0, 6'd0, "duplicate in one node");
    sticky_case(41, 1'b1, 6'd5, "duplicate of a pruned port");
    sticky_case(50, 1'b0, 6'd0, "invalid entries and a duplicate");
    sticky_case(45, 1'b0, 6'd0, "40-node list");
    sticky_case(47, 1'b0, 6'd0, "33-node list");
    sticky_case(48, 1'b0, 6'd0, "two-node loop");
    sticky_case(49, 1'b0, 6'd0, "self loop");

    // commands while busy
    wait_ready();
    value = {32'd0, make_group(1'b1, 9'd300)};
    op_count = 0;
    op_add(1'b1, REG_TABLE_SEL, 32'd60);
    op_add(1'b1, REG_WDATA_LO, value[31:0]);
    op_add(1'b1, REG_COMMAND, CMD_WRITE);
    op_add(1'b1, REG_COMMAND, CMD_CLEAR);
    op_add(1'b0, REG_STATUS, 32'd0);
    ahb_run();
    if (op_error[2])
      fail("table write command got ERROR");
    if (!op_error[3])
      fail("COMMAND write directly after an accepted one got OKAY");
    if (!op_rdata[4][8] || !op_rdata[4][9])
      fail($sformatf("sticky flags gone after a refused clear command, STATUS %h", op_rdata[4]));
    group_shadow[60] = value[31:0];
    wait_ready();
    op_count = 0;
    op_add(1'b1, REG_TABLE_SEL, 32'd60);
    op_add(1'b1, REG_WDATA_LO, 32'd0);
    op_add(1'b1, REG_COMMAND, CMD_READ);
    op_add(1'b1, REG_COMMAND, CMD_WRITE);
    ahb_run();
    if (op_error[2] || !op_error[3])
      fail("read command followed by a write command: expected OKAY then ERROR");
    wait_ready();
    register_expect(REG_RDATA_LO, value[31:0], "group read before a refused write");
    register_expect(REG_RDATA_HI, 32'd0, "RDATA_HI of a group read");
    table_expect(GROUP_TABLE, 9'd60, value, "group after a refused write command");
    check_sticky("after refused clear commands");

    // other codes do nothing
    op_count = 0;
    op_add(1'b1, REG_TABLE_SEL, 32'd60);
    op_add(1'b1, REG_WDATA_LO, 32'd0);
    ahb_run();
    foreach (codes[i]) begin
      op_count = 0;
      op_add(1'b1, REG_COMMAND, codes[i]);
      op_add(1'b0, REG_STATUS, 32'd0);
      ahb_run();
      if (op_error[0])
        fail($sformatf("COMMAND code %h got ERROR", codes[i]));
      if (op_rdata[1][0])
        fail($sformatf("COMMAND code %h set busy", codes[i]));
    end
    table_expect(GROUP_TABLE, 9'd60, value, "group after unknown command codes");

    // read-only registers
    register_read(REG_RDATA_LO, rdata);
    register_write(REG_RDATA_LO, ~rdata);
    register_expect(REG_RDATA_LO, rdata, "RDATA_LO after a write");
    register_write(REG_STATUS, 32'hFFFF_FFFF);
    register_read(REG_STATUS, rdata);
    if (rdata[0])
      fail("a write to STATUS set busy");
    clear_sticky();
    check_sticky("final clear");

    scan_mode_tables();
  endtask

  // start-up
  task automatic start_up();
    for (int k = 0; k < STREAMS; k++) begin
      ready_percent[k] = 100;
    end
    for (int p = 0; p < PORTS; p++)
      last_index[p] = -1;
    for (int k = 0; k < STREAMS; k++)
      order_armed[k] = 1'b0;
    for (int g = 0; g < 256; g++)
      group_shadow[g] = '0;
    for (int n = 0; n < NODES; n++)
      node_shadow[n] = '0;
    init_node_pool();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    fab_cycles(5);
    #(fab_period_ns * 0.4);
    fab_rst_n = 1'b1;
    core_cycles(3);
    #(period_ns * 0.4);
    core_rst_n = 1'b1;
    wait_ready(600);
  endtask

  // runs by name, several separated by commas, each after a core reset of its own
  typedef string string_queue_t[$];

  string_queue_t run_names;

  function automatic string_queue_t split_names(string text);
    string_queue_t names;
    int            start;
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    return names;
  endfunction

  task automatic restart_core();
    drain("end of the run before", 4000);
    traffic_mode = 0;
    gap_percent = 0;
    change_percent = 0;
    prune_percent = 0;
    ready_hold_low = '0;
    set_ready(100);
    active_groups.delete();
    whole_groups.delete();
    pulse_core_reset(8);
    wait_ready(600);
    init_node_pool();
  endtask

  task automatic run_one(input string name);
    case (name)
      "workload": begin
        watchdog_cycles = cycle + 40000;
        run_workload();
      end
      "backpressure": begin
        watchdog_cycles = cycle + 40000;
        run_backpressure();
      end
      "whole_partition": begin
        watchdog_cycles = cycle + 40000;
        run_whole_partition();
      end
      "core_reset": begin
        watchdog_cycles = cycle + 60000;
        run_core_reset();
      end
      "fab_reset": begin
        watchdog_cycles = cycle + 40000;
        run_fab_reset();
      end
      "reset_first_access": begin
        watchdog_cycles = cycle + 30000;
        run_reset_first_access();
      end
      "table_write": begin
        watchdog_cycles = cycle + 40000;
        run_table_write();
      end
      "release_order": begin
        watchdog_cycles = cycle + 40000;
        run_release_order();
      end
      "corner_cases": begin
        watchdog_cycles = cycle + 60000;
        run_corner_cases();
      end
      "wrap_jump": begin
        watchdog_cycles = cycle + 8000;
        run_wrap_jump();
      end
      "first_of_32": begin
        watchdog_cycles = cycle + 8000;
        run_first_of_32();
      end
      "group_rewrite": begin
        watchdog_cycles = cycle + 20000;
        run_group_rewrite();
      end
      "held_command": begin
        watchdog_cycles = cycle + 12000;
        run_held_command();
      end
      "busy_core_reset": begin
        watchdog_cycles = cycle + 120000;
        run_busy_core_reset();
      end
      "power_up_request": begin
        watchdog_cycles = cycle + 60000;
        run_power_up_request();
      end
      "error_each_engine": begin
        watchdog_cycles = cycle + 12000;
        run_error_each_engine();
      end
      default:
        fail($sformatf("unknown run %s", name));
    endcase
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    fab_period_ns = 4.0 * period_ns;
    rng[RNG_TEST] = (32'h9E37_79B9 ^ 32'(seed)) | 32'd1;
    rng[RNG_TRAFFIC] = (32'h85EB_CA6B ^ (32'(seed) << 8)) | 32'd1;
    rng[RNG_READY] = (32'hC2B2_AE35 ^ (32'(seed) << 16)) | 32'd1;

    // fab_clk at a quarter of the core rate, started at an odd phase
    fork
      begin
        #(period_ns * (0.5 - SKEW));
        forever begin
          -> core_sample;
          #(period_ns * SKEW);
          core_clk = 1'b1;
          #(period_ns * SKEW / 2.0);
          -> core_settle;
          #(period_ns * SKEW / 2.0);
          -> core_drive;
          #(period_ns * (0.5 - SKEW));
          core_clk = 1'b0;
          #(period_ns * (0.5 - SKEW));
        end
      end
      begin
        #(period_ns * (1.37 - SKEW));
        forever begin
          -> fab_sample;
          #(period_ns * SKEW);
          fab_clk = 1'b1;
          #(period_ns * SKEW);
          fab_drive_time = $realtime;
          -> fab_drive;
          #(fab_period_ns / 2.0 - period_ns * SKEW);
          fab_clk = 1'b0;
          #(fab_period_ns / 2.0 - period_ns * SKEW);

          // a run may stretch one low phase to shift fab_clk against core_clk, only while fab_rst_n is high
          if (fab_stretch_ns > 0.0) begin
            #(fab_stretch_ns);
            fab_stretch_ns = 0.0;
          end
        end
      end
    join_none

    $display("run %s, seed %0d, core_clk %0.3f ns, fab_clk %0.3f ns", test_name, seed, period_ns, fab_period_ns);
    start_up();
    run_names = split_names(test_name);
    foreach (run_names[i]) begin
      if (i > 0)
        restart_core();
      run_one(run_names[i]);
    end

    // copies that came after a drain are checked once more
    drain("end of run", 2000);

    $display("run %s: %0d packets, %0d copies, %0d core cycles, %0d errors",
             test_name, packets, released_total, cycle, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
