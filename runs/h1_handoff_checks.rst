H1: hand-off checks on the databases of release 1.0.1
=====================================================

Run H1 ran the checks that ``make signoff`` gained around the hand-off on a complete build
of release 1.0.1 (commit 1c35f7a), whose databases are those of P7, T11, E5 and E6. No layout
was rebuilt. ``make handoff`` was not run whole, because in a fresh checkout its views and
extraction targets are older than their scripts and would have been written again. Its
constraint step was run alone with the changed writer, which wrote all 12 files byte for
byte as in the build, and ``make handoff-timing`` followed it. The other targets were
``make x-check``, ``make x-check-handoff``, ``make scan-sim-handoff``, ``make slvt-share``
and ``make handoff-self-test``.

Simulations
-----------

==================================================  ==================================================
Netlist                                             Result
==================================================  ==================================================
partition, hand-off after the ECO, scan shift       PASS, 4 chains, 1,081 and 1,082 cycles, 4,327 flops
cluster, hand-off after the ECO, scan shift         PASS, 8 core chains of 4,497 and 4,498 cycles, the
                                                    fabric chain of 238
partition, hand-off after the ECO, four-state       PASS, 780 core and 195 fab cycles, 32 copies
cluster, hand-off after the ECO, four-state         FAIL, ``scan_out`` unknown in 780 of 780 core cycles
cluster, stock final netlist (T11), four-state      FAIL, as after the ECO
RTL, both synthesized netlists, stock partition     PASS, as in M5
==================================================  ==================================================

The hand-off netlists were read with the cell models of the updated kit's copy. The first
attempt ran the hand-off's four-state check and both scan shifts at once in one work folder,
and each run rewrote the shared model list while the others read it::

    build/handoff/mre_partition.v:15227: error: no module, interface, program or primitive is named INVx1_ASAP7_75t_R

Each run of the simulation script now keeps its model copies and list under its own process
number, and the runs above were made again after that change.

The four-state check had never run on the top's final netlist. It fails there on the stock
kit and after the ECO alike::

    xcheck cluster-final: FAIL, XCHECK FAIL: unknown scan_out in 780 of 780 core and 0 of 195 fab cycles, 32 copies released
      ERROR: checks/xprop_tb.sv:84: unknown core output at    16.0 ns: desc_ready 0 rel_valid 0000000000000000 scan_out xxxx11xx

The top's scan stitch drives each ``scan_out[k]`` from the last flop of its top segment through
a port buffer, without the AND gate on ``scan_en`` that the partition's stitch has had since
run P3. Six segments end on registers without reset, ``u_dispatch.packet_desc[25]`` for
``scan_out[0]`` and crossbar flit stages for ``scan_out[1]`` and ``scan_out[4]`` to
``scan_out[7]``. The gate needs a new layout of the top and of its ECO, so the miss is listed
in ``signoff/pending`` as ``x_check``, and the integration notes say that the chip must ignore
``scan_out`` outside shift.

Standalone constraints
----------------------

Each of the 12 files was timed in its own OpenSTA session with four threads, on the hand-off's
netlist without supply pins, its SPEF of the corner and the updated kit's Liberty, the cluster
with the partition's timing model of the corner. On the first run every file of mode ``func``
agreed with the ECO sign-off within 0.001 ps, and every file of mode ``shift`` read
optimistic:

=============================  ============  ============  ============  ============
File                           Setup alone   Sign-off      Hold alone    Sign-off
=============================  ============  ============  ============  ============
``mre_partition.shift.SS``     +4831.711     +4816.854     +47.512       +44.564
``mre_partition.shift.TT``     +4883.145     +4870.170     +23.717       +23.717
``mre_partition.shift.FF``     +4909.442     +4896.367     +11.821       +11.813
``mre_cluster.shift.SS``       +678.146      +678.146      +45.372       +40.784
``mre_cluster.shift.TT``       +787.294      +787.294      +27.628       +21.435
``mre_cluster.shift.FF``       +845.409      +845.409      +14.089       +13.435
=============================  ============  ============  ============  ============

Sign-off's worst setup path at SS, from ``scan_lockup_2_3`` to the scan input of
``u_engine.g_node[0].stored[38]``, was unconstrained in the standalone session, and its capture
flop had no clock. Behind every clock gate only the falling edge of ``core_clk`` arrived::

    u_engine.g_node[0].u_gate.u_icg/GCLK: (core_clk v) r ---:--- f 5084.11:5102.33

The kit's clock gates make their CLK to GCLK fall arc conditional on ``(ENA) + (!ENA * SE)``,
and with ``scan_en`` at 1 OpenSTA then loses the rising edge at GCLK. Sign-off's timer reads the
gates without that condition. The standalone constraints were not the cause, so the writer was
left as it was for this. The check now reads copies of the kit's sequential libraries without
that one condition, which equal the ones that sign-off read (10 clock gates in each, 8 in
SLVT), and with them every file agrees:

============  ======================  =========================  ==========
Files         Worst difference        File                       Verdict
============  ======================  =========================  ==========
func, 6       0.001 ps (hold)         ``mre_cluster.func.SS``    PASS
shift, 6      0.001 ps (hold)         ``mre_cluster.shift.SS``   PASS
============  ======================  =========================  ==========

The table of all 12 files is in the integration notes under Hand-off files.

The writer now sets ``SIGNOFF_CORNER``, ``SIGNOFF_MODE`` or ``SIGNOFF_ROLE`` in each file
where the constraints read them, and expands a ``port_budget`` call whose bound is a variable.
The writer of release 1.0.1 copied such a call as it stood, with the procedure left out and the
variable unset, and passed. Today's constraints read none of the three, so the 12 files were
unchanged.

Bad inputs
----------

``make handoff-self-test`` took 4.8 s. The timing check's cases run on a block of nine cells
under ``tests/cases/handoff/timing``. The case with a setup uncertainty of 31 ps in place of
30 ps fails::

    block  func  SS      block.func.SS.sdc  +34.267           +35.267         +8.610           +8.610         1.000       FAIL
    FAIL standalone_timing: 1 of 1 files beyond 0.5 ps or not timed

and so do a sign-off hold figure 1 ps off, a missing figure, a port that matches nothing and a
missing netlist. The writer's new cases give each corner its own minimum when read by Tcl, and
fail on a constraint that reads ``SIGNOFF_VOLTAGE``.

SLVT share
----------

=============  =========================  =========================
Level          Stock (P7, T11)            After the ECO (E5, E6)
=============  =========================  =========================
mre_partition  1.4% (206 of 14,998)       0.6% (84 of 15,023)
mre_cluster    13.6% (2,445 of 17,962)    11.3% (2,031 of 17,966)
=============  =========================  =========================

The top's figure counts the top's own cells. Both are within the 32% limit.

Not run
-------

``make signoff`` and ``make handoff`` as a whole were not run in H1. The self-test of the
simulation script passed (22 s).

Fix
---

The top's stitch now puts an AND gate on ``scan_en`` in front of every scan output's port
buffer, as the partition's does. On the top of run T12 the four-state check of the final
netlist passes (780 core and 195 fab cycles, 32 copies released) and the scan shift passes on
all nine chains, and run M6 ran both on the hand-off's netlists inside ``make signoff``.
