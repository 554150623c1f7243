Andkhoy-MRE integration notes
=============================

Andkhoy-MRE (``mre_cluster``) is the multicast replication engine of one switch pipeline.
It takes one 40-bit descriptor per ``core_clk`` cycle from the ingress pipeline and releases
48-bit copies for the pipeline's 64 egress ports on 16 valid/ready streams to the traffic
manager. Its tables are written through an AHB-Lite slave on ``fab_clk``. The cluster is a
hard macro that contains eight placed copies of the hardened partition ``mre_partition``,
and the chip instantiates only the top level. Ports and behaviour are specified in the
Andkhoy-MRE interface, and the floorplan, clocking and power budgets are derived in the
Andkhoy-MRE design plan.

The delivered design is the one after the kit-update ECO on the updated kit, from run E7 for
the partition and run E13 for the top (build inputs of commit 489cbce). Every figure below
names the run that produced it. A figure that names P8 or T15 comes from the sign-off on the
stock kit, which the ECO started from. Run M10 rebuilt all four from a clean clone of that
commit. Figures of the own checks that name the working build were measured there on the
databases of these four runs. Figures that name T13, E10 or the working build of 623ae2c are
those of release 1.0.3 and were not measured again. Figures that name E3 or E4 come from release candidate 0769699
and were not measured again; they describe ports, pins, bumps and structures that the later
layouts left as they were. The ECO moved no macro, partition pin or port, so the outline and
the pin order are those of the stock layout. What the ECO changed is summarized in Kit-update
ECO.

Every level gives SIGNOFF PASS. On the stock kit P8 passes 28 checks and T15 passes 29. On the
updated kit E7 and E13 pass 29 and 31 checks, and in run M10 both passed again as releases,
against the figures recorded for them. The README gives the verdict of the latest whole run.

Hand-off files
--------------

``make handoff`` builds the views of both levels from the ECO databases into
``build/handoff/``. The abstracts, timing models and pin-order files are small text files
that chip integration reads directly, so they are also committed under ``views/``. Layouts,
netlists, parasitics and the standalone constraints are only built.

=================================  ==============================================  ================================
File in ``build/handoff/``         Content                                         Committed as
=================================  ==============================================  ================================
``<level>.gds``                    layout                                          not committed
``<level>.lef``                    abstract with pins and routed obstructions      ``views/<level>.lef``
``<level>_<corner>.lib``           timing model, corner slow, typical or fast      ``views/<level>_<corner>.lib``
``<level>.v``                      final netlist without supply pins               not committed
``<level>.pg.v``                   final netlist with ``VDD`` and ``VSS`` pins     not committed
``<level>_<corner>.spef``          parasitics, corner SS, TT or FF                 not committed
``<level>.<mode>.<corner>.sdc``    standalone constraints, mode func or shift,     not committed
                                   corner SS, TT or FF
``<level>.pins.csv``               pin order                                       ``views/<level>.pins.csv``
=================================  ==============================================  ================================

``<level>`` is ``mre_partition`` or ``mre_cluster``. The chip needs the cluster's views. The
partition's views are for flat timing across the hierarchy and for checking the cluster's
GDS, which already contains the partition's layout.

Each Liberty file is written in a session of its own, one corner at a time, from the level's
functional SDC without the driving cell on the clock port. The clock tree is propagated
with zero source latency, so every arc includes the level's own insertion delay. The scan
arcs are kept (``scan_en`` and ``scan_mode`` are left free), so that the next level can
time its chains through the macro in shift mode.

The timing models of both levels are written on sign-off's extraction of the same layout: SS
for the slow model, TT for the typical one and FF for the fast one. The extraction comes from
a sign-off run that only extracts, in a folder of its own (``build/signoff/<level>_extraction``).
It gives the same parasitics as the whole sign-off run and takes about three minutes, so the
views and the top's layout do not wait for the whole run. A view is not written if a loaded
net is missing from the extraction.

The models are compared with flat timing under the constraints as sign-off resolved them, the
partition's at every partition pin (``make view-gap-eco``) and the cluster's at its own ports
(``make port-gap``). For the cluster's model, each reference register's clock arrival in flat
timing is added to the port delays, since the model has no register to count from. The table
gives the largest difference in ps over the ten worst ports of each class, from the cluster's
models as delivered, after the ECO (E13, checked in the working build). The row of
``core_rst_n`` compares the arrival at the outputs that it gates. The scan outputs are held
low by ``scan_en`` in the functional mode and have no timed path in flat timing. The model's
clock-to-output arcs to them do not see that gate, so the model still gives them a path.

==============================  =========  ========  ========  ========  ========
Ports                           Direction  SS setup  SS hold   FF setup  FF hold
==============================  =========  ========  ========  ========  ========
``desc_*``                      in         0.2       0.1       0.2       0.2
``desc_*``                      out        0.1       0.6       0.2       0.4
``rel_*``                       in         0.3       0.3       0.2       0.4
``rel_*``                       out        0.9       0.2       0.7       0.1
``ahb_*``                       in         0.3       0.6       0.5       0.6
``ahb_*``                       out        1.0       0.4       1.1       0.5
``scan_in``, ``scan_fab_in``    in         0.5       0.6       0.5       0.6
``fab_rst_n``                   in         0.2       0.0       0.1       0.0
``core_rst_n`` to outputs       in         0.5                 0.3
==============================  =========  ========  ========  ========  ========

The models of both levels are written without the router's credit for gate inputs that carry
the same signal and switch together, which sign-off's timer does not give either
(``tools/timing_view.tcl``). With that credit, the models of release candidate 0769699 had
given the AHB read-data outputs up to 12.7 ps less hold slack than flat timing, and the
``rel_ready`` inputs 8.3 ps less at SS (run V4: the ``OA331x1`` gate in front of
``ahb_hrdata[12]`` took 33.6 ps against sign-off's 46.0 ps at SS). In flat timing after the
ECO of release 1.0.1 the AHB outputs kept at least 101.7 ps of hold slack at SS and 42.7 ps at
FF (M5). After the ECO of run E13 the ``rel_ready`` inputs keep 45.5 ps and 12.8 ps of hold
into the partitions at SS and FF (working build).

The partition's models agree with flat timing within 0.6 ps at every class of partition pin
after the ECO (E13), and within 0.8 ps on the stock kit (T15). The largest gap is on the setup
of the spine outputs at SS in both (working build). The flat reference keeps the
coupling on the partition's port nodes, without which the ``cfg_rdata`` outputs of
``u_part0`` had read 7.0 ps optimistic (V4). The cluster's models that were written on the
router's own extraction differed by up to 17.6 ps, and were optimistic by up to 11.5 ps for
hold at the ``rel_ready`` inputs (V3).

A timing model can't carry a bound that ignores clock latency, because its arcs into a
register count from its clock pin. The comparison therefore leaves out the 1.0 ns bound from
``core_rst_n``, the bound from ``fab_rst_n`` to its synchronizer and the bounds between
``core_clk`` and ``fab_clk``, which are signed off at the cluster only, and compares only the
arcs from ``core_rst_n`` to the outputs that it gates. The model times ``core_rst_n`` as an
input on ``core_clk``, which is how the chip should drive it (see Resets).

The LEF abstract is written from the routed shapes, and its obstructions follow the routed
wires. Each partition pin reaches 0.3 um into the outline, and the keep-outs that the
partition's router held on M4 and M6 in front of its pins are left out, so the next level
can reach every pin by a via (E3). The partition's supply pins are on M6, and the cluster's
supply enters on its M9 mesh.

The three SRAM masters (``fakeram7_256x32``, ``fakeram_256x64``, ``fakeregfile_128x64``)
have no layout in the kit and stay empty cells in the GDS. They also have only typical
timing, so the partition's internal paths to and from them are estimates. Every partition
port is registered, so no port arc of either level passes through a macro.

The netlist without supply pins leaves out taps, decaps and fillers and is meant for
simulation and timing. The netlist with supply pins holds every cell and is meant for LVS
and power analysis. No netlist or view holds any of the 108 cells that the updated kit bans
(the weakest-drive SLVT cells, and the weakest XOR2, XNOR2 and ``HAxp5`` cells of every Vt).
The netlists without supply pins are simulated with the updated kit's cell models after
``make handoff`` (``make scan-sim-handoff`` and ``make x-check-handoff``). Both pass the
scan shift through every chain and the four-state check after reset (run M10). In run H1, on the databases of release 1.0.1, the cluster's netlist failed the
four-state check on ``scan_out`` (see Scan).

The SPEF files are the ECO sign-off's own extraction on the updated kit, in which M1 to M4
carry 10% more capacitance than on the stock kit. The kit has one set of RC rules, so the
three SPEF files of a level carry the same wire capacitance:

===============  =========================  =========================
Level            Stock kit                  Updated kit
===============  =========================  =========================
mre_partition    14.49 pF (P8)              15.51 pF (E7)
mre_cluster      49.21 pF (T15)             52.70 pF (E13)
===============  =========================  =========================

The standalone SDC of each mode and corner contains the constraints of ``constraints/`` with
the reference to the mean register arrival replaced by the register clock pin that sign-off
took for it at that corner (``-reference_pin``), so it can be read without the sign-off
helper. Sign-off chooses that register again at each corner, which is why there is a file for
each corner. A maximum delay then counts from the latest arrival at that pin and a minimum
delay from the earliest, with the 5% derates, exactly as in sign-off. Sign-off sets
``SIGNOFF_CORNER``, ``SIGNOFF_MODE`` and ``SIGNOFF_ROLE`` before it reads the constraints of
each mode and corner. Where the constraints read one of them, the file sets it to its own
corner and mode ahead of the first constraint, so that a value chosen by corner is that
corner's own. The writer fails on a line that still calls the sign-off helper or
``port_budget``, and on any other ``SIGNOFF_`` variable.

The files leave the clocks ideal. A reader of the routed netlist must propagate them
(``set_propagated_clock [all_clocks]``), time on-chip variation and enable the recovery,
removal and clock gating checks, as sign-off does.

``make handoff`` ends by timing every file in OpenSTA (``make handoff-timing``), each in a
session of its own with four threads. Each level is read as the hand-off ships it: its netlist
without supply pins, its SPEF of the corner and the updated kit's Liberty of the corner. The
cluster is read with the partition's timing model of the corner from ``build/handoff``, which
is how sign-off times the top, and not flat. The worst setup and hold slack of each file must
be within 0.5 ps of the ECO sign-off's figure of the same mode and corner (its
``report.json``). A file that can't be timed, a constraint that matches nothing, a loaded net
without parasitics or a missing figure fails the step. In run M10, on the databases of E7 and
E13, every file met that, with slack in ps:

=========  =====  ======  ==============================  ===========  ==============  ==========  =============  ==========
Level      Mode   Corner  File                            Setup alone  Setup sign-off  Hold alone  Hold sign-off  Difference
=========  =====  ======  ==============================  ===========  ==============  ==========  =============  ==========
partition  func   SS      ``mre_partition.func.SS.sdc``   +12.056      +12.056         +39.121     +39.121        0.000
partition  func   TT      ``mre_partition.func.TT.sdc``   +85.992      +85.992         +17.771     +17.771        0.000
partition  func   FF      ``mre_partition.func.FF.sdc``   +115.189     +115.189        +5.059      +5.059         0.001
partition  shift  SS      ``mre_partition.shift.SS.sdc``  +4795.276    +4795.276       +42.205     +42.204        0.001
partition  shift  TT      ``mre_partition.shift.TT.sdc``  +4850.935    +4850.935       +24.998     +24.998        0.000
partition  shift  FF      ``mre_partition.shift.FF.sdc``  +4882.174    +4882.174       +13.179     +13.179        0.000
cluster    func   SS      ``mre_cluster.func.SS.sdc``     +44.141      +44.141         +39.647     +39.647        0.000
cluster    func   TT      ``mre_cluster.func.TT.sdc``     +158.965     +158.965        +22.423     +22.423        0.000
cluster    func   FF      ``mre_cluster.func.FF.sdc``     +215.943     +215.943        +12.548     +12.548        0.000
cluster    shift  SS      ``mre_cluster.shift.SS.sdc``    +701.331     +701.331        +39.647     +39.647        0.000
cluster    shift  TT      ``mre_cluster.shift.TT.sdc``    +805.282     +805.282        +22.423     +22.423        0.000
cluster    shift  FF      ``mre_cluster.shift.FF.sdc``    +857.850     +857.850        +12.538     +12.538        0.000
=========  =====  ======  ==============================  ===========  ==============  ==========  =============  ==========

In run H1, on the databases of release 1.0.1, every file also came within 0.001 ps.

The kit's clock gates (``ICGx*``) make their CLK to GCLK fall arc conditional on
``(ENA) + (!ENA * SE)``. With ``scan_en`` held at 1, OpenSTA then propagates only the falling
clock edge through each gate, so in shift mode every flop behind a clock gate is unclocked and
its checks drop out. Sign-off's timer reads the gates without that condition, and the check
reads copies of the kit's Liberty that leave it out. With the kit's Liberty as it is, the files
of mode ``shift`` read up to 14.9 ps more setup slack (partition, SS) and 6.2 ps more hold
slack (cluster, TT) than sign-off, while those of mode ``func`` were unchanged (H1). Shift mode
timed in OpenSTA must therefore read the clock gates without that condition.

Until release 1.0.1 the files carried the published mean latency in place of the pin. That
left out the derate and the register's own distance from the mean, and read the partition's
worst input path (``rel0_ready``) 16 ps optimistic at SS (+23.2 ps). The writer also failed on
the partition's ``port_budget`` procedure, so ``make handoff`` stopped at release 1.0.1 (run
M3). Each ``port_budget`` call is now written out as plain delays on the ports of each
direction, which the pin-order file gives.

The pin-order file has one row per pin bit with the columns ``pin``, ``direction``,
``edge`` (N, S, E or W), ``layer``, ``order`` and ``position``. The order counts from 1 at
the west end of the north and south edges and at the south end of the west and east edges.
The position is the pin centre along its edge in um from the die's south-west corner.

The partition's views are those of E7, which the top's ECO and its sign-off in E13 read. The
cluster's views are written from the E13 database, on the extraction-only run of E13. The ECO
sign-off checks that the copies under ``views/`` equal the ones that ``make handoff-views``
writes again, and that check passes in the clean clone's run M10.

Port budgets and clock latencies
--------------------------------

Budgets are external delays at the SS corner, counted from the mean arrival of the port's
clock at the level's registers at each corner, and not from the clock pin. Minimum delays
are 0, inputs are driven by ``BUFx2_ASAP7_75t_L`` and outputs drive 4 fF. The full port list
is in the Andkhoy-MRE interface under Top-level ports.

=================================  ==========  ======  ======
``mre_cluster`` ports              Clock       Input   Output
=================================  ==========  ======  ======
``desc_*``                         core_clk    400 ps  400 ps
``rel_*``                          core_clk    550 ps  550 ps
``ahb_*``                          fab_clk     1.8 ns  1.8 ns
``scan_in``, ``scan_out``          core_clk    400 ps  100 ps
``scan_fab_in``, ``scan_fab_out``  fab_clk     1.8 ns  1.8 ns
``fab_rst_n``                      fab_clk     100 ps
every port in shift mode           both        4.0 ns  4.0 ns
=================================  ==========  ======  ======

The scan budgets in the table apply in functional mode, where the chains carry nothing.
``core_rst_n`` is asynchronous, and every path from it is bounded to 1.0 ns of delay,
which leaves the gates that hold ``desc_ready`` and ``rel_valid`` low 600 ps and 450 ps
inside. ``fab_rst_n`` is timed from the mean ``fab_clk`` arrival, because it also gates
``ahb_hreadyout`` within the AHB output budget.

The partition's budgets state what the assembled cluster takes outside each partition pin.
They were measured in flat timing of runs T9, E2, E4, T11 and E6 and are listed by port class
in the design plan under Port budgets. Each corner that sign-off times has its own hold
minimum, because the top's clock reaches the partitions earlier against its own launch at SS
than at FF. The partition's constraints choose the minimum by ``SIGNOFF_CORNER``, which
sign-off sets each time it reads them, and give the FF figures when it is unset. The
release-ready inputs (``rel0_ready``, ``rel1_ready``) take 590 ps, and -60, -50 and -45 ps at
SS, TT and FF, so their hold delay lies inside the partition and the top puts no hold buffer
on the ``rel_ready`` wire. Every other class has one minimum at every corner. In shift mode
every partition port takes 4.0 ns and 0 ns. The top is laid out against these budgets through
a budget view of the partition (``flow/scripts/budget_view.py``).

The partition's timing views carry no port budget, since a view's arcs start and end at the
pins. The budgets reach the next level through the standalone constraints, whose file for each
corner holds that corner's minima as plain delays, and through the sign-off port entries of
``signoff/mre_partition.common.toml``, which bound each minimum by its highest corner figure
(-45 ps for ``rel_ready``). The router's hold repair inside the partition times each of its
corners under that corner's constraints (``flow/scripts/corner_constraints.tcl``).

Checked against the assembled cluster of E13 at each corner
(``checks/flat_timing.sh --budgets``, working build), every maximum at SS and every minimum at
SS, TT and FF holds. The top gives the release-ready inputs -53.6, -43.3 and -37.3 ps at SS,
TT and FF. Of the other classes, ``cfg_rdata`` has the lowest minimum (-55 ps) and gets
-5.2 ps at SS, and ``note_in_seq`` comes closest to its minimum, with 10.3 ps at FF against
0 ps. The maximum that comes closest is that of ``cfg_wdata``, 644.9 ps of 720 ps. The top's
side of ``cfg_init_done`` needs 527.1 ps of its 610 ps because the top's ECO sizes it up
(Kit-update ECO); without that step it needed 613.1 ps (run E12).

A neighbour launches and captures against the published latencies, the mean register
arrival behind the clock pin at each corner:

=============  ===============  ========  ========  ========  ====
Clock          Level            SS        TT        FF        Run
=============  ===============  ========  ========  ========  ====
``core_clk``   mre_cluster      380 ps    291 ps    241 ps    E13
``fab_clk``    mre_cluster      134 ps    95 ps     75 ps     E13
``core_clk``   mre_partition    188 ps    136 ps    106 ps    E7
=============  ===============  ========  ========  ========  ====

The release-ready inputs carry the tightest register paths of the top. Their wire inside the
top holds only the port buffer, because the partition's budget leaves their hold delay to the
partition. In release 1.0 the top added two hold buffers on each of these wires, and E2 kept
+3.3 ps of setup on them. The kit update's capacitance takes about 20 ps of their setup slack
(T15 to E13). Release 1.0.1 kept +33.9 ps after the ECO (E6). The hold minima for each corner
cost the partition's path from these pins about 24 ps, since its hold repair at the new minima
put delay on that path, and 1.0.2 kept +20.9 ps (E8). Release 1.0.3 kept +35.4 ps (E10). The
design now keeps +44.1 ps after the ECO, and these inputs are the top's worst setup endpoints;
the 1.0 ns bound from ``core_rst_n`` keeps +78.9 ps at ``rel_valid[5]`` (E13).

=================================  ===============================  ===============================
Run                                Setup at SS                      Hold at FF
=================================  ===============================  ===============================
T15, stock kit, partition views    +64.1 ps (``rel_ready[14]``)     +9.7 ps (``rel_ready[12]``)
T15, stock kit, flat               +63.8 ps (``rel_ready[14]``)     +9.9 ps (``rel_ready[4]``)
E13, updated kit, partition views  +44.1 ps (``rel_ready[7]``)      +12.5 ps (``rel_ready[4]``)
E13, updated kit, flat             +43.9 ps (``rel_ready[7]``)      +12.8 ps (``rel_ready[4]``)
=================================  ===============================  ===============================

Over the whole flat netlist of T15, the worst slack is +45.9 ps of setup at SS and +9.9 ps of
hold at FF, and that of E13 is +22.4 ps and +12.8 ps. The flat figures come from
``checks/flat_timing.sh`` on the sign-off runs' netlists and parasitics.

Clock entry
-----------

``core_clk`` enters on M7 at the south-west corner, on the south edge 0.98 um from the west
edge (E4; no later layout or ECO moved a port), where the chip's clock spine ends. The
cluster's own trunk climbs the west margin to the spine, and a balanced H-tree feeds the eight
partitions. Insertion through the hierarchy counts from this pin and reaches 459.7 ps at SS
with the late derate, with 73.7 ps of skew, against the limits of 595 ps and 100 ps (E13).
Of that, the top's tree takes 260.4 ps to the latest partition pin, the eight partition pins
lie within 1.5 ps of each other, and the partition's own tree adds at most 199.3 ps with
21.6 ps of skew (E13). On the stock kit these figures are 457.8, 73.7, 259.2, 1.5, 198.6 and
21.6 ps (T15). They come from ``checks/flat_timing.sh --clock-tree``. Each SRAM clock pin of
the partition hangs from a buffer near the mean register arrival, so the partition's skew is
within the 50 ps that the design plan gives its tree; in release candidate 0769699 the SRAM
clock pins had spread it to 60.8 ps. The chip's own delay to the pin is outside the limit.

At the pin the chip's clock spine must deliver the following:

* 1.0 GHz in functional mode and 100 MHz in shift mode.
* An edge at least as fast as that of ``BUFx2_ASAP7_75t_L`` driving the pin, which is how
  sign-off drove it. The pin's load is one ``BUFx16f_ASAP7_75t_L`` input (2.26 fF at SS)
  and its short wire, 2.50 fF in all in the slow timing model (E13).
* Jitter within the 30 ps setup and 10 ps hold uncertainty, the only clock margin that the
  constraints hold.
* An arrival that, with the published latency added, matches the clock at the neighbours'
  port registers. Any offset comes out of the 400 ps and 550 ps budgets.

``fab_clk`` enters on M4 on the west edge, 96.64 um from the south-west corner (E4). It
needs no phase relation to ``core_clk``.

Bumps and supply
----------------

The cluster takes its supply from the chip's bumps directly above it, through an M9 and M8
mesh of 2.0 um straps at a pitch of 8.0 um for each rail. Each rail has a 16 um bump every
50 um in both directions, and the VSS array is offset by half a pitch in x and y, so the two
form a 25 um checkerboard centred on the die. This gives 36 VDD bumps (nine columns by four
rows, the first at 14.52, 17.26 um) and 36 VSS bumps (nine by four, the first at 39.52,
42.26 um). The static drop was computed with a source under every bump, four on each M9
strap that the pad covers, 288 for each rail (E4). Each cluster must be placed where the
chip's bump array falls on these positions.

The cluster draws 295.8 mW at TT on the sustained workload, 36.6 mW for each partition (E7)
and 2.9 mW in the top's cells (E13). This is an estimate, because the SRAM power rests on
the models' stated figures.

The static IR limit is 3% per rail (21 mV at the typical 0.7 V), shared between the levels
because their drops add. The cluster's figures take the bump sources as ideal, so the
chip's bumps, package and supply together may drop no more than what is left, at every bump
of the cluster.

======  ==============  =========  ========  ==================
Rail    Partition (E7)  Top (E13)  Cluster   Left to the chip
======  ==============  =========  ========  ==================
VDD     0.46%           1.52%      1.98%     1.02% (7.2 mV)
VSS     0.47%           1.46%      1.93%     1.07% (7.4 mV)
======  ==============  =========  ========  ==================

Scan
----

The cluster has eight core chains on ``core_clk`` and one fabric chain on ``fab_clk``.

=================  =====  =================================================================
Pin                Width  Use
=================  =====  =================================================================
``scan_en``        1      shift enable, also the test enable of every clock gate
``scan_mode``      1      holds every macro's read and write enables low
``scan_in``        8      core chain k enters at ``scan_in[k]``
``scan_out``       8      core chain k leaves at ``scan_out[k]``
``scan_fab_in``    1      fabric chain input
``scan_fab_out``   1      fabric chain output
=================  =====  =================================================================

Core chain k runs from ``scan_in[k]`` through the four chains of ``u_part<k>`` (1,081 or
1,082 flops each, 4,327 in all, P8), then a lockup latch and a top segment of 170 or 171
flops to ``scan_out[k]`` (T15). The longest chain holds 4,498 flops, which take 45 us to load
at 100 MHz. The fabric chain holds 238 flops (T15). A lockup latch stands wherever a chain
changes clock branch, 59 in each partition (P8) and 44 in the top (T15), of which 40 are on
the core chains and 4 on the fabric chain. The chains are stitched by location in layout, so
their order and polarity come from the final netlist and not from the RTL.

In shift mode ``scan_en`` and ``scan_mode`` are held at 1 and both clocks run at 100 MHz.
Both resets must be held low while the chains shift, as the shift constraints assume and the
scan shift simulation does. Every flop has at most a synchronous reset and ``scan_en``
selects its scan input, so a low reset does not disturb the shift. With the reset pins low,
``desc_ready`` and every ``rel_valid`` stay low and ``ahb_hreadyout`` stays high with OKAY,
so the neighbours see no transfer during test. A capture cycle (``scan_en`` low with
``scan_mode`` high) is covered by neither mode's constraints and is not timed. After test,
both domains are reset as at power-up, and in functional mode ``scan_en`` and ``scan_mode``
are held at 0.

In functional mode every scan output of both levels is held low by an AND gate on
``scan_en`` in front of its port buffer, because a chain's last flop can hold data without
reset. The top's stitch had no such gate until release 1.0.2, and its ``scan_out`` was unknown
after reset on the six chains whose top segment ends on a flop without reset (run H1). With
the gate the four-state check after reset passes on the top's final netlist (T15) and on the
hand-off's netlists (run M10).

Resets
------

Both reset pins are asynchronous and active low, and each passes a two-flop synchronizer in
its own domain. The clock of a domain must run while its reset is asserted. ``core_rst_n``
must be held low for at least six ``core_clk`` cycles, and ``fab_rst_n`` for at least four
``fab_clk`` cycles. At power-up both are asserted, and they may be released in either order.
``fab_rst_n`` also passes a two-flop synchronizer on ``core_clk`` (``u_cfg_bridge.u_fabric_sync``),
through which the pin withdraws the command request from the core side.

==============  ========  =====================  ==================================================
Pin             Clock     Synchronizer           Release
==============  ========  =====================  ==================================================
``core_rst_n``  core_clk  ``u_core_reset_sync``  logic leaves reset four edges after the pin rises,
                                                 ``desc_ready`` rises 256 to 272 cycles after it
``fab_rst_n``   fab_clk   ``u_fab_reset_sync``   ``ahb_hreadyout`` is low for at most three cycles
                                                 after the pin rises
==============  ========  =====================  ==================================================

After a core reset every partition clears its group table in 256 cycles. The node tables
keep their contents. ``desc_ready`` and STATUS[1] (core_ready) rise only once all eight
clears have finished. A COMMAND write before then gets ERROR.

Software brings the cluster up as follows:

1. Release both resets.
2. Poll STATUS until core_ready is 1.
3. Write the node lists and then the group entries, polling busy after each command.
4. Let the ingress pipeline send descriptors. A descriptor taken before its group is written
   produces no copy and no error.

A core reset alone discards every packet in flight. Every ``rel_valid`` falls with the pin,
even on a copy that was offered and not taken, so the traffic manager must accept that drop.
Software must then rewrite every group entry. A fabric reset alone leaves traffic running,
and a command whose busy was still 1 may have to be issued again. Both cases are specified in
the Andkhoy-MRE interface under Resets.

``core_rst_n`` gates ``desc_ready`` and ``rel_valid`` directly, and ``fab_rst_n`` gates
``ahb_hreadyout`` and ``ahb_hresp``. Each pin should therefore be released from a register
on its own clock, so those outputs change within their budgets.

Configuration registers
-----------------------

Each cluster decodes a 4 KiB window (``ahb_haddr[11:2]``) and serves aligned word accesses
only. Reserved bits read 0 and are written as zero.

======  =========  ===========  ===============================================  ===========
Offset  Name       Access       Fields                                           Reset
======  =========  ===========  ===============================================  ===========
0x000   TABLE_SEL  RW           [8:0] index, [16] table (0 group, 1 node)        undefined
0x004   WDATA_LO   RW           write data [31:0]                                undefined
0x008   WDATA_HI   RW           write data [63:32], ignored for the group table  undefined
0x00C   RDATA_LO   RO           last table read [31:0]                           undefined
0x010   RDATA_HI   RO           last table read [63:32], 0 for the group table   undefined
0x014   COMMAND    WO, reads 0  1 table write, 2 table read, 3 clear sticky
                                errors, other values no effect
0x018   STATUS     RO           [0] busy, [1] core_ready, [8] duplicate-port     0x0000_0000
                                error, [9] walk-limit error
other              reads 0      writes ignored
======  =========  ===========  ===============================================  ===========

STATUS reads 0x0000_0002 once the group tables have been cleared after a core reset.

An access of another size than a word, and a COMMAND write while busy is 1 or core_ready is
0, get a two-cycle ERROR response. The command protocol and the responses are in the
Andkhoy-MRE interface under Configuration registers.

The interface specifies the slave with ``ahb_hready`` looped back from ``ahb_hreadyout``,
and the testbench checks only that case. On the chip's fabric, ``ahb_hready`` is the bus
ready from the fabric's multiplexer, and each cluster has its own ``ahb_hsel``.

Four clusters on the chip
-------------------------

The chip carries four pipelines and therefore four instances of ``mre_cluster``, one for
the 64 egress ports of each pipeline. Each instance has its own clock, reset, AHB select and
scan pins and sits under its own bumps. Each neighbour must meet the budgets under Port
budgets and clock latencies, against the published latencies.

======================  =============================  ================================================
Neighbour               Edge (E4)                      Requirement
======================  =============================  ================================================
ingress pipeline        west, 110.17 to 116.08 um      ``desc_*`` with 400 ps outside
traffic manager         north (streams 0 to 7),        ``rel_*`` with 550 ps outside, across the die
                        south (streams 8 to 15)
AHB fabric              west, 96.78 to 110.03 um       ``ahb_*`` with 1.8 ns outside on ``fab_clk``
chip clock              south-west corner, south edge  as under Clock entry
chip supply             bumps over the die             as under Bumps and supply
test controller         west, 93.47 to 96.20 um        ``scan_*`` with 4.0 ns at 100 MHz
======================  =============================  ================================================

The west edge carries 158 pins on M4 at a pitch of 0.144 um, centred on the spine. From
south to north they are the scan ports, the resets and ``fab_clk`` (96.35 to 96.64 um), the
AHB port and the descriptor port (E4). Partition ``u_part<k>`` drives streams 2k
(``rel0_*``) and 2k+1 (``rel1_*``). Each release stream has 50 pins on M5 directly above or
below its partition's pins, and stream k and stream k+8 share an x range (E4):

=======  ================  =======  ================
Streams  x (um)            Streams  x (um)
=======  ================  =======  ================
0, 8     51.42 to 70.09    4, 12    280.38 to 299.05
1, 9     88.86 to 108.40   5, 13    317.82 to 337.36
2, 10    165.90 to 184.57  6, 14    394.86 to 413.53
3, 11    203.34 to 222.88  7, 15    432.30 to 451.84
=======  ================  =======  ================

The die outline is 454.032 x 209.52 um (2.17:1, 95,129 um2). The partitions of
106.272 x 84.24 um (8,952 um2) stand in two rows of four, 8.208 um apart, with the 36.72 um
spine between the rows and a margin of 2.16 um to the die edge. The lower row is mirrored, so
that each partition's north edge faces the die edge. Inside the partition the two node banks
stand side by side in the north-west, facing each other across the walk channel, the group
table is placed at the south-west corner, and the reorder windows lie along the north edge
east of the banks. The LEF and pin-order files under ``views/`` hold every size and position
given here.
