Runs
====

One row for each run that decided something, failed ones included. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty, in ps, with ideal
clocks before the clock tree. Area is the standard-cell and macro area reported by the run.
A record of each run follows the table in its own file.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - partition, queue depth 4 and 6
     - synthesis
     - -240 (estimate before repair)
     - -54,340
     - not timed
     - not routed
     - not routed
     - 4,295 (depth 6)
     - ``p1_queue_depth.rst``
   * - P2
     - partition
     - global placement
     - 0 (worst +73)
     - 0
     - -3
     - not routed
     - not routed
     - 4,737
     - ``p2_partition_placed.rst``
   * - T1
     - top, partition outline 122.7 x 88.6 um
     - global route, spine 32.1 um
     - not recorded
     - not recorded
     - not recorded
     - 2 gcell edges
     - not routed
     - not recorded
     - ``t1_spine.rst``
   * - T2
     - top, partition outline 122.7 x 88.6 um
     - global route, spine 34.0 um
     - 0 (worst +76)
     - 0
     - -22
     - 0
     - not routed
     - not recorded
     - ``t1_spine.rst``
   * - B1
     - both, bench
     - RTL simulation
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not applicable
     - ``b1_window_in_flight.rst``
   * - T3
     - top, partition 101.5 x 88.6 um
     - global route, spine 34.0 um
     - 0 (worst +27)
     - 0
     - +5
     - 0
     - not routed
     - not recorded
     - ``t3_top_placed.rst``
   * - T4
     - top, routed partition views
     - clock tree, trial route
     - -45 (scan outputs)
     - -80
     - +2
     - 0
     - 0 router violations
     - not recorded
     - ``t3_top_placed.rst``
   * - P3
     - partition
     - GDS and whole sign-off
     - +66.6 (sign-off, all modes and corners)
     - 0
     - +8.4
     - 0
     - 0 (pass)
     - 4,953 (cells 2,636, macros 2,317)
     - ``p3_partition_signoff.rst``
   * - T5
     - top
     - GDS and whole sign-off (drc unfinished)
     - +91 (func SS)
     - 0
     - -25.7 (shift SS)
     - 0
     - router 0, deck unfinished
     - not recorded
     - ``t5_top_signoff.rst``

