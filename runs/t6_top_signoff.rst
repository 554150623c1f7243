T6: the top's sign-off misses closed
====================================

Run T5 left the top routed with nine failing checks. Run T6 rebuilt the top on the views of
run P4 and took the failures one at a time, each through the stage that caused it.

Causes and fixes
----------------

* Hold at FF (-18.1 ps on ``rel_ready`` into the partitions): the flow repaired one corner.
  It now repairs at SS and FF, with the partition's fast view, and a hold margin of 25 ps,
  because sign-off read the release-ready inputs up to 15 ps worse than the flow's estimate.
* Scan-enable slew and 843 ports without a buffer: every port now gets a buffer at global
  placement, and timing repair builds the enable tree behind the scan_en buffer.
* Global route: the port buffers overflowed the 34.02 um spine by two tracks on two gcell
  edges at the crossbar, so the spine is 36.18 um and the allocator's 390 cells are padded by
  a site. One edge there stays one track over the adjusted capacity, with free tracks, and
  detailed routing ends with no violation.
* Access to the partition's pins: see run P4. On the first views with the routed shapes,
  the top's vias onto M5 pins met the partition's own M6 wires (six spacing errors and one
  short, which also showed as an LVS short). Keep-outs in front of each pin inside the
  partition cleared them. A trial with routing obstructions over the partitions in the top
  instead ended with 211 router violations and was dropped.
* Shift mode: ``fab_rst_n`` to its synchronizer missed hold by 25.7 ps. Both resets are static
  while the chains shift, and the scan shift testbench holds them low, so the shift
  constraints hold them low by case analysis.
* equiv and rtl: the top segment sat ahead of each partition's first chain, so
  ``u_part*/scan_in[0]`` differed from the RTL. The segment now follows the partition's last
  chain, behind a lockup latch on the partition's clock pin, and both checks pass.
* constrained: the partition's timing view had no arcs on its scan pins. The views are now
  written with ``scan_en`` and ``scan_mode`` free.
* structure and crossings: the ten AHB inputs that the slave ignores are listed, and the
  command handshake, the status synchronizers and the read result have their entries.
* IR drop: after the die grew the VSS array kept four rows of bumps against five for VDD,
  and VSS reached 2.04% against the top's share of 2%. M8 and M9 straps of 2.0 um at 8.0 um,
  in place of 1.6 um at 12.5 um, brought VDD to 1.15% and VSS to 1.27% in the whole run
  (0.94% and 0.91% in a run of the ir check alone, which took its activity elsewhere).
* lvs wells: the top's run counts the 230 n-wells inside each partition copy but reads none
  of their tap cells, which lie inside ``mre_partition``. ``checks/well_taps.py`` finds a tap in
  each of the 1,903 n-wells of the flattened GDS. This stays open with a reason that starts
  with 'tool:'.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - T5
     - T6
   * - setup WNS, func SS / FF
     - +91 ps / +242 ps
     - +44.6 ps / +218.8 ps (``rel_ready`` into the partitions)
   * - setup WNS, shift SS / FF
     - +802 ps / +909 ps
     - +785.3 ps / +899.6 ps
   * - hold WNS, func SS / FF
     - +1.5 ps / -18.1 ps
     - +47.7 ps / +9.4 ps
   * - hold WNS, shift SS / FF
     - -25.7 ps / -18.1 ps
     - +47.7 ps / +9.4 ps
   * - static IR drop, VDD and VSS
     - not judged
     - 1.15% and 1.27%
   * - router violations
     - 0
     - 0
   * - routed standard cells
     - not recorded
     - 18,860 (13.4% SLVT)
   * - sign-off
     - FAIL, 9 checks, drc unfinished
     - SIGNOFF OPEN: 28 checks pass, lvs wells open (tool)

Sign-off's lines for the open check::

    OPEN  lvs          6 of 7 items passed, 879 s
            fail wells: 1672 n-wells reach no tap (fill every row): 386.289,162.27 um, ...
            note: traced to their pins, and not checked inside: mre_partition

The project's own checks on the same database: the scan shift simulation passes through all
nine chains, flat timing has no negative slack in either mode at SS or FF (worst setup
+10.0 ps at func SS, worst hold +10.5 ps at FF), the clock reaches every sink within 449.4 ps
with 77.1 ps of skew, and the two levels' drops add to 1.77% against 3%.
