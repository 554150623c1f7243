Andkhoy-MRE design plan
=======================

Andkhoy-MRE is the multicast replication engine cluster of one pipeline of a 256-port
switch. It takes one 40-bit multicast descriptor per cycle, replicates each packet into one
copy per member port of its group, and releases the copies to the pipeline's 64 egress
ports in packet order per port. The cluster is built on ASAP7 at 1.0 GHz as eight hardened
copies of one engine partition and a top that holds the dispatcher, the release crossbar
and the configuration slave. The requirements are those of the document "Andkhoy-MRE
requirements". Ports, registers and formats are specified in the Andkhoy-MRE interface, and the
findings of the plan's review are kept in the Design review.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Item
     - Name
     - Notes
   * - top level
     - ``mre_cluster``
     - dispatcher, allocator, crossbar, AHB slave, synchronizers
   * - partition
     - ``mre_partition``
     - one master, instances ``u_part0`` to ``u_part7``
   * - core clock
     - ``core_clk``
     - 1.0 GHz, enters at the south-west corner
   * - fabric clock
     - ``fab_clk``
     - 250 MHz, asynchronous to ``core_clk``, top level only
   * - functional mode
     - ``func``
     - ``scan_en`` and ``scan_mode`` at 0
   * - scan shift mode
     - ``shift``
     - both clocks at 100 MHz, ``scan_en`` and ``scan_mode`` at 1

The partition has only ``core_clk``. Every flop has at most a synchronous reset, because no
ASAP7 scan flop has an asynchronous one. Each reset pin passes a two-flop synchronizer
(``mre_reset_sync``) at the top, and the partitions receive a registered synchronous reset
that they register once more. SRAMs, clock gates and synchronizers are used only behind
their wrappers (``mre_sram_256x32``, ``mre_sram_256x64``, ``mre_rf_128x64``,
``mre_clock_gate``, ``mre_sync``).

Formats
-------

The descriptor (40 bits), copy (48 bits), crossbar flit (53 bits), group entry (32 bits) and
node (64 bits) are defined in the interface specification under Formats, together with the widths of
the sequence number at each place.

Each partition holds five macros, 40 in the cluster.

.. list-table::
   :header-rows: 1
   :widths: 24 24 16 36

   * - Instance
     - Master
     - Size (um)
     - Use
   * - ``u_group_table``
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - group entries
   * - ``u_node_bank0``, ``u_node_bank1``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - nodes 0 to 255 and 256 to 511
   * - ``u_window_ram0``, ``u_window_ram1``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - reorder slots of local ports 0 to 3 and 4 to 7

All macros have a read latency of one cycle. A single-port macro serves either a read or a
write in a cycle. The window macros are two-port, and the window never reads a slot in
the cycle it is written. ``scan_mode`` holds every macro enable low.

Data flow
---------

Dispatcher
~~~~~~~~~~

The dispatcher (``mre_dispatch``) takes a descriptor when ``desc_valid`` and ``desc_ready``
are high, stamps the next seven-bit sequence number, and deals the packet to the engine with
the fewest packets outstanding, ties broken round robin. A packet is outstanding at its
engine from the deal until that engine's completion notice reaches the dispatcher. A
descriptor is taken only while ``seq_next - global_retire`` (seven bits) is below 32. Each
engine has a four-entry descriptor FIFO, which cannot overflow because the least-loaded
engine holds at most three packets while 31 are in flight.

Engine
~~~~~~

The engine (``mre_engine``) reads the packet's group entry and then walks its node list.
Each node read is a two-cycle loop (macro read, then the registered next pointer), and a
node carries two copy entries, so the engine emits one copy per cycle. The next packet's
group entry is read while the current list is walked, so a packet costs no cycles beyond
its nodes. Invalid entries, the pruned port and repeated ports are dropped, and a walk
stops after 32 nodes, as the interface specification gives under Replication.

Queues and allocator
~~~~~~~~~~~~~~~~~~~~

Each copy enters the queue (``mre_voq``) of its destination partition (``port[5:3]``) in
the engine's own partition. There are eight queues of ``QUEUE_DEPTH`` flits. The engine
stalls when the target queue is full. A push is reported to the allocator on
``push_valid`` and ``push_dest``.

The allocator (``mre_xbar_alloc``, at the spine centre) keeps an image of all 64 queue
occupancies, counting one up at a captured push and one down at a grant, and never grants
an empty image. Each cycle it finds a maximal match between sources and destinations in one
pass of a wrapped wavefront allocator, whose priority diagonal moves by one every cycle, so
every destination grants in a round-robin order of sources (see Queue depth and allocator).

Crossbar and notices
~~~~~~~~~~~~~~~~~~~~

A granted copy is popped into the partition's ``xo_`` register and crosses the spine
through the crossbar stage (``mre_xbar``) to the ``xi_`` input of its destination. The
allocator delays its match to steer the crossbar stage.

When an engine finishes a list, the notice tracker (``mre_notice_tracker``) records how
many entries each of the eight queues holds, the packet's last push included. These counts
fall with each pop of their queue, and the notice (``note_out_seq``, the packet's
``deal_seq``) is launched once all eight reach zero, at least one cycle after the last of
those pops. The notice then travels as many registers as a copy, so it never overtakes the
packet's copies. The spine stage broadcasts the eight engines' notices to every partition
and to the dispatcher.

Reorder window
~~~~~~~~~~~~~~

The window (``mre_window``) holds 32 slots for each of the partition's eight ports in its
two window macros, addressed by ``{port[1:0], seq[4:0]}`` in the macro selected by
``port[2]``. Each slot has a valid flop, and each sequence slot has a done flop and a wrap
tag. Release stream 0 serves ports 0 to 3 and stream 1 ports 4 to 7, each with a four-way
round-robin arbiter among the heads whose slot is valid, a macro read, and a three-entry
output queue that keeps full rate under valid/ready. A read is issued only while the queue
and the read in flight leave an entry free, and the late ``rel_ready`` input only selects
between two prepared next states of the queue.

A copy read from its slot still counts against its head until the port takes it. Each port
keeps a count of its buffered copies (at most four), and its head skips an empty slot only
when that count is zero, so the buffered copies are always the last positions that the head
has passed. The retire pointer takes the head less this count, so a packet stays in flight
until every copy has been taken at its port, which is what the 32-packet limit counts.

Pipeline
~~~~~~~~

A cycle is counted when the value is at a register output. The copy path runs as follows,
without spare stages.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Cycle
     - Place
     - Event
   * - t
     - source partition
     - ``push_valid`` register
   * - t+1
     - allocator
     - push captured in the input register
   * - t+2
     - allocator
     - ``grant_valid`` register
   * - t+3
     - source partition
     - grant register, the queue head leaves (cycle 0 of the copy's latency)
   * - t+4
     - source partition
     - ``xo_`` register
   * - t+5
     - spine centre
     - crossbar stage register
   * - t+6
     - destination partition
     - ``xi_`` input register
   * - t+7
     - destination partition
     - copy in its reorder slot (cycle 4)

The other paths are these:

* Notice: the ``note_out`` register, the spine stage in ``mre_xbar``, every partition's
  ``note_in`` input register, then the done flop. This has the register count of the
  ``xo_`` register, crossbar stage, ``xi_`` register and slot.
* Deal and configuration: one register stage at the top, broadcast along the spine, then
  the partition's input register.
* Retire: the partition's ``retire_ptr`` register, the dispatcher's input register, then
  the oldest of eight taken as seven-bit offsets from the current global retire point into
  the global retire register.

The document "Andkhoy-MRE requirements" allows six cycles from queue head to slot (item 6,
Known risks), against four here. Two spare stages can therefore be added in the spine if placed timing calls for
them, on the copy and notice paths alike.

Ordering rules
--------------

A notice sets the done flop of its slot ``seq[4:0]`` and stores ``seq[5]`` as the wrap tag.
Each port's seven-bit head pointer releases its slot if it is valid, skips it if it is empty
and done with a tag equal to the head's own ``seq[5]``, and otherwise waits. A head that
has lapped a stalled neighbour therefore waits at the next lap's slot instead of reading
the previous lap's done flop (DR-2).

The partition's retire pointer (``retire_ptr``) passes s only when all eight heads have
passed s and done[s] is set, and it clears done[s] as it passes. A notice that arrives after
every port has released its copy, as with a group that covers the whole partition, is
therefore never left set (DR-1).

The top takes the oldest of the eight retire pointers as the global retire point, which
returns the dispatcher's credit. Pointers that can be 32 apart are compared as seven-bit
offsets, so the oldest is never ambiguous (DR-3). A slot is reused only after every
partition has retired it, so a notice and a retire can never meet on one done flop. A port
receives at most one copy of a packet, since a slot holds one copy.

The RTL asserts that no more than 32 packets are in flight, that no copy is written into a
valid slot, that no head is more than 32 past the retire pointer, and that no head skips on
a done flop whose tag differs from its wrap bit.

Configuration and resets
------------------------

The AHB-Lite slave (``mre_ahb_slave``, ``fab_clk``) holds the registers listed in
the interface specification. A COMMAND write copies the table select, the data and the code into
command registers without reset and raises a four-phase request, which ``mre_sync``
carries to ``core_clk``. The core side (``mre_cfg_bridge``) waits until it is out of reset
and every ``cfg_init_done`` is high, then issues one ``cfg_valid`` to all partitions, takes
a read result from ``u_part0`` into a result register without reset, or clears the sticky
errors, and raises the acknowledge. The fabric side copies the result into RDATA on seeing
the acknowledge and drops the request. Busy is the request, the synchronized acknowledge or
the core side's synchronized active flag. A core reset keeps a raised acknowledge until the
request falls, so the fabric side never ends a request on an acknowledge that has been
withdrawn, and the core side never takes an answered request again. The core side also
synchronizes ``fab_rst_n`` and takes the request only while that copy is high. The fabric
side's synchronized reset clears the request flop only at its third edge, and at power-up
the core side can leave its reset before then, so without the pin the flop's power-up value
and the command registers' contents could be carried out after the clear.
The sticky errors are kept on the core side as the OR of the partitions' ``cfg_error``
pulses (DR-11) and synchronized into STATUS.

A table write takes the macro port for one cycle, and the engine retries its read in the
next cycle. Software builds a new list in unused nodes and then rewrites the group entry.

After a core reset each partition clears its group table in 256 cycles, and ``desc_ready``
stays low until all eight have finished. A core reset alone discards all packets in
flight. A command accepted after the pin falls but before the slave sees the core in reset
is held until the clear has finished and then carried out, and a command issued after that
is refused with ERROR (DR-7). A fabric reset alone leaves traffic running. The slave's
address-phase registers take no reset, and ``ahb_hreadyout`` inserts wait states from the
rise of ``fab_rst_n`` until the synchronized reset has ended (DR-6). ``desc_ready`` and
``rel_valid`` are forced low combinationally while the ``core_rst_n`` pin is low. The
outcome at the ports of each reset and of every access around it is specified in the
interface specification under Resets.

Every crossing between ``core_clk`` and ``fab_clk`` passes ``mre_sync`` or is held stable by
the handshake, and the crossings and reset inputs are bounded to 1.0 ns of delay.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Level
     - Cells (estimate)
     - Macros
   * - partition
     - 22,000
     - 5
   * - top
     - 15,000
     - none
   * - cluster
     - 191,000
     - 40

``QUEUE_DEPTH`` moves the partition's size most (planned 4, range 2 to 6). It is set within
the part of that range at which the model and the testbench reach six copies per cycle
(4 at least), as near the partition estimate as the first synthesis allows. If the design
is still off, the estimate is corrected, and nothing is added or removed to reach it. The
sign-off limits allow twice each estimate.

Floorplan
---------

The die is a wide rectangle of 454.03 x 209.52 um. Partitions ``u_part0`` to ``u_part3``
form the upper row in orientation R0, with the spine edge south and the release pins
north. Partitions ``u_part4`` to ``u_part7`` form the lower row mirrored (MX), with the
spine edge north and the release pins south, so that upper partition i and lower partition
i+4 share an x position. The spine runs between the rows over the full width. The
dispatcher, the AHB slave and the synchronizers sit at its west end beside their pins on the
west edge, and the allocator and crossbar at its centre.

Partition outline
~~~~~~~~~~~~~~~~~

Utilization counts cells, taps and macros over the core, and must be 53%. The cell area comes
from the first synthesis at queue depth 6 (11,516 cells), with every flop counted as its scan
twin, since the flops are swapped after the floorplan. The flow computes the outline from it
(``flow/scripts/floorplan.tcl``).

The outline's shape follows from the die. The requirements ask for a wide rectangle near 2.2:1,
and this plan holds the die within 3% of that ratio (2.13 to 2.27). Four partitions, three
channels and two margins set the width, and two partitions, the spine and two margins the
height, so with the spine and channels fixed the ratio depends on the partition's height.
At 53% the partition covers about 8,990 um\ :sup:`2`, and the ratio lies inside the band
only for heights between about 82 and 85 um. The height is therefore one node bank (42 um)
twice over, rounded up to eight rows (84.24 um), and the width follows from the area.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Quantity
     - Derivation
     - Value
   * - cell area A\ :sub:`cell`
     - synthesized cells, flops as scan flops
     - 2,372 um\ :sup:`2`
   * - macro area A\ :sub:`macro`
     - 351.1 + 2 x 702.2 + 2 x 280.9
     - 2,317 um\ :sup:`2`
   * - tap area
     - about six taps a row
     - 55 um\ :sup:`2`
   * - height
     - 2 x 42 um, rounded up to eight rows (2.16 um)
     - 84.24 um
   * - width
     - (A\ :sub:`cell` + A\ :sub:`macro` + taps) / 0.53 / 84.24, rounded up to 0.432 um
     - 106.27 um
   * - utilization at 106.27 x 84.24
     - 4,744 / 8,952
     - 53.0%

At 84.24 um the two node banks can no longer stand one above the other on the west edge with
a channel between them, so the macro arrangement is derived again from the data flow:

* The engine's node walk reads one bank or the other by bit 8 of the node pointer and feeds the
  next pointer back from the bank's output, so the walk loop runs through both banks' pins. The
  two banks stand side by side in the north-west, bank 0 on the west edge with its pins east and
  bank 1 mirrored with its pins west, and the walk logic sits in a 14.8 um channel between them.
  The channel is wider than 14 um, so its rows get taps.
* The group table is read first for every descriptor and written by every group command, both
  of which arrive on the spine edge's west half. It stands at the south-west corner with its pins
  east, below bank 0, and takes only 8.4 um of the spine edge.
* The two window macros stand back to back on the north edge, centred over the free stretch east
  of the banks, each facing its own release stream. The release pins lie east of the banks, each
  stream over its own window.
* The queues, the crossbar ports and the notice ports face the spine edge's east half, and the
  descriptor and configuration ports its west half, with ``core_clk`` between them.

Every macro is flush with the outline, and every gap of under 14 um beside a macro (the 0.24 um
between the group table and bank 0) is blocked to cells. The partition has 389 pins on its
spine edge and 100 on its release edge, on M5, and every port is registered within 20 um of its
pin. The partition's tap master is the top's (``TAPCELL_ASAP7_75t_R``), as the top reads the
partition's wells with its own tap master.

The plan's estimate of 22,000 cells a partition assumed far more flops in the queues and the
window than the RTL holds. The first synthesis gave 10,301 cells at queue depth 4 and 11,677 at
depth 6, so the depth is 6, the nearest to the estimate, and the corrected estimate is about
11,500 cells before scan, clock tree and repair.

Die and spine
~~~~~~~~~~~~~

The spine height is set by the wires that run along it, not by the top's cells. Inside the
spine, horizontal top routing can use only M2, M4 and M6, because the partitions block M1
to M6 and M8 carries power. M2 is left to pin access, so the count uses M4 (pitch 0.048 um)
and M6 (pitch 0.064 um), which give 20.8 + 15.6 = 36.5 tracks per um of height. The
busiest cut lies just west of the crossbar.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Wires across the cut west of the crossbar (estimate)
     - Count
   * - crossbar out and in of four partitions, 4 x 2 x 54
     - 432
   * - push and grant, 4 x 8
     - 32
   * - notices of four partitions to the spine stage, 4 x 7
     - 28
   * - notice broadcast, 8 + 48
     - 56
   * - deal bus, 46 and four valids
     - 50
   * - configuration write bus
     - 76
   * - init done, error events and retire of four partitions, 4 x 10
     - 40
   * - scan chains, scan controls and reset
     - 11
   * - total
     - 725

At a usable share of 65% of the raw tracks, the height must be at least
725 / (0.65 x 36.5) = 30.6 um. The global router's layer adjustment of 0.25 in the ASAP7
platform leaves three quarters of the raw tracks, so the busiest cut needs more: the first
top-level global routes with abstract partitions and placed pins carried up to 435 wires on M4
and 265 to 309 on M6 just west of the crossbar, and at 30 and 32 um left one to three gcell
edges over capacity at the crossbar's pin access. The worst M4 demand needs
435 / (0.85 x 0.75 x 20.8) = 32.8 um, and the spine was first made 34.02 um (126 rows),
which also holds the clock trunk. At that height the route had no overflow, with 72.4% use of
M4 and 68.3% of M6 at the busiest cut against the limit of 85% (DR-8, runs T1 and T2). Once
every top port had its buffer and hold was repaired at both corners, the route at 34.02 um
left two gcell edges two tracks over at the crossbar, so the spine became 36.18 um (134 rows),
and the allocator's cells are padded by a site (run T6).

The present outline's wider partitions lengthen the spine by 19 um but add no wire across any
cut, because every cut still parts the same partitions from the crossbar. At 36.18 um its route
used 65.6% of M4 and 61.6% of M6 at the busiest cut, and again left one M6 gcell edge one track
over the adjusted capacity, just below ``u_part1``'s spine pins, where the wires from those pins
turn along the spine edge (run T7). Two more rows clear it, so the spine is 36.72 um (136 rows).
The route then has no overflow, with 66.6% of M4 and 60.2% of M6 used at the busiest cut
(run T8). Detailed routing ends with no violation. Run T9 brought back four M6 edges four tracks
over at the same place, and run T10, on the partitions of the derived budgets, has none again
(66.9% of M4 and 61.7% of M6). Run T13, the top of release 1.0.3, has two M2 edges two tracks
over at the spine's north edge near x = 190 um (67.1% of M4 and 61.4% of M6), with free tracks
and a clean detailed route.

The channels between partitions are 8.21 um, against the limit of 12 um, and the outline keeps
2.16 um at each die edge. Both are rounded to the 0.432 um grid that keeps every partition on a
placement site and its M5 pins on track. The north and south margins hold four rows each, under
the release pins, for the gates that hold ``rel_valid`` low in reset.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Dimension
     - Derivation
     - Value
   * - die width
     - 2.16 + 4 x 106.272 + 3 x 8.208 + 2.16
     - 454.03 um
   * - die height
     - 2.16 + 84.24 + 36.72 + 84.24 + 2.16
     - 209.52 um
   * - aspect ratio
     - 454.03 / 209.52
     - 2.17
   * - die area (``die_area_um2``)
     - 454.03 x 209.52
     - 95,129 um2

The ratio lies within the 2.13 to 2.27 band. The first outline (partitions of 101.52 x 88.56 um,
with the banks stacked on the west edge) gave 2.00:1 (run T6, DR-13).

Pins and routing layers
~~~~~~~~~~~~~~~~~~~~~~~

The west edge carries 158 pins: the descriptor port, the AHB port, ``fab_clk``, both
resets and the scan ports. They are placed over the spine's west end, where 36.72 um of edge
hold 765 M4 tracks. ``core_clk`` enters at the south-west corner, where the chip's clock
spine ends. The 16 release streams leave straight above the upper partitions' release pins
on the north edge and below the lower partitions' on the south edge.

The partitions route up to M6 and the top up to M7. M8 and M9 carry only power.

Port budgets
------------

Port budgets count from the mean clock arrival at the registers, and every path keeps the
30 ps setup uncertainty. The inside share is what is left of the period for the path from
the pin to the first register, or from the last register to the pin.

.. list-table:: Top level
   :header-rows: 1
   :widths: 30 16 18 36

   * - Ports
     - Outside
     - Inside
     - Note
   * - ``desc_*``
     - 0.40 ns
     - 0.57 ns
     - dispatcher beside its pins
   * - ``rel_*``
     - 0.55 ns
     - 0.42 ns
     - of which about 0.03 ns is the top's wire and port buffer (estimate)
   * - ``ahb_*``
     - 1.80 ns
     - 2.17 ns
     - on the 4.0 ns ``fab_clk``
   * - every port in ``shift``
     - 4.00 ns
     - 5.97 ns
     - on the 10 ns shift clock
   * - resets and crossings
     -
     - 1.0 ns
     - maximum delay

``rel_ready`` takes the output budget because it crosses the same distance from the traffic
manager, and ``desc_ready`` takes the descriptor budget for the same reason.

Every partition port is registered within 20 um of its pin, so the partition needs little
of the cycle. Its budgets state what the assembled cluster takes outside each port: the top's
wire, port buffer and logic, the other partition's share on a crossing between partitions,
and the offset between the top's mean clock arrival and the partition's own. They are
measured in flat timing of the signed-off cluster (``checks/flat_timing.sh --budgets``) as
the budget at which the partition alone sees the same slack at the pin as the assembled
cluster. The maximum comes from setup at SS and the minimum from hold at FF, both in the
functional mode, over every pin of the class in all eight copies.

Each maximum is the largest of runs T9, E2 and E4 plus an allowance of 20 ps, rounded up to
10 ps, and never less than half the cycle. Each minimum is the smallest of the three runs less
5 ps for the view difference, rounded down to 5 ps and never above zero, so that a partition
never relies on hold delay that the top may later remove. A later run is added to the set and
none is dropped, so the budgets only tighten. The allowance covers the difference between the
top's timing views and flat timing (5 ps) and leaves 15 ps for a later layout of the top. The
kit update's capacitance lengthens the top's long wires along the spine (up to 69 ps on
``cfg_error`` in E2). E4 raises ten maxima, most of them on the spine
(``xo_valid`` takes 713 ps against 639 ps in E2), and lowers the minima of ``cfg_rdata``,
``note_out_valid`` and ``retire_ptr``. Shift mode keeps 4.0 ns and 0 ns on every port.

The maxima can't follow the top's layout. In run M4, a new layout of the top on the budgets
above took up to 65 ps more than before on classes where the top had slack to spare
(``cfg_init_done`` 640 ps against 610 ps, ``note_out_valid`` 706 ps against 700 ps), because
the top's repair sees only the path's own slack. The maxima are therefore fixed at the values
of the table, and the top is laid out against them. Its layout reads a budget view of the
partition (``flow/scripts/budget_view.py``), whose late arc at each port carries the setup
slack that the partition alone has there under its budgets at SS. A path whose top side takes
more than the budget then has negative slack in the top's layout and is repaired there. The
top's own views, its sign-off and the checks read the partition's real view.

The top's clock reaches the partitions earlier against its own launch at SS than at FF, so
the top's side of a hold path differs by corner, and one minimum can't serve every corner. In
release 1.0.1 the release ready inputs needed -50.3 ps at SS and -36.7 ps at FF under one
minimum of -40 ps, and a partition closed at -55 ps at every corner (run N1) missed hold at FF
by 17.5 ps on the window queues behind ``rel1_ready``. Each corner that sign-off times (SS, TT
and FF) therefore has its own minimum for every class, by the rule above, from that corner's
own figures. The partition's constraints take the corner from ``SIGNOFF_CORNER``, which
sign-off sets each time it reads them. Without it (synthesis and the router's stages before
the clock tree) they give the FF figures, where hold binds. The router's hold repair times
each of its corners under that corner's constraints.

SS and TT rest on runs T11 and E6, the stock top and the top after the ECO of release 1.0.1,
timed flat at each corner (``checks/flat_timing.sh --budgets --corners "SS TT FF"``). FF rests
on T11 and E6 at FF and on T9, E2 and E4. The figures of those three were taken over SS and FF
together and their databases are no longer built, so they can't be split by corner. They stand
at every corner, so that no minimum rises.

.. list-table:: Hold minima by corner (ps): the top's side in T11 / E6 and the minimum
   :header-rows: 1
   :widths: 26 16 8 16 8 16 10

   * - Ports
     - SS
     - min
     - TT
     - min
     - FF
     - min
   * - ``rel0_ready`` ``rel1_ready``
     - -50.3 / -48.7
     - -60
     - -42.4 / -41.6
     - -50
     - -36.7 / -36.6
     - -45
   * - ``cfg_rdata``
     - -3.9 / -4.7
     - -55
     - -0.3 / -0.4
     - -55
     - 2.9 / 3.3
     - -55
   * - ``note_out_seq``
     - -18.8 / -15.7
     - -25
     - -14.0 / -12.4
     - -25
     - -11.9 / -13.3
     - -25
   * - ``retire_ptr``
     - 3.2 / 2.7
     - -15
     - 6.2 / 6.1
     - -15
     - 7.2 / 7.6
     - -15
   * - ``cfg_wdata``
     - 29.4 / 41.9
     - -5
     - 19.5 / 26.8
     - -5
     - 14.5 / 18.3
     - -5
   * - ``note_out_valid``
     - 22.2 / 21.3
     - -5
     - 17.9 / 17.8
     - -5
     - 16.0 / 16.4
     - -5

Only ``rel_ready`` takes a new minimum at any corner. The other classes keep the minima of
T9, E2 and E4 (the table below) at every corner, since their own figures in T11 and E6 give 0
or a higher figure, and every class not listed stays at 0 ps with a top side of at least
15 ps at every corner. The sign-off port entries bound each minimum by its highest corner
figure (-45 ps for ``rel_ready``).

The partition meets hold at FF by 2.2 ps (P8) at the new -45 ps. The assembled cluster after
the ECO gives the release ready inputs -47.4, -39.5 and -34.0 ps at SS, TT and FF (E10), so
every minimum holds at every corner. Those figures join the set for a later release, with
those of release 1.0.2 (-29.6, -26.9 and -24.3 ps, E8).

.. list-table:: Partition budgets outside each port (ps)
   :header-rows: 1
   :widths: 30 20 10 20 10

   * - Ports
     - Top's side, max (T9 / E2 / E4)
     - Budget max
     - Top's side, min (T9 / E2 / E4)
     - Budget min
   * - ``deal_desc``
     - 631 / 676 / 716
     - 740
     - 10 / 11 / 31
     - 0
   * - ``deal_seq``
     - 505 / 522 / 584
     - 610
     - 62 / 64 / 69
     - 0
   * - ``deal_valid``
     - 354 / 379 / 334
     - 500
     - 16 / 16 / 33
     - 0
   * - ``cfg_index``
     - 620 / 660 / 618
     - 680
     - 16 / 16 / 19
     - 0
   * - ``cfg_wdata``
     - 632 / 696 / 696
     - 720
     - 3 / 4 / 26
     - -5
   * - ``cfg_table``
     - 623 / 636 / 639
     - 660
     - 68 / 69 / 64
     - 0
   * - ``cfg_valid``
     - 603 / 648 / 603
     - 670
     - 60 / 61 / 57
     - 0
   * - ``cfg_write``
     - 588 / 626 / 596
     - 650
     - 32 / 34 / 46
     - 0
   * - ``cfg_rdata``
     - 199 / 200 / 158
     - 500
     - -3 / -2 / -47
     - -55
   * - ``cfg_rvalid``
     - 317 / 318 / 308
     - 500
     - 88 / 91 / 68
     - 0
   * - ``cfg_error``
     - 642 / 711 / 712
     - 740
     - 64 / 65 / 28
     - 0
   * - ``cfg_init_done``
     - 546 / 571 / 588
     - 610
     - 41 / 45 / 80
     - 0
   * - ``push_dest``
     - 672 / 690 / 721
     - 750
     - 91 / 93 / 81
     - 0
   * - ``push_valid``
     - 614 / 642 / 694
     - 720
     - 95 / 96 / 81
     - 0
   * - ``grant_dest``
     - 385 / 412 / 409
     - 500
     - 26 / 27 / 52
     - 0
   * - ``grant_valid``
     - 302 / 312 / 402
     - 500
     - 32 / 33 / 50
     - 0
   * - ``xo_flit``
     - 693 / 715 / 772
     - 800
     - 79 / 81 / 43
     - 0
   * - ``xo_valid``
     - 628 / 639 / 713
     - 740
     - 114 / 119 / 71
     - 0
   * - ``xi_flit``
     - 420 / 444 / 515
     - 540
     - 14 / 14 / 32
     - 0
   * - ``xi_valid``
     - 395 / 409 / 431
     - 500
     - 27 / 27 / 31
     - 0
   * - ``note_out_seq``
     - 162 / 200 / 174
     - 500
     - -16 / 4 / -12
     - -25
   * - ``note_out_valid``
     - 640 / 673 / 641
     - 700
     - 20 / 19 / 4
     - -5
   * - ``note_in_seq``
     - 599 / 670 / 691
     - 720
     - 21 / 25 / 42
     - 0
   * - ``note_in_valid``
     - 620 / 648 / 644
     - 670
     - 23 / 24 / 47
     - 0
   * - ``retire_ptr``
     - 561 / 580 / 493
     - 600
     - 3 / 3 / -7
     - -15
   * - ``rst_n``
     - 126 / 127 / 152
     - 500
     - 12 / 13 / 24
     - 0
   * - ``scan_in``
     - 686 / 714 / 721
     - 750
     - 15 / 17 / 28
     - 0
   * - ``rel0_ready`` ``rel1_ready``
     - 621 / 624 / 588
     - 590
     - -11 / -11 / -26 (-49 at SS in M4)
     - by corner
   * - ``rel0_data`` ``rel1_data``
     - 622 / 622 / 592
     - 650
     - 35 / 35 / 20
     - 0
   * - ``rel0_valid`` ``rel1_valid``
     - 652 / 656 / 629
     - 680
     - 44 / 44 / 23
     - 0

``rel_ready`` is the one class that sets the partition's worst path. In run E2 its top side at
SS took 624 ps: the 550 ps budget outside the cluster, 34 ps of port buffer and wire, and 56 ps
of two hold buffers on the wire from the port, less 16 ps by which the partition's registers
are clocked after the top's mean arrival. The hold buffers were there because the partition's
former minimum of 0 ps ignored the partition's later clock (at FF the assembled path needed
their 22 ps). A hold buffer on that wire also delays the setup path, since the port feeds one
partition pin, so the budget leaves them out: 568 ps at SS and -33 ps at FF without them, which
gives 590 ps and -40 ps. The partition's own hold repair then puts the delay on its short
branches, and the top's hold margin (15 ps) is below what the partition's view leaves at the
pin, so the top adds none.

Clock plan
----------

``core_clk`` runs from the south-west pin up the west edge to the spine, along the spine to
its centre, and then through a balanced H-tree to the clock pin at the centre of each
partition's spine edge. Every branch has the same length.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Segment
     - Length
   * - west edge, corner to spine centre line
     - 106 um
   * - spine, west end to centre
     - 230 um
   * - first H-tree level
     - 116 um
   * - second H-tree level
     - 58 um
   * - into the partition pin
     - 16 um
   * - port to every partition pin
     - 526 um

The trunk uses LVT repeaters with a non-default rule, on M7 where it runs vertically and
on M6 along the spine, with one repeater at the middle of the spine run. The router tapers a
non-default wire to the default width along each whole segment that starts at a pin, so the
spine run is a default-width wire, and without that repeater it reached the root buffer with
a 136 ps edge at SS. Macro clock pins are sinks of the register tree. Each is driven by a
buffer of its own beside the pin, fed from the tree level whose estimated arrival there comes
nearest the mean register, so that every macro lies inside the registers' arrival range. The top's own flops
are balanced to the partitions' mean flop arrival.

Insertion delay is budgeted at SS with the late 5% derate. The limit is 595 ps to any flop
or macro through the hierarchy (DR-9).

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Share (derated)
     - Budget
   * - top, port driving cell to the mean partition pin
     - 265 ps
   * - spread of the eight partition pins
     - 25 ps
   * - partition, pin to the latest sink
     - 230 ps
   * - total
     - 520 ps
   * - left for the kit update and run-to-run spread
     - 75 ps

Skew through the hierarchy is the partition's 50 ps plus the pins' 25 ps, 75 ps against the
100 ps limit.

Power
-----

The partition grid uses M1 and M2 rails and M5 and M6 straps, with a macro grid of M5 over
the macros' M4 pins. The partition's supply pins are on M6. The top adds M7 straps
(0.544 um at a pitch of 10.8 um) and an M8 and M9 mesh of 2.0 um straps at a pitch of 8.0 um
for each rail, which carry only power. The supplies enter from the chip's bumps, one VDD
and one VSS bump every 50 um in each direction, each a 16 um pad. The two arrays form a
checkerboard of 25 um centred on the die, which gives 36 VDD and 36 VSS bumps on the present
outline. With straps of 1.6 um at 12.5 um, VSS reached 2.04% at the top of run T5, over its
share, and the widened mesh gives 1.52% on VDD and 1.46% on VSS at the top (run T9, and the
same after the ECO).

The static drop is computed at the typical supply of 0.7 V. The 3% limit (21 mV) is shared
between the levels, since their drops add.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - Level
     - Share
     - Drop
     - Fed from
   * - partition
     - 1%
     - 7 mV
     - its M6 supply pins
   * - top
     - 2%
     - 14 mV
     - the bumps on M9

Each partition's macros take 3 x 2.5 + 2 x 3.5 = 14.5 mW, and the cluster's 40 take
116 mW. The cells' power comes from the sustained workload run.

Scan
----

Each partition has four core scan chains. The top's chain k runs from ``scan_in[k]``
through partition k's four chains and then a top segment to ``scan_out[k]``. The segment
comes last so that every partition input keeps the wiring of the RTL, which the
equivalence checks compare. The fabric
domain has its own chain from ``scan_fab_in`` to ``scan_fab_out``. A lockup element is
placed wherever a chain changes clock tree branch. The chains are stitched in layout by
location. Every clock gate sits behind ``mre_clock_gate``, whose test enable is driven by
``scan_en``, and ``scan_mode`` holds the macro enables low. Every scan output of both levels
passes an AND gate on ``scan_en``, so it stays low outside shift, whatever its chain's last
flop holds after reset.

Queue depth and allocator
-------------------------

A push in cycle t reaches the allocator at t+1, is granted at t+2, the grant is captured at
t+3, the entry is popped at t+4 and is free at t+5. A queue therefore carries at most
``QUEUE_DEPTH`` copies in any five cycles. Ascending lists send runs of copies to one
destination, so a shallow queue stalls its engine (DR-4). The review's engine-side bound,
before crossbar contention, is 4.65 copies per cycle at depth 2, 6.51 at depth 3 (6.01 with
one spare spine stage) and 7.51 at depth 4. With ascending walks each source also has only
two or three non-empty queues, so one iSLIP iteration may match fewer than the six
destinations a cycle that the workload needs (DR-5).

The table below is produced by ``python3 model/mre_model.py --table``, on the sustained
workload with the five-cycle loop.

.. list-table:: Released copies per cycle on the sustained workload, seed 1, 20000 cycles measured after 2000 cycles of warm-up
   :header-rows: 1

   * - QUEUE_DEPTH
     - Engine-side bound
     - iSLIP, one iteration
     - iSLIP, two iterations
     - Wavefront
     - Wavefront, one spare stage
   * - 2
     - 4.59
     - 4.06
     - 4.18
     - 4.13
     - 3.74
   * - 3
     - 6.48
     - 4.87
     - 5.65
     - 5.47
     - 5.19
   * - 4
     - 7.51
     - 5.27
     - 6.42
     - 6.36
     - 6.24
   * - 5
     - 7.79
     - 5.61
     - 6.69
     - 6.74
     - 6.69
   * - 6
     - 7.79
     - 5.81
     - 6.73
     - 6.87
     - 6.81

One iSLIP iteration falls short of six copies per cycle at every depth. Two iterations reach
6.42 at depth 4, but put four eight-way arbiters in series in the allocator's loop. The
allocator is therefore a wrapped wavefront allocator, which finds a maximal match in one
pass: the 8 x 8 array of source and destination cells is scanned diagonal by diagonal,
starting from a priority diagonal that moves by one every cycle, so each destination decides
its grant in one cycle in a round-robin order of sources. The occupancy image is stored
already rotated by the priority diagonal, which keeps a shifter out of the loop (368 ps
register to register at the slow corner in a synthesis for speed, against 357 ps for one
iSLIP iteration). It matches two iSLIP iterations at depth 4 and exceeds them from depth 5.

Depth 3 reaches only 5.47, so ``QUEUE_DEPTH`` is 4 at least. Over seeds 1, 2, 3 and 7 the
wavefront gives 6.15 to 6.40 at depth 4 and 6.68 to 6.89 at depth 6. A spare spine stage
lengthens the request and grant loop as well as the copy path, and costs about 0.1.

The sustained workload cannot give every group its own list, because 256 groups of 8 to 32
ports need about 2,600 nodes and the node table holds 512. The generator fills the table
with 49 lists (510 nodes), and group g uses list g mod 49. The figure therefore depends on
the draw of the tables by about 0.1.

Ordering protocol model
-----------------------

The ordering protocol is model-checked in two Murphi models, which ``make model`` runs.
Both use two engines, two partitions and a sequence space of twice the window, let one
release stream stall indefinitely, and include a group that covers every port of one
partition.

* ``model/murphi/order_messages.m`` models the copies, notices and retire credits as
  messages. A message that a state does not expect is an error.
* ``model/murphi/order_pipeline.m`` follows the queues, the crossbar pipeline and the
  window cycle by cycle, with all their tables and only the stalls and bypasses stated in
  this plan.

Both check ownership (a slot is written only when free and read only by its own head),
data (every released copy is the one written for its port and sequence), order (every
port releases in sequence order) and deadlock (once every stream is ready, some step
always moves traffic). Each counterexample becomes a testbench run.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Model
     - States
     - Time
     - Result
   * - ``order_messages.m``
     - 3,094,304
     - 196 s
     - no error, liveness included
   * - ``order_pipeline.m``
     - 345,464
     - 45 s
     - no error, liveness included
   * - both, retire without the done flop (DR-1)
     - under 140,000
     - 1 s
     - counterexample: a notice for a sequence already retired
   * - both, done flops without wrap tags (DR-2)
     - under 50,000
     - 1 s
     - counterexample: a head skips a sequence not yet issued
   * - both, six-bit pointers compared in pairs (DR-3)
     - under 15,000
     - under 1 s
     - counterexample: a slot reissued while its sequence is outstanding

The figures are from ``model/murphi/run.sh`` (``make model``). The models are cut to a window
of two slots, two ports a partition and queues of one entry, so that each run ends within five
minutes. They leave out the table walk (a packet is a set of ports), the configuration path,
resets, and any queue or window deeper than needed for two requests to collide. The three
counterexamples are the cases of the review's DR-1, DR-2 and DR-3. The testbench runs
``whole_partition`` and ``backpressure`` reproduce them at full size, and ``first_of_32``
runs the model's DR-2 case (port 0 of ``u_part0`` first in a group of 32, then 31 empty
groups).

RTL freeze
----------

The RTL is frozen at commit ebe21ce. The runs to routed GDS of both levels (P4, T6) called for
no RTL change: every sign-off miss was closed in constraints, layout or sign-off entries. The
last changes before the freeze came from the second review of the plan:

* busy follows the core side through a fabric reset (DR-16, ``+test=held_command`` failed with
  "STATUS 00000000 after a fabric reset while a group write is held, expected busy 1 and
  core_ready 0" when that term was forced off);
* a group write holds busy until every packet dealt before it is retired (DR-15,
  ``+test=group_rewrite``).

Earlier, the bench found one fault in the window's release streams (run B1). Later RTL
changes need a reason from a report, a review or a failing test. The first outline at the
freeze was 435.02 x 217.62 um (2.00:1). The outline was then derived again for the required
ratio with the RTL unchanged, and is 454.03 x 209.52 um (``die_area_um2`` 95,129), derived under
Floorplan.

Verification
------------

The Python model (``model/mre_model.py``) gives the functional result of any descriptor
sequence and a cycle-level throughput estimate. The self-checking top-level testbench
(``mre_tb``) is written from the interface specification and checks every released copy with its own
scoreboard. Its runs are selected by ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Covers
   * - ``workload``
     - the sustained workload, printing ``FIGURE copies_per_cycle`` (at least 6.0), and the
       activity for power
   * - ``backpressure``
     - one stream of ``u_part0`` held not-ready for 200 cycles under the workload, which
       laps the window (DR-2, DR-3, DR-10), and not-ready on every stream
   * - ``whole_partition``
     - the group {0 to 7, 56 to 63} followed by sustained traffic, order at s+32 and s+64
       (DR-1)
   * - ``core_reset``
     - a core reset alone in mid-traffic, and a COMMAND write swept from 0 to 16 ns after
       ``core_rst_n`` falls (DR-7)
   * - ``fab_reset``
     - a fabric reset alone in mid-traffic and during a command
   * - ``table_write``
     - table writes and reads during traffic, including a group entry rewritten to a new list
   * - ``corner_cases``
     - duplicate ports, pruning, empty groups, looped lists and the sticky errors in STATUS
       (DR-11), error responses of the slave
   * - ``reset_first_access``
     - an access in the first cycles after each reset ends, and a write with read-back in
       fab cycles 0, 1 and 2 after ``fab_rst_n`` rises (DR-6)
   * - ``release_order``
     - a burst of four packets in one engine while its first notice is held back, which must
       release back to back at one port (DR-25), round-robin order among the waiting ports of
       every stream, a hot spot with empty
       packets that fills every engine's notice queue, and rounds in which an early notice
       would make a head skip a copy still on its way
   * - ``wrap_jump``
     - an engine that holds a 64-port packet receives its next packet 32 or more sequence
       numbers later, with the other wrap bit (DR-14)
   * - ``first_of_32``
     - the model's DR-2 case: port 0 of ``u_part0`` first in a group of 32, then 31 empty
       groups, back to back, one at a time and with slow streams
   * - ``group_rewrite``
     - a group entry rewritten while its old packets hold copies on a stalled stream, busy
       held until they are released, then the old nodes reused for another group (DR-15)
   * - ``held_command``
     - a group write held through a core reset's clear while TABLE_SEL and WDATA are
       rewritten, with and without a fabric reset in the clear (DR-16)
   * - ``error_each_engine``
     - a looped list and a duplicate port dealt to each of the eight engines in turn, with
       STATUS[8] and STATUS[9] checked each time (DR-18)
   * - ``busy_core_reset``
     - a write to each table, a read and a clear, each followed by a ``core_rst_n`` fall 0 to
       16 ns after its COMMAND write in 0.5 ns steps, with STATUS read in every ``fab_clk``
       cycle until after the clear, where busy must not rise again once it has read 0

Sign-off takes at most twelve run entries, so ``wrap_jump`` with ``first_of_32``,
``group_rewrite`` with ``held_command`` and ``reset_first_access`` with ``busy_core_reset``
share an entry (``+test=A,B``), each after its own core reset. Each can still be run alone by
its name.

Short scripts of the project cover the rest: a scan shift simulation through every chain, a
four-state simulation in which no control output is unknown after reset, the flat
clock-arrival and timing script across the hierarchy (DR-9), the top-level global route
with abstract partitions (DR-8), and the floorplan and scan targets of the placed design.
Both simulations run on the final netlists of the stock kit and again on the netlists that
the hand-off ships after the ECO, with the updated kit's cell models, and the hand-off's
standalone constraints are timed against sign-off's worst slack at every mode and corner.

Kit update
----------

The first sign-off uses the stock kit with its full cell list, and cells are restricted only
for a reason found in a run. The late kit release is then applied at build time to a copy of
the platform, and the routed databases of the stock sign-off are changed by an ECO on that copy.
The ECO moves no macro, partition pin or port and changes no RTL. The stock sign-off's
databases, which are the ECO's start, are those of runs P6 and T10 (release 1.0.1), and of
runs P5 and T9 in release 1.0. ``make`` rebuilds each from its release commit.

The release bans the weakest-drive SLVT cells and the weakest-drive XOR2 and XNOR2 cells of
every Vt. Where its wording allows two readings, the stricter one is taken:

* The cells of a Vt are grouped by the truth tables of their outputs, their pins and any
  flip-flop or latch function. In each group, and also among the cells of one name family
  (``BUFx2`` among the ``BUF`` cells), the cells of the lowest drive are banned. Cells tied at
  the lowest drive are all banned.
* A function with a single drive is its own weakest, so such SLVT cells (``FAx1``,
  ``TIEHIx1``, ``DFFHQx4`` and others) are banned.
* XOR2 and XNOR2 cover every cell with an output that is a two-input XOR or XNOR of its inputs.
  This takes in the half adder ``HAxp5``, whose only drive is banned in every Vt.
* Every Vt includes the SRAM Vt. Filler, decap and tap cells have no drive and stay allowed.

This gives 108 banned cells: 99 in SLVT and ``HAxp5``, ``XNOR2xp5`` and ``XOR2xp5`` in each of
LVT, RVT and SRAM. In the copy they are marked don't-use and left out of every Liberty file and
LEF, so that none can link. The release also raises M1 to M4 capacitance by 10%: the copy's
layer RC and the coupling and fringe values of every extraction rule for a wire on M1 to M4 are
scaled by 1.10, and every other layer and every resistance are left as they are.

The ECO first swaps each banned cell one for one: an SLVT cell becomes the same cell in LVT,
which has the same pins and footprint, and ``XOR2xp5`` and ``XNOR2xp5`` become the next drive
(``x1``) of their Vt. The half adder has no allowed replacement and is in neither design. The
ECO then repairs slew, load, setup and hold on the new capacitance with a global route's
parasitics, by sizing and buffering, with every other cell of the start locked in place, and
routes again only the nets of changed cells. Its limits are those of the stock sign-off.

A standard-cell instance counts as changed when it is added, removed, given another master
(resized), or moved in location or orientation. A one-for-one swap is not counted, provided the
instance keeps its place and orientation. A swapped instance that also moved counts as moved. The
share is the number changed over the standard-cell instances of the start, taps, fill and decap
cells aside, and must not exceed 10% at either level.

