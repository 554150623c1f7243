Andkhoy-MRE interface
=====================

Andkhoy-MRE (top module ``mre_cluster``) replicates multicast packets for the 64 egress
ports of one switch pipeline. It accepts one 40-bit descriptor per cycle, stamps it with a
sequence number and deals it to one of eight engine partitions (``mre_partition``,
instances ``u_part0`` to ``u_part7``). The engine reads the packet's group from its
tables and emits one 48-bit copy per member port. A release crossbar carries each copy to
the partition that owns its port, and that partition releases the copies of each port in
sequence order on 16 release streams. The tables are written through a 32-bit AHB-Lite
slave on the fabric clock.

This document specifies what is seen at the ports and registers of both levels. The
requirements are those of the document "Andkhoy-MRE requirements", and the floorplan,
clocking and budgets are derived in the Andkhoy-MRE design plan.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Clock
     - Frequency
     - Use
   * - ``core_clk``
     - 1.0 GHz (1.0 ns)
     - every port of both levels except the AHB slave
   * - ``fab_clk``
     - 250 MHz (4.0 ns)
     - AHB-Lite slave, top level only, asynchronous to ``core_clk``
   * - both
     - 100 MHz (10.0 ns)
     - scan shift

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Mode
     - ``scan_en``, ``scan_mode``
     - Behaviour
   * - ``func``
     - 0, 0
     - normal operation at full clock rates
   * - ``shift``
     - 1, 1
     - scan chains shift at 100 MHz, every clock gate is enabled through its test enable
       (``scan_en``), and every macro's read and write enables are held low

Every flop has at most a synchronous reset. The reset pins ``core_rst_n`` and
``fab_rst_n`` are asynchronous and active low, and each passes a two-flop synchronizer in
its own domain. The clock of a domain must run while its reset is asserted. ``core_rst_n``
must be held low for at least six ``core_clk`` cycles, and ``fab_rst_n`` for at least four
``fab_clk`` cycles. Either clock may stop between edges while its reset is high. The other
domain goes on, and a command finishes once both clocks run.

Formats
-------

All fields are listed from the most significant bit.

.. list-table:: Descriptor (40 bits, ``desc_data``, ``deal_desc``)
   :header-rows: 1
   :widths: 18 18 64

   * - Bits
     - Field
     - Content
   * - [39:18]
     - ``handle``
     - packet handle, copied into every copy
   * - [17:10]
     - ``group``
     - index of the group entry
   * - [9:7]
     - ``tc``
     - traffic class, copied into every copy
   * - [6]
     - ``prune_en``
     - 1 drops the copy to ``prune_port``
   * - [5:0]
     - ``prune_port``
     - source port to be pruned

.. list-table:: Copy (48 bits, ``rel_data`` streams, ``rel0_data``, ``rel1_data``)
   :header-rows: 1
   :widths: 18 18 64

   * - Bits
     - Field
     - Content
   * - [47:26]
     - ``handle``
     - from the descriptor
   * - [25:9]
     - ``encap``
     - encapsulation index, from the node entry
   * - [8:3]
     - ``port``
     - egress port, from the node entry (``port[5:3]`` is the owning partition,
       ``port[2:0]`` the local port inside it)
   * - [2:0]
     - ``tc``
     - from the descriptor

.. list-table:: Crossbar flit (53 bits, ``xo_flit``, ``xi_flit``)
   :header-rows: 1
   :widths: 18 18 64

   * - Bits
     - Field
     - Content
   * - [52:48]
     - ``seq[4:0]``
     - sequence slot of the packet
   * - [47:0]
     - copy
     - as above

.. list-table:: Group entry (32 bits, table of 256, index = ``group``)
   :header-rows: 1
   :widths: 18 18 64

   * - Bits
     - Field
     - Content
   * - [31]
     - ``valid``
     - 0 makes the group empty
   * - [30:9]
     - reserved
     - written as zero
   * - [8:0]
     - ``first``
     - pointer to the first node of the list

.. list-table:: Node (64 bits, two banks of 256)
   :header-rows: 1
   :widths: 18 18 64

   * - Bits
     - Field
     - Content
   * - [63:58]
     - reserved
     - written as zero
   * - [57]
     - ``end``
     - 1 marks the last node of the list
   * - [56:48]
     - ``next``
     - pointer to the next node, ignored when ``end`` is 1
   * - [47:24]
     - entry 1
     - ``valid`` [47], ``port`` [46:41], ``encap`` [40:24]
   * - [23:0]
     - entry 0
     - ``valid`` [23], ``port`` [22:17], ``encap`` [16:0]

A node pointer selects one of 512 nodes. Bit 8 selects the bank (0 for ``u_node_bank0``,
1 for ``u_node_bank1``) and bits 7:0 the row. Entry 0 of a node is taken before entry 1.

.. list-table:: Sequence numbers
   :header-rows: 1
   :widths: 30 14 56

   * - Where
     - Bits
     - Content
   * - dispatcher, head and retire pointers
     - 7
     - full sequence number, 0 after a core reset, wraps at 128
   * - deals (``deal_seq``) and notices
     - 6
     - ``seq[5:0]``, the slot and the lowest wrap bit
   * - flits
     - 5
     - ``seq[4:0]``, the slot

Pointers that can be 32 apart are compared as seven-bit offsets from the current global
retire point, so the oldest of several is never ambiguous.

Top-level ports
---------------

Budgets are external input and output delays at the SS corner. They count from the mean
arrival of the port's clock at the top's registers, at each corner, and not from the
clock pin. A neighbouring block must therefore launch and capture its data against these
latencies behind the clock pins, the mean arrival at the top's registers in the routed top
as handed over, after the kit-update ECO (sign-off run E4; the stock top of run T10 gives
383 and 243 ps for ``core_clk`` and 134 and 75 ps for ``fab_clk``):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Clock
     - SS
     - FF
   * - ``core_clk``
     - 384 ps
     - 244 ps
   * - ``fab_clk``
     - 135 ps
     - 75 ps

Every input is driven by ``BUFx2_ASAP7_75t_L`` and every output drives 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 10 17 40

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     -
     - core clock, enters at the south-west corner
   * - ``core_rst_n``
     - in
     - 1
     - async
     - 1.0 ns max delay
     - core reset, active low
   * - ``fab_clk``
     - in
     - 1
     -
     -
     - fabric clock
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - 1.0 ns max delay
     - fabric reset, active low
   * - ``desc_valid``
     - in
     - 1
     - core_clk
     - 0.4 ns input
     - descriptor offered
   * - ``desc_data``
     - in
     - 40
     - core_clk
     - 0.4 ns input
     - descriptor
   * - ``desc_ready``
     - out
     - 1
     - core_clk
     - 0.4 ns output
     - descriptor taken when high together with ``desc_valid``
   * - ``rel_valid``
     - out
     - 16
     - core_clk
     - 0.55 ns output
     - one per release stream
   * - ``rel_data``
     - out
     - 768
     - core_clk
     - 0.55 ns output
     - copy of stream k at ``[48k+47:48k]``
   * - ``rel_ready``
     - in
     - 16
     - core_clk
     - 0.55 ns input
     - one per release stream
   * - ``ahb_hsel``
     - in
     - 1
     - fab_clk
     - 1.8 ns input
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - fab_clk
     - 1.8 ns input
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - fab_clk
     - 1.8 ns input
     - IDLE and BUSY are ignored, NONSEQ and SEQ are served alike
   * - ``ahb_hwrite``
     - in
     - 1
     - fab_clk
     - 1.8 ns input
     - 1 write, 0 read
   * - ``ahb_hsize``
     - in
     - 3
     - fab_clk
     - 1.8 ns input
     - must be 2 (word)
   * - ``ahb_hburst``
     - in
     - 3
     - fab_clk
     - 1.8 ns input
     - ignored, every beat is served on its own
   * - ``ahb_hprot``
     - in
     - 4
     - fab_clk
     - 1.8 ns input
     - ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - fab_clk
     - 1.8 ns input
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - fab_clk
     - 1.8 ns input
     - bus ready, equal to ``ahb_hreadyout`` with this single slave
   * - ``ahb_hrdata``
     - out
     - 32
     - fab_clk
     - 1.8 ns output
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - fab_clk
     - 1.8 ns output
     - low inserts a wait state
   * - ``ahb_hresp``
     - out
     - 1
     - fab_clk
     - 1.8 ns output
     - 0 OKAY, 1 ERROR
   * - ``scan_en``
     - in
     - 1
     - shift
     - 4.0 ns input
     - scan enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     - shift
     - 4.0 ns input
     - holds the macro enables low
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - shift
     - 4.0 ns
     - core chains, chain k runs through partition k
   * - ``scan_fab_in``, ``scan_fab_out``
     - in, out
     - 1, 1
     - shift
     - 4.0 ns
     - fabric chain

In ``shift`` mode every port takes 4.0 ns of input and output delay at 10 ns. The reset
inputs and every crossing between ``core_clk`` and ``fab_clk`` are bounded to 1.0 ns.

Release stream k is stream k mod 2 of partition k/2 (rounded down). Partition p owns the
egress ports 8p to 8p+7, so the streams carry the ports as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Stream k
     - Partition port
     - Egress ports
   * - 2p
     - ``u_part<p>`` ``rel0_``
     - 8p to 8p+3 (``port[2]`` = 0)
   * - 2p+1
     - ``u_part<p>`` ``rel1_``
     - 8p+4 to 8p+7 (``port[2]`` = 1)

Upper partitions ``u_part0`` to ``u_part3`` (streams 0 to 7) have their release pins on the
north edge, lower partitions ``u_part4`` to ``u_part7`` (streams 8 to 15) on the south
edge. The descriptor and AHB pins are on the west edge.

Handshakes
----------

A descriptor is taken at a rising ``core_clk`` edge at which ``desc_valid`` and
``desc_ready`` are both high. ``desc_ready`` is driven from a flop, except that it is
forced low while the ``core_rst_n`` pin is low, and it never depends on ``desc_valid``.
The source may change or withdraw an offered descriptor before it is taken.

A copy is released on stream k at a rising ``core_clk`` edge at which ``rel_valid[k]`` and
``rel_ready[k]`` are both high. ``rel_valid`` and ``rel_data`` are driven from flops, with
no combinational path from ``rel_ready``. Once ``rel_valid[k]`` is high it stays high
with the same ``rel_data`` until the copy is taken. The only exception is a core reset,
which forces every ``rel_valid`` low as soon as the pin falls and discards the copy.

The AHB-Lite slave follows the AHB-Lite protocol for a single slave, in which
``ahb_hready`` is ``ahb_hreadyout`` looped back.

Replication
-----------

Every descriptor that is taken gets the next sequence number and produces exactly one
packet. The copies of the packet are those of the group entry ``group``:

1. If the group entry's ``valid`` is 0, the group is empty. The packet produces no copy
   and no error, and it still uses its sequence number.
2. Otherwise the nodes are walked from ``first``, following ``next`` until a node with
   ``end`` set has been taken. Both entries of every walked node are considered, entry 0
   first.
3. An entry with ``valid`` 0 is dropped.
4. An entry whose port equals ``prune_port`` while ``prune_en`` is 1 is dropped. It does
   not count as a served port.
5. An entry whose port already received a copy of this packet is dropped, and the sticky
   duplicate-port error (STATUS[8]) is set. The first entry for a port in walk order wins.
6. If 32 nodes have been walked and the 32nd has no ``end`` flag, the walk stops after its
   entries and the sticky walk-limit error (STATUS[9]) is set. A looped list therefore
   ends after 32 nodes.
7. Every other entry produces one copy with ``handle`` and ``tc`` from the descriptor and
   ``port`` and ``encap`` from the entry.

A port receives at most one copy of a packet. The choice of engine does not change the
copies or their order at any port.

Release order
-------------

For every egress port, the copies are released in the order in which their descriptors were
taken. The order between ports, whether on one stream or on different streams, is free. A
stream arbitrates round robin among those of its four ports whose head (the next sequence
number to release) is at a filled slot of the reorder window: after port a is served, the
next port served is the first after a, in cyclic order, whose head is at a filled slot. A
head steps over one empty slot a cycle. Up to three copies already read for a stream wait
in its output queue and leave in the order in which they were chosen.

At most 32 packets are in flight, counted from the descriptor being taken until every
partition has passed its sequence number. ``desc_ready`` is low while 32 are in flight.

A stream held not-ready stops only its own four ports. The other stream of its partition
and every other stream continue, and copies for the stalled ports keep entering their
reorder slots. When the oldest unreleased sequence number is 32 behind the next one,
``desc_ready`` goes low and stays low until the stalled stream takes its copy. Nothing is
lost or reordered when the stream resumes.

Throughput and latency
----------------------

The engines give a peak of eight copies per cycle, one from each. The sustained workload
must reach six copies per cycle. It is defined as follows:

* ``desc_valid`` held high, every ``rel_ready`` held high,
* group sizes drawn uniformly from 8 to 32 ports,
* ports of a group drawn uniformly without repeats and listed in ascending order,
  two per node.

The testbench counts the copies released on all 16 streams after a warm-up of at least
500 cycles, over at least 2,000 cycles, and prints ``FIGURE copies_per_cycle X.XX``
(released copies divided by ``core_clk`` cycles). The figure must be at least 6.0.

A copy reaches its reorder slot at most six cycles after it leaves its queue head, when no
other copy contends for the same queue or destination. The pipeline gives four. If spare
spine stages are added for placed timing, the copy and notice paths grow by the same
count, by two at most.

Configuration registers
-----------------------

The slave decodes word addresses. A word access must be aligned, as AHB requires.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 16 48

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - TABLE_SEL
     - RW
     - undefined
     - [8:0] index, [16] table (0 group, 1 node). For the group table only [7:0] is used.
   * - 0x004
     - WDATA_LO
     - RW
     - undefined
     - write data [31:0]
   * - 0x008
     - WDATA_HI
     - RW
     - undefined
     - write data [63:32], ignored for the group table
   * - 0x00C
     - RDATA_LO
     - RO
     - undefined
     - result of the last table read [31:0]
   * - 0x010
     - RDATA_HI
     - RO
     - undefined
     - result of the last table read [63:32], 0 for the group table
   * - 0x014
     - COMMAND
     - WO, reads 0
     -
     - 1 table write, 2 table read, 3 clear sticky errors, other values no effect
   * - 0x018
     - STATUS
     - RO
     - see below
     - [0] busy, [1] core_ready, [8] duplicate-port error, [9] walk-limit error
   * - other
     -
     - reads 0
     -
     - writes ignored

Reserved bits of every register read 0 and are written as zero. STATUS bits are set as
follows.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - Meaning
   * - 0
     - busy
     - a command is being carried out. Set from the data phase of an accepted COMMAND
       write, cleared when the handshake with the core side has finished and the core side
       is idle. Stays 1 after a fabric reset until a command that the core side had taken
       is done.
   * - 1
     - core_ready
     - the core side is out of reset and every partition has cleared its group table
   * - 8
     - dup_error
     - sticky, an entry was dropped under rule 5 of Replication. Cleared by command 3 and by
       a core reset
   * - 9
     - walk_error
     - sticky, a walk stopped at the limit of 32 nodes. Cleared by command 3 and by a core
       reset

Responses
~~~~~~~~~

Transfers with ``ahb_hsel`` low, or with ``ahb_htrans`` IDLE or BUSY, get OKAY with no
wait state and have no effect. Every other transfer gets one of these responses.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Transfer
     - Response
     - Effect
   * - any access with ``ahb_hsize`` other than 2
     - ERROR
     - none
   * - COMMAND write while busy is 1 or core_ready is 0
     - ERROR
     - none
   * - COMMAND write of 1, 2 or 3 otherwise
     - OKAY, no wait state
     - starts the command, busy is set
   * - COMMAND write of another value
     - OKAY, no wait state
     - none
   * - read or write of any other address
     - OKAY, no wait state
     - as in the register table
   * - any transfer in the first cycles after ``fab_rst_n`` rises
     - wait states, then as above
     - see Resets

An ERROR response takes two cycles: ``ahb_hresp`` high with ``ahb_hreadyout`` low, then
``ahb_hresp`` high with ``ahb_hreadyout`` high. The checks are made in the order of the
table, so a COMMAND write of a wrong size gets ERROR whatever busy is. A COMMAND write that
directly follows an accepted COMMAND write gets ERROR because busy is already set, and a
STATUS read that directly follows one reads busy as 1.

Command protocol
~~~~~~~~~~~~~~~~

Software writes TABLE_SEL and, for a write, WDATA_LO and WDATA_HI, then writes COMMAND.
The COMMAND write copies TABLE_SEL, WDATA and the code into command registers, so the
visible registers may be rewritten while the command runs. Software then polls STATUS
until busy is 0.

* A table write is broadcast to all eight partitions and lands in every copy of the table
  before busy clears.
* A group table write also holds busy until every partition has retired every packet that
  was dealt before the write reached the tables. Once busy is 0, no engine holds or will
  read a pointer from the old entry, so the nodes of the old list are free.
* A table read is taken from ``u_part0``. RDATA_LO and RDATA_HI hold the result once busy
  has cleared. A read of RDATA while busy is 1 returns the previous or the new result.
* Command 3 clears both sticky errors. An error raised in the same cycle as the clear may
  be left set or cleared.

With ``core_clk`` running and core_ready at 1, busy clears within 32 ``fab_clk`` cycles
of the COMMAND write for a read, a node write or a clear. A group write takes longer by
the time the packets already dealt need to be released, so it clears only while the
release streams that those packets use are accepting copies.

A sticky error is visible in STATUS within 8 ``fab_clk`` cycles of the walk that raised
it. A walk goes on after the packet's last copy until it takes a node with ``end`` set or
its 32nd node. It reads a node every two ``core_clk`` cycles, one more for each table
write to that bank meanwhile, so an error raised after a packet's last copy shows that
much later (62 ``core_clk`` cycles from the first node to the 32nd without table
writes).

Table updates during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A table write takes the macro port for one cycle. An engine read of the same macro in that
cycle is retried in the next cycle, so traffic continues with a one-cycle stall. A group
entry or node is written whole, so an engine sees either its old or its new content.

A descriptor taken after busy has cleared for a group write uses the new entry. A
descriptor taken while the write is in progress uses the old or the new entry, and so does
one taken before the COMMAND write whose engine had not yet read its group entry when the
write reached the tables. Each packet walks the entry that its engine reads, whole, and
both lists stay intact until busy clears. An engine
that walks a list while one of its nodes is rewritten can see old nodes before that point
and new ones after it. To change a live group, software therefore builds the new list in
unused nodes and then rewrites the group entry, and it reuses the old nodes once busy has
cleared for that write.

Resets
------

Power-up
~~~~~~~~

At power-up both resets are asserted, and they may be released in either order at their
least widths. Whatever the slave's registers hold at power-up, busy reads 0 and no command
is carried out until the first accepted COMMAND write, and every group is empty until it is
written. When both resets are asserted together, a command accepted before them is carried
out before the clear or not at all, and busy reads 0 once the fabric reset has ended.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset (``core_rst_n`` low while ``fab_rst_n`` stays high) has these effects:

* ``desc_ready`` and every ``rel_valid`` are forced low as soon as the pin falls.
* Every packet in flight is discarded, including copies offered on a stream but not yet
  taken. No copy of a packet taken before the reset is released after it.
* The sequence number and every retire and head pointer restart at 0.
* Every partition clears its group table in 256 cycles after its reset ends, so every
  group is empty until it is written again. The node tables keep their contents.
* ``desc_ready`` rises between 256 and 272 ``core_clk`` cycles after ``core_rst_n``
  rises, once every partition has finished the clear.
* STATUS[1] (core_ready) reads 0 from a few cycles after the pin falls until after the
  clear. Both sticky errors are cleared, and they read 0 from the same time as core_ready.
* A COMMAND write while core_ready is 0 gets ERROR and has no effect. A command that was
  accepted after the pin fell but before core_ready fell (up to about 12 ns after the pin
  falls) is held until the clear has finished and then carried out, so a group write
  returns OKAY and reads back correctly afterwards. A command accepted before the pin fell
  and still busy then takes effect before the reset, after the clear, or both, so a group
  write can be lost to the clear. In both cases busy reads 1 until the command has been
  carried out for the last time, or falls once and stays 0 when the command took effect
  before the reset only. It never rises again without an accepted COMMAND write.
* The AHB registers other than STATUS keep their values, and register accesses go on
  normally.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

A fabric reset (``fab_rst_n`` low while ``core_rst_n`` stays high) leaves traffic running.
Descriptors are taken and copies released as before, and the tables keep their contents.

* While the pin is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY, and no
  transfer is taken. The master must issue only IDLE transfers then, as AHB requires.
* From the rise of the pin until the slave's synchronized reset has ended (at most three
  ``fab_clk`` cycles), ``ahb_hreadyout`` is low. A transfer offered in that time waits and
  then completes normally, so a write in the first cycle after the reset is neither lost
  nor acknowledged early.
* The request to the core side is withdrawn within three ``core_clk`` cycles of the pin's
  fall. A command that the core side has already
  taken completes with the data it was given, because the command registers have no
  reset. A command whose busy was still 1 when the reset began may or may not have been
  carried out, so software issues it again. Busy reads 1 until the core side has finished
  that command, so a COMMAND write before then gets ERROR.
* TABLE_SEL, WDATA and RDATA are undefined until written or until the next read command
  completes. The sticky errors are not cleared.

A port never accepts a transfer while the logic behind it is in reset. ``desc_ready`` is
low from the fall of ``core_rst_n`` until the clear has finished, every ``rel_valid`` is
low from the fall of ``core_rst_n`` until the partitions hold new copies, and
``ahb_hreadyout`` holds off the first transfer after a fabric reset as described above.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - table write and engine read of the same macro in one cycle
     - the write takes the cycle, the engine retries in the next
   * - engine walk of a node that is being rewritten
     - the engine sees the whole old or the whole new node
   * - descriptor taken while its group entry is being written
     - old or new entry, free
   * - the same port in two valid, unpruned entries of one packet's list
     - first in walk order is released, later ones dropped, STATUS[8] set
   * - notices of several engines in one cycle
     - all are taken in that cycle, their order is free (they name different slots)
   * - deal to an engine and that engine's notice in one cycle
     - both are counted
   * - push to a queue and a grant of that queue in one cycle
     - both are taken
   * - notice setting a done flop and the retire pointer clearing it
     - cannot meet, because slot s is reissued only after every partition has retired s
   * - copies for one port from several engines
     - released in sequence order, whichever engine finishes first
   * - copies of one packet to different ports
     - order free
   * - COMMAND write around a core reset
     - ERROR with no effect, OKAY and carried out after the clear, or OKAY and carried out
       before the reset only
   * - transfer in the first cycles after a fabric reset
     - wait states, then normal completion
   * - RDATA read while a read command runs
     - old or new result, free
   * - TABLE_SEL or WDATA write while a command is busy, or held through a core reset
     - the command keeps the values copied at its COMMAND write
   * - group write while packets dealt before it still walk the old list
     - busy stays 1 until every partition has retired them
   * - sticky error and command 3 in one cycle
     - flag left set or cleared, free

Scan
----

Each partition has four core chains, from ``scan_in[i]`` to ``scan_out[i]``. Top chain k
runs from ``scan_in[k]`` through partition k's chains 0 to 3 in turn and then a top
segment to ``scan_out[k]``, so every partition input is wired as in the RTL. The fabric domain has its own chain from ``scan_fab_in`` to
``scan_fab_out``. The chains are stitched in layout, so in the RTL every ``scan_out`` of
a partition and ``scan_fab_out`` are tied to 0. In the laid-out netlists of both levels every
``scan_out`` and ``scan_fab_out`` is low while ``scan_en`` is low. Scan shift is checked on
the netlists.

Partition ports
---------------

Every port of ``mre_partition`` belongs to ``core_clk``, except the scan ports, which run in
``shift`` at 100 MHz with 4.0 ns. Every input is registered inside the partition before
use, and every output is driven by a flop. Each port is budgeted 0.5 ns outside and 0.5 ns
inside the partition against the mean clock arrival. ``rel0_`` and ``rel1_`` instead take
the top's 0.55 ns plus the top's wire to the die edge. The partition has one parameter,
``QUEUE_DEPTH`` (planned 4, range 2 to 6), and no knowledge of its own index.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 65

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - core clock, pin at the centre of the spine edge
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, registered at the top and again inside
   * - ``deal_valid``
     - in
     - 1
     - one-cycle pulse, a packet for this engine
   * - ``deal_desc``
     - in
     - 40
     - descriptor
   * - ``deal_seq``
     - in
     - 6
     - ``seq[5:0]`` of the packet
   * - ``cfg_valid``
     - in
     - 1
     - one-cycle pulse, a table command broadcast to all partitions
   * - ``cfg_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``cfg_table``
     - in
     - 1
     - 0 group table (``cfg_index[7:0]``), 1 node table (``cfg_index[8]`` selects the bank)
   * - ``cfg_index``
     - in
     - 9
     - entry index
   * - ``cfg_wdata``
     - in
     - 64
     - write data, the group table takes [31:0]
   * - ``cfg_rdata``
     - out
     - 64
     - read result, the group entry zero-extended
   * - ``cfg_rvalid``
     - out
     - 1
     - one-cycle pulse exactly three cycles after the ``cfg_valid`` of a read
   * - ``cfg_init_done``
     - out
     - 1
     - rises 256 cycles after the edge that first samples ``rst_n`` high, once the group
       table has been cleared, and stays high
   * - ``cfg_error``
     - out
     - 2
     - one-cycle event pulses: [0] one pulse for each duplicate entry dropped, [1] walk
       limit reached
   * - ``push_valid``
     - out
     - 1
     - a copy entered queue ``push_dest`` in this cycle
   * - ``push_dest``
     - out
     - 3
     - destination partition of the pushed copy
   * - ``grant_valid``
     - in
     - 1
     - the allocator grants queue ``grant_dest``
   * - ``grant_dest``
     - in
     - 3
     - granted queue
   * - ``xo_valid``
     - out
     - 1
     - a popped copy is on ``xo_flit``
   * - ``xo_flit``
     - out
     - 53
     - flit to the crossbar
   * - ``xi_valid``
     - in
     - 1
     - a copy for one of this partition's ports
   * - ``xi_flit``
     - in
     - 53
     - flit from the crossbar
   * - ``note_out_valid``
     - out
     - 1
     - completion notice of this partition's engine
   * - ``note_out_seq``
     - out
     - 6
     - ``seq[5:0]`` of the completed packet
   * - ``note_in_valid``
     - in
     - 8
     - notices of all eight engines, this one included
   * - ``note_in_seq``
     - in
     - 48
     - engine k's notice at ``[6k+5:6k]``
   * - ``retire_ptr``
     - out
     - 7
     - oldest sequence number that this partition has not retired
   * - ``rel0_valid``, ``rel0_ready``, ``rel0_data``
     - out, in, out
     - 1, 1, 48
     - release stream 0, local ports 0 to 3
   * - ``rel1_valid``, ``rel1_ready``, ``rel1_data``
     - out, in, out
     - 1, 1, 48
     - release stream 1, local ports 4 to 7
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - core chains

``deal_seq`` is six bits wide, where the first plan had five. The engine launches a six-bit
notice, and only the deal can give it the wrap bit.

Partition timing
~~~~~~~~~~~~~~~~

The cycle-by-cycle pipeline is given in the design plan under Pipeline. At the partition ports
it gives these fixed relations, without spare spine stages:

* ``grant_valid`` for a queue comes two cycles after the ``push_valid`` that filled it at
  the earliest.
* ``xo_valid`` comes exactly two cycles after ``grant_valid`` and carries the head of the
  granted queue.
* ``xi_valid`` at the destination comes exactly one cycle after ``xo_valid`` at the source,
  and ``note_in_valid`` one cycle after ``note_out_valid``.

The partition relies on these rules at its inputs:

* ``deal_valid`` and ``cfg_valid`` are not asserted before ``cfg_init_done`` is high.
* At most four packets are dealt to the engine and not yet returned as notices at the
  dispatcher. The least-loaded deal and the 32-packet limit guarantee this.
* ``cfg_valid`` pulses are at least four cycles apart.
* A grant names a queue that holds a copy not yet granted, and at most one grant arrives
  per cycle.
* At most one ``xi_valid`` arrives per cycle, and its flit's ``port[5:3]`` is this
  partition.
* Sequence s+32 is dealt only after the ``retire_ptr`` of every partition has passed s.

It guarantees these at its outputs:

* At most one push per cycle, and one copy per cycle sustained across packet boundaries.
* A notice for each dealt packet, in deal order, with ``note_out_seq`` equal to the
  packet's ``deal_seq``, launched at least one cycle after the last ``xo_valid`` of the
  packet's copies. A notice therefore never overtakes its copies.
* A write is in its table before a read issued at the next allowed ``cfg_valid``.
* ``retire_ptr`` passes s only when all eight local heads have passed s and the done flop
  of s is set, and it clears that done flop as it passes. It is 0 after reset.
* Each head releases its slot if valid, skips it if empty and done with a wrap tag equal
  to its own ``seq[5]``, and otherwise waits. No head gets more than 32 ahead of
  ``retire_ptr``.

While ``rst_n`` is low, ``push_valid``, ``xo_valid``, ``note_out_valid``, ``cfg_rvalid``,
``cfg_init_done``, ``cfg_error``, ``rel0_valid`` and ``rel1_valid`` are 0 and
``retire_ptr`` is 0, from the second ``core_clk`` edge after ``rst_n`` is sampled low.
