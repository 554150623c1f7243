T15, E12 and E13: the clock trunk's spine repeater, and the top's side of cfg_init_done
=======================================================================================

Cause
-----

After the top was laid out again for the withdrawn power-up request (runs T14 and E11), the
clock-tree check across the hierarchy put the top's share of the clock insertion, from the
clock port's driving cell to the latest partition pin at SS with the late derate, at 264.1 ps
on the stock kit and 265.9 ps after the kit-update ECO, against the plan's 265 ps. Run M8 failed
on the second figure.

The arrivals along the trunk in sign-off's extraction of T14 (the same layout, rebuilt byte for
byte on a replaced machine) show where the time went, in ps::

    stage                                     T14 arrival   T15 arrival
    clock_trunk_buffer_1 input (spine west)          41.1          41.1
    clock_tree_root_buffer input                    118.9         133.5   edge 136.0 -> 41.7 ps
    clock_tree_root_buffer output                   174.5         172.9
    clock_tree_half_buffer_0 input                  191.8         188.0   edge  64.0 -> 55.6 ps
    partition pin u_part0                           264.1         258.3

In T14 the spine run from the west end to the root buffer, 223 um, was one wire with no
repeater. It cost 44.7 ps of wire delay and reached the root buffer with a 136 ps edge, which
took the root buffer 55.6 ps. The trunk script had left the run without a repeater on the
reasoning that its wide M6 wire cost less than two more stages. But the routed DEF marks every
M6 and M7 segment of the trunk nets ``TAPER``: the router tapers a non-default wire to the
default width along each whole segment that starts at a pin, so the trunk is a default-width
wire. Asking the router to keep the width is accepted and not kept (tools/README.rst). The
layout's own estimate after the tree gave 245.7 ps at the latest pin, 18 ps under sign-off's
figure.

Change
------

``flow/cluster/clock_trunk.tcl`` puts a BUFx24 at the middle of the spine run (commit
868a34f). The plan's clock section says why. On the same placement, the spine run costs one
more stage, the root buffer's edge falls from 136 to 42 ps, and the half buffers' from 64 to
56 ps.

Layout T15
----------

Only the top's stages from the clock tree on were run again. The trunk is built at the start of
the clock tree stage, so T15 keeps T14's placement and its placement-stage global route (the
``spine_usage`` row). The layout's own report after the tree put the partition pins at 257.1 to
257.7 ps, 12 ps later than T14's estimate, the opposite of sign-off's extraction. How the
layout's estimate prices the trunk's wires was not examined. Hold repair
added 256 buffers after the tree and 145 after global routing. Global routing's final congestion
report has no overflow, and detailed routing ended with 0 violations.

Sign-off's extraction gives, in ps (``checks/flat_timing.sh --clock-tree``):

=========================  ==========  ==========  ==========  ==========
Figure                     T14         T15         E11         E12, E13
=========================  ==========  ==========  ==========  ==========
top share (limit 265)      264.1       259.2       265.9       260.4
partition pin spread       3.7         1.5         3.8         1.5
insertion (limit 595)      462.5       457.8       465.0       459.7
skew (limit 100)           76.8        73.7        77.0        73.7
partition share            198.5       198.6       199.2       199.3
=========================  ==========  ==========  ==========  ==========

E13 changes no clock net, and its clock figures are those of E12.

E12: the port budget of cfg_init_done
-------------------------------------

The kit-update ECO on T15 with the ECO scripts of T14 (run E12) passed sign-off (SIGNOFF PASS,
31 checks, with ``--record``) and the clock-tree check, but the port budget check failed::

    FAIL port_budgets: the partition's budgets are kinder than the top: func cfg_init_done max 610 < 613.1

The check times the assembled cluster flat on sign-off's extraction and finds the budget at
which the partition alone would see the flat slack. On ``u_part3/cfg_init_done``, the flat
slack at SS is 139.1 ps against 142.1 ps for the partition alone under its 610 ps budget, so
the top's side takes 613.1 ps. In T14 and E11 it took 591.6 ps. The path runs from the
partition's register across the spine, through eight buffers and the AND of the eight
partitions' pins, into the configuration bridge's ``core_ready`` register at the west end.
Global routing's repair sized it differently in T15, and it came out 21.5 ps slower than in
E11.

No repair of the layout or of the ECO saw it. The layout reads the partition through a budget
view that gives each port the setup slack that the partition alone has there on the layout's
own timing: 113.1 ps at ``cfg_init_done``, against 142.1 ps under sign-off's constraints. In
the ECO's own timing the path then kept +38.6 ps. The ECO's setup repair also took back every
step on the 15 endpoints that stood under its 20 ps margin, as not worth their area, and did
the same with the router's price of area raised (tools/README.rst).

E13: the ECO's closure step
---------------------------

``flow/cluster/eco_closure.tcl`` (commits 7577601 and c016939) runs in the top's ECO before the
repairs. It sizes up by one step each buffer and AND gate of the top on the worst path from
every partition's ``cfg_init_done`` pin, keeping the cell's threshold voltage unless the
updated kit bans it. It sized 28 cells. In the ECO's own timing the path into ``core_ready``
went from +38.6 to +133.8 ps, and the budget check on a timing-only sign-off run of the result
found a needed budget of 527.1 ps against the 610 ps budget. The partition's ECO runs the same
script without the step, and came out equal to E7 (its final DEF compared).

Sign-off
--------

T15 and E13 were run whole with ``--record`` in the working build, after ``make views`` had
written the top's views of each ECO. The partition's stock and ECO sign-offs were run against
the records of P8 and E7, the ECO's at the release bars. E12 also passed with ``--record``
(commit 2db652a) before its port budget miss was found, and E13's record replaces it. The first
whole run of E13 failed the ``levels`` check, because the partition's ECO had been built again
(its script changed) after the partition's ECO sign-off had judged its GDS; with no run of its
own on that GDS, the top also counted the partitions' power as zero. The partition's ECO
sign-off was run again, passed against E7, and the second run of E13 passed::

    SIGNOFF PASS mre_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mre_cluster_eco: 31 passed; not applicable: antenna, faults, record

Worst slack of the top in ps, setup / hold, with the partitions as timing views:

=====================  =================  =================  =================
Mode, corner           T14 and E11        T15 and E12        T15 and E13
=====================  =================  =================  =================
func SS                +64.2 / +34.2      +64.1 / +37.1      +64.1 / +37.1
func FF                +227.6 / +7.9      +226.8 / +9.7      +226.8 / +9.7
shift SS               +708.8 / +34.2     +708.2 / +37.1     +708.2 / +37.1
shift FF               +860.6 / +7.5      +860.8 / +9.7      +860.8 / +9.7
ECO func SS            +45.9 / +39.9      +44.1 / +39.6      +44.1 / +39.6
ECO func FF            +216.1 / +10.0     +215.9 / +12.6     +215.9 / +12.5
ECO shift SS           +702.2 / +39.9     +701.3 / +39.6     +701.3 / +39.6
ECO shift FF           +857.6 / +10.0     +857.9 / +12.5     +857.9 / +12.5
=====================  =================  =================  =================

The worst setup is on the ``rel_ready`` inputs into the partitions in every run (T15:
``rel_ready[14]`` into ``u_part7``; E13: ``rel_ready[7]`` into ``u_part3``), and the worst hold
at FF on ``rel_ready[12]`` and ``rel_ready[4]``. The reset's bound from ``core_rst_n`` keeps
+85.1 ps stock and +78.9 ps after the ECO, at ``rel_valid[5]``. The layout's own timing after
detailed routing reads that bound at -48.4 ps at ``rel_valid[7]`` (T14: -38.1 ps); that is the
C5 miss, not traced here.

========================  ====================  ====================
Figure                    E12                   E13
========================  ====================  ====================
banned cells before       511                   511
banned cells after        0                     0
changed beyond swaps      3 added, 61 moved     3 added, 9 resized,
                          (0.36% of 17,880)     80 moved (0.51%)
nets routed again         205                   242
========================  ====================  ====================

Own checks
----------

In the working build, on T15 and E13: flat timing, the clock tree, the views against flat
timing (within 0.8 ps stock and 0.6 ps after the ECO), the IR split, channels, SLVT share
(2.5% and 12.4% stock, 1.8% and 10.0% after the ECO), the top's views against flat timing at
its ports (within 1.1 ps) and the port budgets all pass. The release ready inputs get -53.6,
-43.3 and -37.3 ps from the top at SS, TT and FF against minima of -60, -50 and -45 ps.

Run M9 was ``make signoff`` from a clean clone of 2db652a (T15 and E12) on this machine. It
rebuilt both layouts byte for byte (final DEFs compared with the working build) and took
43.7 min. Every step passed but ``eco-hierarchy-checks``, which failed on the port budget
above, with exit status 2. The stock sign-off passed against the record of T15, the ECO's at
the release bars against E12, and the hand-off's standalone constraints came within 0.5 ps of
sign-off.

A rebuild of 785d65f (T14 and E11) on this machine, before the change, failed the same clock
check as M8 (the E11 figures above come from it), and its ECO sign-off stopped once in the mutants check with "Text file busy" when
the bench was started; that run was not repeated, since T15 replaced it.

Run M10 was ``make signoff`` from a clean clone of 489cbce (T15 and E13) and took 44.4 min,
exit status 0, "make signoff: every step passed". It rebuilt the top and its ECO byte for byte
(final DEFs compared with the working build), passed the four sign-off runs against the records
of P8, T15, E7 and E13 (both ECO runs at the release bars, the committed views compared by the
``rebuilt`` check), and passed the hand-off with its standalone constraints within 0.001 ps of
sign-off, the four-state check and scan shift of the stock and hand-off netlists, and every own
check across the hierarchy, the port budgets among them::

    SIGNOFF PASS mre_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS mre_partition_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_cluster_eco: 31 passed; not applicable: lock, antenna, faults
    PASS port_budgets: every partition budget covers what the top takes, maxima at SS, minima at SS TT FF
    make signoff: every step passed

Not run
-------

- The layout's budget view still gives ``cfg_init_done`` 29 ps more room than sign-off's
  constraints do, and the other ports were not compared in the same way; only the budget check
  after the ECO covers them, and it passes.
- The clock-tree check's top share counts to the latest partition pin. The plan's budget table
  names the mean pin; at 1.5 ps of spread the two differ by under 1 ps here.
