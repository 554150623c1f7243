# Andkhoy-MRE

Andkhoy-MRE is the multicast replication engine cluster of one switch pipeline, on ASAP7 at
1.0 GHz. It takes one 40-bit multicast descriptor per cycle, replicates each packet into one
48-bit copy for every member port of its group, and releases the copies to the pipeline's 64
egress ports in packet order per port, on 16 valid/ready release streams. The cluster is eight
hardened copies of one engine partition (`mre_partition`, 11,500 cells and five SRAM macros
each) around a top (`mre_cluster`, 7,800 cells) that holds the dispatcher, the allocator and
crossbar of the release path, and an AHB-Lite configuration slave on its own clock.

![Partition after global placement](doc/images/partition_placed.png)

The partition after global placement (made by `make pictures` from the placed DEF): the node
banks on the west edge, the group table at the south-east, the two window macros back to back
at the north edge, the spine edge with its pins at the bottom. The placed top, with the eight
partitions around the spine, is in `doc/images/cluster_placed.png`.

## Targets and results

Figures are from the tree of commit 41f968c (RTL unchanged since) and the runs recorded in `runs/`. Slack is at SS
(0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty. Paths into and out of the SRAMs
rest on their typical-only timing views, so those figures are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained copies per cycle (groups of 8 to 32 ports) | at least 6.0 | 6.67 | testbench run `workload` |
| Throughput model at the chosen queue depth (6) | at least 6.0 | 6.87 | `python3 model/mre_model.py --table` |
| Partition cells at first synthesis | planned 22,000, at most 44,000 | 11,516 (12,130 with the sign-off count) | `make synth` |
| Top cells at first synthesis | planned 15,000, at most 30,000 | 7,779 | `make synth` |
| Partition sign-off, func and shift, SS and FF | SIGNOFF PASS | SIGNOFF PASS (27 checks) | `make partition-signoff` (run P3) |
| Partition setup and hold slack, routed and extracted | not negative | +66.6 ps, +8.4 ps | sign-off, run P3 |
| Partition clock insertion and skew | share of 230 ps and 50 ps | 185 ps latency, 22 ps skew (sign-off); 197 ps to the latest sink with the late derate | run P3 |
| Partition static IR drop | at most 1% | 0.49% | sign-off, run P3 |
| Partition utilization | 53% | 52.8% over the outline (sign-off counts 68.1% over its own core, which leaves out the node-bank column) | `checks/check_floorplan.py` |
| SLVT share of cells | at most 32% | 0.2% (routed partition) | `checks/slvt_share.py`, sign-off |
| Channels between partitions | at most 12 um | 8.2 um | `checks/channels.py` |
| Spine use of M4 and M6 at global route | at most 85%, no overflow | 72.4% and 68.3%, no overflow | `make cluster-grt` (run T3) |
| Top setup slack after global placement | WNS no worse than -50 ps | +27 ps (partitions as placed views) | `make cluster-place` (run T3) |
| Partition pins' clock arrival from `core_clk` | top's share at most 265 ps, pins within 25 ps | 242.6 ps, 0.4 ps apart (before extraction) | `make cluster-cts` (run T4) |
| Die outline | near 2.2:1 | 435.0 x 215.5 um, 2.02:1 (review finding DR-13) | `make cluster-floorplan` |
| Top setup and hold, routed and extracted | not negative | setup +91 ps, hold -25.7 ps (shift, SS) and -18.1 ps (FF) | sign-off, run T5 |
| Clock insertion and skew through the hierarchy | at most 595 ps and 100 ps | not measured on the routed top yet (about 241 + 185 ps by the two runs) | `checks/flat_timing.sh --clock-tree` |
| Top static IR drop | at most 2% | not measured yet | `checks/ir_split.py` |

## Status

The partition is signed off (SIGNOFF PASS). The top is scanned, routed with no router
violations and streamed to GDS, but its first whole sign-off run fails (run T5), so the design
as a whole is not signed off. Every miss stands in `signoff/pending` with its figure and cause.

Closed:
- the specification (`doc/plan.rst`, `doc/interface.rst`) and the review table (`doc/design_review.rst`);
- the Python reference and throughput model, and the two ordering-protocol models in
  `model/murphi/` (no error; the old retire rule and done flops without wrap tags give the
  counterexamples of DR-1 and DR-2), run by `make model` outside CI;
- RTL of every unit at full size, all 40 macros;
- the testbench: nine runs pass on the RTL of both levels, with 99.7% of lines and 99.6% of
  branches covered, and the mutant check passes;
- the partition from RTL to GDS: floorplan, scan (four chains), clock tree, routing, hand-off views
  (`make partition-views`: LEF, Liberty at three corners, netlist, SPEF) and SIGNOFF PASS;
- the project's own checks at the partition: scan shift through every chain, no unknown control
  output after reset, equivalence of the synthesized netlist with the RTL.

Open:
- three surviving mutants (the notice tracker's full flag and its stall term, a queue's empty
  flag), which the testbench shows cannot act under the specification's input rules; the
  fourth (a stream's round-robin pointer) is caught by the run `release_order`;
- the top's sign-off misses: hold at FF and in shift, slew on its scan-enable tree, port
  buffers, crossing entries, the inserted scan segments in the equivalence checks, n-well taps
  and one short in LVS, gate-level simulation from random starts, and DRC, which had not
  finished;
- the partition's routed abstract covers its own pins, and the top cuts slots into a copy of it
  to route; the abstract itself must leave its pins open;
- flat timing, clock arrival and the IR split through the hierarchy, and the scan shift of the
  routed top, which need the top's finished sign-off run;
- RTL freeze is not declared.

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the asap7 platform in `$FLOW_HOME`, OpenROAD, Verilator, Python 3 and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` names with their versions.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model tests, document check, bench and mutants of both levels, partition placement with its checks, equivalence, early sign-off of both levels, floorplan and scan targets |
| `make synth` | synthesis of the partition and the top |
| `make partition-place` | partition floorplan through global placement, placed DEF, timing and picture |
| `make partition-abstract` | the partition's LEF and its timing views |
| `make cluster-layout` | top floorplan, placement and global route with abstract partitions |
| `make bench` | the bench check of both levels |
| `make model` | the Murphi models of the ordering protocol (outside CI) |

Build results go to `build/`, which is never committed. Runs that decided something are
recorded in `runs/`.
