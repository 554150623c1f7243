T5: the top routed and its first whole sign-off run
===================================================

The top's 1,591 flops were swapped to scan flops after the floorplan, and after global
placement chain k was stitched from ``scan_in[k]`` through a top segment of 169 or 170 flops
into partition k's four chains (4,496 or 4,497 flops a chain), with the fabric chain of 236
``fab_clk`` flops on its own. The clock trunk and H-tree put the eight partition pins at
241.2 ps mean, 0.6 ps apart. The router cleared 1,280 violations to none in six passes, and
the GDS was merged with the partition's (``make cluster-gds``, about four minutes from the
floorplan on four threads).

The routed partition's abstract covers its own pins with one obstruction on M1 to M6, so the
router found no access point on 3,457 of 3,912 pin instances (DRT-0073). The top's flow cuts
slots through that obstruction to each pin in a copy of the abstract, which is a stopgap: the
partition's abstract must leave its pins open.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS
   * - func SS
     - +91 ps
     - +1.5 ps
   * - func FF
     - +242 ps
     - -18.1 ps (17 endpoints)
   * - shift SS
     - +802 ps
     - -25.7 ps (1 endpoint)
   * - shift FF
     - +909 ps
     - -18.1 ps (18 endpoints)

The run failed structure, electrical, slack, crossings, equiv, rtl, constrained, lvs and
gatesim, and passed lock, design, bench, coverage, placement, size, parasitics, corners,
routing, grid, macros, ir, clocks, power, exceptions and sdc. Each failure stands in
``signoff/pending`` with its figure and cause. DRC had not finished when this record was
written. Not run on the routed top: the scan shift simulation, flat timing and the clock and
IR checks across the hierarchy.
