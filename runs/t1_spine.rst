T1 and T2: spine height from the top's global route
===================================================

The top was placed and globally routed with the partitions as abstract blocks and their pins
placed (``make cluster-layout``), to check the spine height of the plan against the router
(DR-8). These runs used an interim partition abstract 122.7 um wide.

At a spine of 32.1 um the router left two gcell edges over capacity, at the crossbar cluster
and where a partition's flit pins turn into the spine, and M4 reached 86.6% in one of the
runs, against the 85% limit. The busiest cut, just west of the crossbar, carried 358 to 435
wires on M4 and 251 to 309 on M6, and M2 took another 300 to 380.

.. list-table::
   :header-rows: 1

   * - Spine
     - M4 use
     - M6 use
     - Overflow
   * - 32.1 um
     - 76.0%
     - about 71%
     - 2 edges
   * - 34.0 um
     - 73.7%
     - 70.7%
     - 0

The worst M4 demand needs 435 / (0.85 x 0.75 x 20.8) = 32.8 um, so the spine is made
34.0 um (126 rows), which also leaves room for the clock trunk. Two placement settings
cleared the local overflow without a timing cost: a density of 0.55, and routability-driven
spreading where routes pass 85%. A density of 0.35 also cleared it but cost 200 ps.
Placed timing at SS was met (worst +76 ps), with a hold miss of 22 ps before repair. The
partition views behind that figure came from a placed partition with ideal clocks, so it is
an estimate. The run with the real partition outline (100.7 um) follows in the next record.
