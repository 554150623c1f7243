T3 and T4: the top on the real partition outline
================================================

The top was placed and globally routed again with the partition abstract of the complete RTL
(101.52 x 88.56 um), timed at SS in func mode with the partitions as Liberty views written
from a placed partition with ideal clocks and typical-only SRAM models, so the slack is an
estimate (``make cluster-layout``).

The first placement on these inputs left ``u_part6/rel1_valid`` to ``rel_valid[13]`` at +55 ps:
the gate that holds ``rel_valid`` low while ``core_rst_n`` is low could only sit in the spine,
so each release net ran about 200 um there and back, with 16.8 fF on the partition's pin. Four
rows were added in the north and south die margins under the release pins, and the gates now
stand there. A setup repair after detailed placement closed the reset path
``core_rst_n`` to ``rel_valid[15]``, which the rows had left at -49 ps against its 450 ps bound.

.. list-table::
   :header-rows: 1

   * - Path
     - Before
     - After
   * - ``u_part6/rel1_valid`` to ``rel_valid[13]``
     - +55.2 ps
     - +193 to +212 ps
   * - ``core_rst_n`` to ``rel_valid[15]``
     - -48.9 ps
     - +75.5 ps

The global route has no overflow, with M4 at 72.4% and M6 at 68.3% at the busiest cut
(x = 234 um), and the six channels measure 8.208 um. After placement the worst setup slack is
+26.7 ps and the worst hold +4.9 ps.

T4 built the ``core_clk`` trunk and H-tree (the eight partition pins at 242.6 ps mean, 0.4 ps
apart, against the top's share of 265 ps) and a trial route on the routed partition views.
Four functional-mode paths from the partitions' last scan flop to ``scan_out[k]`` failed
(-45 ps after the trial route) against a 400 ps output budget that the specification does not
ask for in that mode. The scan outputs now keep 100 ps outside in func mode, with the reason
in the constraints. The trial route needed the partition's abstract with its obstruction
pulled 0.3 um inside the outline, because the routed abstract covers its own pins, and that
fix belongs to the partition's abstract step. Not run: extraction, the top's sign-off and its
IR drop.
