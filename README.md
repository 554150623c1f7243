# Andkhoy-MRE

Andkhoy-MRE is the multicast replication engine cluster of one switch pipeline, on ASAP7 at
1.0 GHz. It takes one 40-bit multicast descriptor per cycle, replicates each packet into one
48-bit copy for every member port of its group, and releases the copies to the pipeline's 64
egress ports in packet order per port, on 16 valid/ready release streams. The cluster is eight
hardened copies of one engine partition (`mre_partition`, 11,500 cells and five SRAM macros
each) around a top (`mre_cluster`, 7,800 cells) that holds the dispatcher, the allocator and
crossbar of the release path, and an AHB-Lite configuration slave on its own clock.

![Routed top](doc/images/cluster_routed.png)

The routed top (made by `make pictures` from the final DEF): the eight partitions as abstracts,
upper row R0 and lower row mirrored, the spine between them with the top's logic and wiring,
and the release gates in the strips along the north and south edges. The routed partition is
in `doc/images/partition_routed.png`: the node banks on the west edge, the group table at the
east, the two window macros at the north edge, the spine edge with its pins at the bottom.

## Targets and results

RTL is frozen at commit ebe21ce. The figures come from the partition built at commit cb0caba
(run P4) and the top built at commit e2bae98 (run T6); later commits change no layout input.
Slack is at SS (0.63 V, 100 C) or FF as named, with 5% derates and 30 ps setup uncertainty. Paths into and out of the SRAMs rest on their
typical-only timing views, so those figures are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained copies per cycle (groups of 8 to 32 ports) | at least 6.0 | 6.67 | testbench run `workload` |
| Partition cells at first synthesis | planned 22,000, at most 44,000 | 11,516 (12,130 with the sign-off count) | `make synth` |
| Top cells at synthesis | planned 15,000, at most 30,000 | 7,814 (sign-off count) | `make synth` |
| Partition sign-off, func and shift, SS and FF | SIGNOFF PASS | SIGNOFF PASS (27 checks) | `make partition-signoff`, run P4 |
| Top sign-off, func and shift, SS and FF | SIGNOFF PASS | SIGNOFF OPEN: all checks pass but lvs wells, a fault of the command (below) | `make cluster-signoff`, run T6 |
| Partition setup and hold, routed and extracted | not negative | +94.1 ps (func SS), +8.0 ps (shift FF) | run P4 |
| Top setup and hold, partitions as timing views | not negative | setup +44.6 ps (func SS), hold +9.4 ps (FF) | run T6 |
| Flat setup, func SS / FF, shift SS / FF | not negative | +10.0 / +192.7 / +785.3 / +899.6 ps | `checks/flat_timing.sh` |
| Flat hold, func SS / FF, shift SS / FF | not negative | +42.7 / +10.5 / +42.7 / +10.5 ps | `checks/flat_timing.sh` |
| Clock insertion and skew through the hierarchy (SS, late derate) | at most 595 ps and 100 ps | 449.4 ps, 77.1 ps | `checks/flat_timing.sh --clock-tree` |
| Clock shares: top to the partition pins, pin spread, partition | 265 ps, 25 ps, 230 ps with 50 ps skew | 248.8 ps, 2.2 ps, 200.7 ps with 28.4 ps | `checks/flat_timing.sh --clock-tree` |
| Static IR drop: partition, top | 1%, 2% (3% in all) | 0.49%, 1.27%; 1.77% through both | sign-off runs P4 and T6, `checks/ir_split.py` |
| SLVT share of standard cells | at most 32% | 0.3% partition, 13.4% top (routed) | `checks/slvt_share.py` |
| Partition utilization | 53% | 52.8% over the outline (sign-off counts 68.1% over its own core, which leaves out the node-bank column) | `checks/check_floorplan.py` |
| Channels between partitions | at most 12 um | 8.208 um | `checks/channels.py` |
| Spine use of M4 and M6 at global route | at most 85%, no overflow | 68.3% and 63.9%, one gcell edge one track over the adjusted capacity (open) | `make cluster-grt`, run T6 |
| Routed standard cells | | 14,683 a partition, 18,860 at the top | `checks/slvt_share.py` |
| Die outline | near 2.2:1 | 435.02 x 217.62 um, 2.00:1, `die_area_um2` 94,669 (review finding DR-13) | `make cluster-floorplan`, derived in `doc/plan.rst` |

Sign-off excerpt of the top (run T6, lines of the other passing checks left out):

```
PASS  slack        36 of 36 items passed, 140 s
PASS  equiv        6 of 6 items passed, 341 s
PASS  bench        16 of 16 items passed, 363 s
PASS  gatesim      24 of 24 items passed, 462 s
PASS  clocks       16 of 16 items passed, 473 s
PASS  rtl          6 of 6 items passed, 478 s
PASS  ir           2 of 2 items passed, 837 s
OPEN  lvs          6 of 7 items passed, 879 s
        fail wells: 1672 n-wells reach no tap (fill every row): 386.289,162.27 um, ...
PASS  mutants      2 of 2 items passed, 1525 s
PASS  drc          3 of 3 items passed, 2183 s
PASS  levels       1 of 1 items passed, 0 s
SIGNOFF OPEN mre_cluster (not signed off): 28 passed; open: lvs; not applicable: frozen,
antenna, rebuilt, faults, record
```

## Status

The partition is signed off. The top passes every check of the sign-off command but lvs
wells, where the command counts the n-wells inside the partitions without reading their tap
cells. That row stands in `signoff/pending` with a reason that starts with 'tool:', and
`checks/well_taps.py` stands in: it finds a tap in every n-well of the top's flattened GDS.
The design as a whole is therefore not signed off.

Closed:
- the specification (`doc/plan.rst`, `doc/interface.rst`) and the review table
  (`doc/design_review.rst`, DR-1 to DR-18, each with its run);
- the Python reference and throughput model, and the ordering-protocol models in
  `model/murphi/` (no error; variants give the counterexamples of DR-1, DR-2 and DR-3), run by
  `make model` outside CI;
- RTL of every unit at full size, all 40 macros, frozen at ebe21ce;
- the testbench: twelve run entries (seventeen cases) pass on the RTL and on the synthesized
  and final netlists from random starts, they cover 100% of lines and branches at both levels
  (at least 90% is checked in CI), and the mutant check passes;
- both levels from RTL to GDS: floorplan, scan, clock trees, power grid, routing and the
  partition's hand-off views (`make partition-views`: LEF, Liberty at three corners, netlist,
  SPEF);
- the project's own checks: scan shift through every chain of both levels, no unknown control
  output after reset, flat timing in both modes at SS and FF, clock arrival through the
  hierarchy, channels, SLVT share and the IR split.

Open, each in `signoff/pending`:
- lvs wells at the top (tool: the command reads no tap inside the partitions);
- the placement-stage global route leaves one gcell edge at the crossbar one track over its
  adjusted capacity, with free tracks; detailed routing is clean;
- three surviving mutants of the top's run (the notice tracker's full flag and its stall term, a
  queue's empty flag), which the testbench shows cannot act under the specification's input
  rules;
- three surviving mutants of the partition's run: the window's head skip taken with copies
  still buffered (a stalled port with 40 empty packets behind it catches it in a copy of the
  RTL mutated in every partition, but not as sign-off applies it, so the stall must probably
  be repeated in every partition), the notice tracker starting at 2 after reset (it costs a few
  cycles only while every head already waits, which no bound of the specification catches),
  and the group table enabled in scan mode (the testbench holds `scan_mode` low);
- the kit-update ECO has not started.

Known weaknesses of the tests:
- the runs `wrap_jump` and `error_each_engine` reach their cases through the dispatcher's
  tie rule and the measured 12-cycle notice delay of an empty packet; if either changes, they
  still check order and progress but may no longer reach those exact cases;
- sign-off takes at most twelve run entries, so four of the cases share two entries
  (`+test=wrap_jump,first_of_32` and `+test=group_rewrite,held_command`).

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the asap7 platform in `$FLOW_HOME`, OpenROAD, KLayout's Python module, Verilator, Python 3
and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with
their versions and steps.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command (17 minutes on this machine at commit d811873): model tests, document check, bench, coverage and mutants of the top, bench and coverage of the partition, partition placement with its checks, equivalence, early sign-off of both levels, floorplan, scan and tap targets |
| `make signoff` | every level from the netlist to GDS, the sign-off command on each, then the scan, four-state and hierarchy checks (81 minutes from a clean clone at commit 46cfebb: the partition gives SIGNOFF PASS, the top SIGNOFF OPEN with its record check passing, every own check passes) |
| `make synth` | synthesis of the partition and the top |
| `make partition-final partition-views` | the routed partition and its hand-off views |
| `make cluster-gds` | the routed top and its GDS |
| `make bench` | the bench check of both levels |
| `make model` | the Murphi models of the ordering protocol (outside CI) |
| `make pictures` | the layout pictures in `doc/images` |

Build results go to `build/`, which is never committed. Runs that decided something are
recorded in `runs/`.
