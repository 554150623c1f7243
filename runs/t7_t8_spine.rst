T7 and T8: the top on the new outline
=====================================

Run T7 built the top on the partition of run P5 with the spine of run T6 (36.18 um). The
die became 454.03 x 208.98 um (2.17:1). The placement-stage global route used 65.6% of M4
and 61.6% of M6 at the busiest cut, and again left one M6 gcell edge one track over the
adjusted capacity::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (197.2, 119.7) (199.5, 122.0) um: 99% of what detailed routing can fill

The 38 nets through that area are ``u_part1``'s crossbar and notice pins, the notice
broadcast to ``u_part1`` and ``u_part5``, and the repair buffers in front of them. They come
down from the spine edge and turn along it on M6. Run T8 adds two rows to the spine
(36.72 um), and its placement-stage route ends with no overflow (66.6% of M4, 60.2% of M6).
The die is 454.03 x 209.52 um (2.17:1, 95,129 um2).

T8's sign-off passed 27 checks. lvs passed with wells, since both levels now place the same
tap master (DR-19). It failed three:

* gatesim: every run from random start seed 2 stopped at 3 ns on the queue's grant-to-empty
  check in ``u_part3``. A reset synchronizer that starts at random passed a one-cycle pulse
  of reset, which armed the check while the registers still held random values (DR-22). The
  checks now arm after a reset of four cycles, and the gate-level runs of T8 then passed 24
  of 24.
* levels: the partition's last whole run had failed its record check.
* record: the figures moved with the outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - T6
     - T8
   * - die
     - 435.02 x 217.62 um, 2.00:1
     - 454.03 x 209.52 um, 2.17:1
   * - spine
     - 36.18 um
     - 36.72 um
   * - placement-stage overflow
     - 1 edge, 1 track
     - 0
   * - setup WNS (func SS, views)
     - +44.6 ps
     - +37.7 ps (``rel_ready[10]`` into ``u_part5``)
   * - hold WNS (FF)
     - +9.4 ps
     - +9.0 ps

Not run on T8: the project's own checks, which ran on T9.
