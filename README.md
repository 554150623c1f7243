# Andkhoy-MRE

Andkhoy-MRE is the multicast replication engine cluster of one switch pipeline, on ASAP7 at
1.0 GHz. It takes one 40-bit multicast descriptor per cycle, replicates each packet into one
48-bit copy for every member port of its group, and releases the copies to the pipeline's 64
egress ports in packet order per port, on 16 valid/ready release streams. The cluster is eight
hardened copies of one engine partition (`mre_partition`, 11,500 cells and five SRAM macros
each) around a top (`mre_cluster`, 7,800 cells) that holds the dispatcher, the allocator and
crossbar of the release path, and an AHB-Lite configuration slave on its own clock.

![Routed top](doc/images/cluster_routed.png)

The routed top of run T9 (made by `make pictures`): the eight partitions as abstracts, upper
row R0 and lower row mirrored, the spine between them with the top's logic and wiring, and the
release gates in the strips along the north and south edges. The routed partition is in
`doc/images/partition_routed.png`: the two node banks facing each other in the north-west, the
group table at the south-west corner, the two window macros on the north edge, and the spine
edge with its pins at the bottom.

## Targets and results

RTL is frozen at commit ebe21ce; the one later change (656add6) only arms the simulation
checks later, and the synthesized netlists are unchanged. The stock sign-off's databases, which
are also the ECO's start, are those of the partition of run P5 and the top of run T9, and the
ECO's are those of runs E1 and E2. All four were built from the layout inputs of commit
9a641a0, and later commits change none of them, so `make` rebuilds them from the present
commit. Slack is at SS (0.63 V, 100 C) or FF as named, with 5% derates and 30 ps setup uncertainty. Paths into and out of the SRAMs
rest on their typical-only timing views, so those figures are estimates.

| Target | Limit | Stock sign-off (P5, T9) | ECO sign-off on the updated kit (E1, E2) | Source |
|---|---|---|---|---|
| Sustained copies per cycle (groups of 8 to 32 ports) | at least 6.0 | 6.67 | 6.67 | testbench run `workload` |
| Partition sign-off, func and shift, SS and FF | SIGNOFF PASS | SIGNOFF PASS (28 checks in the run with `--record`, 29 with record in `make signoff` from a clean clone) | SIGNOFF PASS (29 checks, frozen included; 30 with record at the release bars in `make signoff`) | `make partition-signoff`, `make partition-eco-signoff` |
| Top sign-off, func and shift, SS and FF | SIGNOFF PASS | SIGNOFF PASS (30 checks, levels and record included) in `make signoff` from a clean clone at ee2d478; the first whole run of T9 failed levels alone, since it took the ECO partition's run | SIGNOFF PASS at the release bars (32 checks, rebuilt, frozen, levels and record included) in `make signoff` from a clean clone at ee2d478; the first whole run of E2 failed levels alone, for the same cause | `make cluster-signoff`, `make cluster-eco-signoff` |
| Banned cells (kit update) | none | 16 a partition, 548 at the top (allowed on the stock kit) | 0 and 0 | `checks/eco_check.py` |
| Instances changed beyond the one-for-one swaps | at most 10% | | 0.15% partition, 1.68% top | `checks/eco_check.py` |
| Macros, partition pins, ports moved | none | | none; sign-off frozen passes (ports, pins, pin order, outline, logic, clock tree) | `checks/eco_check.py`, sign-off |
| Partition setup and hold, func SS / FF, shift SS / FF | not negative | setup +88.0 / +232.6 / +4,830 / +4,902 ps, hold +28.0 / +9.1 / +28.0 / +9.1 ps | setup +67.7 / +224.9 / +4,829 / +4,901 ps, hold +28.6 / +10.1 / +28.6 / +10.3 ps | sign-off |
| Top setup and hold, partitions as timing views, func SS / FF, shift SS / FF | not negative | setup +30.5 / +213.2 / +740.3 / +876.1 ps, hold +58.5 / +13.1 / +58.5 / +13.1 ps | setup +3.3 / +205.4 / +726.8 / +871.3 ps, hold +59.3 / +14.4 / +59.3 / +14.4 ps | sign-off |
| Flat setup, func SS / FF, shift SS / FF | not negative | +33.5 / +213.1 / +740.2 / +876.1 ps | +3.8 / +205.2 / +726.8 / +871.3 ps | `checks/flat_timing.sh` |
| Flat hold, func SS / FF, shift SS / FF | not negative | +43.1 / +11.3 / +48.8 / +14.2 ps | +42.8 / +11.2 / +49.4 / +14.4 ps | `checks/flat_timing.sh` |
| Views against flat timing at the partition pins | aim 5 ps | within 4.9 ps at every class of pin, 10 worst pins each, SS and FF (run V2 on T9) | within 2.8 ps at every class of pin, SS and FF (run V3) | `checks/view_gap.sh` |
| The top's views against flat timing at its own ports | aim 5 ps | | within 1.5 ps at every class, direction and check, 10 worst ports each, SS and FF, but the AHB outputs' hold: 12.9 ps at SS and 6.5 ps at FF, the view pessimistic (run V3; 17.6 ps with the views on the router's extraction) | `checks/port_gap.sh` |
| Clock insertion and skew through the hierarchy (SS, late derate) | at most 595 ps and 100 ps | 446.9 ps, 76.2 ps | 449.5 ps, 76.9 ps | `checks/flat_timing.sh --clock-tree` |
| Clock shares: top to the partition pins, pin spread, partition | 265 ps, 25 ps, 230 ps with 50 ps skew | 249.4 ps, 1.1 ps, 197.5 ps with 23.4 ps | 251.0 ps, 1.2 ps, 198.6 ps with 23.7 ps | `checks/flat_timing.sh --clock-tree` |
| Static IR drop: partition, top, sum | 1%, 2%, 3% | 0.46% and 0.47% partition, 1.52% and 1.46% top, 1.97% in all (VDD and VSS) | 0.46% and 0.47% partition, 1.52% and 1.46% top, 1.97% in all | sign-off, `checks/ir_split.py` |
| SLVT share of standard cells | at most 32% | 0.3% partition, 11.2% top | 0.2% partition, 9.0% top | `checks/slvt_share.py` |
| Partition utilization | 53% | 53.0% over the outline (sign-off counts 61.8% over its own core, which leaves out the column of macros on the west edge) | the same | `checks/check_floorplan.py`, sign-off |
| Channels between partitions | at most 12 um | 8.208 um | 8.208 um | `checks/channels.py` |
| Die outline | near 2.2:1; partition at most 9,100 um2, die at most 97,500 um2 | 454.03 x 209.52 um (2.17:1, 95,129 um2); partition 106.27 x 84.24 um (8,952 um2) | the same | sign-off goals `die_area_um2`, `doc/plan.rst` |
| Spine at global route | no overflow | 66.6% of M4 and 60.2% of M6 at the busiest cut in run T8; in T9 4 gcell edges 4 tracks over the adjusted capacity (open, detailed routing clean) | the same routing | `make cluster-grt` |
| Routed standard cells | at most 23,000 and 16,000 at synthesis | 14,626 a partition, 19,492 at the top (12,130 and 7,814 at synthesis) | 14,648 and 19,756 | sign-off |

Sign-off excerpts (lines of the other passing checks left out):

```
make signoff from a clean clone at ee2d478 (run M1)
SIGNOFF PASS mre_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS mre_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
SIGNOFF PASS mre_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
SIGNOFF PASS mre_cluster_eco: 32 passed; not applicable: antenna, faults
make signoff: every step passed

partition after the ECO (run E1, whole run with --record)
PASS  frozen       6 of 6 items passed, 252 s
PASS  slack        36 of 36 items passed, 358 s
PASS  drc          3 of 3 items passed, 2166 s
SIGNOFF PASS mre_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

top after the ECO (run E2, whole run)
PASS  rebuilt      10 of 10 items passed, 109 s
PASS  frozen       6 of 6 items passed, 420 s
PASS  electrical   13 of 13 items passed, 505 s
PASS  slack        36 of 36 items passed, 508 s
PASS  lvs          7 of 7 items passed, 2052 s
PASS  drc          3 of 3 items passed, 4850 s
FAIL  levels       0 of 1 items passed, 0 s
        fail mre_partition: no run of its own has judged this GDS
SIGNOFF FAIL mre_cluster_eco (not signed off): 30 passed; failed: levels

levels, power and ir again once each top names its partition's run (T9, then E2)
PASS  power        4 of 4 items passed, 521 s
PASS  ir           2 of 2 items passed, 860 s
PASS  levels       1 of 1 items passed, 0 s
figures: power_mw=294.91
PASS  power        4 of 4 items passed, 351 s
PASS  ir           2 of 2 items passed, 656 s
PASS  levels       1 of 1 items passed, 0 s
figures: power_mw=295.04
```

## Status

Both levels are signed off on the stock kit and, through the kit-update ECO, on the updated
kit. One run of `make signoff` from a clean clone at commit ee2d478 rebuilt both levels to the
same DEF files as runs P5 and T9, and gave SIGNOFF PASS four times: the partition (29 checks)
and the top (30) on the stock kit, and the partition (30) and the top (32) after the ECO, both
with `--release`. Every figure it recorded matched the table above. The first whole runs of the top
(T9, E2) had failed levels alone: with the stock and the ECO partition runs both under
`build/signoff`, the command took the wrong one for each top, and its power check then left the
partitions' power out. Each top now names its partition's own run.

Release 1.0 is commit ee2d478: the design, its ECO and its hand-off views as that run signed
them off. Later commits change documents only.

The same run passed every own check, with the figures of the table: scan shift through every
chain, the four-state check, flat timing, clock arrival, the views against flat timing, the IR
split, channels and SLVT share, on the stock and on the ECO databases.

Closed:
- the specification (`doc/plan.rst`, `doc/interface.rst`), the review table
  (`doc/design_review.rst`, DR-1 to DR-22, each with its run), the ECO summary (`doc/eco.rst`)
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
  supply pins, SPEF at three corners, a standalone SDC for each mode and corner and the pin
  order of each level; the abstracts, timing views and pin orders are committed in `views/`,
  the timing views of both levels written on sign-off's extraction);
- the project's own checks on the stock and the ECO databases: scan shift through every chain,
  no unknown control output after reset, flat timing in both modes at SS and FF, the views
  against flat timing, clock arrival through the hierarchy, the IR split, SLVT share and
  channels.

Open:
- `spine_usage` in `signoff/pending`: the placement-stage global route of T9 leaves 4 gcell
  edges on M6 below `u_part1`'s spine pins nearest the crossbar 4 tracks over the adjusted
  capacity, with free tracks, and the route before detailed routing 2 edges by 2. Detailed
  routing ends with no violation. Two more spine rows cleared it in T8, and the next
  placement brought it back, so the demand comes from pin access and the wires that turn
  along the spine edge there, not from the track count;
- `port_gap` in `signoff/pending`: at the AHB read-data outputs the top's view gives hold
  up to 12.9 ps (SS) and 6.5 ps (FF) less slack than flat timing, which is pessimistic, because
  the router's timer, which writes the view, takes an `OA331x1` arc 12.4 ps faster than
  sign-off's timer (run V3). Every other class agrees within 1.5 ps;
- four surviving mutants, with reasons in `tb/survivors.rst`: three at the top (the notice
  tracker's full flag and its stall term, a queue's empty flag) that cannot act under the
  specification's input rules, and the partition's notice tracker starting at 2 after reset,
  which only costs cycles that no bound of the specification checks;
- the top's `rel_ready` inputs keep 3.3 ps of setup slack at SS after the ECO (30.5 ps on the
  stock kit). The partition's release budget leaves 10 ps for the top's side, where the port
  buffer and two hold buffers take about 66 ps (DR-20).

Known weaknesses of the tests:
- `wrap_jump` reaches its case only through the dispatcher's tie rule and a 14-cycle notice
  delay that the testbench models from the RTL; with a delay of 15 cycles or more it no longer
  reaches it, and it then fails rather than passing;
- sign-off takes at most twelve run entries, so four of the cases share two entries;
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
| `bash .ci/run` | the test command (17.5 minutes alone on this machine from a clean clone at commit 073f8aa with an empty HOME, 10 of 10 steps passed; 34.8 minutes at ee2d478 with `make signoff` running beside it): model tests, document check, bench, coverage and mutants of the top, bench and coverage of the partition, partition placement with its checks, equivalence, early sign-off of both levels, floorplan, scan, ECO-check and kit-update self-tests |
| `make signoff` | the partition from the netlist to GDS and its timing views on an extraction-only run, then its stock sign-off beside the top's layout, then the top's stock sign-off and own checks beside the kit-update ECO of both levels with its sign-off at the release bars, the hand-off and the own checks after the ECO (125 minutes from a clean clone at commit ee2d478 with the earlier order, in which the views waited for the whole sign-off: four times SIGNOFF PASS, every own check passed, run M1) |
| `make port-gap`, `make view-gap-eco` | the views of the top and of the partition after the ECO against flat timing, at the top's ports and at the partition pins |
| `make kit` | the updated kit, a changed copy of the platform in `build/kit` |
| `make partition-eco cluster-eco` | the ECO of each level on its routed stock database |
| `make handoff` | the hand-off views of both levels after the ECO, in `build/handoff` |
| `make synth` | synthesis of the partition and the top |
| `make bench` | the bench check of both levels |
| `make model` | the Murphi models of the ordering protocol (outside CI) |
| `make pictures` | the layout pictures in `doc/images` |

Build results go to `build/`, which is never committed. Runs that decided something are
recorded in `runs/`.
