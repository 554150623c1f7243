# Andkhoy-MRE

Andkhoy-MRE is the multicast replication engine cluster of one switch pipeline, on ASAP7 at
1.0 GHz. It takes one 40-bit multicast descriptor per cycle, replicates each packet into one
48-bit copy for every member port of its group, and releases the copies to the pipeline's 64
egress ports in packet order per port, on 16 valid/ready release streams. The cluster is eight
hardened copies of one engine partition (`mre_partition`, 11,500 cells and five SRAM macros
each) around a top (`mre_cluster`, 7,800 cells) that holds the dispatcher, the allocator and
crossbar of the release path, and an AHB-Lite configuration slave on its own clock.

![Routed top](doc/images/cluster_routed.png)

The routed top of run T15 (made by `make pictures` from the working build at commit 2db652a):
the eight partitions as abstracts, upper row R0 and lower row mirrored, the spine between them
with the top's logic and wiring, and the release gates in the strips along the north and south
edges. The routed partition of run P8 is in `doc/images/partition_routed.png`: the two node
banks facing each other in the north-west, the group table at the south-west corner, the two
window macros on the north edge, and the spine edge with its pins at the bottom.

## Current state (commit 489cbce, runs T15, E13 and M10)

Since release 1.0.3:
- The configuration bridge takes the command request only while its own two-flop copy of
  `fab_rst_n` on `core_clk` is high (commit 02f27ef), so a power-up value of the request or of
  the command registers is never carried out or shown as busy. The testbench run
  `power_up_request` failed at 17 of 17 phases on the RTL before the mend and passes after it
  (`runs/t14_e11_power_up.rst`).
- The top's clock trunk has a repeater at the middle of its spine run (commit 868a34f). The
  router tapers the trunk's non-default wires to the default width, and the unbroken run had put
  the top's share of the clock insertion at 265.9 ps after the ECO, over the plan's 265 ps. It
  is now 259.2 ps stock and 260.4 ps after the ECO (`runs/t15_e13_clock_trunk.rst`).
- The top's kit-update ECO first sizes up the top's side of the partitions' `cfg_init_done`
  pins (`flow/cluster/eco_closure.tcl`, commit 7577601), which the layout's budget view
  under-reads. Without it the port budget check found that side 3.1 ps over its 610 ps budget
  after the ECO (run E12); with it the side needs 527.1 ps.

Only the top was laid out again (runs T14, then T15 from T14's placement). The partition's stock
and ECO sign-offs passed against the records of P8 and E7, and the top's records are T15 (stock,
SIGNOFF PASS, setup +64.1 ps, hold +9.7 ps) and E13 (kit-update ECO, SIGNOFF PASS, setup
+44.1 ps, hold +12.5 ps). Run M10, `make signoff` from a clean clone of 489cbce, rebuilt every layout byte for byte, passed all four sign-off runs against the recorded figures (both ECO runs at the release bars, the committed views compared) and every own check, with exit status 0 in 44 minutes. No ECO script or metal patch of an earlier layout is left
unused.

## Targets and results

The figures are those of the build inputs of commit 489cbce. The stock sign-off's databases,
which are also the ECO's start, are those of the partition of run P8 and the top of run T15,
and the ECO's are those of runs E7 and E13 (`runs/t15_e13_clock_trunk.rst`,
`runs/p8_e8_release_base.rst`). Run M10, `make signoff` from a clean clone of that commit,
rebuilt them byte for byte, passed all four sign-off runs against the recorded figures, and passed every own check (`runs/t15_e13_clock_trunk.rst`). Release 1.0.3 is commit 623ae2c (runs P8, T13, E7 and E10, `runs/m7_make_signoff.rst`). Slack is at SS
(0.63 V, 100 C) or FF as named, with 5% derates and 30 ps setup uncertainty. Paths into and
out of the SRAMs rest on their typical-only timing views, so those figures are estimates.
Release 1.0.2 (commit cdf83f0, runs P8, T12, E7 and E8) is described in `runs/m6_make_signoff.rst`,
release 1.0.1 (commit 1c35f7a, runs P7, T11, E5 and E6) in
`runs/m5_make_signoff.rst`, and release 1.0 (commit ee2d478) in `runs/m1_make_signoff.rst`.

| Target | Limit | Stock sign-off (P8, T15) | ECO sign-off on the updated kit (E7, E13) | Source |
|---|---|---|---|---|
| Sustained copies per cycle (groups of 8 to 32 ports) | at least 6.0 | 6.67 | 6.67 | testbench run `workload` |
| Partition sign-off, func and shift, SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS (29 checks, P8's record compared) | SIGNOFF PASS (30 checks) at the release bars, E7's record compared | `make partition-signoff`, `make partition-eco-signoff` |
| Top sign-off, func and shift, SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS (29 checks, levels included, record written) | SIGNOFF PASS (31 checks, frozen and levels included, record written); at the release bars with the record and views compared in M10 | `make cluster-signoff`, `make cluster-eco-signoff` |
| Banned cells (kit update) | none | 106 a partition, 511 at the top (allowed on the stock kit) | 0 and 0 | `checks/eco_check.py` (E7, E13) |
| Instances changed beyond the one-for-one swaps | at most 10% | | 0.07% partition (10 hold buffers added), 0.51% top (3 added, 9 resized, 80 moved) | `checks/eco_check.py` (E7, E13) |
| Macros, partition pins, ports moved | none | | none | `checks/eco_check.py`, sign-off frozen (E7, E13) |
| Partition setup and hold, func SS / FF, shift SS / FF | not negative | setup +30.8 / +119.9 / +4,795.4 / +4,882.3 ps, hold +30.6 / +2.2 / +42.9 / +10.9 ps | setup +12.1 / +115.2 / +4,795.3 / +4,882.2 ps, hold +39.1 / +5.1 / +42.2 / +13.2 ps | sign-off (P8, E7) |
| Top setup and hold, partitions as timing views, func SS / FF, shift SS / FF | not negative | setup +64.1 / +226.8 / +708.2 / +860.8 ps, hold +37.1 / +9.7 / +37.1 / +9.7 ps | setup +44.1 / +215.9 / +701.3 / +857.9 ps, hold +39.6 / +12.5 / +39.6 / +12.5 ps | sign-off (T15, E13) |
| Flat setup, func SS / FF, shift SS / FF | not negative | +45.9 / +226.6 / +708.2 / +860.8 ps | +22.4 / +215.7 / +701.3 / +857.8 ps | `checks/flat_timing.sh` (working build) |
| Flat hold, func SS / FF, shift SS / FF | not negative | +37.4 / +9.9 / +39.9 / +13.1 ps | +39.6 / +12.8 / +40.3 / +12.8 ps | `checks/flat_timing.sh` (working build) |
| Assembled `rel_ready` setup at func SS, views / flat | aim 20 ps after the ECO | +64.1 / +63.8 ps | +44.1 / +43.9 ps, over the aim (release 1.0.3: +35.4 / +35.1 ps) | sign-off (T15, E13), `checks/flat_timing.sh` (working build) |
| Partition hold minima against the assembled cluster, each corner | each covers the top's side | not part of `make signoff` | every maximum at SS and every minimum at SS, TT and FF holds; the release ready inputs get -53.6, -43.3 and -37.3 ps from the top against minima of -60, -50 and -45 ps, and `cfg_init_done` needs 527.1 ps of its 610 ps (613.1 ps in run E12, without the ECO's closure step) | `checks/flat_timing.sh --budgets --corners "SS TT FF"` (working build) |
| Views against flat timing at the partition pins, 10 worst pins of each class | aim 5 ps | within 0.8 ps (setup of the spine outputs at SS) | within 0.6 ps (setup of the spine outputs at SS) | `checks/view_gap.sh` (working build) |
| The top's views against flat timing at its own ports, 10 worst of each class | aim 5 ps | | within 1.1 ps on every class, direction, setup and hold at SS and FF; the scan outputs, held low in the functional mode, have no timed path | `checks/port_gap.sh` (working build) |
| Clock insertion and skew through the hierarchy (SS, late derate) | at most 595 ps and 100 ps | 457.8 ps, 73.7 ps; top share 259.2 ps (plan: 265 ps), pin spread 1.5 ps, partition share 198.6 ps with 21.6 ps of skew (plan: 50 ps) | 459.7 ps, 73.7 ps; top share 260.4 ps (265.9 ps in E11, before the trunk's spine repeater), partition share 199.3 ps with 21.6 ps of skew | `checks/flat_timing.sh --clock-tree` (working build) |
| Static IR drop through both levels | 1%, 2%, 3% | 1.974% worst rail in all | 1.975% | sign-off, `checks/ir_split.py` |
| SLVT share of standard cells | at most 32% | 2.5% partition, 12.4% top | 1.8% partition, 10.0% top | `checks/slvt_share.py` |
| Partition utilization | 53% | 53.6% over the outline in the placed design (sign-off counts 62.1% over its own core, which leaves out the column of macros on the west edge) | the same | `checks/check_floorplan.py` (CI), sign-off |
| Channels between partitions | at most 12 um | 8.208 um | 8.208 um | `checks/channels.py` |
| Die outline | near 2.2:1; partition at most 9,100 um2, die at most 97,500 um2 | 454.03 x 209.52 um (2.17:1, 95,129 um2); partition 106.27 x 84.24 um (8,952 um2), as in release 1.0 | the same | sign-off goals `die_area_um2`, `doc/plan.rst` |
| Spine at global route | no overflow | missed: 70.2% of M4 and 62.4% of M6 at the busiest cut, but 1 gcell edge inside the spine's north edge 1 track over the adjusted capacity, with free tracks, at the placement-stage global route of T14, whose placement T15 keeps; the layout's global route after the clock tree has none, and detailed routing is clean | the same routing | `make cluster-grt` (T14) |
| The router's wire estimate against sign-off's extraction | within 5 ps | partition within 2.4 ps; top missed, worst setup 5.9 ps below sign-off at FF, on the reset's bound to `rel_valid` | partition within 2.4 ps; top missed, worst setup 15.0 ps below sign-off at SS on the same bound; means of the 50 worst within 1.5 ps | `make rc-correlation` (run C5, on T13 and E10; not run again on T15) |
| Routed standard cells | at most 23,000 and 16,000 at synthesis | 14,876 a partition, 17,880 at the top (11,481 and 7,815 at synthesis) | 14,886 and 17,883 | sign-off |

Sign-off excerpts from the clean clone's run M10 at commit 489cbce (lines of the other
passing checks left out):

```
partition, stock kit (whole run; the record of P8 compared)
PASS  slack        36 of 36 items passed, 41 s
PASS  record       15 of 15 items passed, 0 s
SIGNOFF PASS mre_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

top, stock kit (whole run; the record of T15 compared)
PASS  slack        36 of 36 items passed, 47 s
PASS  record       16 of 16 items passed, 0 s
SIGNOFF PASS mre_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

partition after the ECO (--release; the record of E7 compared)
PASS  record       15 of 15 items passed, 0 s
SIGNOFF PASS mre_partition_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

top after the ECO (--release; the record of E13 and the committed views compared)
PASS  rebuilt      10 of 10 items passed, 14 s
PASS  drc          3 of 3 items passed, 841 s
PASS  record       16 of 16 items passed, 0 s
SIGNOFF PASS mre_cluster_eco: 31 passed; not applicable: lock, antenna, faults
```

The lock check has nothing to judge in a clone outside the project's own folder; it passed in
the working folder's runs of both levels, which pass 29 and 30 checks for the partition and
29 and 31 for the top.

## Release 1.0.3

Changes since release 1.0.2:
- The configuration bridge keeps an acknowledge that it has raised through a core reset until
  the request falls. Before, a core reset that reached the bridge just after its acknowledge
  made STATUS busy read 0 and then 1 again while the command ran a second time after the clear.
  The testbench run `busy_core_reset` sweeps the reset's fall over 0 to 16 ns after a COMMAND
  write of each code and reads STATUS in every `fab_clk` cycle. It failed at 7.5 to 9.0 ns
  (3.5 to 5.0 ns for a clear) on release 1.0.2 and passes now.
- The top was synthesized and laid out again on its scripts of release 1.0.2 (runs T13 and
  E10); the partition is unchanged.
- The interface specification gives a core reset of at least six `core_clk` cycles, what busy
  reads around a core reset, the time at which a sticky error shows after a walk's last copy,
  and several partition-port details that the design already had.

## Release 1.0.2

Changes since release 1.0.1:
- The partition has a hold minimum for each corner that sign-off times, by the plan's rule
  over that corner's own assembled figures (DR-29, run N4). The release ready inputs take
  -60, -50 and -45 ps at SS, TT and FF, and every other class keeps its minimum. The router's
  hold repair and the ECO's time each corner under its own constraints, and the budget check
  judges each corner's minimum against that corner's figure.
- Every scan output of the top is held low outside shift by a gate on `scan_en`, as in the
  partition, so the top's final netlist passes the four-state check after reset (DR-30,
  run H1).
- `make signoff` runs the four-state check and the scan shift on the hand-off's netlists after
  the ECO, the four-state check on the top's final netlist, and the SLVT share of the stock
  databases. `make handoff` times every standalone SDC it writes against sign-off's figure of
  its mode and corner and fails beyond 0.5 ps (DR-30).
- The test command runs its steps side by side within 15 cores (DR-31).
- Both levels were laid out again on the new constraints (runs P8, T12, E7 and E8), with the
  outline, die, spine, channels and macro places of release 1.0.1.

## Release 1.0.1

Changes since release 1.0:
- The cluster's timing views are written on an extraction-only sign-off run of each corner, as
  the partition's are, and `checks/port_gap.sh` compares them with flat timing at the cluster's
  ports (DR-23, run V3). The standalone constraints are written for each corner, with every
  delay counted from the register pin that sign-off resolved (DR-26).
- The timing views of both levels are written without the router's credit for gate inputs
  that switch together, which sign-off's timer does not give (DR-27, run V4). The views now
  agree with flat timing within 3.8 ps at the partition pins and 1.6 ps at the cluster's ports.
- The partition's port budgets are derived from what the assembled cluster takes outside each
  port in runs T9, E2 and E4 (`doc/plan.rst`, Port budgets; DR-24). `rel_ready` takes 590 ps
  and -40 ps, so its hold delay is inside the partition on the short branches, and the top
  puts no hold buffer on the wire from the port. Sign-off's sdc check holds the partition's
  constraints to the derived budgets.
- The maxima are fixed, and the top is laid out against them: its layout reads a budget view
  of the partition whose late arcs carry the partition's own setup slack at each port
  (`flow/scripts/budget_view.py`, DR-28). Every maximum then holds after the ECO.
- Each memory clock pin of the partition hangs from a buffer near the mean register arrival,
  which brings the partition's internal skew from 60.5 to 24.1 ps.
- The assembled `rel_ready` setup slack after the ECO is +33.9 ps with views and flat, from
  +3.3 ps in release 1.0.
- The router's wire estimate was correlated with sign-off's extraction (runs C1 to C4). The
  partition and both ECOs estimate on fitted layer values, and the ECO times the routed nets on
  an extraction of the start on the updated rules.
- `release_order` opens with a four-packet burst on one engine (DR-25).
- The partition holds the outline of release 1.0; the die, spine and channels stay.

An earlier commit, 0769699, was first named release 1.0.1 (run M3). It was signed off four
times but failed the own checks across the hierarchy (10 budget classes, the partition's
internal skew, the views against flat timing) and kept only +9.4 ps on `rel_ready`. The base of
commit 1c35f7a replaces it.

## Status

Both levels are signed off on the stock kit and, through the kit-update ECO, on the updated
kit at the release bars. The top's two whole runs with `--record` (T15, E13) and the
partition's two runs against the records of P8 and E7 were made in the working build, on a
machine whose build folder started empty, at commits whose build inputs are those of
489cbce. Run M10, `make signoff` from a clean clone of 489cbce, rebuilt every layout and view and passed the four sign-off runs against the recorded figures. The own checks passed in the working build and again in M10, on the stock and on the ECO databases, the partition's hold minima at every corner among them. The figures of this README come from those runs unless a run is named.

Closed:
- the specification (`doc/plan.rst`, `doc/interface.rst`), the review table
  (`doc/design_review.rst`, DR-1 to DR-31, each with its run), the ECO summary (`doc/eco.rst`)
  and the integration notes (`doc/integration.rst`);
- the Python reference and throughput model, and the ordering-protocol models in
  `model/murphi/`, run by `make model` outside CI;
- RTL of every unit at full size, all 40 macros; the last change is the configuration
  bridge's synchronized copy of the fabric reset, which withdraws a power-up request (02f27ef);
- the testbench: twelve run entries, `busy_core_reset` and `power_up_request` among them, pass
  on the RTL and on the synthesized and final netlists from random starts, cover 100% of lines
  and branches at both levels, and catch every mutant of both levels but the five in
  `tb/survivors.rst`;
- the top's share of the clock insertion, 259.2 ps stock and 260.4 ps after the ECO against the
  plan's 265 ps, with the trunk's spine repeater (runs T15 and E13);
- both levels from RTL to GDS on the stock kit, and the kit-update ECO of both on the updated
  kit (`make kit`, `flow/scripts/eco.tcl`), with no macro, pin or port moved;
- the partition's hold minima for each corner, checked against the assembled cluster at SS,
  TT and FF after the ECO (DR-29);
- the hand-off (`make handoff`: GDS, LEF, Liberty at three corners, netlists with and without
  supply pins, SPEF at three corners, standalone constraints for each mode and corner and the
  pin order of each level; the abstracts, timing views and pin orders are committed in
  `views/`). The standalone constraints are timed against sign-off inside `make handoff`, and
  the hand-off's netlists pass the four-state check and the scan shift (DR-30).

Open:
- the spine at the placement-stage global route of T14, whose placement T15 keeps: 1 gcell edge
  inside the spine's north edge near (104.6, 121.7 um) is 1 track over the adjusted capacity,
  with free tracks beside it. The layout's own global route after the clock tree has no
  overflow and detailed routing is clean. The row `spine_usage` in `signoff/pending` gives the
  history;
- five surviving mutants, with reasons in `tb/survivors.rst`: four at the top and the
  partition's notice tracker held short of four (#100), none of which can act under the
  specification's input rules; `release_order` catches a tracker of two or three packets;
- the router's estimate against sign-off's extraction (run C5, on T13 and E10): both partition
  levels are within 2.4 ps, but at the top the worst setup endpoint, the 1.0 ns bound from
  `core_rst_n` to `rel_valid`, is estimated 5.2 to 5.9 ps slower than sign-off at TT and FF on
  the stock kit and 7.3 to 15.0 ps slower after the ECO. The miss is on the safe side, and the
  layer values were not fitted again, since that would change both layouts. C5 was not run on
  T15, whose own timing after detailed routing reads that bound at -48.4 ps at `rel_valid[7]`,
  where sign-off gives +85.1 ps at its worst endpoint `rel_valid[5]`; the cause was not traced;
- the layout's budget view gives the partition's `cfg_init_done` 29 ps more room than sign-off's
  constraints do, because the partition's slack at that pin on the layout's own timing is
  113.1 ps against 142.1 ps. The top's ECO closes that one pin by sizing (run E13); why the two
  timings differ there, and whether other pins differ as much, was not examined;
- the partition's worst hold at FF is +2.2 ps on the stock kit (+5.1 ps after the ECO), on the
  release ready inputs into the window at the FF minimum of -45 ps. The router's hold repair
  stopped short of its 10 ps margin there, because a hold buffer on that branch also delays
  the setup path, and setup repair keeps 30 ps in hand. In flat timing those inputs keep
  +9.9 ps on the stock kit and +12.8 ps after the ECO, because the top gives them -37.3 ps at
  FF after the ECO against the budget's -45 ps;
- the top's worst hold at FF is +9.7 ps stock and +12.5 ps after the ECO (T13: +12.0 and
  +13.9 ps), on `rel_ready[4]` into `u_part2`;
- `power_up_request` builds the power-up state at the ports, with the resets always falling
  just after a `fab_clk` edge and the command registers holding the testbench's own group
  write; arbitrary power-up contents are not produced (`runs/t14_e11_power_up.rst`);

Known weaknesses of the tests:
- `wrap_jump` reaches its case only through the dispatcher's tie rule and a 14-cycle notice
  delay that the testbench models from the RTL; with a delay of 15 cycles or more it no longer
  reaches it, and it then fails rather than passing;
- the four-packet burst of `release_order` cannot tell a notice tracker of three packets from
  one of four at a queue depth of 2 (the design has 6);
- sign-off takes at most twelve run entries, so six of the cases share three entries;
- `busy_core_reset` sweeps only the time of the reset's fall, at a fixed phase between the two
  clocks, with an 8-cycle reset and no traffic, so a group write that waits for packets to
  drain is not covered, and a node write or clear carried out twice looks like one carried out
  once;
- the standalone constraints are compared with sign-off on worst setup and hold slack of each
  mode and corner only, not path by path;
- the standalone timing reads the kit's clock gates without their conditional fall arc, as
  sign-off does; an integrator's OpenSTA with the kit's Liberty as shipped loses every flop
  behind a gate in shift mode (run H1);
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
| `bash .ci/run` | the test command, its steps side by side within 15 cores, each at a pinned thread count (5.7 minutes from a clean clone of commit 249d3fe with an empty HOME, alone, 12 of 12 steps passed): model tests, document check, bench, coverage and mutants of the top, bench and coverage of the partition, partition placement with its checks, equivalence, early sign-off of both levels, floorplan, scan, ECO-check and kit-update self-tests, the bad inputs of flat timing and the budget check, of the SPEF port step and of both views-against-flat checks, and the standalone constraints' writer and timing |
| `make signoff` | the partition from the netlist to GDS and its timing views on an extraction-only run, then its stock sign-off beside the top's layout, then the top's stock sign-off and own checks (the four-state check and scan shift of the final netlists, the SLVT share and the checks across the hierarchy) beside the kit-update ECO of both levels with its sign-off at the release bars, the hand-off with its timing of the standalone constraints, the four-state check and scan shift of the hand-off's netlists, and the own checks after the ECO. Run M10 at 489cbce passed every step in 44 minutes, exit status 0 (`runs/t15_e13_clock_trunk.rst`); run M7 at 623ae2c (release 1.0.3) took 1 hour 30 minutes on an earlier machine |
| `make hierarchy-checks`, `make eco-hierarchy-checks` | the own checks across the hierarchy on the stock and on the ECO sign-off runs: flat timing, clock arrival, the views against flat timing, the IR split, channels, SLVT share, and after the ECO the partition's hold minima at SS, TT and FF and maxima at SS against the assembled cluster |
| `make x-check`, `make scan-sim`, `make x-check-handoff`, `make scan-sim-handoff` | the four-state check after reset and the scan shift through every chain, on the stock netlists and on the hand-off's netlists after the ECO |
| `make handoff-self-test` | the standalone constraints' writer and their timing against sign-off on a small block, with good and bad inputs |
| `make rc-correlation` | the router's wire estimate against sign-off's extraction, each level on both kits (runs C1 to C5; C5 fails at the top) |
| `make kit` | the updated kit, a changed copy of the platform in `build/kit` |
| `make partition-eco cluster-eco` | the ECO of each level on its routed stock database |
| `make handoff` | the hand-off views of both levels after the ECO, in `build/handoff`, ending with every standalone SDC timed against the ECO sign-off's worst slack of its mode and corner (`make handoff-timing`, fails beyond 0.5 ps) |
| `make synth` | synthesis of the partition and the top |
| `make bench` | the bench check of both levels |
| `make model` | the Murphi models of the ordering protocol (outside CI) |
| `make pictures` | the layout pictures in `doc/images` |

Build results go to `build/`, which is never committed. Runs that decided something are
recorded in `runs/`.
