P5: partition outline for a die near 2.2:1
==========================================

The die of run T6 was 2.00:1, because the partition's height came from its two node banks
stacked on the west edge with a blocked gap (88.56 um). Run P5 derives the height from the
die's ratio instead: one bank height twice over, rounded up to eight rows, 84.24 um. At 53%
the width follows at 106.27 um. The two banks no longer fit one above the other with a gap,
so they stand side by side in the north-west, facing each other across a 14.8 um channel for
the walk logic. The group table moves to the south-west corner beside the descriptor and
configuration pins, and the windows sit over the free north edge east of the banks. The
partition now places the RVT tap cell, the top's own.

The first placement spread the ``rel0_*`` pins over the whole free north edge, the walk
channel included, which the release logic never uses. The release pins now start east of the
banks, and each stream lies over its own window. Placed setup slack rose from +61.8 to
+80.6 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - P4
     - P5
   * - outline
     - 101.52 x 88.56 um
     - 106.27 x 84.24 um
   * - utilization over the outline
     - 52.8%
     - 53.0% (``checks/check_floorplan.py``: 54.1% of the rows and macros)
   * - placed setup WNS
     - +73 ps (P2)
     - +80.6 ps
   * - setup WNS, all modes and corners
     - +94.1 ps
     - +88.0 ps (func SS)
   * - hold WNS
     - +8.0 ps
     - +9.1 ps (FF)
   * - static IR drop
     - 0.47% and 0.49%
     - 0.47%
   * - routed standard cells
     - 14,683
     - 14,626
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS with ``--record`` after a first run that failed only its record check

The first whole run failed its record check alone, since the core area and the wire length
had moved with the new outline (wire length 98,880 um against 105,140 um recorded).
