Design review
=============

The plan was reviewed against the document "Andkhoy-MRE requirements" before design
work, by working concrete cases through it step by step and recomputing its budgets.
Every finding below has a failing case, and the design plan and the interface specification carry its fix.
DR-10 and DR-11 were found while the port lists were written down in full, and were
treated the same way.

Testbench runs are named by their ``+test=`` argument. A run entry of the bench may join two of them.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A group that includes every port of ``u_part0`` is released before its notice
       arrives, so the heads pass s, the old rule clears done[s] before it is set, and the
       late notice leaves it set. Sequence s+32 is then skipped a lap early.
     - high
     - The retire pointer passes s only when all eight heads have passed s and done[s] is
       set, and it clears done[s] as it passes.
     - ``+test=whole_partition``, ``model/murphi/order_messages.m``, RTL assertion that
       no head skips on a done flop of another lap
   * - DR-2
     - With stream 1 of ``u_part0`` held not-ready, port 0 laps port 4 and reaches r+32,
       whose done flop is still set from r. It skips sequences that have not been issued.
     - high
     - Each done flop keeps the notice's wrap bit, and a head skips only on a tag equal to
       its own wrap bit.
     - ``+test=backpressure``, ``model/murphi/order_pipeline.m``, RTL assertion that no
       head is more than 32 past the retire pointer
   * - DR-3
     - In the DR-2 case two heads sit exactly 32 apart, and six-bit pointers cannot tell
       which is older. The dispatcher can reissue a slot that still holds an undelivered
       copy.
     - high
     - Sequence numbers are seven bits at the dispatcher and in head and retire pointers,
       compared as seven-bit offsets.
     - ``+test=backpressure``, both Murphi models, RTL assertions of at most 32 in flight
       and no write into a valid slot
   * - DR-4
     - A queue entry is free five cycles after its push at the earliest, and ascending
       lists send runs of copies to one destination. A depth below 4 cannot sustain six
       copies per cycle.
     - high
     - ``QUEUE_DEPTH`` is set within 2 to 6 where the model and the testbench reach six
       copies per cycle, 4 at least. The cell estimate is corrected, not the depth.
     - ``model/mre_model.py`` at depths 2 to 6, ``+test=workload``
   * - DR-5
     - Each source has only two or three non-empty queues, so one grant-and-accept round
       may match fewer than the six destinations a cycle that the workload needs.
     - medium
     - The model showed one iteration short (5.27 at depth 4). The allocator became a wrapped
       wavefront with a rotating priority diagonal (DR-12).
     - ``model/mre_model.py``, ``+test=workload``
   * - DR-6
     - A write in the first fab cycle after ``fab_rst_n`` rises is sampled by registers
       still in reset, yet answered OKAY. It is lost.
     - medium
     - The address-phase registers take no reset, and ``ahb_hreadyout`` is low from the
       rise of the pin until the synchronized reset has ended.
     - ``+test=reset_first_access``, ``+test=fab_reset``
   * - DR-7
     - A COMMAND write in the first few nanoseconds of a core reset is answered OKAY,
       taken during the group table clear and then erased by it, with no error.
     - medium
     - The core side holds a pending command until every ``cfg_init_done`` is high and
       then carries it out. A command after core_ready falls gets ERROR.
     - ``+test=core_reset`` (command swept across the start of the reset)
   * - DR-8
     - About 700 wires cross the spine beside the crossbar. A 24 um spine gives 656
       usable M4 and M6 tracks before the clock trunk and power vias, and the overflow
       would show only at top routing.
     - high
     - The spine is sized from a track count and the first top-level global route. At 30
       and 32 um the route left gcell edges over capacity at the crossbar, so the spine was
       made 34.02 um. With a buffer at every port it overflowed there by two tracks, and the
       spine is 36.18 um, with 68.3% of M4 and 63.9% of M6 used and one gcell edge one
       track over the adjusted capacity, which detailed routing clears.
     - top-level global route, runs T1, T2 and T6, and ``make cluster-grt`` with its spine
       usage check
   * - DR-9
     - The latest sink in ``u_part3`` gets 575 ps of clock insertion at SS, 604 ps with
       the 5% late derate, over the 595 ps limit. The kit update then adds leaf
       capacitance that an ECO cannot recover.
     - high
     - Shares are derated figures: top at most 265 ps with the port driver, partition at
       most 230 ps, 520 ps in all with 75 ps left. The trunk uses LVT repeaters on M6 and
       M7.
     - ``checks/flat_timing.sh --clock-tree`` on the routed top of run T6, and again after
       the kit update
   * - DR-10
     - The plan's ``deal_seq[4:0]`` gives the engine only the slot, but its notice must
       carry ``seq[5:0]``. Without the wrap bit the done tag of DR-2 cannot be set.
     - high
     - ``deal_seq`` is widened to six bits at the partition port, and the engine's
       descriptor FIFO keeps all six.
     - ``+test=backpressure``, which laps the window
   * - DR-11
     - The engines' sticky errors (duplicate port, walk limit) have no partition port in
       the plan's list, so STATUS[8] and STATUS[9] could never be set.
     - medium
     - Each partition drives ``cfg_error[1:0]`` event pulses, and the core side of the
       configuration bridge ORs them into the sticky flags.
     - ``+test=corner_cases``
   * - DR-12
     - A second iSLIP iteration in the same cycle puts four eight-way arbiters in series in
       the allocator's loop, which one iteration already spends 357 ps on at the slow corner.
     - medium
     - A wrapped wavefront allocator finds a maximal match in one pass (368 ps register to
       register, 2,590 cells against 3,238), with 6.36 copies per cycle at depth 4 and 6.87
       at depth 6 in the model.
     - ``model/mre_model.py --table``, ``+test=workload``

   * - DR-13
     - The outline near 2.2:1 rests on partitions of 22,000 cells. The first synthesis gives
       11,500, so at 53% a partition with its node banks stacked on the west edge is
       101.5 x 88.6 um and the die 435 x 218 um (2.00:1).
     - low
     - The partition's height is derived from the die's ratio instead of the stacked banks:
       84.24 um, with the banks side by side facing each other across the walk logic. The die
       is 454.03 x 209.52 um (2.17:1, within 3% of 2.2:1) at 53% utilization, with 8.21 um
       channels. Nothing is added to reach a size.
     - runs P5 and T9, ``checks/check_floorplan.py``, ``checks/channels.py``, the sign-off goal
       ``die_area_um2``

Second review
-------------

A second reading of the plan and the requirements found five more cases. Each was then run
on the design as it stood.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - An engine that holds a 64-port packet while 6 to 36 go to idle engines next receives
       sequence 40, slot 8 with wrap bit 1. From slots alone it cannot tell the wrap bit,
       so its notice would carry the wrong tag and the retire point would stop.
     - high
     - Already handled by DR-10: the engine takes and returns all six bits.
     - ``+test=wrap_jump``
   * - DR-15
     - After a group entry is rewritten, an engine can still hold the old entry's pointer
       for a packet dealt earlier. Nothing told software when the old nodes were free, so
       reusing them could send that packet to another group's ports.
     - high
     - A group write holds busy until every partition has retired every packet dealt
       before the write, and software reuses the old nodes once busy clears.
     - ``+test=group_rewrite``
   * - DR-16
     - A command held through the 256-cycle clear of a core reset could take the index and
       data that software writes meanwhile, and a fabric reset in that time cleared busy.
     - medium
     - The index, table and data were already copied into command registers at the
       COMMAND write. Busy now also follows the core side, so it stays 1 after a fabric
       reset until the held command is done.
     - ``+test=held_command``
   * - DR-17
     - The top port budgets did not say which clock arrival they count from. Read against
       the pin, the release budget leaves nothing of the cycle, and the difference between
       SS and FF makes one fixed figure wrong at one corner.
     - medium
     - The budgets count from the mean arrival at the top's registers at each corner, as
       the constraints already did, and the interface specification gives those latencies.
     - sign-off run T6 (sdc and slack)
   * - DR-18
     - The engines' sticky errors had no path to STATUS but ``u_part0``'s read data, so a
       looped list dealt to any of the other seven engines would go unreported.
     - medium
     - Already handled by DR-11: every partition drives ``cfg_error``, and the bridge ORs
       all eight.
     - ``+test=error_each_engine``

Closure review
--------------

The closure of both levels on the stock kit, and the estimate of the kit update on the closed
databases, found four more cases.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-19
     - The top's sign-off reads n-well taps by the top's own tap master (RVT). The partition
       placed the LVT tap, so 209 n-wells of each partition copy counted as without a tap, and
       lvs failed at the top although every well had one.
     - medium
     - One tap master, ``TAPCELL_ASAP7_75t_R``, at both levels, as the chip uses one. The top's
       lvs then passes, wells included.
     - sign-off runs T8 and T9 (lvs)
   * - DR-20
     - The top timed with the partition's views gave +44.6 ps on ``rel_ready`` where flat
       timing gave +10.0 ps (run T6). The flat session took the partitions' registers into the
       mean clock arrival that the port budgets count from, which moved the reference 34.6 ps.
       The views' outputs were also up to 15.8 ps slower than flat timing, because the views
       were timed on the router's own extraction, which carries about 10% more capacitance than
       sign-off's.
     - medium
     - Flat timing reads the constraints as sign-off resolved them, and the partition's views
       are timed on sign-off's extraction of each corner. The release ports' budget in the
       partition (0.56 ns outside) allows 10 ps for the top's side, where the port buffer and
       two hold buffers take 66 ps; the top keeps that path positive (DR-21).
     - ``checks/view_gap.sh``, ``checks/flat_timing.sh``, runs V1 and V2
   * - DR-21
     - The kit update raises M1 to M4 capacitance by 10%. The tightest boundary path,
       ``rel_ready`` into the partitions' windows, had +37.7 ps at SS on the top with views
       (run T8), and the router's estimate after the swaps read -20 ps there.
     - medium
     - Measured on the closed databases by the ECO itself, which repairs setup and hold on the
       new capacitance within its 10% share. The figures before and after are in the ECO
       summary.
     - runs E1 and E2, the ECO sign-off of both levels
   * - DR-22
     - The top's gate-level run from random start seed 2 failed the queue's grant-to-empty
       check at 3 ns (run T8). A reset synchronizer that starts at random can pass a one-cycle
       pulse of reset before the real one, which armed the checks while the registers still
       held random values.
     - low
     - The simulation checks arm only after a reset of four cycles. The synthesized netlists
       are unchanged.
     - sign-off gatesim of the top, 24 of 24 runs
   * - DR-23
     - The cluster's timing views were written on the router's own extraction, which carries
       about a tenth more capacitance than sign-off's. Against flat timing at the cluster's
       ports they were up to 17.6 ps off, and the ``rel_data`` arcs 10.6 ps early, which is
       optimistic for hold at the chip's neighbour (run V3).
     - medium
     - Each level's views are written on an extraction-only sign-off run of each corner, ahead
       of the whole run. ``checks/port_gap.sh`` compares the cluster's views with flat timing
       at its ports, and the standalone constraints are written for each corner.
     - ``make port-gap``, ``make view-gap-eco``, run V3
   * - DR-24
     - The partition closed ``rel_ready`` against 0.56 ns outside, 10 ps for the top's side,
       where the assembled path took 66 ps (port buffer and two hold buffers). The partition's
       sign-off showed +67.7 ps after the ECO while the cluster had +3.3 ps (run E2).
     - high
     - Every partition budget is derived from the assembled cluster (the design plan, Port
       budgets), and ``rel_ready`` takes its hold delay inside the partition, on its short
       branches. The ECO times the routed nets on an extraction. In release candidate 0769699 the
       assembled path kept only +9.4 ps after the ECO (E4); with the partition's memory clocks
       balanced and the top laid out against the budgets (DR-28) it keeps +33.9 ps with views
       and +33.9 ps flat (E6), over the aim of 20 ps.
     - ``checks/flat_timing.sh --budgets``, sign-off's sdc check, runs P6 to E6
   * - DR-25
     - Partition mutant #100 (bit 1 of the notice tracker's count held at 1) survived every
       run of the testbench, and no run looked at the engine's capacity of four packets.
     - low
     - ``release_order`` opens with a burst that needs all four packets in one engine. It
       fails a tracker that holds two or three. Mutant #100 itself keeps the count short of
       four and never stalls the engine, so it stays listed in ``tb/survivors.rst``.
     - ``+test=release_order``, sign-off mutants of the partition
   * - DR-26
     - ``make signoff`` from a clean clone of release 1.0.1 stopped in the hand-off: the
       standalone constraints' writer could not read the partition's ``port_budget``
       procedure, and its files counted port delays from the mean latency, which read the
       partition's worst input path 16 ps optimistic at SS (run M3).
     - medium
     - Each ``port_budget`` call is written out as plain delays on the ports of each
       direction, and every delay counts from the register pin that sign-off resolved at the
       corner. The partition's file at SS gives sign-off's slack (+6.86 and +35.77 ps).
     - ``make handoff-self-test``, run M3
   * - DR-27
     - The views against flat timing missed 5 ps for hold at SS on two causes: the flat
       reference dropped the coupling on the partitions' port nodes, and the router, which
       writes the views, credits gate inputs that switch together where sign-off does not
       (run V4).
     - low
     - The checks keep the port coupling (``checks/spef_ports.py``), which brings the spine
       outputs within 1.0 ps. The views of both levels are written without the credit
       (``tools/timing_view.tcl``), and agree with flat timing within 3.8 ps at the partition
       pins and 1.6 ps at the cluster's ports after the ECO (M5).
     - ``make view-gap-eco``, ``make port-gap``, ``make spef-ports-self-test``, runs V4 and M5
   * - DR-28
     - Budgets derived from one layout of the top did not hold for the next. In run M4 the
       top's new layout took up to 30 ps more than the budget on classes where the partition
       had slack to spare (``cfg_init_done`` 640 ps against 610 ps), because the top's repair
       sees only a path's own slack, and five classes missed.
     - medium
     - The maxima are fixed, and the top is laid out against them: its layout reads a budget
       view of the partition whose late arcs carry the partition's own setup slack at each
       port, so that a top side over budget fails in the top's repair (the design plan, Port
       budgets). Every maximum then holds after the ECO (E6). The release ready minima at SS
       stay 8.7 ps short, since one minimum serves every corner (``port_budgets`` in
       ``signoff/pending``, runs N1 and N2).
     - ``make port-budgets``, ``budget_view.py --self-test`` in CI, runs P7 to E6, N1, N2
   * - DR-29
     - One hold minimum served every corner. At SS the top gave the release ready inputs
       -50.3 ps (T11) against the partition's -40 ps, and -42.4 ps at TT, so the partition's
       own sign-off at those corners counted hold delay that the assembled cluster does not
       have (run N4).
     - medium
     - Each corner that sign-off times has its own minimum by the plan's rule over that
       corner's figures: -60, -50 and -45 ps for ``rel_ready`` at SS, TT and FF. The router's
       hold repair times each corner under its own constraints, and the budget check judges
       each corner's minimum against that corner's figure.
     - ``make port-budgets`` at SS, TT and FF, ``checks/flat_timing.sh --self-test``, runs N4,
       P8 to E8 and M6
   * - DR-30
     - The hand-off's netlists and standalone constraints were not checked as handed off. The
       four-state check had not run on the top's final netlist, where ``scan_out`` is unknown
       after reset because the top's stitch had no gate on ``scan_en``, and the standalone
       files of mode ``shift`` read up to 14.9 ps optimistic in OpenSTA (run H1).
     - medium
     - Every scan output of the top passes an AND gate on ``scan_en``. ``make signoff`` runs
       the four-state check and the scan shift on the hand-off's netlists after the ECO, and
       ``make handoff`` times every standalone file against sign-off's figure of its mode and
       corner and fails beyond 0.5 ps. The clock gates are read as sign-off reads them, without
       the kit's conditional fall arc, which drops every flop behind a gate in shift mode.
     - ``make x-check-handoff``, ``make scan-sim-handoff``, ``make handoff-timing``,
       ``make handoff-self-test``, runs H1, T12 and M6
   * - DR-31
     - The test command took 27.2 minutes from a clean clone, where the requirements aim at
       20, because its twelve steps ran one after another.
     - low
     - The steps run side by side within 15 cores, each at a pinned thread count, and a step
       waits only for the steps whose outputs it reads.
     - ``bash .ci/run``, measured alone from a clean clone

DR-1
----

The case needs only a packet whose copies all leave before its engine's queues drain. With
groups of 8 to 32 ports it arises about once per 1,200 cycles, and a group of all 64 ports
causes it in every partition. ``+test=whole_partition`` sends the group {0 to 7, 56 to 63}
and then sustained traffic, and checks order at s+32 and s+64.

DR-2 and DR-3
-------------

``+test=backpressure`` holds one stream of ``u_part0`` not-ready for 200 cycles under the
sustained workload. This laps the window, so the same run also covers DR-10.

DR-6 and DR-7
-------------

``+test=reset_first_access`` writes and reads back a register in fab cycles 0, 1 and 2
after ``fab_rst_n`` rises, with ``core_clk`` running, and issues a command in the first
core cycle after each reset ends. ``+test=core_reset`` sweeps a COMMAND write from 0 to
16 ns after ``core_rst_n`` falls in 1 ns steps. Each must return ERROR, or return OKAY and
read back correctly after the clear.

DR-8 and DR-9
-------------

Both are layout findings. The derivations are in the design plan under Floorplan and Clock
plan, and the runs are recorded in ``runs/``. On the top of run T9 the spine carries 64.5% of
M4 and 59.5% of M6 at its busiest cut, and ``checks/flat_timing.sh --clock-tree`` gives
446.9 ps of insertion at SS with the late derate and 76.2 ps of skew to every flop and macro
clock pin (top share 249.4 ps, partition share 197.5 ps). After the ECO (run E2) they are
449.5 ps and 76.9 ps.
