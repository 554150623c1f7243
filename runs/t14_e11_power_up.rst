T14 and E11: the top with the fabric reset withdrawing the request
==================================================================

Cause
-----

At power-up the AHB slave's request flop and its command registers (code, table, index and
data, which have no reset) hold arbitrary values. The fabric side's synchronized reset clears
the request only at the third ``fab_clk`` edge after ``fab_rst_n`` falls, up to about 12 ns
after power-up. With the least core reset of six ``core_clk`` cycles, the configuration bridge
leaves its reset about 11 ns after power-up. At phases where the fabric side's third edge came
later, the bridge saw the synchronized power-up value of the request in its idle state, took
it and set ``core_active``, so STATUS read busy 1 with no COMMAND written. The request then
fell, the command was marked dropped, and it was carried out after the table clear with no
acknowledge, from whatever the command registers held: a group or node write of a random
entry, a read or a clear. The fault is older than release 1.0.3.

The new testbench run ``power_up_request`` builds that state at the ports, because sign-off's
bench rules let no bench reach inside the design. It writes TABLE_SEL and WDATA for a group
write of a valid entry with non-zero data, writes COMMAND, and pulls both reset pins low
together 0.05 ns after the data phase, before either synchronizer has asserted. The request
and the command registers then hold a write, as a power-up can leave them. ``core_rst_n``
rises after exactly six ``core_clk`` edges and ``fab_rst_n`` after four ``fab_clk`` edges.
STATUS is read in every ``fab_clk`` cycle from the rise of ``fab_rst_n`` until 32 reads after
core_ready is back, and the group entry is read after the clear (the whole group table in the
first step). A second order holds ``core_rst_n`` low for twenty edges, so that the fabric reset
ends first. Each order takes 17 steps in which one low phase of ``fab_clk`` is stretched by
0.235 ns, so the resets fall at 17 phases about 60 ps apart within the core period.

========================  =================================  ==================================
RTL                       core reset released first          fabric reset released first
========================  =================================  ==================================
before the mend           17 of 17 steps fail                0 of 17 fail
(a703a8f)                 (busy 1 in 63 of 100 reads, the
                          cut write carried out)
after the mend            0 of 17 fail                       0 of 17 fail
(02f27ef)
========================  =================================  ==================================

A failing step on the old RTL reads::

    core reset released first, fab_clk shifted 0.235 ns, ...: busy read 1 in 63 of 100 STATUS
    reads from the rise of fab_rst_n, first in read 1 (STATUS 00000001), group entry 85 reads
    000000008000004c after the clear, so the cut write of 8000004c was carried out

On the old RTL the steps still fail at every phase with a core reset of up to eight cycles, at
16 of 17 phases with nine, and pass from ten. The run joins the shared sign-off entry
``reset_first_access,busy_core_reset,power_up_request`` of both levels, which stay at twelve
entries. It takes 35,113 core cycles, about 2.5 s in the simulator.

Fix
---

The bridge passes ``fab_rst_n`` through a two-flop synchronizer of its own on ``core_clk``
(``u_fabric_sync``) and takes the request only while that copy is high (commit 02f27ef). The
pin is low from power-up, so no power-up value of the request reaches the bridge after its
reset, and the acknowledge and active flag that the reset keeps only for a high request are
cleared. The request flop is clear a whole ``fab_clk`` cycle before the pin may rise, and it
rises only after the fabric side's reset has ended, so the two synchronized levels never show
a stale request. A fabric reset alone now withdraws the request within three ``core_clk``
cycles of the pin's fall instead of after the third ``fab_clk`` edge, and a command already
taken completes as a dropped one, as before. The crossing from the request flop stays a plain
flop into a two-flop synchronizer, and the new crossing from the pin is covered by the reset
entry of the crossing check. The constraints' bound on ``fab_rst_n`` already covered every
register data pin, and only its comment changed.

The interface specification gained the power-up outcome (Resets, Power-up), including that of
a command cut by both resets asserted together, and a time for the withdrawal of the request
under a fabric reset alone. The plan and the integration notes name the new synchronizer.

Layout
------

Only the top was synthesized and laid out again, with the scripts, floorplan, spine, pin order
and partition views of release 1.0.3. The partition and its ECO came out with views equal to
those in ``views/``. The partition's two sign-offs were run again on the new testbench against
the records of P8 and E7, the ECO's at the release bars. Both top runs were made with
``--record`` in the working build of commit 54e476f (the build inputs of 64ce71e), after ``make views`` had written the
top's new views::

    SIGNOFF PASS mre_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mre_cluster_eco: 31 passed; not applicable: antenna, faults, record

Worst slack of the top in ps, setup / hold, with the partitions as timing views:

=====================  =================  =================
Mode, corner           T13 and E10        T14 and E11
=====================  =================  =================
func SS                +56.3 / +39.3      +64.2 / +34.2
func FF                +220.2 / +12.0     +227.6 / +7.9
shift SS               +727.0 / +39.3     +708.8 / +34.2
shift FF               +875.2 / +12.0     +860.6 / +7.5
ECO func SS            +35.1 / +40.0      +45.9 / +39.9
ECO func FF            +209.1 / +13.9     +216.1 / +10.0
ECO shift SS           +720.0 / +40.0     +702.2 / +39.9
ECO shift FF           +872.2 / +13.9     +857.6 / +10.0
=====================  =================  =================

The worst setup of T14 at func SS is ``rel_ready[14]`` into ``u_part7`` (+64.2 ps), and after
the ECO ``rel_ready[7]`` into ``u_part3`` (+45.9 ps), over the aim of 20 ps. The worst hold at
FF is ``rel_ready[0]`` into ``u_part0`` in both, +7.9 ps in func and +7.5 ps in shift (T13:
+12.0 ps on ``u_dispatch.deal_desc[13]``), and +10.0 ps after the ECO. The reset's bound from
``core_rst_n`` to ``rel_valid[7]`` keeps +98.1 ps stock and +81.5 ps after the ECO.

The mutants check leaves one more survivor at the top than in T13: ``~request`` stuck at 0 in
the drain state's update of ``dropped`` in the bridge. The renamed expression gave the draw a
new mutant there. It can't change an output under the interface's input rules, and the reason
is in ``tb/survivors.rst``. The other three are those of T13.

Synthesis gave 7,815 cells against 7,807 in T13, with the two synchronizer flops and their
gate. The routed top has 17,968 standard cells against 17,938. Hold repair added 264 buffers
after the clock tree and 145 after global routing (T13: 313 and 147). Detailed routing ended
with 0 violations.

The layout's own timing report after detailed routing read the 1.0 ns bound from
``core_rst_n`` to ``rel_valid[7]`` at -38.1 ps, where sign-off's extraction gives +98.1 ps
at SS. That bound is the C5 miss, and its estimate here is far further off than the 5 to 15 ps
that C5 found. The cause was not traced, and sign-off's figure is the one that counts.

========================  ====================================
Figure                    Top ECO (E11)
========================  ====================================
banned cells before       528
banned cells after        0
changed beyond swaps      4 added, 61 moved (0.36% of 17,968)
========================  ====================================

Own checks
----------

In the working build and in run M8 (``make signoff`` from a clean clone of 64ce71e, 54 min,
exit status 2), every own check passed except the clock-tree check after the ECO::

    PASS top share: 264.1 ps, limit 265 ps, latest partition pin, port driver included
    FAIL top share: 265.9 ps, limit 265 ps, latest partition pin, port driver included
    make signoff: failed: eco-hierarchy-checks

The first line is the stock top (T14), the second the top after the ECO (E11). Insertion is
462.5 and 465.0 ps and skew 76.8 and 77.0 ps, within 595 and 100 ps. The miss is not mended.
The SLVT share is 2.5% and 12.5% stock, 1.8% and 10.0% after the ECO. The four-state check and
the scan shift passed on the stock and the hand-off netlists.

Spine
-----

The placement-stage global route of T14 (``make cluster-grt``) leaves 1 horizontal gcell edge
1 track over the adjusted capacity inside the spine's north edge near (104.6, 121.7 um), with
free tracks beside it. The busiest cut uses 70.2% of M4 and 62.4% of M6. The layout's own
global route after the clock tree has no overflow, and detailed routing ended with 0
violations. The ``spine_usage`` row in ``signoff/pending`` stays.

Not run
-------

- The test builds the power-up state at the ports. The resets always fall just after a
  ``fab_clk`` edge, so the stale request lives as long as it can (about three ``fab_clk``
  periods) and the old RTL fails at every phase. A real power-up can start anywhere in the
  ``fab_clk`` cycle, which the run does not reproduce.
- The command registers always hold the testbench's own valid group write. Arbitrary power-up
  contents (any code, a node write, a read or a clear, reserved bits) and a random state of the
  request synchronizer cannot be made at the ports. Sign-off's netlist simulations start from
  random and all-ones states, but release both resets long apart and do not reach the case.
- At resets that fall 0.035 ns after a ``core_clk`` edge, the outcome depends on the order of
  events within a time step. Both simulators agree.
- The run was made at ``+period_ns=1.0`` only.
