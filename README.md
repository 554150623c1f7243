# Andkhoy-MRE

Andkhoy-MRE is the multicast replication engine cluster of one switch pipeline, on ASAP7 at
1.0 GHz. It takes one 40-bit multicast descriptor per cycle, replicates each packet into one
48-bit copy for every member port of its group, and releases the copies to the pipeline's 64
egress ports in packet order per port, on 16 valid/ready release streams. The cluster is eight
hardened copies of one engine partition (`mre_partition`, 11,500 cells and five SRAM macros
each) around a top (`mre_cluster`, 7,800 cells) that holds the dispatcher, the allocator and
crossbar of the release path, and an AHB-Lite configuration slave on its own clock.

![Routed top](doc/images/cluster_routed.png)

The routed top of run T10 (made by `make pictures`): the eight partitions as abstracts, upper
row R0 and lower row mirrored, the spine between them with the top's logic and wiring, and the
release gates in the strips along the north and south edges. The routed partition of run P6 is
in `doc/images/partition_routed.png`: the two node banks facing each other in the north-west,
the group table at the south-west corner, the two window macros on the north edge, and the
spine edge with its pins at the bottom.

## Targets and results

Release 1.0.1 is commit 0769699. RTL is frozen at commit ebe21ce; the one later change
(656add6) only arms the simulation checks later. The stock sign-off's databases, which are
also the ECO's start, are those of the partition of run P6 and the top of run T10, and the
ECO's are those of runs E3 and E4, all built by `make` from the layout inputs of the release
commit; run M3 rebuilt them from a clean clone of it and gave every recorded figure again. Slack is at SS (0.63 V, 100 C) or FF as named, with 5% derates and 30 ps setup
uncertainty. Paths into and out of the SRAMs rest on their typical-only timing views, so those
figures are estimates. Release 1.0 (commit ee2d478, runs P5, T9, E1 and E2) is described in
`runs/m1_make_signoff.rst`.

| Target | Limit | Stock sign-off (P6, T10) | ECO sign-off on the updated kit (E3, E4) | Source |
|---|---|---|---|---|
| Sustained copies per cycle (groups of 8 to 32 ports) | at least 6.0 | 6.67 | 6.67 | testbench run `workload` |
| Partition sign-off, func and shift, SS and FF | SIGNOFF PASS | SIGNOFF PASS (28 checks, record written) | SIGNOFF PASS at the release bars (30 checks, record compared); 29 checks in the run that wrote the record | `make partition-signoff`, `make partition-eco-signoff` |
| Top sign-off, func and shift, SS and FF | SIGNOFF PASS | SIGNOFF PASS (29 checks, levels included, record written) | SIGNOFF PASS at the release bars (32 checks, rebuilt, frozen, levels and record included) | `make cluster-signoff`, `make cluster-eco-signoff` |
| Banned cells (kit update) | none | 306 a partition, 512 at the top (allowed on the stock kit) | 0 and 0 | `checks/eco_check.py` |
| Instances changed beyond the one-for-one swaps | at most 10% | | 0.15% partition (23 added: 8 setup and 15 hold buffers), 0.32% top (2 added, 57 moved) | `checks/eco_check.py` |
| Macros, partition pins, ports moved | none | | none | `checks/eco_check.py`, sign-off frozen |
| Partition setup and hold, func SS / FF, shift SS / FF | not negative | setup +34.8 / +143.5 / +4,820 / +4,901 ps, hold +35.3 / +11.4 / +35.3 / +11.4 ps | setup +6.9 / +141.6 / +4,819 / +4,900 ps, hold +35.8 / +11.5 / +35.8 / +11.4 ps | sign-off |
| Top setup and hold, partitions as timing views, func SS / FF, shift SS / FF | not negative | setup +43.1 / +208.7 / +716.7 / +865.3 ps, hold +38.8 / +12.1 / +38.8 / +12.1 ps | setup +9.4 / +197.7 / +710.5 / +862.5 ps, hold +39.5 / +13.3 / +39.5 / +13.3 ps | sign-off |
| Flat setup, func SS / FF, shift SS / FF | not negative | +45.4 / +208.4 / +716.7 / +865.3 ps | +9.4 / +197.6 / +710.5 / +862.5 ps | `checks/flat_timing.sh` |
| Flat hold, func SS / FF, shift SS / FF | not negative | +35.5 / +12.1 / +35.5 / +12.1 ps | +35.8 / +12.4 / +35.8 / +12.4 ps | `checks/flat_timing.sh` |
| Assembled `rel_ready` setup at func SS, views / flat | aim 20 ps after the ECO | +43.1 / +45.4 ps (release 1.0: +30.5 / +33.5 ps) | +9.4 / +9.4 ps, under the aim (release 1.0: +3.3 / +3.8 ps) | sign-off, `checks/flat_timing.sh` |
| Partition budgets against the assembled cluster | each covers the top's side | | FAIL on 10 of 33 timed classes: the maxima of 8 spine classes are 1 to 53 ps under what T10 and E4 take (`xo_valid` 713 ps against 660 ps), and the minima of `cfg_rdata` and `retire_ptr` lie above what the top gives at SS; `rel_ready` takes 588 ps and -21 ps against 590 ps and -40 ps | `checks/flat_timing.sh --budgets` |
| Views against flat timing at the partition pins | aim 5 ps | within 4.0 ps at FF and 2.4 ps elsewhere at SS but hold at SS on the release inputs, 7.8 ps (spine outputs 0.8 ps, 6.9 ps before the flat reference kept the ports' coupling) | within 3.3 ps at FF and 1.5 ps elsewhere at SS but hold at SS on the release inputs, 8.2 ps (spine outputs 1.0 ps, 7.0 ps before); the cause is the router's credit for inputs that switch together (run V4) | `checks/view_gap.sh` at a3eadde |
| The top's views against flat timing at its own ports | aim 5 ps | | within 3.4 ps but hold at SS on the release inputs (8.3 ps) and hold on the AHB outputs (12.7 ps at SS, 6.0 ps at FF, the view pessimistic), the same cause (V4) | `checks/port_gap.sh` at a3eadde |
| Clock insertion and skew through the hierarchy (SS, late derate) | at most 595 ps and 100 ps | 452.5 ps, 63.6 ps; top share 241.9 ps, pin spread 1.3 ps, partition share 210.5 ps with 60.5 ps of skew, over the plan's 50 ps | 453.6 ps, 63.8 ps; partition share 211.1 ps with 60.8 ps of skew | `checks/flat_timing.sh --clock-tree` |
| Static IR drop: partition, top, sum | 1%, 2%, 3% | 0.46% and 0.47% partition, 1.52% and 1.46% top, 1.97% in all (VDD and VSS) | the same, 1.97% in all | sign-off, `checks/ir_split.py` |
| SLVT share of standard cells | at most 32% | 4.0% partition, 11.6% top | 2.0% partition, 9.2% top | `checks/slvt_share.py` |
| Partition utilization | 53% | 53.6% over the outline in the placed design (sign-off counts 62.1% over its own core, which leaves out the column of macros on the west edge) | the same | `checks/check_floorplan.py`, sign-off |
| Channels between partitions | at most 12 um | 8.208 um | 8.208 um | `checks/channels.py` |
| Die outline | near 2.2:1; partition at most 9,100 um2, die at most 97,500 um2 | 454.03 x 209.52 um (2.17:1, 95,129 um2); partition 106.27 x 84.24 um (8,952 um2), as in release 1.0 | the same | sign-off goals `die_area_um2`, `doc/plan.rst` |
| Spine at global route | no overflow | 66.9% of M4 and 61.7% of M6 at the busiest cut, no overflowed gcell edge (T10) | the same routing | `make cluster-grt` |
| Routed standard cells | at most 23,000 and 16,000 at synthesis | 14,842 a partition, 18,419 at the top (11,497 and 7,814 at synthesis) | 14,865 and 18,421 | sign-off |

Sign-off excerpts (lines of the other passing checks left out):

```
partition, stock kit (run P6, whole run with --record)
PASS  slack        36 of 36 items passed, 180 s
PASS  drc          3 of 3 items passed, 1050 s
SIGNOFF PASS mre_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

top, stock kit (run T10, whole run with --record)
PASS  slack        36 of 36 items passed, 174 s
PASS  power        4 of 4 items passed, 415 s
PASS  drc          3 of 3 items passed, 3531 s
PASS  levels       1 of 1 items passed, 0 s
SIGNOFF PASS mre_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

partition after the ECO (run E3, --release)
PASS  frozen       6 of 6 items passed, 166 s
PASS  record       15 of 15 items passed, 0 s
SIGNOFF PASS mre_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

top after the ECO (run E4, --release)
PASS  rebuilt      10 of 10 items passed, 20 s
PASS  frozen       6 of 6 items passed, 225 s
PASS  drc          3 of 3 items passed, 3568 s
PASS  record       16 of 16 items passed, 0 s
SIGNOFF PASS mre_cluster_eco: 32 passed; not applicable: antenna, faults
```

## Release 1.0.1

Changes since release 1.0:
- The partition's port budgets are derived from what the assembled cluster takes outside each
  port in runs T9 and E2, with 20 ps of allowance on the maximum and 5 ps on the minimum
  (`doc/plan.rst`, Port budgets; DR-24). `rel_ready` takes 590 ps and -40 ps, so its hold
  delay is inside the partition on the short branches, and the top no longer puts two hold
  buffers on the wire from the port. Sign-off's sdc check holds the partition's constraints
  to the derived budgets.
- The router's wire estimate was correlated with sign-off's extraction (run C1). The partition
  and both ECOs estimate on fitted layer values, and the ECO times the routed nets on an
  extraction of the start on the updated rules.
- The cluster's timing views are written on an extraction-only sign-off run of each corner, as
  the partition's are, and `checks/port_gap.sh` compares them with flat timing at the cluster's
  ports (DR-23, run V3). The standalone constraints are written for each corner.
- `release_order` opens with a four-packet burst on one engine (DR-25).
- The partition holds the outline of release 1.0; the die, spine, channels and pins stay.

Changes after the release commit, none of which changes the layout or the views:
- The standalone constraints of the hand-off are written again (`flow/handoff/standalone_sdc.py`).
  At the release commit the writer stopped on the partition's `port_budget` procedure, so
  `make handoff` failed there (run M3). It now writes each call out as plain port delays, and
  counts every delay from the register pin that sign-off resolved at the corner, which gives
  sign-off's own slack (`doc/integration.rst`).
- The flat timing of the own checks keeps the coupling on the partitions' port nodes, which
  `read_spef -path` drops (`checks/spef_ports.py`, run V4).
- Runs C2 (the router's estimate on release 1.0.1), M3 and V4 are recorded.

## Status

Both levels are signed off on the stock kit and, through the kit-update ECO, on the updated
kit at the release bars. The four whole runs were made on the working build of commit
0769699, and run M3, `make signoff` from a clean clone of that commit, rebuilt every layout
byte for byte and passed the same four sign-off runs with every recorded figure again
(`runs/m3_make_signoff.rst`). M3 ended on two kinds of failure: the hand-off's constraints
writer, fixed after the release commit, and the own checks across the hierarchy that are
listed below (the partition's budgets against the assembled cluster, the partition's internal
clock skew, and the views against flat timing at both levels). The own checks' figures in the
table come from the checks of commit a3eadde on the release's databases.

Closed:
- the specification (`doc/plan.rst`, `doc/interface.rst`), the review table
  (`doc/design_review.rst`, DR-1 to DR-27, each with its run), the ECO summary (`doc/eco.rst`)
  and the integration notes (`doc/integration.rst`);
- the Python reference and throughput model, and the ordering-protocol models in
  `model/murphi/`, run by `make model` outside CI;
- RTL of every unit at full size, all 40 macros, frozen at ebe21ce;
- the testbench: twelve run entries pass on the RTL and on the synthesized and final netlists
  from random starts, cover 100% of lines and branches at both levels, and catch every mutant
  of both levels but the four in `tb/survivors.rst`;
- both levels from RTL to GDS on the stock kit, and the kit-update ECO of both on the updated
  kit (`make kit`, `flow/scripts/eco.tcl`), with no macro, pin or port moved;
- the hand-off (`make handoff`: GDS, LEF, Liberty at three corners, netlists with and without
  supply pins, SPEF at three corners, standalone constraints for each mode and corner and the
  pin order of each level; the abstracts, timing views and pin orders are committed in
  `views/`, the timing views of both levels written on sign-off's extraction). The standalone
  constraints of release 1.0.1 come from the writer of commit 545996d, which was run on M3's
  sign-off runs and read in OpenSTA against both levels (sign-off's slack at SS and FF);
  `make handoff` as a whole was not run again after that fix.

Open:
- the assembled `rel_ready` setup slack after the ECO is +9.4 ps with views and flat, under the
  aim of 20 ps. Five attempts were made (`runs/p6_e4_port_budgets.rst`). The best, A4 (+27.4 ps),
  was on an outline one step narrower than released; on the released outline the partition's
  hold repair needed 30 ps of setup in hand, and the top's own clock now reaches the partitions
  about 24 ps earlier against its mean register than in E2. The limit is the partition's window
  logic behind `rel_ready`: the setup and the hold paths end on the same registers
  (`u_window.buffered[*][2]`, `u_window.g_queue[*].queue_port`), so hold delay for the
  partition's later clock cannot go on a branch that the setup path avoids. Registering
  `rel_ready` at the pin would remove it, and is an RTL change that was not made;
- the partition budgets cover the top's side of T9 and E2, but 10 of 33 classes fail against T10
  and E4 (`checks/flat_timing.sh --budgets`): a crossing between partitions counts the other
  partition's inside and the top's clock offset as outside, and both moved with the new layout.
  The budgets were not iterated, since each change rebuilds both levels;
- the partition's internal clock skew is 60.5 ps (60.8 ps after the ECO) against the plan's
  50 ps, set by the window macros' read clocks (one hung 23 ps early, one 21 ps late); the
  insertion and skew through the hierarchy (452.5 ps and 63.6 ps) meet their limits;
- the views against flat timing exceed 5 ps for hold at SS on the release inputs (7.8 ps stock
  and 8.2 ps after the ECO at the partition pins, 8.3 ps at the cluster's ports) and on the AHB
  outputs' hold (12.7 ps at SS, 6.0 ps at FF, the view pessimistic; the `port_gap` row in
  `signoff/pending`), with over 85 ps of slack there. The router, which writes the views,
  credits gate inputs that switch together, and sign-off does not (run V4). Views written
  without the credit agreed within 0.5 ps on the release inputs, but they change the top's
  layout, so they wait for the next base (branch `view-credit`);
- a candidate next base (run M4, branch `next-base`) balances the partition's memory clocks
  (internal skew 24.2 ps) and iterates the budgets once. It reached +29.8 ps on `rel_ready` after
  the ECO, but five budget classes still miss, so the budgets need another round. The
  candidate was not released, and its layout, records and views are not committed;
- `spine_usage` in `signoff/pending`: the placement-stage global route of T9 left 4 gcell
  edges on M6 over the adjusted capacity; T10 has none (66.9% of M4 and 61.7% of M6), and the
  row stays until another placement confirms it;
- the router's estimate at the top fails `make rc-correlation` on release 1.0.1 (run C2): at
  SS the mean of sign-off's 50 worst setup endpoints reads 11.9 ps (stock) and 13.5 ps (ECO)
  optimistic, because the crossbar's nets along the spine read fast while the `rel_ready`
  wires read slow, and no set of layer values fits both. The partition passes at every corner
  on both kits, and the top's FF hold, which failed in C1, now agrees within 1.0 ps. The ECO
  therefore times routed nets on an extraction;
- four surviving mutants, with reasons in `tb/survivors.rst`: three at the top and the
  partition's notice tracker held short of four (#100), none of which can act under the
  specification's input rules; `release_order` now catches a tracker of two or three packets.

Known weaknesses of the tests:
- `wrap_jump` reaches its case only through the dispatcher's tie rule and a 14-cycle notice
  delay that the testbench models from the RTL; with a delay of 15 cycles or more it no longer
  reaches it, and it then fails rather than passing;
- the four-packet burst of `release_order` cannot tell a notice tracker of three packets from
  one of four at a queue depth of 2 (the design has 6);
- sign-off takes at most twelve run entries, so four of the cases share two entries;
- the standalone constraints were timed against sign-off in mode `func` at SS and FF on both
  levels of M3, and gave sign-off's worst setup and hold slack to 0.1 ps; shift mode and TT
  were written but not timed;
- the ECO's frozen start and reference netlist are the stock ones with the same one-for-one
  swaps applied (`kit/swap_cells.py`), because the updated kit has no view of a banned cell;
  `checks/eco_check.py` compares the ECO with the unswapped stock database.

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the asap7 platform in `$FLOW_HOME`, OpenROAD, KLayout's Python module, Verilator, Python 3
and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with
their versions and steps.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command (27.6 minutes on this machine from a clean clone at commit c5471ff with an empty HOME, beside one other full run, 12 of 12 steps passed; 24.0 minutes alone at 7353c83 with 11 steps): model tests, document check, bench, coverage and mutants of the top, bench and coverage of the partition, partition placement with its checks, equivalence, early sign-off of both levels, floorplan, scan, ECO-check and kit-update self-tests, the bad inputs of flat timing, of the SPEF port step and of both views-against-flat checks, and the standalone constraints' writer |
| `make signoff` | the partition from the netlist to GDS and its timing views on an extraction-only run, then its stock sign-off beside the top's layout, then the top's stock sign-off and own checks beside the kit-update ECO of both levels with its sign-off at the release bars, the hand-off and the own checks after the ECO. Run M1 at ee2d478 passed every step in 125 minutes; run M3 at 0769699 (release 1.0.1) passed the four sign-off runs and failed the hand-off and the own checks listed under Open, in 2 hours 56 minutes beside two other full runs (`runs/m3_make_signoff.rst`) |
| `make hierarchy-checks`, `make eco-hierarchy-checks` | the own checks across the hierarchy on the stock and on the ECO sign-off runs: flat timing, clock arrival, the views against flat timing, the IR split, channels, SLVT share, and after the ECO the partition's budgets against the assembled cluster |
| `make handoff-self-test` | the standalone constraints' writer on a small block, one good and three bad inputs |
| `make rc-correlation` | the router's wire estimate against sign-off's extraction, each level on both kits (runs C1 and C2) |
| `make kit` | the updated kit, a changed copy of the platform in `build/kit` |
| `make partition-eco cluster-eco` | the ECO of each level on its routed stock database |
| `make handoff` | the hand-off views of both levels after the ECO, in `build/handoff` |
| `make synth` | synthesis of the partition and the top |
| `make bench` | the bench check of both levels |
| `make model` | the Murphi models of the ordering protocol (outside CI) |
| `make pictures` | the layout pictures in `doc/images` |

Build results go to `build/`, which is never committed. Runs that decided something are
recorded in `runs/`.
