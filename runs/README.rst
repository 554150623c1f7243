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

   * - P4
     - partition, pins 0.3 um deep
     - GDS and whole sign-off
     - +94.1 (sign-off)
     - 0
     - +8.0
     - 0
     - 0 (pass)
     - not recorded
     - ``p4_partition_pins.rst``
   * - T6
     - top, spine 36.18 um
     - GDS and whole sign-off
     - +44.6 (func SS, views)
     - 0
     - +9.4
     - 1 gcell edge
     - 0 (pass)
     - not recorded
     - ``t6_top_signoff.rst``
   * - V1
     - views against flat timing, on T6
     - own check
     - gap 34.6 ps, then 15.8 ps
     - 
     - gap 7.9 ps
     - 
     - 
     - 
     - ``v1_timing_view.rst``
   * - P5
     - partition, 106.27 x 84.24 um
     - GDS and whole sign-off
     - +88.0 (sign-off)
     - 0
     - +9.1
     - 0
     - 0 (pass)
     - 4,951 (cells 2,633, macros 2,317)
     - ``p5_partition_outline.rst``
   * - T7
     - top on P5, spine 36.18 um
     - GDS
     - +27.6 (router's estimate)
     - 0
     - not timed
     - 1 gcell edge, 1 track
     - 0 router violations
     - not recorded
     - ``t7_t8_spine.rst``
   * - T8
     - top on P5, spine 36.72 um
     - GDS and whole sign-off
     - +37.7 (func SS, views)
     - 0
     - +9.0
     - 0
     - 0 (pass)
     - not recorded
     - ``t7_t8_spine.rst``
   * - T9
     - top on P5's views from sign-off's extraction
     - GDS and whole sign-off, stock kit
     - +30.5 (func SS, views), +33.5 flat
     - 0
     - +13.1 (views), +11.3 flat
     - 4 gcell edges, 4 tracks
     - 0 (pass)
     - 2,236 (top cells)
     - ``t9_stock_signoff.rst``
   * - E1
     - partition ECO on the updated kit
     - GDS and whole sign-off
     - +67.7 (sign-off)
     - 0
     - +10.1
     - 0
     - 0 (pass)
     - 4,952 (cells 2,634, macros 2,317)
     - ``e1_e2_kit_update_eco.rst``
   * - E2
     - top ECO on the updated kit
     - GDS and whole sign-off
     - +3.3 (func SS, views)
     - 0
     - +14.4
     - as T9
     - 0 (pass)
     - 2,258 (top cells)
     - ``e1_e2_kit_update_eco.rst``
   * - M1
     - both levels, ``make signoff`` from a clean clone at ee2d478
     - stock sign-off, ECO, ECO sign-off at the release bars, hand-off, own checks
     - +30.5 stock, +3.3 after the ECO (top, func SS)
     - 0
     - +13.1 stock, +14.4 after the ECO (top, FF)
     - as T9
     - 0 (pass)
     - as P5, T9, E1 and E2
     - ``m1_make_signoff.rst``
   * - C1
     - both levels, stock and ECO databases
     - correlation of the router's wire estimate with sign-off's extraction
     - estimate -8.5 before, +3.6 after, sign-off +3.3 (top ECO, func SS)
     - not recorded
     - +21.9 estimate after, +14.4 sign-off (top ECO, FF)
     - as T9
     - not run
     - as P5, T9, E1 and E2
     - ``c1_rc_correlation.rst``
   * - C2
     - both levels, stock and ECO databases of release 1.0.1
     - correlation of the router's wire estimate with sign-off's extraction
     - estimate +4.8, sign-off +9.4 (top ECO, func SS); fails at the top
     - not recorded
     - +13.5 estimate, +13.3 sign-off (top ECO, FF)
     - as T10
     - not run
     - as P6, T10, E3 and E4
     - ``c2_rc_correlation.rst``
   * - V3
     - the top's views on sign-off's extraction, against flat timing at the top's ports, on E1 and E2
     - extraction-only runs, views, own checks
     - gap 1.5 ps (router's views 17.6 ps)
     - 
     - gap 12.9 ps on the AHB outputs, pessimistic (router's views 16.7 ps)
     - 
     - 
     - 
     - ``v3_cluster_views.rst``
   * - P6 (A1 to A5)
     - partition, budgets derived from the assembled cluster
     - sign-off, stock kit; A1 to A4 slack only
     - +34.8 (A5; A1 +1.0, A2 -0.1, A3 +13.6, A4 +20.0)
     - 0
     - +11.4 FF (A5; A1 -27.0, A2 +1.6, A3 +1.4, A4 +5.0)
     - 0
     - 0 (pass)
     - 2,659
     - ``p6_e4_port_budgets.rst``
   * - M2
     - both levels, ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone at 559bd25
     - partition sign-off, then stopped
     - +20.0 (partition, A4)
     - 0
     - +5.0 (partition, FF)
     - not reached
     - 0 (pass, partition)
     - 2,646 (partition)
     - ``m2_make_signoff.rst``
   * - M3
     - both levels, ``make signoff`` from a clean clone of release 1.0.1 (0769699)
     - every step; the hand-off and the own checks failed
     - +6.9 (partition ECO), +9.4 (top ECO), as E3 and E4
     - 0
     - +11.4 (partition, FF)
     - as T10
     - 0 (pass, all four runs)
     - as P6, T10, E3 and E4
     - ``m3_make_signoff.rst``
   * - V4
     - both levels, ECO databases of release 1.0.1
     - views against flat timing, path by path
     - not a layout run
     - not a layout run
     - hold at SS 8.2 ps view gap (release inputs), 1.0 ps (spine outputs) after the check's fix
     - not a layout run
     - not a layout run
     - not a layout run
     - ``v4_view_gap_causes.rst``
   * - M4
     - both levels, ``make signoff`` from a clean clone of the candidate 4a2936f (branch ``next-base``)
     - every step; the top's record and rebuilt checks, the hand-off and the budgets failed
     - +3.7 (partition ECO), +28.9 (top ECO), +29.8 flat
     - 0
     - +7.2 (top, stock)
     - as T10
     - 0 (pass, all four runs)
     - 2,662 (partition ECO)
     - ``m4_next_base.rst``
   * - T10
     - top on the partitions of P6
     - sign-off, stock kit
     - +43.1 (views), +45.4 (flat)
     - 0
     - +12.1 FF
     - 0 at placement
     - 0 (pass)
     - 2,134 (standard cells)
     - ``p6_e4_port_budgets.rst``
   * - E3
     - partition, kit-update ECO on P6
     - sign-off at the release bars
     - +6.9
     - 0
     - +11.5 FF
     - as P6
     - 0 (pass)
     - 2,661
     - ``p6_e4_port_budgets.rst``
   * - E4
     - top, kit-update ECO on T10
     - sign-off at the release bars
     - +9.4 (views and flat)
     - 0
     - +13.3 FF
     - as T10
     - 0 (pass)
     - 2,137 (standard cells)
     - ``p6_e4_port_budgets.rst``
   * - C3
     - top, the ECO sign-off run of E4
     - the router's estimate on the top's own layer values
     - not a layout run
     - not a layout run
     - mean of the 50 worst setup endpoints at SS +17.4 (fitted R and C) and +18.4 ps (fitted C) from sign-off, against +13.5 ps on the shared values (fail)
     - not a layout run
     - not a layout run
     - not a layout run
     - ``c3_top_layer_values.rst``
   * - N1
     - partition of M4 with the release ready minima at -55 ps
     - sign-off, both kits (failed)
     - not recorded
     - not recorded
     - -17.5 FF (stock), -4.7 FF (after the ECO)
     - not recorded
     - 0 (pass)
     - not recorded
     - ``n1_release_ready_minimum.rst``
   * - P7
     - partition of M4 (memory clocks balanced, budgets over T9, E2 and E4), base of release 1.0.1
     - sign-off, stock kit, record written
     - +33.7
     - 0
     - +9.7 FF
     - 0
     - 0 (pass)
     - 2,661
     - ``p7_e6_release_base.rst``
   * - T11
     - top on the partitions of P7, laid out against the partition's budget view
     - sign-off, stock kit, record written
     - +64.9 (views), +46.6 (flat)
     - 0
     - +12.6 FF
     - 1 gcell edge at placement
     - 0 (pass)
     - 2,090 (standard cells)
     - ``p7_e6_release_base.rst``
   * - E5
     - partition, kit-update ECO on P7
     - sign-off, record written
     - +3.7
     - 0
     - +11.8 FF
     - as P7
     - 0 (pass)
     - 2,662
     - ``p7_e6_release_base.rst``
   * - E6
     - top, kit-update ECO on T11
     - sign-off, record written
     - +33.9 (views), +33.1 (flat; ``rel_ready`` +33.9)
     - 0
     - +13.4 FF
     - as T11
     - 0 (pass)
     - 2,094 (standard cells)
     - ``p7_e6_release_base.rst``
   * - N2
     - top on P7 and E5, hold pads in the partition's budget view
     - ECO and the budget check (failed)
     - +34.7 (views, after the ECO)
     - 0
     - +13.5 FF
     - not recorded
     - not recorded
     - 18,381 standard cells (stock)
     - ``n2_hold_pads.rst``
   * - M5
     - both levels, ``make signoff`` from a clean clone of release 1.0.1 (1c35f7a)
     - every step; the budget check after the ECO failed
     - as P7, T11, E5 and E6
     - 0
     - as P7, T11, E5 and E6
     - as T11
     - 0 (pass, all four runs)
     - as P7 to E6
     - ``m5_make_signoff.rst``
   * - C4
     - both levels, the sign-off runs of M5
     - the router's estimate against sign-off's extraction
     - not a layout run
     - not a layout run
     - within 4.3 ps on worst setup, worst hold and the mean of the 50 worst (pass)
     - not a layout run
     - not a layout run
     - not a layout run
     - ``c4_rc_correlation.rst``
   * - H1
     - both levels, the hand-off and stock databases of release 1.0.1
     - own checks: simulations of the hand-off netlists, standalone constraints against sign-off, stock SLVT share
     - not a layout run
     - not a layout run
     - 12 of 12 standalone files within 0.001 ps of sign-off; the top's four-state check fails on ``scan_out``
     - not a layout run
     - not a layout run
     - not a layout run
     - ``h1_handoff_checks.rst``
   * - N4
     - both levels, the databases of release 1.0.1 (T11 with P7, E6 with E5)
     - the budget check at SS, TT and FF, each corner's minimum against its own figure
     - not a layout run
     - not a layout run
     - ``rel_ready`` needs -50.3 ps at SS and -42.4 ps at TT against -40 ps (fail); -36.7 ps at FF
     - not a layout run
     - not a layout run
     - not a layout run
     - ``n4_minima_by_corner.rst``
   * - P8
     - partition on hold minima for each corner, base of release 1.0.2
     - sign-off, stock kit, record written
     - +30.8
     - 0
     - +2.2 FF
     - 0
     - 0 (pass)
     - 2,671
     - ``p8_e8_release_base.rst``
   * - T12
     - top on P8, scan outputs gated by ``scan_en``
     - sign-off, stock kit, record written
     - +40.7 (views), +40.4 (flat)
     - 0
     - +12.0 FF
     - 0 gcell edges at placement
     - 0 (pass)
     - 2,127 (standard cells)
     - ``p8_e8_release_base.rst``
   * - E7
     - partition, kit-update ECO on P8
     - sign-off, record written
     - +12.1
     - 0
     - +5.1 FF
     - as P8
     - 0 (pass)
     - 2,671
     - ``p8_e8_release_base.rst``
   * - E8
     - top, kit-update ECO on T12
     - sign-off, record written
     - +20.9 (views), +20.6 (flat; ``rel_ready``)
     - 0
     - +12.9 FF
     - as T12
     - 0 (pass)
     - 2,130 (standard cells)
     - ``p8_e8_release_base.rst``
   * - K1
     - the test command, steps side by side
     - CI from a clean clone
     - not a layout run
     - not a layout run
     - 12 of 12 steps passed in 818 s alone (1009 s beside other runs); a failing step fails the run
     - not a layout run
     - not a layout run
     - not a layout run
     - ``k1_ci_side_by_side.rst``
   * - M6
     - both levels, ``make signoff`` from a clean clone of release 1.0.2 (cdf83f0)
     - every step passed
     - as P8, T12, E7 and E8
     - 0
     - as P8, T12, E7 and E8
     - as T12
     - 0 (pass, all four runs)
     - as P8 to E8
     - ``m6_make_signoff.rst``
   * - T13
     - top on P8, configuration bridge mended (acknowledge kept through a core reset)
     - sign-off, stock kit, record written
     - +56.3 (views), +45.9 (flat)
     - 0
     - +12.0 FF
     - 2 gcell edges on M2 at placement, 2 tracks each, with free tracks
     - 0 (pass)
     - 2,087 (standard cells)
     - ``t13_e10_bridge_ack.rst``
   * - E10
     - top, kit-update ECO on T13
     - sign-off, record written
     - +35.1 (views; ``rel_ready`` +35.4)
     - 0
     - +13.9 FF
     - as T13
     - 0 (pass)
     - 2,092 (standard cells)
     - ``t13_e10_bridge_ack.rst``
   * - M7
     - both levels, ``make signoff`` from a clean clone of release 1.0.3 (623ae2c)
     - every step passed
     - as P8, T13, E7 and E10
     - 0
     - as P8, T13, E7 and E10
     - as T13
     - 0 (pass, all four runs)
     - as P8, T13, E7 and E10
     - ``m7_make_signoff.rst``
   * - C5
     - the router's wire estimate against sign-off, release 1.0.3 (P8, T13, E7, E10)
     - own check
     - top worst setup estimated 5.2 to 15.0 ps below sign-off (fail); partitions within 2.4 ps
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - ``c5_rc_correlation.rst``
   * - T14, E11
     - top, stock and kit-update ECO
     - sign-off (SIGNOFF PASS both)
     - +64.2 and +45.9
     - 0
     - +7.5 and +10.0
     - 1 edge at the placement-stage route, 0 after the clock tree
     - 0
     - 2,094 and 2,098
     - ``t14_e11_power_up.rst``
   * - T15, E12, E13
     - top, stock and kit-update ECO, with the trunk's spine repeater
     - sign-off (SIGNOFF PASS all three); E12 failed the port budget check
     - +64.1, +44.1 and +44.1
     - 0
     - +9.7, +12.6 and +12.5
     - placement of T14 kept; 0 after the clock tree
     - 0
     - 2,090, 2,093 and 2,095
     - ``t15_e13_clock_trunk.rst``
