P1: first synthesis and the queue depth
=======================================

The partition was synthesized at the slow corner with LVT, RVT and SLVT mixed, every
register kept, at queue depths 4 and 6 (``make synth`` with ``QUEUE_DEPTH`` set in a copy of
the RTL).

.. list-table::
   :header-rows: 1

   * - Queue depth
     - Cells
     - Flops
     - Clock gates
     - SLVT share
   * - 4
     - 10,301
     - 3,463
     - 43
     - 3.7%
   * - 6
     - 11,677
     - 4,327
     - 59
     - 1.2%

Both are about half of the planned 22,000 cells, because the queues and the window hold far
fewer flops than the estimate assumed, and nothing is added to reach it. The depth is set to
6, which comes nearest the estimate and is inside the range where the throughput model
reaches six copies per cycle (6.87 at depth 6 with the wavefront allocator). The corrected
estimate is 11,500 cells a partition before scan, clock tree and repair.

The synthesis timer, with ideal clocks, wires by fanout and no repair, put the worst path at
-240 ps, from the engine's push stage through the destination decode to a queue's full flag
(an unbuffered inverter drove 52 loads for 305 ps of it), and the next at -177 ps from
``rel0_ready`` into the window's output queue. The second was restructured in the RTL so that
the ready input selects between two prepared next states at the last level. Placement
(P2) confirmed both paths as met.
