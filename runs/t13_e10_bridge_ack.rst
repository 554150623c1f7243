T13 and E10: the top on the mended configuration bridge
=========================================================

Cause
-----

With ``fab_clk`` at 4.0 ns and ``core_clk`` at 1.0 ns, a COMMAND write followed by a fall of
``core_rst_n`` about 8 ns after its data phase made STATUS busy read 1, 1, 0, 0 and then 1 again
for about 250 ns, with no COMMAND write in between. The core side had finished the command and
raised ``cmd_ack`` after the pin fell but before the synchronized reset reached the bridge. The
reset then cleared ``cmd_ack`` and ``core_active``. The fabric side still ended the request on
the acknowledge that had passed its synchronizer, while the bridge left reset with its
synchronized request still high, took the same command again, saw the request fall, marked it
dropped and carried it out after the clear without an acknowledge. Busy, the OR of the request,
the synchronized acknowledge and the synchronized ``core_active``, read 0 until the second
``core_active`` arrived. Software that polls busy takes the first 0 as completion.

The new testbench run ``busy_core_reset`` sweeps the fall of ``core_rst_n`` from 0 to 16 ns
after the COMMAND write's data phase in 0.5 ns steps, for a group write, a node write, a read
and a clear, and reads STATUS in every ``fab_clk`` cycle until core_ready is back and busy is
0. On the RTL before the mend (commit fe49799) it failed at 7.5 to 9.0 ns for the writes and
the read, and at 3.5 to 5.0 ns for the clear::

    ERROR 13933.420 ns (core cycle 13933): group write, core_rst_n fell 7.50 ns after the COMMAND
    write: busy read 1 again 32 ns after the write, after reading 0 at 24 ns with no COMMAND write
    between (STATUS 00000001)

Fix
---

The bridge's reset branch keeps ``cmd_ack``, and ``core_active`` with it, while the synchronized
request is high, and returns to the acknowledge state (commit 7573745). The fabric side then ends
the request on an acknowledge that stays until the request falls, and the bridge does not take
the request a second time. A reset that comes before the acknowledge leaves the request high,
so busy stays 1 and the command is carried out after the clear. With the mend,
``busy_core_reset`` passes, and a group write reads back its value after the clear for falls
from 0 to 5.0 ns and 0 after it (taken effect before the reset only) for later falls. Every
other run passes unchanged. The new run shares a sign-off entry with ``reset_first_access``,
because sign-off takes at most twelve.

Layout
------

Only the top was synthesized and laid out again, with the scripts, floorplan, spine, pin order
and partition views of release 1.0.2. The machine had been replaced, so the partition and its
ECO were rebuilt from an empty build folder first. Their views came out equal to those in
``views/``, and their sign-offs passed again against the records of P8 and E7, the ECO's at
the release bars. Both top runs were made with ``--record`` in the working build of commit
5300e4e, after ``make views`` had written the top's new views, so the ECO run's rebuilt check
compared the new views with themselves.

::

    SIGNOFF PASS mre_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mre_cluster_eco: 31 passed; not applicable: antenna, faults, record

Worst slack of the top in ps, setup / hold, with the partitions as timing views:

=====================  =================  =================
Mode, corner           T12 and E8         T13 and E10
=====================  =================  =================
func SS                +40.7 / +35.3      +56.3 / +39.3
func FF                +213.6 / +12.0     +220.2 / +12.0
shift SS               +704.5 / +35.3     +727.0 / +39.3
shift FF               +854.6 / +12.0     +875.2 / +12.0
ECO func SS            +20.9 / +37.7      +35.1 / +40.0
ECO func FF            +203.0 / +12.9     +209.1 / +13.9
ECO shift SS           +690.1 / +37.7     +720.0 / +40.0
ECO shift FF           +849.0 / +12.9     +872.2 / +13.9
=====================  =================  =================

The worst setup of T13 at func SS is ``rel_ready[2]`` into ``u_part1`` (+56.3 ps). After the ECO
the worst is the reset gate from ``core_rst_n`` to ``rel_valid[7]`` (+35.1 ps), with
``rel_ready[11]`` into ``u_part5`` at +35.4 ps, over the aim of 20 ps. The worst hold at FF is
``u_dispatch.deal_desc[13]`` (+12.0 ps) in T13 and ``u_ahb_slave.wdata_lo[27]`` (+13.9 ps)
in E10.

Synthesis gave 7,807 cells against 7,814. The routed top has 17,938 standard cells against
18,461 in T12. Hold repair added 313 buffers after the clock tree and 147 on 73 endpoints
after global routing, against 658 on 87 endpoints after global routing in T12; which partition
pins those endpoints lie behind was not traced. Detailed routing ended with 0 violations.

========================  ====================================
Figure                    Top ECO (E10)
========================  ====================================
banned cells before       486
banned cells after        0
changed beyond swaps      33 added, 53 moved (0.48% of 17,938)
========================  ====================================

Own checks
----------

Run in the working build of commit 623ae2c on the four sign-off runs, all passed:

=========================================  ===========================  ===========================
Check                                      stock databases (P8, T13)    after the ECO (E7, E10)
=========================================  ===========================  ===========================
flat timing, func SS setup / func FF hold  +45.9 / +12.0                +22.4 / +13.2
clock insertion, skew                      459.7 ps, 62.6 ps            462.4 ps, 62.7 ps
top share, pin spread                      261.2 ps, 4.4 ps             263.1 ps, 4.6 ps
partition share, internal skew             198.5 ps, 21.6 ps            199.2 ps, 21.6 ps
views against flat, partition pins         1.3 ps at most               1.5 ps at most
the top's views against flat, its ports    not run                      1.3 ps at most
IR split                                   1.974%                       1.975%
SLVT share, partition and top              2.5% and 12.7%               1.8% and 10.4%
partition budgets against the cluster      not run                      SS, TT and FF
four-state check after reset               RTL, synthesized and final   hand-off netlists
                                           netlists of both levels
scan shift through every chain             final netlists               hand-off netlists
standalone constraints against sign-off    not run                      12 files within 0.001 ps
=========================================  ===========================  ===========================

The budget check gives the release ready inputs -47.4, -39.5 and -34.0 ps from the top at SS,
TT and FF, against minima of -60, -50 and -45 ps (release 1.0.2: -29.6, -26.9 and -24.3 ps).
Flat hold on those inputs at FF is +12.9 ps on the stock kit and +16.0 ps after the ECO.

The top's share of the clock insertion rose from 244.4 ps (T12) to 261.2 ps, 3.8 ps under the
plan's 265 ps, and to 263.1 ps after the ECO. The layout's own report after the clock tree
gave 245.0 to 245.6 ps at the eight partition pins, so the rise came in after the tree, with
routing and repair. Where was not traced.

Spine
-----

The placement-stage global route of T13 (``make cluster-grt``) leaves 2 gcell edges on M2 over
the adjusted capacity by 2 tracks, with free tracks, at the spine's north edge near x = 190 um.
The busiest cut uses 67.1% of M4 and 61.4% of M6. The layout's own global route after the clock
tree left 1 edge 1 track over at (239.4, 119.7 um), and detailed routing ended with 0
violations. The ``spine_usage`` row is back in ``signoff/pending``.

Not run
-------

- The clock phase between ``fab_clk`` and ``core_clk`` is fixed in the testbench, so
  ``busy_core_reset`` sweeps only the time of the fall. The reset is always 8 cycles long, no
  traffic runs during the sweep, so a group write that waits for packets to drain is not
  covered, and a node write or clear carried out twice cannot be told from one carried out once.
- The router-correlation run (C4) was not repeated.
- At power-up, a core reset released before the fabric reset has cleared the command request
  lets the bridge take the request's power-up value, and a command with the unreset command
  registers' contents can then be carried out after the clear. This was found by reading the RTL
  and is not simulated: the four-state check releases both resets together after 16 cycles.
  It is older than this change, which leaves it as it was.
