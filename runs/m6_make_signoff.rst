M6: make signoff from a clean clone of release 1.0.2
====================================================

``make signoff`` ran in a fresh clone of commit cdf83f0 (release 1.0.2), with an empty
``build/``, an environment holding only ``PATH`` and ``HOME``, and the default four threads.
It took 2 hours 25 minutes, and ended with ``make signoff: every step passed`` and exit status 0.
The working build's own checks ran beside it for its first 15 minutes.

A first attempt from commit de635c9 was stopped after 50 minutes, in the stock sign-off of the
top, because the own checks of the working build had meanwhile found that the views-against-flat
check of the top's ports could not run on the new gated scan outputs (``class scan out has no
hold path at SS``). Commit cdf83f0 takes them as held outputs, which must have no timed path in
flat timing, and the run was started again from a new clone.

Every layout was rebuilt byte for byte: the final DEFs of both levels, stock and after the ECO,
equal those of the working build, the four records of P8, T12, E7 and E8 in ``runs/signoff.csv`` were
compared, and the ECO sign-off's rebuilt check found the timing views, abstracts and pin
orders committed under ``views/`` equal to the ones just written::

    SIGNOFF PASS mre_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS mre_partition_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_cluster_eco: 31 passed; not applicable: lock, antenna, faults

The two ECO runs were made at the release bars (``--release``). The lock check has nothing to
judge in a clone outside the project's own folder; it passed in P8 to E8.

Own checks
----------

=========================================  ===========================  ===========================
Check                                      stock databases              after the ECO
=========================================  ===========================  ===========================
flat timing, func and shift, SS and FF     PASS, +40.4 / +12.0          PASS, +20.6 / +12.9
clock tree through the hierarchy           PASS, 443.0 and 48.7 ps      PASS, 444.8 and 49.3 ps
partition internal skew (limit 50 ps)      21.6 ps                      21.6 ps
views against flat, partition pins         PASS, 3.4 ps at most         PASS, 3.5 ps at most
the top's views against flat, its ports    not run                      PASS, 1.1 ps at most
IR split                                   PASS, 1.974%                 PASS, 1.975%
channels                                   PASS, 8.208 um               PASS, 8.208 um
SLVT share, partition and top              PASS, 2.5% and 12.4%         PASS, 1.8% and 10.1%
partition budgets against the cluster      not run                      PASS at SS, TT and FF
four-state check after reset               PASS, RTL, synthesized and   PASS, hand-off netlists of
                                           final netlists of both       both levels
                                           levels
scan shift through every chain             PASS, final netlists         PASS, hand-off netlists
standalone constraints against sign-off    not run                      PASS, 12 files within
                                                                        0.001 ps
hand-off (``make handoff``)                not run                      PASS
=========================================  ===========================  ===========================

Flat timing is given as worst setup at func SS / worst hold at func FF, in ps. The budget check
gave the release ready inputs -29.6, -26.9 and -24.3 ps at SS, TT and FF against minima of -60,
-50 and -45 ps, and every maximum held at SS. The assembled ``rel_ready`` setup after the ECO is
+20.9 ps with the partition's views (sign-off) and +20.6 ps flat, over the aim of 20 ps.


The hand-off step timed all 12 standalone files within 0.001 ps of the ECO sign-off, and its
table is in the integration notes. The own checks of the working build on the same databases,
run before M6, gave the same figures.
