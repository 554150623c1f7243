#!/usr/bin/env python3
import argparse
import collections
import multiprocessing
import sys
import time

PORTS = 64
PARTITIONS = 8
PORTS_PER_PARTITION = 8
GROUPS = 256
NODES = 512
WALK_LIMIT = 32
WINDOW = 32
IN_FLIGHT_LIMIT = 32
DESCRIPTOR_FIFO = 4
NOTICE_FIFO = 4

# pipeline delays in cycles, register output to register output
DEAL_DELAY = 3
ENGINE_START = 3
CAPTURE_DELAY = 1
POP_DELAY = 3
COPY_DELAY = 3
NOTICE_DELAY = 3
RETIRE_DELAY = 3

DEFAULT_SEED = 1
DEFAULT_WARMUP = 2000
DEFAULT_CYCLES = 20000


class PipelineError(Exception):
    pass


# formats

def pack_descriptor(handle, group, tc=0, prune_en=0, prune_port=0):
    return ((handle & 0x3FFFFF) << 18 | (group & 0xFF) << 10 | (tc & 0x7) << 7
            | (prune_en & 1) << 6 | (prune_port & 0x3F))


def unpack_descriptor(word):
    return (word >> 18 & 0x3FFFFF, word >> 10 & 0xFF, word >> 7 & 0x7, word >> 6 & 1, word & 0x3F)


def pack_copy(handle, encap, port, tc):
    return (handle & 0x3FFFFF) << 26 | (encap & 0x1FFFF) << 9 | (port & 0x3F) << 3 | (tc & 0x7)


def unpack_copy(word):
    return (word >> 26 & 0x3FFFFF, word >> 9 & 0x1FFFF, word >> 3 & 0x3F, word & 0x7)


def pack_group_entry(valid, first_node):
    return (valid & 1) << 31 | (first_node & 0x1FF)


def pack_entry(port, encap, valid=1):
    return (valid & 1) << 23 | (port & 0x3F) << 17 | (encap & 0x1FFFF)


def pack_node(entry0, entry1, next_node=0, end=0):
    return (end & 1) << 57 | (next_node & 0x1FF) << 48 | (entry1 & 0xFFFFFF) << 24 | (entry0 & 0xFFFFFF)


def node_pointer(position):
    return (position & 1) << 8 | position >> 1


# functional reference

def walk(group_table, node_table, descriptor):
    handle, group, tc, prune_en, prune_port = unpack_descriptor(descriptor)
    slots = []
    duplicate = False
    walk_limit = False
    entry = group_table[group]
    if not entry >> 31 & 1:
        return slots, duplicate, walk_limit

    pointer = entry & 0x1FF
    served = set()
    for _ in range(WALK_LIMIT):
        word = node_table[pointer]
        for shift in (0, 24):
            field = word >> shift & 0xFFFFFF
            port = field >> 17 & 0x3F
            if not field >> 23 or (prune_en and port == prune_port):
                slots.append(None)
            elif port in served:
                duplicate = True
                slots.append(None)
            else:
                served.add(port)
                slots.append((port, pack_copy(handle, field & 0x1FFFF, port, tc)))
        if word >> 57 & 1:
            break
        pointer = word >> 48 & 0x1FF
    else:
        walk_limit = True
    return slots, duplicate, walk_limit


def reference(group_table, node_table, descriptors):
    released = [[] for _ in range(PORTS)]
    flags = {"duplicate_port": False, "walk_limit": False}
    for descriptor in descriptors:
        slots, duplicate, walk_limit = walk(group_table, node_table, descriptor)
        for slot in slots:
            if slot is not None:
                released[slot[0]].append(slot[1])
        flags["duplicate_port"] |= duplicate
        flags["walk_limit"] |= walk_limit
    return released, flags


def rewrite_outcomes(group_table, node_table, descriptor, group, new_entry):
    # a packet dealt before a group write's busy clears walks the old or the new entry, whole
    rewritten = list(group_table)
    rewritten[group] = new_entry
    return [walk(group_table, node_table, descriptor), walk(rewritten, node_table, descriptor)]


# sustained workload
#
# Every draw comes from one xorshift32 generator (x ^= x << 13, x ^= x >> 17,
# x ^= x << 5, all modulo 2**32) started at the seed, and below(n) is the next
# value modulo n.
#
# Lists are drawn until the next one does not fit in the 512 nodes. A list has
# size 8 + below(25). Its ports come from a partial Fisher-Yates shuffle of
# 0..63 (for i in 0..size-1, j = i + below(64 - i), swap), the first size
# taken and sorted ascending. Each port then gets encap = next() & 0x1ffff, in
# ascending port order. Two entries go in each node, the last entry of an odd
# list is left invalid, the last node carries the end flag and next pointer 0,
# and unused nodes are zero. The list nodes take table positions 0, 1, 2 and
# so on, and position i is node pointer {i[0], i[8:1]}, so a list alternates
# between the banks. Group g points at the first node of list g mod L, where
# L is the number of lists drawn.
#
# Descriptors continue on the same generator. Descriptor n has handle
# n mod 2**22, group below(256), tc below(8) and prune_en 0.

class Xorshift32:
    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFF or 1

    def next(self):
        x = self.state
        x ^= x << 13 & 0xFFFFFFFF
        x ^= x >> 17
        x ^= x << 5 & 0xFFFFFFFF
        self.state = x
        return x

    def below(self, limit):
        return self.next() % limit


def sustained_tables(seed=DEFAULT_SEED):
    generator = Xorshift32(seed)
    lists = []
    used = 0
    while True:
        size = 8 + generator.below(25)
        pool = list(range(PORTS))
        for i in range(size):
            j = i + generator.below(PORTS - i)
            pool[i], pool[j] = pool[j], pool[i]
        ports = sorted(pool[:size])
        entries = [pack_entry(port, generator.next() & 0x1FFFF) for port in ports]
        nodes = (size + 1) // 2
        if used + nodes > NODES:
            break
        lists.append((used, entries))
        used += nodes

    node_table = [0] * NODES
    for start, entries in lists:
        if len(entries) % 2:
            entries = entries + [0]
        count = len(entries) // 2
        for k in range(count):
            last = k == count - 1
            next_node = 0 if last else node_pointer(start + k + 1)
            node_table[node_pointer(start + k)] = pack_node(entries[2 * k], entries[2 * k + 1], next_node, last)

    group_table = [pack_group_entry(1, node_pointer(lists[g % len(lists)][0])) for g in range(GROUPS)]
    return group_table, node_table, generator


def sustained_descriptors(generator):
    count = 0
    while True:
        group = generator.below(GROUPS)
        tc = generator.below(8)
        yield pack_descriptor(count, group, tc)
        count += 1


def sustained_workload(seed=DEFAULT_SEED):
    group_table, node_table, generator = sustained_tables(seed)
    return group_table, node_table, sustained_descriptors(generator)


# wrapped wavefront allocator
#
# Diagonal k holds the cells (s, (s + k) mod 8). Its cells share no row or
# column, so each diagonal is decided at once, starting from the priority
# diagonal.

ALLOCATORS = ("none", "islip", "wavefront")


def wavefront_match(requests, priority):
    size = len(requests)
    row_free = [True] * size
    column_free = [True] * size
    matches = []
    for step in range(size):
        diagonal = (priority + step) % size
        for source in range(size):
            destination = (source + diagonal) % size
            if requests[source][destination] and row_free[source] and column_free[destination]:
                row_free[source] = False
                column_free[destination] = False
                matches.append((source, destination))
    return matches


# cycle model

class ThroughputModel:
    def __init__(self, group_table, node_table, descriptors, queue_depth=4, allocator="wavefront",
                 iterations=1, spare_stages=0, notice_stages=None):
        if allocator not in ALLOCATORS:
            raise ValueError("unknown allocator %r" % allocator)
        self.group_table = group_table
        self.node_table = node_table
        self.descriptors = iter(descriptors)
        self.pending_descriptor = None
        self.depth = queue_depth
        self.allocator = allocator
        self.iterations = iterations

        # a spare spine stage lengthens the grant path as well as the copy and notice paths
        self.pop_delay = POP_DELAY + spare_stages
        self.copy_delay = COPY_DELAY + spare_stages
        self.notice_delay = NOTICE_DELAY + (spare_stages if notice_stages is None else notice_stages)

        self.cycle = 0
        self.schedule = collections.defaultdict(list)

        # dispatcher
        self.seq_next = 0
        self.global_retire = 0
        self.seen_retire = [0] * PARTITIONS
        self.outstanding = [0] * PARTITIONS
        self.deal_pointer = 0
        self.max_in_flight = 0
        self.max_fifo = 0
        self.accepted = []

        # engines
        self.fifo = [collections.deque() for _ in range(PARTITIONS)]
        self.slots = [None] * PARTITIONS
        self.slot_index = [0] * PARTITIONS
        self.packet_seq = [0] * PARTITIONS
        self.notices = [collections.deque() for _ in range(PARTITIONS)]

        # queues, indexed source * 8 + destination
        self.waiting = [collections.deque() for _ in range(PARTITIONS * PARTITIONS)]
        self.occupancy = [0] * (PARTITIONS * PARTITIONS)
        self.held = [0] * (PARTITIONS * PARTITIONS)
        self.image = [0] * (PARTITIONS * PARTITIONS)
        self.grant_pointer = [0] * PARTITIONS
        self.accept_pointer = [0] * PARTITIONS

        # windows
        self.slot_copy = [[None] * WINDOW for _ in range(PORTS)]
        self.done = [[False] * WINDOW for _ in range(PARTITIONS)]
        self.tag = [[0] * WINDOW for _ in range(PARTITIONS)]
        self.head = [0] * PORTS
        self.retire = [0] * PARTITIONS
        self.stream_pointer = [0] * (2 * PARTITIONS)
        self.released = [[] for _ in range(PORTS)]
        self.release_count = 0

    def at(self, delay, event):
        if delay < 1:
            raise ValueError("event %s needs a delay of at least one cycle" % event[0])
        self.schedule[self.cycle + delay].append(event)

    def run(self, cycles, warmup=0, record=True):
        start_count = 0
        for _ in range(cycles):
            if self.cycle == warmup:
                start_count = self.release_count
            self.step(record)
        measured = cycles - warmup
        return (self.release_count - start_count) / measured if measured > 0 else 0.0

    def step(self, record):
        self.apply_events()
        self.dispatch()
        for engine in range(PARTITIONS):
            self.engine_step(engine)
        self.allocate()
        for engine in range(PARTITIONS):
            self.launch_notice(engine)
        for partition in range(PARTITIONS):
            self.window_step(partition, record)
        self.cycle += 1

    def apply_events(self):
        for event in self.schedule.pop(self.cycle, ()):
            kind = event[0]
            if kind == "image":
                self.image[event[1]] += 1
            elif kind == "pop":
                self.pop(event[1])
            elif kind == "free":
                self.occupancy[event[1]] -= 1
            elif kind == "slot":
                _, port, seq, copy = event
                slot = seq % WINDOW
                if self.slot_copy[port][slot] is not None:
                    raise PipelineError("cycle %d: copy of seq %d written into a valid slot of port %d"
                                        % (self.cycle, seq, port))
                self.slot_copy[port][slot] = (seq, copy)
            elif kind == "done":
                seq = event[1]
                slot = seq % WINDOW
                for partition in range(PARTITIONS):
                    if self.done[partition][slot]:
                        raise PipelineError("cycle %d: notice of seq %d finds done flop %d set in partition %d"
                                            % (self.cycle, seq, slot, partition))
                    self.done[partition][slot] = True
                    self.tag[partition][slot] = seq >> 5 & 1
            elif kind == "notice":
                self.outstanding[event[1]] -= 1
            elif kind == "retire":
                self.seen_retire[event[1]] = event[2]
                self.global_retire = min(self.seen_retire)
            elif kind == "deal":
                _, engine, seq, descriptor = event
                self.fifo[engine].append((self.cycle, seq, descriptor))
                if len(self.fifo[engine]) > DESCRIPTOR_FIFO:
                    raise PipelineError("cycle %d: descriptor FIFO of engine %d overflows" % (self.cycle, engine))
                self.max_fifo = max(self.max_fifo, len(self.fifo[engine]))

    # dispatcher

    def dispatch(self):
        if self.seq_next - self.global_retire >= IN_FLIGHT_LIMIT:
            return
        if self.pending_descriptor is None:
            self.pending_descriptor = next(self.descriptors, None)
            if self.pending_descriptor is None:
                return
        descriptor = self.pending_descriptor
        self.pending_descriptor = None

        least = min(self.outstanding)
        engine = self.deal_pointer
        while self.outstanding[engine] != least:
            engine = (engine + 1) % PARTITIONS
        self.deal_pointer = (engine + 1) % PARTITIONS
        self.outstanding[engine] += 1

        self.accepted.append(descriptor)
        self.at(DEAL_DELAY, ("deal", engine, self.seq_next, descriptor))
        self.seq_next += 1
        self.max_in_flight = max(self.max_in_flight, self.seq_next - min(self.retire))

    # engine

    def engine_step(self, engine):
        if self.slots[engine] is None:
            fifo = self.fifo[engine]
            if not fifo or fifo[0][0] + ENGINE_START > self.cycle:
                return
            if len(self.notices[engine]) >= NOTICE_FIFO:
                return
            _, seq, descriptor = fifo.popleft()
            slots = walk(self.group_table, self.node_table, descriptor)[0]

            # an empty group still takes one cycle, which carries its notice
            self.slots[engine] = slots or [None]
            self.slot_index[engine] = 0
            self.packet_seq[engine] = seq

        slot = self.slots[engine][self.slot_index[engine]]
        if slot is not None:
            port, copy = slot
            queue = engine * PARTITIONS + (port >> 3)
            if self.occupancy[queue] >= self.depth:
                return
            self.occupancy[queue] += 1
            self.held[queue] += 1
            self.waiting[queue].append((self.packet_seq[engine], port, copy))
            self.at(CAPTURE_DELAY, ("image", queue))

        self.slot_index[engine] += 1
        if self.slot_index[engine] == len(self.slots[engine]):
            base = engine * PARTITIONS
            counters = self.held[base:base + PARTITIONS]
            self.notices[engine].append([self.packet_seq[engine], counters, self.cycle + 1])
            self.slots[engine] = None

    def pop(self, queue):
        seq, port, copy = self.waiting[queue].popleft()
        self.held[queue] -= 1
        self.at(1, ("free", queue))
        self.at(self.copy_delay, ("slot", port, seq, copy))

        engine, destination = divmod(queue, PARTITIONS)
        for notice in self.notices[engine]:
            if notice[1][destination]:
                notice[1][destination] -= 1
                notice[2] = max(notice[2], self.cycle + 1)

    def launch_notice(self, engine):
        notices = self.notices[engine]
        if not notices:
            return
        seq, counters, ready = notices[0]
        if ready > self.cycle or any(counters):
            return
        notices.popleft()
        self.at(self.notice_delay, ("done", seq))
        self.at(self.notice_delay, ("notice", engine))

    # allocator

    def allocate(self):
        image = self.image
        if self.allocator == "none":
            matches = [queue for queue in range(PARTITIONS * PARTITIONS) if image[queue]]
        elif self.allocator == "islip":
            matches = self.islip_match()
        else:
            requests = [[image[source * PARTITIONS + destination] > 0 for destination in range(PARTITIONS)]
                        for source in range(PARTITIONS)]
            # the priority diagonal starts at 0 after reset and advances every cycle
            pairs = wavefront_match(requests, self.cycle % PARTITIONS)
            matches = [source * PARTITIONS + destination for source, destination in pairs]
        for queue in matches:
            image[queue] -= 1
            self.at(self.pop_delay, ("pop", queue))

    def islip_match(self):
        image = self.image
        matches = []
        source_match = [-1] * PARTITIONS
        destination_match = [-1] * PARTITIONS
        for iteration in range(self.iterations):
            grants = [[] for _ in range(PARTITIONS)]
            for destination in range(PARTITIONS):
                if destination_match[destination] >= 0:
                    continue
                pointer = self.grant_pointer[destination]
                for k in range(PARTITIONS):
                    source = (pointer + k) % PARTITIONS
                    if source_match[source] < 0 and image[source * PARTITIONS + destination]:
                        grants[source].append(destination)
                        break
            for source in range(PARTITIONS):
                if not grants[source]:
                    continue
                pointer = self.accept_pointer[source]
                destination = min(grants[source], key=lambda d: (d - pointer) % PARTITIONS)
                source_match[source] = destination
                destination_match[destination] = source
                matches.append(source * PARTITIONS + destination)
                if iteration == 0:
                    self.grant_pointer[destination] = (source + 1) % PARTITIONS
                    self.accept_pointer[source] = (destination + 1) % PARTITIONS
        return matches

    # window

    def window_step(self, partition, record):
        base = partition * PORTS_PER_PARTITION
        done = self.done[partition]
        tag = self.tag[partition]
        head = self.head

        retire = self.retire[partition]
        slot = retire % WINDOW
        if done[slot] and min(head[base:base + PORTS_PER_PARTITION]) > retire:
            if tag[slot] != retire >> 5 & 1:
                raise PipelineError("cycle %d: retire of seq %d in partition %d on a done flop of another lap"
                                    % (self.cycle, retire, partition))
            done[slot] = False
            self.retire[partition] = retire + 1
            self.at(RETIRE_DELAY, ("retire", partition, retire + 1))

        for stream in range(2):
            ready = []
            first = base + 4 * stream
            for port in range(first, first + 4):
                seq = head[port]
                slot = seq % WINDOW
                content = self.slot_copy[port][slot]
                if content is not None:
                    if content[0] != seq:
                        raise PipelineError("cycle %d: port %d at seq %d finds the copy of seq %d"
                                            % (self.cycle, port, seq, content[0]))
                    ready.append(port)
                elif done[slot] and tag[slot] == seq >> 5 & 1:
                    head[port] = seq + 1
                if head[port] - self.retire[partition] > WINDOW:
                    raise PipelineError("cycle %d: head of port %d more than %d past the retire pointer"
                                        % (self.cycle, port, WINDOW))
            if not ready:
                continue
            arbiter = 2 * partition + stream
            pointer = self.stream_pointer[arbiter]
            port = min(ready, key=lambda p: (p - first - pointer) % 4)
            self.stream_pointer[arbiter] = (port - first + 1) % 4
            seq = head[port]
            content = self.slot_copy[port][seq % WINDOW]
            self.slot_copy[port][seq % WINDOW] = None
            head[port] = seq + 1
            self.release_count += 1
            if record:
                self.released[port].append(content)


def measure(queue_depth, allocator, iterations=1, spare_stages=0, seed=DEFAULT_SEED,
            cycles=DEFAULT_CYCLES, warmup=DEFAULT_WARMUP):
    group_table, node_table, descriptors = sustained_workload(seed)
    model = ThroughputModel(group_table, node_table, descriptors, queue_depth, allocator, iterations,
                            spare_stages)
    return model.run(warmup + cycles, warmup, record=False)


def measure_case(case):
    return case, measure(*case)


# command line

def read_case(path):
    group_table = [0] * GROUPS
    node_table = [0] * NODES
    descriptors = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if fields[0] == "group" and len(fields) == 3:
                group_table[int(fields[1], 0)] = int(fields[2], 16)
            elif fields[0] == "node" and len(fields) == 3:
                node_table[int(fields[1], 0)] = int(fields[2], 16)
            elif fields[0] == "descriptor" and len(fields) == 2:
                descriptors.append(int(fields[1], 16))
            else:
                raise SystemExit("%s:%d: cannot parse %r" % (path, number, line.rstrip()))
    return group_table, node_table, descriptors


def print_workload(seed, count):
    group_table, node_table, descriptors = sustained_workload(seed)
    for index, entry in enumerate(group_table):
        print("group %d %08x" % (index, entry))
    for index, word in enumerate(node_table):
        if word:
            print("node %d %016x" % (index, word))
    for _ in range(count):
        print("descriptor %010x" % next(descriptors))


def print_table(seed, cycles, warmup, workers):
    depths = (2, 3, 4, 5, 6)
    columns = (
        ("Engine-side bound", "none", 1, 0),
        ("iSLIP, one iteration", "islip", 1, 0),
        ("iSLIP, two iterations", "islip", 2, 0),
        ("Wavefront", "wavefront", 1, 0),
        ("Wavefront, one spare stage", "wavefront", 1, 1),
    )
    cases = [(depth, allocator, iterations, spare, seed, cycles, warmup)
             for depth in depths for _, allocator, iterations, spare in columns]
    started = time.time()
    with multiprocessing.Pool(workers) as pool:
        results = dict(pool.map(measure_case, cases))
    elapsed = time.time() - started

    print(".. list-table:: Released copies per cycle on the sustained workload, seed %d, %d cycles measured "
          "after %d cycles of warm-up" % (seed, cycles, warmup))
    print("   :header-rows: 1")
    print()
    print("   * - QUEUE_DEPTH")
    for title, _, _, _ in columns:
        print("     - %s" % title)
    for depth in depths:
        print("   * - %d" % depth)
        for _, allocator, iterations, spare in columns:
            print("     - %.2f" % results[(depth, allocator, iterations, spare, seed, cycles, warmup)])
    print()
    print("computed in %.1f s" % elapsed, file=sys.stderr)


def main():
    parser = argparse.ArgumentParser(
        description="Reference and throughput model of the multicast replication engine cluster.",
        epilog="A case file holds lines 'group INDEX HEX', 'node INDEX HEX' and 'descriptor HEX'; "
               "--run prints the copies of each port as 'PORT HEX' lines in sequence order, then the sticky flags. "
               "The sustained workload is drawn from xorshift32 as the comment above sustained_tables() "
               "describes, so a testbench can build the same tables and descriptors.")
    parser.add_argument("--run", metavar="FILE", help="print the reference result of a case file")
    parser.add_argument("--workload", type=int, metavar="COUNT",
                        help="print the sustained workload as a case file with COUNT descriptors")
    parser.add_argument("--table", action="store_true", help="print the throughput table")
    parser.add_argument("--throughput", action="store_true", help="print one throughput figure")
    parser.add_argument("--depth", type=int, default=4)
    parser.add_argument("--allocator", choices=ALLOCATORS, default="wavefront",
                        help="none matches every non-empty queue, which gives the engine-side bound")
    parser.add_argument("--iterations", type=int, default=1, help="iSLIP iterations in one cycle")
    parser.add_argument("--spare-stages", type=int, default=0)
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED)
    parser.add_argument("--cycles", type=int, default=DEFAULT_CYCLES)
    parser.add_argument("--warmup", type=int, default=DEFAULT_WARMUP)
    parser.add_argument("--workers", type=int, default=4)
    options = parser.parse_args()

    if options.run:
        group_table, node_table, descriptors = read_case(options.run)
        released, flags = reference(group_table, node_table, descriptors)
        for port in range(PORTS):
            for copy in released[port]:
                print("%d %012x" % (port, copy))
        print("duplicate_port %d walk_limit %d" % (flags["duplicate_port"], flags["walk_limit"]))
    elif options.workload is not None:
        print_workload(options.seed, options.workload)
    elif options.table:
        print_table(options.seed, options.cycles, options.warmup, options.workers)
    elif options.throughput:
        figure = measure(options.depth, options.allocator, options.iterations, options.spare_stages,
                         options.seed, options.cycles, options.warmup)
        print("copies_per_cycle %.3f" % figure)
    else:
        parser.error("give --run, --workload, --table or --throughput")


if __name__ == "__main__":
    main()
