P3: the partition through routing and its first whole sign-off runs
====================================================================

The partition was taken from global placement through scan stitching (four chains of 1,081 to
1,082 flops with 59 lockup latches), the clock tree (197 ps insertion to the latest sink at SS
with the late derate, 23 ps skew, within the partition's share of 230 ps and 50 ps), repair at
SS and FF, global and detailed routing (no overflow, no violations) and GDS (``make
partition-views``, about 100 s from global placement on four threads). Each whole sign-off run
(``make partition-signoff``) took about 21 minutes.

The first run failed two checks. ``gatesim`` failed every run from two of three random starts
and from all ones, at the first clock edge::

    rtl/mre_xbar_alloc.sv:119  rtl/mre_dispatch.sv:135  (assertion failed at 1 ns)

The RTL's own checks were live from time zero, while the synchronized reset starts at any value.
They now start at the first reset, and the netlist is unchanged by it. ``record`` failed because
``runs/signoff.csv`` had no row yet.

The four-state check then found every ``scan_out`` unknown after reset in functional mode,
because each chain ends on a data flop without reset. The stitch now holds ``scan_out`` low
outside shift with an AND gate on ``scan_en``. With those gates on the flops' enable tree, the
second run failed ``electrical``::

    fail slew/func/SS: 96 pins over; worst u_voq.g_queue[6].g_slot[3].stored[40]$_DFF_P_/SE 0.3544 ns (at most 0.32)

so the gates now take ``scan_en`` through a buffer of their own, and the enable tree is as in
the first run, which passed ``electrical``. The third run gave SIGNOFF PASS::

    SIGNOFF PASS mre_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - Third run
   * - verdict
     - FAIL (electrical)
     - PASS
   * - setup slack, worst mode and corner
     - +93.7 ps
     - +66.6 ps
   * - hold slack
     - +9.7 ps
     - +8.4 ps
   * - clock latency and skew
     - 185 ps, 22 ps
     - 185 ps, 22 ps
   * - IR drop
     - 0.49% (limit 1%)
     - 0.49% (limit 1%)
   * - power on the workload
     - 36.5 mW, 34.0 mW of it in the macros
     - 36.5 mW
   * - placed cells, cell area
     - 14,676, 2,634 um2
     - 14,676, 2,636 um2
   * - DRC, LVS, router violations
     - pass, pass, 0
     - pass, pass, 0

Sign-off counts utilization over its own core of 82.8 x 88.6 um, which leaves out the column of
the node banks, and gives 68.1%. The floorplan's 53% counts cells, taps and macros over the
whole outline, as the design plan derives it. Paths into and out of the SRAMs rest on their
typical-only timing views and are estimates.
