const
  WINDOW: 2;
  PARTITIONS: 2;
  LOCAL_PORTS: 2;
  QUEUE_DEPTH: 1;
  ENGINE_FIFO: 2;
  PENDING_DEPTH: 2;
  SKID_DEPTH: 2;
  STREAM_LIMIT: 2;
  POINTER_SPACE: 8;
  NOTICE_SPACE: 4;
  GHOST_SPACE: 8;
  OFFERS: 8;
  OLD_RETIRE: false;
  WRAP_TAG: true;
  PAIRWISE_OLDEST: false;

type
  part_t: 0..PARTITIONS-1;
  lport_t: 0..LOCAL_PORTS-1;
  slot_t: 0..WINDOW-1;
  pointer_t: 0..POINTER_SPACE-1;
  notice_t: 0..NOTICE_SPACE-1;
  ghost_t: 0..GHOST_SPACE-1;
  ordinal_t: 0..SKID_DEPTH + 1;
  offer_t: 0..OFFERS;
  order_t: 0..1;

  group_t: array [part_t] of array [lport_t] of boolean;

  packet_t: record
    seq: notice_t;
    ghost: ghost_t;
    group: group_t;
  end;

  deal_t: record
    valid: boolean;
    packet: packet_t;
  end;

  flit_t: record
    port: lport_t;
    slot: slot_t;
    ghost: ghost_t;
  end;

  xflit_t: record
    valid: boolean;
    dest: part_t;
    flit: flit_t;
  end;

  grant_t: record
    valid: boolean;
    dest: part_t;
  end;

  notice_reg_t: record
    valid: boolean;
    seq: notice_t;
    ghost: ghost_t;
  end;

  pending_t: record
    seq: notice_t;
    ghost: ghost_t;
    count: array [part_t] of 0..QUEUE_DEPTH;
  end;

  release_t: record
    valid: boolean;
    port: lport_t;
    ordinal: ordinal_t;
  end;

  partition_t: record
    deal_in: deal_t;
    fifo: array [0..ENGINE_FIFO-1] of packet_t;
    fifo_count: 0..ENGINE_FIFO;
    queue: array [part_t] of array [0..QUEUE_DEPTH-1] of flit_t;
    queue_count: array [part_t] of 0..QUEUE_DEPTH;
    push_out: grant_t;
    grant_in: grant_t;
    xo: xflit_t;
    pending: array [0..PENDING_DEPTH-1] of pending_t;
    pending_count: 0..PENDING_DEPTH;
    note_out: notice_reg_t;

    xi: xflit_t;
    note_in: array [part_t] of notice_reg_t;
    valid: array [lport_t] of array [slot_t] of boolean;
    data: array [lport_t] of array [slot_t] of ghost_t;
    done: array [slot_t] of boolean;
    tag: array [slot_t] of 0..1;
    head: array [lport_t] of pointer_t;
    buffered: array [lport_t] of 0..SKID_DEPTH + 2;
    retire: pointer_t;
    priority: lport_t;
    read: release_t;
    skid: array [0..SKID_DEPTH-1] of release_t;
    skid_count: 0..SKID_DEPTH;
    output: release_t;
  end;

  ledger_t: record
    live: boolean;
    ghost: ghost_t;
    group: group_t;
  end;

  chip_t: record
    next_seq: pointer_t;
    next_ghost: ghost_t;
    global_retire: pointer_t;
    outstanding: array [part_t] of 0..WINDOW;
    alloc_in: array [part_t] of grant_t;
    image: array [part_t] of array [part_t] of 0..QUEUE_DEPTH;
    grant_top: array [part_t] of grant_t;
    crossbar: array [part_t] of xflit_t;
    note_spine: array [part_t] of notice_reg_t;
    partition: array [part_t] of partition_t;
    ledger: array [slot_t] of ledger_t;
  end;

var
  chip: chip_t;

function pointer_offset(later: pointer_t; earlier: pointer_t): pointer_t;
begin
  return (later + POINTER_SPACE - earlier) % POINTER_SPACE;
end;

function wrap_bit(seq: pointer_t): 0..1;
begin
  return (seq / WINDOW) % 2;
end;

function group_empty(group: group_t): boolean;
begin
  return forall p: part_t do forall l: lport_t do !group[p][l] endforall endforall;
end;

-- offered groups as bit masks, bit 2p+l for local port l of partition p
function offered_group(offer: offer_t): 0..15;
begin
  switch offer
    case 0: return 0;
    case 1: return 12;
    case 2: return 7;
    case 3: return 6;
    case 4: return 9;
    case 5: return 3;
    case 6: return 8;
    else return 15;
  endswitch;
end;

function oldest_retire(): pointer_t;
var best: pointer_t;
begin
  if PAIRWISE_OLDEST then
    best := chip.partition[0].retire;
    for p: part_t do
      if pointer_offset(best, chip.partition[p].retire) > 0
         & pointer_offset(best, chip.partition[p].retire) < POINTER_SPACE / 2 then
        best := chip.partition[p].retire;
      endif;
    endfor;
    return best;
  endif;

  best := POINTER_SPACE - 1;
  for p: part_t do
    if pointer_offset(chip.partition[p].retire, chip.global_retire) < best then
      best := pointer_offset(chip.partition[p].retire, chip.global_retire);
    endif;
  endfor;
  return (chip.global_retire + best) % POINTER_SPACE;
end;

-- queue image as the grant logic sees it, the captured push included
function image_count(source: part_t; dest: part_t): 0..QUEUE_DEPTH;
begin
  if chip.alloc_in[source].valid & chip.alloc_in[source].dest = dest then
    assert chip.image[source][dest] < QUEUE_DEPTH "allocator image overflow";
    return chip.image[source][dest] + 1;
  endif;
  return chip.image[source][dest];
end;

-- a maximal matching of sources to destinations, greedy in one of two orders
function allocate(order: order_t; source: part_t): grant_t;
var source_taken: array [part_t] of boolean;
    dest_taken: array [part_t] of boolean;
    result: array [part_t] of grant_t;
    s: part_t;
    d: part_t;
begin
  for p: part_t do
    source_taken[p] := false;
    dest_taken[p] := false;
    result[p].valid := false;
    undefine result[p].dest;
  endfor;
  for i: 0..3 do
    s := i % 2;
    d := (i + i / 2 + order) % 2;
    if !source_taken[s] & !dest_taken[d] & image_count(s, d) > 0 then
      source_taken[s] := true;
      dest_taken[d] := true;
      result[s].valid := true;
      result[s].dest := d;
    endif;
  endfor;
  return result[source];
end;

function orders_differ(): boolean;
var first: grant_t;
    second: grant_t;
begin
  for s: part_t do
    first := allocate(0, s);
    second := allocate(1, s);
    if first.valid != second.valid then
      return true;
    endif;
    if first.valid then
      if first.dest != second.dest then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function stream_occupancy(p: part_t): 0..SKID_DEPTH + 2;
var count: 0..SKID_DEPTH + 2;
begin
  count := chip.partition[p].skid_count;
  if chip.partition[p].read.valid then
    count := count + 1;
  endif;
  if chip.partition[p].output.valid then
    count := count + 1;
  endif;
  return count;
end;

procedure idle_release(var entry: release_t);
begin
  entry.valid := false;
  undefine entry.port;
  undefine entry.ordinal;
end;

procedure idle_xflit(var entry: xflit_t);
begin
  entry.valid := false;
  undefine entry.dest;
  undefine entry.flit;
end;

procedure idle_notice(var entry: notice_reg_t);
begin
  entry.valid := false;
  undefine entry.seq;
  undefine entry.ghost;
end;

procedure idle_deal(var entry: deal_t);
begin
  entry.valid := false;
  undefine entry.packet;
end;

procedure push_skid(var next: partition_t; entry: release_t);
begin
  assert next.skid_count < SKID_DEPTH "skid buffer overflow";
  next.skid[next.skid_count] := entry;
  next.skid_count := next.skid_count + 1;
end;

-- dispatcher: credit, deal and the ledger of issued sequences
procedure dispatch(var n: chip_t; offer: offer_t; engine: part_t);
var slot: slot_t;
    bits: 0..15;
    group: group_t;
begin
  for p: part_t do
    idle_deal(n.partition[p].deal_in);
  endfor;

  if offer < OFFERS then
    slot := chip.next_seq % WINDOW;
    assert !chip.ledger[slot].live "slot reissued before the global retire point passed it";
    for p: part_t do
      assert !chip.partition[p].done[slot] "slot reissued with its done flop set";
      for l: lport_t do
        assert !chip.partition[p].valid[l][slot] "slot reissued with a copy in the window";
      endfor;
    endfor;

    bits := offered_group(offer);
    for p: part_t do
      for l: lport_t do
        group[p][l] := bits % 2 = 1;
        bits := bits / 2;
      endfor;
    endfor;

    n.ledger[slot].live := true;
    n.ledger[slot].ghost := chip.next_ghost;
    n.ledger[slot].group := group;

    n.partition[engine].deal_in.valid := true;
    n.partition[engine].deal_in.packet.seq := chip.next_seq % NOTICE_SPACE;
    n.partition[engine].deal_in.packet.ghost := chip.next_ghost;
    n.partition[engine].deal_in.packet.group := group;
    n.outstanding[engine] := n.outstanding[engine] + 1;
    n.next_seq := (chip.next_seq + 1) % POINTER_SPACE;
    n.next_ghost := (chip.next_ghost + 1) % GHOST_SPACE;
  endif;

  n.global_retire := oldest_retire();
  for i: 0..WINDOW do
    if pointer_offset(n.global_retire, chip.global_retire) > i then
      slot := (chip.global_retire + i) % WINDOW;
      n.ledger[slot].live := false;
      undefine n.ledger[slot].group;
    endif;
  endfor;
end;

-- allocator: input registers, image and registered grants
procedure allocator(var n: chip_t; order: order_t);
begin
  for s: part_t do
    n.grant_top[s] := allocate(order, s);
    for d: part_t do
      n.image[s][d] := image_count(s, d);
    endfor;
    if n.grant_top[s].valid then
      n.image[s][n.grant_top[s].dest] := n.image[s][n.grant_top[s].dest] - 1;
    endif;
    n.alloc_in[s] := chip.partition[s].push_out;
  endfor;
end;

-- crossbar stage and notice spine stage
procedure spine(var n: chip_t);
begin
  for d: part_t do
    idle_xflit(n.crossbar[d]);
    for s: part_t do
      if chip.partition[s].xo.valid & chip.partition[s].xo.dest = d then
        assert !n.crossbar[d].valid "two copies for one destination";
        n.crossbar[d] := chip.partition[s].xo;
      endif;
    endfor;
  endfor;

  for e: part_t do
    n.note_spine[e] := chip.partition[e].note_out;
    if chip.note_spine[e].valid then
      n.outstanding[e] := n.outstanding[e] - 1;
    endif;
  endfor;
end;

-- engine: descriptor FIFO, walk, queues, notice tracker
procedure engine_cycle(var n: chip_t; p: part_t);
var found: boolean;
    target: part_t;
    port: lport_t;
begin
  alias now: chip.partition[p]; next: n.partition[p] do

    -- pop on the registered grant
    idle_xflit(next.xo);
    next.grant_in := chip.grant_top[p];
    if now.grant_in.valid then
      target := now.grant_in.dest;
      assert now.queue_count[target] > 0 "grant of an empty queue";
      next.xo.valid := true;
      next.xo.dest := target;
      next.xo.flit := now.queue[target][0];
      for i: 0..QUEUE_DEPTH - 1 do
        if i + 1 < QUEUE_DEPTH then
          next.queue[target][i] := now.queue[target][i + 1];
        endif;
      endfor;
      undefine next.queue[target][QUEUE_DEPTH - 1];
      next.queue_count[target] := now.queue_count[target] - 1;
      for i: 0..PENDING_DEPTH - 1 do
        if i < now.pending_count then
          if now.pending[i].count[target] > 0 then
            next.pending[i].count[target] := now.pending[i].count[target] - 1;
          endif;
        endif;
      endfor;
    endif;

    -- notice launch from the registered counters
    idle_notice(next.note_out);
    if now.pending_count > 0 then
      if forall d: part_t do now.pending[0].count[d] = 0 endforall then
        next.note_out.valid := true;
        next.note_out.seq := now.pending[0].seq;
        next.note_out.ghost := now.pending[0].ghost;
        for i: 0..PENDING_DEPTH - 1 do
          if i + 1 < PENDING_DEPTH then
            next.pending[i] := next.pending[i + 1];
          endif;
        endfor;
        undefine next.pending[PENDING_DEPTH - 1];
        next.pending_count := next.pending_count - 1;
      endif;
    endif;

    -- walk, stalled by a full queue
    next.push_out.valid := false;
    undefine next.push_out.dest;
    if now.fifo_count > 0 then
      found := false;
      for d: part_t do
        for l: lport_t do
          if !found & now.fifo[0].group[d][l] then
            found := true;
            target := d;
            port := l;
          endif;
        endfor;
      endfor;

      if found & now.queue_count[target] < QUEUE_DEPTH then
        alias entry: next.queue[target][next.queue_count[target]] do
          entry.port := port;
          entry.slot := now.fifo[0].ghost % WINDOW;
          entry.ghost := now.fifo[0].ghost;
        end;
        next.queue_count[target] := next.queue_count[target] + 1;
        next.push_out.valid := true;
        next.push_out.dest := target;
        next.fifo[0].group[target][port] := false;
      endif;

      -- list end records the queue positions, this cycle's push and pop included
      if group_empty(next.fifo[0].group) & next.pending_count < PENDING_DEPTH then
        alias entry: next.pending[next.pending_count] do
          entry.seq := now.fifo[0].seq;
          entry.ghost := now.fifo[0].ghost;
          for d: part_t do
            entry.count[d] := next.queue_count[d];
          endfor;
        end;
        next.pending_count := next.pending_count + 1;
        for i: 0..ENGINE_FIFO - 1 do
          if i + 1 < ENGINE_FIFO then
            next.fifo[i] := next.fifo[i + 1];
          endif;
        endfor;
        undefine next.fifo[ENGINE_FIFO - 1];
        next.fifo_count := next.fifo_count - 1;
      endif;
    endif;

    if now.deal_in.valid then
      assert next.fifo_count < ENGINE_FIFO "descriptor FIFO overflow";
      next.fifo[next.fifo_count] := now.deal_in.packet;
      next.fifo_count := next.fifo_count + 1;
    endif;
  end;
end;

-- window: input registers, slot and done tables, heads, retire pointer, release arbiter
procedure window_cycle(var n: chip_t; p: part_t; ready: boolean);
var slot: slot_t;
    request: array [lport_t] of boolean;
    granted: boolean;
    grant_port: lport_t;
begin
  alias now: chip.partition[p]; next: n.partition[p] do

    if chip.crossbar[p].valid then
      next.xi := chip.crossbar[p];
    else
      idle_xflit(next.xi);
    endif;
    for e: part_t do
      next.note_in[e] := chip.note_spine[e];
    endfor;

    -- slot write
    if now.xi.valid then
      alias flit: now.xi.flit do
        assert chip.ledger[flit.slot].live & chip.ledger[flit.slot].ghost = flit.ghost "copy for a reissued slot";
        assert !now.valid[flit.port][flit.slot] "copy into a valid slot";
        assert pointer_offset(flit.ghost % POINTER_SPACE, now.head[flit.port]) < WINDOW "copy behind its head";
        next.valid[flit.port][flit.slot] := true;
        next.data[flit.port][flit.slot] := flit.ghost;
      end;
    endif;

    -- retire pointer
    if (forall l: lport_t do pointer_offset(now.head[l], now.retire) > now.buffered[l] endforall)
       & (OLD_RETIRE | now.done[now.retire % WINDOW]) then
      slot := now.retire % WINDOW;
      if now.done[slot] then
        assert now.tag[slot] = wrap_bit(now.retire) "retire on a done flop of another lap";
      endif;
      next.done[slot] := false;
      undefine next.tag[slot];
      next.retire := (now.retire + 1) % POINTER_SPACE;
    endif;

    -- done flops; a set wins over a clear of the same flop
    for e: part_t do
      if now.note_in[e].valid then
        slot := now.note_in[e].seq % WINDOW;
        assert chip.ledger[slot].live & chip.ledger[slot].ghost = now.note_in[e].ghost "notice for a reissued slot";
        assert !now.done[slot] "notice for a sequence already done";
        assert (now.note_in[e].seq + NOTICE_SPACE - now.retire % NOTICE_SPACE) % NOTICE_SPACE < WINDOW "notice for a retired sequence";
        assert OLD_RETIRE | next.done[slot] = now.done[slot] "two updates of one done flop in a cycle";
        next.done[slot] := true;
        next.tag[slot] := now.note_in[e].seq / WINDOW;
      endif;
    endfor;

    -- release arbiter, held while the stream holds its limit
    for l: lport_t do
      request[l] := now.valid[l][now.head[l] % WINDOW];
    endfor;
    granted := false;
    if stream_occupancy(p) <= STREAM_LIMIT then
      for i: 0..LOCAL_PORTS - 1 do
        if !granted & request[(now.priority + i) % LOCAL_PORTS] then
          granted := true;
          grant_port := (now.priority + i) % LOCAL_PORTS;
        endif;
      endfor;
    endif;

    idle_release(next.read);
    if granted then
      slot := now.head[grant_port] % WINDOW;
      assert chip.ledger[slot].live "release of a retired sequence";
      assert chip.ledger[slot].ghost % POINTER_SPACE = now.head[grant_port] "release ahead of the dispatcher";
      assert now.data[grant_port][slot] = chip.ledger[slot].ghost "released copy of the wrong packet";
      assert chip.ledger[slot].group[p][grant_port] "released copy not in the group";
      undefine n.ledger[slot].group[p][grant_port];
      next.valid[grant_port][slot] := false;
      undefine next.data[grant_port][slot];
      next.head[grant_port] := (now.head[grant_port] + 1) % POINTER_SPACE;
      next.priority := (grant_port + 1) % LOCAL_PORTS;
      next.buffered[grant_port] := next.buffered[grant_port] + 1;
      next.read.valid := true;
      next.read.port := grant_port;
      next.read.ordinal := stream_occupancy(p);
      if now.output.valid & ready then
        next.read.ordinal := next.read.ordinal - 1;
      endif;
    endif;

    -- skips read the registered flops only, and wait while a copy of the port is buffered
    for l: lport_t do
      slot := now.head[l] % WINDOW;
      if !request[l] & now.buffered[l] = 0 & now.done[slot] & (!WRAP_TAG | now.tag[slot] = wrap_bit(now.head[l])) then
        assert chip.ledger[slot].live "skip of a retired sequence";
        assert chip.ledger[slot].ghost % POINTER_SPACE = now.head[l] "skip of a sequence not yet issued";
        assert !chip.ledger[slot].group[p][l] "skip of a sequence with a copy for the port";
        undefine n.ledger[slot].group[p][l];
        next.head[l] := (now.head[l] + 1) % POINTER_SPACE;
      endif;
    endfor;
  end;
end;

-- macro read data, skid buffer and output register
procedure stream_cycle(var n: chip_t; p: part_t; ready: boolean);
var consumed: boolean;
    landing: release_t;
    waiting: array [0..SKID_DEPTH-1] of release_t;
begin
  alias now: chip.partition[p]; next: n.partition[p] do
    consumed := now.output.valid & ready;
    landing := now.read;
    waiting := now.skid;

    -- ordinals count the older copies in the stream
    if consumed then
      assert now.output.ordinal = 0 "release stream reordered, dropped or duplicated a copy";
      next.buffered[now.output.port] := next.buffered[now.output.port] - 1;
      if landing.valid then
        landing.ordinal := landing.ordinal - 1;
      endif;
      for i: 0..SKID_DEPTH - 1 do
        if i < now.skid_count then
          waiting[i].ordinal := waiting[i].ordinal - 1;
        endif;
      endfor;
    endif;

    if !now.output.valid | consumed then
      if now.skid_count > 0 then
        next.output := waiting[0];
        for i: 0..SKID_DEPTH - 1 do
          if i + 1 < SKID_DEPTH then
            next.skid[i] := waiting[i + 1];
          endif;
        endfor;
        idle_release(next.skid[SKID_DEPTH - 1]);
        next.skid_count := now.skid_count - 1;
        if landing.valid then
          push_skid(next, landing);
        endif;
      elsif landing.valid then
        next.output := landing;
      else
        idle_release(next.output);
      endif;
    else
      next.skid := waiting;
      if landing.valid then
        push_skid(next, landing);
      endif;
    endif;
  end;
end;

-- one rule per clock cycle; stream 0 is always ready, stream 1 may stall in any cycle
ruleset offer: offer_t; engine: part_t; stall: boolean; order: order_t do
  rule "clock"
    (offer < OFFERS | engine = 0)
    & (offer = OFFERS | pointer_offset(chip.next_seq, chip.global_retire) < WINDOW)
    & (offer = OFFERS | forall e: part_t do chip.outstanding[engine] <= chip.outstanding[e] endforall)
    & (!stall | chip.partition[1].output.valid)
    & (order = 0 | orders_differ())
  ==>
  var n: chip_t;
  begin
    n := chip;

    dispatch(n, offer, engine);
    allocator(n, order);
    spine(n);

    engine_cycle(n, 0);
    engine_cycle(n, 1);
    window_cycle(n, 0, true);
    window_cycle(n, 1, !stall);
    stream_cycle(n, 0, true);
    stream_cycle(n, 1, !stall);

    chip := n;
  end;
end;

startstate
begin
  chip.next_seq := 0;
  chip.next_ghost := 0;
  chip.global_retire := 0;

  for s: slot_t do
    chip.ledger[s].live := false;
    chip.ledger[s].ghost := (s + GHOST_SPACE - WINDOW) % GHOST_SPACE;
    undefine chip.ledger[s].group;
  endfor;

  for p: part_t do
    chip.outstanding[p] := 0;
    idle_xflit(chip.crossbar[p]);
    idle_notice(chip.note_spine[p]);
    chip.alloc_in[p].valid := false;
    undefine chip.alloc_in[p].dest;
    chip.grant_top[p].valid := false;
    undefine chip.grant_top[p].dest;
    for d: part_t do
      chip.image[p][d] := 0;
    endfor;

    alias window: chip.partition[p] do
      idle_deal(window.deal_in);
      undefine window.fifo;
      window.fifo_count := 0;
      undefine window.queue;
      for d: part_t do
        window.queue_count[d] := 0;
      endfor;
      window.push_out.valid := false;
      undefine window.push_out.dest;
      window.grant_in.valid := false;
      undefine window.grant_in.dest;
      idle_xflit(window.xo);
      undefine window.pending;
      window.pending_count := 0;
      idle_notice(window.note_out);

      idle_xflit(window.xi);
      for e: part_t do
        idle_notice(window.note_in[e]);
      endfor;
      for l: lport_t do
        for s: slot_t do
          window.valid[l][s] := false;
        endfor;
        window.head[l] := 0;
        window.buffered[l] := 0;
      endfor;
      undefine window.data;
      for s: slot_t do
        window.done[s] := false;
      endfor;
      undefine window.tag;
      window.retire := 0;
      window.priority := 0;
      idle_release(window.read);
      for i: 0..SKID_DEPTH - 1 do
        idle_release(window.skid[i]);
      endfor;
      window.skid_count := 0;
      idle_release(window.output);
    end;
  endfor;
end;

invariant "head within one window of the retire pointer"
  forall p: part_t do
    forall l: lport_t do
      pointer_offset(chip.partition[p].head[l], chip.partition[p].retire) <= WINDOW
    endforall
  endforall;

invariant "at most one window in flight"
  pointer_offset(chip.next_seq, chip.global_retire) <= WINDOW;

liveness "every issued sequence retires"
  chip.global_retire = chip.next_seq;
