T9: the stock sign-off of the top
=================================

Run T9 is the top of run T8, placed and routed again on the partition's views timed on
sign-off's extraction (run V1), and the stock sign-off that the ECO starts from. Its whole run
with ``--record`` passed 28 checks and failed one, levels::

    PASS  slack        36 of 36 items passed, 251 s
    PASS  gatesim      24 of 24 items passed, 664 s
    PASS  lvs          7 of 7 items passed, 1601 s
    PASS  mutants      2 of 2 items passed, 3817 s
    PASS  drc          3 of 3 items passed, 4998 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail mre_partition: no run of its own has judged this GDS
    SIGNOFF FAIL mre_cluster (not signed off): 28 passed; failed: levels

The partition's stock run (P5) and its ECO run (E1) both stood under ``build/signoff``, and
the check took the ECO run, whose GDS differs. Its power check then counted no power for the
partitions (2.9 mW in all against 294.7 mW in T6), so the drop it read (1.04%) was too low.
Each top now names its partition's own run (``report`` under the partition's ``[[macro]]``).
Levels then passed alone, and levels, power and ir were run again and recorded:
power 294.9 mW with 36.5 mW for each partition, and a drop of 1.52% on VDD and 1.46% on VSS
at the top (1.97% and 1.93% with the partition's). The same three checks were run again on the
ECO top (E2): 295.0 mW, and the same drop.

Setup, hold and the own checks on the stock kit:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, views
     - Hold, views
     - Setup, flat
     - Hold, flat
   * - func SS
     - +30.5
     - +58.5
     - +33.5
     - +43.1
   * - func FF
     - +213.2
     - +13.1
     - +213.1
     - +11.3
   * - shift SS
     - +740.3
     - +58.5
     - +740.2
     - +48.8
   * - shift FF
     - +876.1
     - +13.1
     - +876.1
     - +14.2

Clock through the hierarchy at SS with the late derate: insertion 446.9 ps, skew 76.2 ps, top
share 249.4 ps, spread of the partition pins 1.1 ps, partition share 197.5 ps with 23.4 ps of
skew. The views agree with flat timing within 4.9 ps at every class of partition pin (V2).
The scan shift of both levels and the four-state check pass. The placement-stage global route
leaves 4 gcell edges 4 tracks over the adjusted capacity below ``u_part1``'s spine pins, where
T8 had none; detailed routing is clean (``spine_usage`` in ``signoff/pending``).
