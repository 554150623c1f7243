P4: partition pins the top can reach
====================================

The partition of run P3 was signed off, but the top could not route to it. Its abstract
was written with one obstruction over the outline on M1 to M6, its own M5 pins included,
so the top's router found no access point on most pin instances (DRT-0073), and the top
cut slots through a copy of it. Run P4 rebuilt the partition from the same RTL for the top:

* The abstract is written from the routed shapes (``write_abstract_lef`` without
  ``-bloat_occupied_layers``). The top then routed to all but ``rel0_data[42]`` of the four
  upper copies, whose 0.084 um pin had no access point between the partition's own M4 and M5
  wires.
* The pins reach 0.3 um into the outline, so that each has room for a via.
* The first top route on those views had six M6 spacing errors and one M6 short against the
  partition (for example at 64.236, 127.056 um, 0.156 um inside ``u_part0``). The top's via
  onto a pin met the partition's own M6 wire that left the pin above it. The partition's
  router now keeps M4 and M6 clear for 1 um in front of each pin (0.15 um on either side),
  and the abstract leaves those keep-outs out, so the top may use them.
* The timing views keep the scan arcs (``scan_en`` and ``scan_mode`` free while they are
  written), so that the top times its chains through the partition in shift mode. Each
  corner is still written in a session of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - P3
     - P4
   * - setup WNS, all modes and corners
     - +66.6 ps
     - +94.1 ps (func SS, ``rel0_ready``)
   * - hold WNS
     - +8.4 ps
     - +8.0 ps (shift FF, ``xi_flit[41]``)
   * - static IR drop, VDD and VSS
     - 0.49%
     - 0.47% and 0.49%
   * - router violations
     - 0
     - 0
   * - routed standard cells
     - 14,676
     - 14,683
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS (27 checks), recorded in ``runs/signoff.csv``

The first whole run of P4 failed only its record check, because setup slack had moved by
27.5 ps from the recorded figure. The run with ``--record`` passed.
