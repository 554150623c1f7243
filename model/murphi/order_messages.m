const
  WINDOW: 2;
  ENGINES: 2;
  PARTITIONS: 2;
  LOCAL_PORTS: 2;
  QUEUE_DEPTH: 1;
  WIRE_DEPTH: 1;
  POINTER_SPACE: 8;
  NOTICE_SPACE: 4;
  GHOST_SPACE: 8;
  OLD_RETIRE: false;
  WRAP_TAG: true;
  PAIRWISE_OLDEST: false;

type
  engine_t: scalarset(ENGINES);
  part_t: scalarset(PARTITIONS);
  lport_t: scalarset(LOCAL_PORTS);
  slot_t: 0..WINDOW-1;
  pointer_t: 0..POINTER_SPACE-1;
  notice_t: 0..NOTICE_SPACE-1;
  ghost_t: 0..GHOST_SPACE-1;
  group_code_t: 0..15;

  group_t: array [part_t] of array [lport_t] of boolean;

  packet_t: record
    seq: notice_t;
    ghost: ghost_t;
    group: group_t;
  end;

  copy_t: record
    port: lport_t;
    slot: slot_t;
    ghost: ghost_t;
  end;

  kind_t: enum { COPY, NOTICE };

  message_t: record
    kind: kind_t;
    port: lport_t;
    slot: slot_t;
    seq: notice_t;
    ghost: ghost_t;
  end;

  pending_t: record
    seq: notice_t;
    ghost: ghost_t;
    count: array [part_t] of 0..QUEUE_DEPTH;
  end;

  engine_state_t: record
    fifo: array [0..WINDOW-1] of packet_t;
    fifo_count: 0..WINDOW;
    queue: array [part_t] of array [0..QUEUE_DEPTH-1] of copy_t;
    queue_count: array [part_t] of 0..QUEUE_DEPTH;
    pending: array [0..WINDOW-1] of pending_t;
    pending_count: 0..WINDOW;
    wire: array [part_t] of array [0..WIRE_DEPTH-1] of message_t;
    wire_count: array [part_t] of 0..WIRE_DEPTH;
  end;

  partition_state_t: record
    valid: array [lport_t] of array [slot_t] of boolean;
    data: array [lport_t] of array [slot_t] of ghost_t;
    done: array [slot_t] of boolean;
    tag: array [slot_t] of 0..1;
    head: array [lport_t] of pointer_t;
    retire: pointer_t;
  end;

  ledger_t: record
    live: boolean;
    ghost: ghost_t;
    group: group_t;
    outstanding: 0..PARTITIONS * LOCAL_PORTS + PARTITIONS;
  end;

var
  next_seq: pointer_t;
  next_ghost: ghost_t;
  global_retire: pointer_t;
  ledger: array [slot_t] of ledger_t;
  engine: array [engine_t] of engine_state_t;
  partition: array [part_t] of partition_state_t;

function pointer_offset(later: pointer_t; earlier: pointer_t): pointer_t;
begin
  return (later + POINTER_SPACE - earlier) % POINTER_SPACE;
end;

function wrap_bit(seq: pointer_t): 0..1;
begin
  return (seq / WINDOW) % 2;
end;

function group_size(group: group_t): 0..PARTITIONS * LOCAL_PORTS;
var count: 0..PARTITIONS * LOCAL_PORTS;
begin
  count := 0;
  for p: part_t do
    for l: lport_t do
      if group[p][l] then
        count := count + 1;
      endif;
    endfor;
  endfor;
  return count;
end;

-- the global retire point, as the dispatcher takes it
function oldest_retire(): pointer_t;
var best: pointer_t;
    first: boolean;
begin
  if PAIRWISE_OLDEST then
    first := true;
    for p: part_t do
      if first then
        best := partition[p].retire;
        first := false;
      elsif pointer_offset(best, partition[p].retire) > 0 & pointer_offset(best, partition[p].retire) < POINTER_SPACE / 2 then
        best := partition[p].retire;
      endif;
    endfor;
    return best;
  else
    best := POINTER_SPACE - 1;
    for p: part_t do
      if pointer_offset(partition[p].retire, global_retire) < best then
        best := pointer_offset(partition[p].retire, global_retire);
      endif;
    endfor;
    return (global_retire + best) % POINTER_SPACE;
  endif;
end;

procedure send(var e: engine_state_t; p: part_t; message: message_t);
begin
  assert e.wire_count[p] < WIRE_DEPTH "wire overflow";
  e.wire[p][e.wire_count[p]] := message;
  e.wire_count[p] := e.wire_count[p] + 1;
end;

-- dispatcher
ruleset e: engine_t; code: group_code_t do
  rule "deal"
    pointer_offset(next_seq, global_retire) < WINDOW & engine[e].fifo_count < WINDOW
  ==>
  var slot: slot_t;
      group: group_t;
      bits: group_code_t;
  begin
    slot := next_seq % WINDOW;

    -- ownership of the slot's previous sequence
    assert !ledger[slot].live "slot reissued before the global retire point passed it";
    assert ledger[slot].outstanding = 0 "slot reissued with a copy or notice of its previous sequence outstanding";
    for p: part_t do
      assert !partition[p].done[slot] "slot reissued with its done flop set";
      for l: lport_t do
        assert !partition[p].valid[l][slot] "slot reissued with a copy in the window";
      endfor;
    endfor;

    bits := code;
    for p: part_t do
      for l: lport_t do
        group[p][l] := bits % 2 = 1;
        bits := bits / 2;
      endfor;
    endfor;

    ledger[slot].live := true;
    ledger[slot].ghost := next_ghost;
    ledger[slot].group := group;
    ledger[slot].outstanding := group_size(group) + PARTITIONS;

    engine[e].fifo[engine[e].fifo_count].seq := next_seq % NOTICE_SPACE;
    engine[e].fifo[engine[e].fifo_count].ghost := next_ghost;
    engine[e].fifo[engine[e].fifo_count].group := group;
    engine[e].fifo_count := engine[e].fifo_count + 1;

    next_seq := (next_seq + 1) % POINTER_SPACE;
    next_ghost := (next_ghost + 1) % GHOST_SPACE;
  end;
end;

-- the dispatcher's credit follows every retire step
procedure take_credit();
var target: pointer_t;
begin
  target := oldest_retire();
  while global_retire != target do
    ledger[global_retire % WINDOW].live := false;
    undefine ledger[global_retire % WINDOW].group;
    global_retire := (global_retire + 1) % POINTER_SPACE;
  endwhile;
end;

-- list end: record queue positions for the notice
procedure end_list(e: engine_t);
begin
  assert engine[e].pending_count < WINDOW "notice tracker overflow";
  alias entry: engine[e].pending[engine[e].pending_count] do
    entry.seq := engine[e].fifo[0].seq;
    entry.ghost := engine[e].fifo[0].ghost;
    for p: part_t do
      entry.count[p] := engine[e].queue_count[p];
    endfor;
  end;
  engine[e].pending_count := engine[e].pending_count + 1;

  for i: 0..WINDOW - 1 do
    if i + 1 < WINDOW then
      engine[e].fifo[i] := engine[e].fifo[i + 1];
    endif;
  endfor;
  undefine engine[e].fifo[WINDOW - 1];
  engine[e].fifo_count := engine[e].fifo_count - 1;
end;

-- engine walk, one copy per step in list order
ruleset e: engine_t; p: part_t; l: lport_t do
  rule "walk"
    engine[e].fifo_count > 0 & engine[e].fifo[0].group[p][l] & engine[e].queue_count[p] < QUEUE_DEPTH
  ==>
  begin
    alias packet: engine[e].fifo[0] do
      alias entry: engine[e].queue[p][engine[e].queue_count[p]] do
        entry.port := l;
        entry.slot := packet.ghost % WINDOW;
        entry.ghost := packet.ghost;
      end;
      engine[e].queue_count[p] := engine[e].queue_count[p] + 1;
      packet.group[p][l] := false;

      -- the last copy also ends the list
      if group_size(packet.group) = 0 then
        end_list(e);
      endif;
    end;
  end;
end;

ruleset e: engine_t do
  rule "empty list"
    engine[e].fifo_count > 0 & group_size(engine[e].fifo[0].group) = 0
  ==>
  begin
    end_list(e);
  end;
end;

-- queue pop onto the crossbar path
ruleset e: engine_t; p: part_t do
  rule "pop"
    engine[e].queue_count[p] > 0 & engine[e].wire_count[p] < WIRE_DEPTH
  ==>
  var message: message_t;
  begin
    message.kind := COPY;
    message.port := engine[e].queue[p][0].port;
    message.slot := engine[e].queue[p][0].slot;
    message.ghost := engine[e].queue[p][0].ghost;
    undefine message.seq;
    send(engine[e], p, message);

    for i: 0..QUEUE_DEPTH - 1 do
      if i + 1 < QUEUE_DEPTH then
        engine[e].queue[p][i] := engine[e].queue[p][i + 1];
      endif;
    endfor;
    undefine engine[e].queue[p][QUEUE_DEPTH - 1];
    engine[e].queue_count[p] := engine[e].queue_count[p] - 1;

    for i := 0 to WINDOW - 1 do
      if i < engine[e].pending_count then
        if engine[e].pending[i].count[p] > 0 then
          engine[e].pending[i].count[p] := engine[e].pending[i].count[p] - 1;
        endif;
      endif;
    endfor;
  end;
end;

-- completion notice, broadcast once the packet's copies have left every queue
ruleset e: engine_t do
  rule "notice"
    engine[e].pending_count > 0
    & (forall p: part_t do engine[e].pending[0].count[p] = 0 endforall)
    & (forall p: part_t do engine[e].wire_count[p] < WIRE_DEPTH endforall)
  ==>
  var message: message_t;
  begin
    message.kind := NOTICE;
    undefine message.port;
    undefine message.slot;
    message.seq := engine[e].pending[0].seq;
    message.ghost := engine[e].pending[0].ghost;
    for p: part_t do
      send(engine[e], p, message);
    endfor;

    for i: 0..WINDOW - 1 do
      if i + 1 < WINDOW then
        engine[e].pending[i] := engine[e].pending[i + 1];
      endif;
    endfor;
    undefine engine[e].pending[WINDOW - 1];
    engine[e].pending_count := engine[e].pending_count - 1;
  end;
end;

-- arrival at the window
ruleset e: engine_t; p: part_t do
  rule "arrive"
    engine[e].wire_count[p] > 0
  ==>
  var message: message_t;
      slot: slot_t;
  begin
    message := engine[e].wire[p][0];
    for i: 0..WIRE_DEPTH - 1 do
      if i + 1 < WIRE_DEPTH then
        engine[e].wire[p][i] := engine[e].wire[p][i + 1];
      endif;
    endfor;
    undefine engine[e].wire[p][WIRE_DEPTH - 1];
    engine[e].wire_count[p] := engine[e].wire_count[p] - 1;

    alias window: partition[p] do
      if message.kind = COPY then
        slot := message.slot;
        assert ledger[slot].live & ledger[slot].ghost = message.ghost "copy for a reissued slot";
        assert !window.valid[message.port][slot] "copy into a valid slot";
        assert pointer_offset(message.ghost % POINTER_SPACE, window.head[message.port]) < WINDOW "copy behind its head";
        window.valid[message.port][slot] := true;
        window.data[message.port][slot] := message.ghost;
      else
        slot := message.seq % WINDOW;
        assert ledger[slot].live & ledger[slot].ghost = message.ghost "notice for a reissued slot";
        assert !window.done[slot] "notice for a sequence already done";
        assert (message.seq + NOTICE_SPACE - window.retire % NOTICE_SPACE) % NOTICE_SPACE < WINDOW "notice for a retired sequence";
        window.done[slot] := true;
        window.tag[slot] := message.seq / WINDOW;
        ledger[slot].outstanding := ledger[slot].outstanding - 1;
      endif;
    end;
  end;
end;

-- heads
ruleset p: part_t; l: lport_t do
  rule "release"
    partition[p].valid[l][partition[p].head[l] % WINDOW]
  ==>
  var slot: slot_t;
  begin
    alias window: partition[p] do
      slot := window.head[l] % WINDOW;
      assert ledger[slot].live "release of a retired sequence";
      assert ledger[slot].ghost % POINTER_SPACE = window.head[l] "release ahead of the dispatcher";
      assert window.data[l][slot] = ledger[slot].ghost "released copy of the wrong packet";
      assert ledger[slot].group[p][l] "released copy not in the group";
      window.valid[l][slot] := false;
      undefine window.data[l][slot];
      undefine ledger[slot].group[p][l];
      window.head[l] := (window.head[l] + 1) % POINTER_SPACE;
      ledger[slot].outstanding := ledger[slot].outstanding - 1;
    end;
  end;

  rule "skip"
    !partition[p].valid[l][partition[p].head[l] % WINDOW]
    & partition[p].done[partition[p].head[l] % WINDOW]
    & (!WRAP_TAG | partition[p].tag[partition[p].head[l] % WINDOW] = wrap_bit(partition[p].head[l]))
  ==>
  var slot: slot_t;
  begin
    alias window: partition[p] do
      slot := window.head[l] % WINDOW;
      assert ledger[slot].live "skip of a retired sequence";
      assert ledger[slot].ghost % POINTER_SPACE = window.head[l] "skip of a sequence not yet issued";
      assert !ledger[slot].group[p][l] "skip of a sequence with a copy for the port";
      undefine ledger[slot].group[p][l];
      window.head[l] := (window.head[l] + 1) % POINTER_SPACE;
    end;
  end;
end;

-- partition retire pointer
ruleset p: part_t do
  rule "retire"
    (forall l: lport_t do partition[p].head[l] != partition[p].retire endforall)
    & (OLD_RETIRE | partition[p].done[partition[p].retire % WINDOW])
  ==>
  var slot: slot_t;
  begin
    alias window: partition[p] do
      slot := window.retire % WINDOW;
      if window.done[slot] then
        assert window.tag[slot] = wrap_bit(window.retire) "retire on a done flop of another lap";
      endif;
      window.done[slot] := false;
      undefine window.tag[slot];
      window.retire := (window.retire + 1) % POINTER_SPACE;
    end;
    take_credit();
  end;
end;

startstate
begin
  next_seq := 0;
  next_ghost := 0;
  global_retire := 0;

  for s: slot_t do
    ledger[s].live := false;
    ledger[s].ghost := (s + GHOST_SPACE - WINDOW) % GHOST_SPACE;
    undefine ledger[s].group;
    ledger[s].outstanding := 0;
  endfor;

  for e: engine_t do
    undefine engine[e].fifo;
    engine[e].fifo_count := 0;
    undefine engine[e].queue;
    undefine engine[e].pending;
    engine[e].pending_count := 0;
    undefine engine[e].wire;
    for p: part_t do
      engine[e].queue_count[p] := 0;
      engine[e].wire_count[p] := 0;
    endfor;
  endfor;

  for p: part_t do
    for l: lport_t do
      for s: slot_t do
        partition[p].valid[l][s] := false;
      endfor;
      partition[p].head[l] := 0;
    endfor;
    undefine partition[p].data;
    for s: slot_t do
      partition[p].done[s] := false;
    endfor;
    undefine partition[p].tag;
    partition[p].retire := 0;
  endfor;
end;

invariant "head within one window of the retire pointer"
  forall p: part_t do
    forall l: lport_t do
      pointer_offset(partition[p].head[l], partition[p].retire) <= WINDOW
    endforall
  endforall;

invariant "at most one window in flight"
  pointer_offset(next_seq, global_retire) <= WINDOW;

liveness "every issued sequence retires"
  global_retire = next_seq;
