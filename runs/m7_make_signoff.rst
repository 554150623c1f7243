M7: make signoff from a clean clone of release 1.0.3
====================================================

``make signoff`` ran in a fresh clone of commit 623ae2c (release 1.0.3), with an empty
``build/``, an environment holding only ``PATH`` and ``HOME``, and the default four threads.
It took 1 hour 30 minutes (5,409 s), and ended with ``make signoff: every step passed`` and exit status 0.
The working build's own checks ran beside it for its first hour, and the test command, from a
clean clone of commit 5e34f7d, in its last 25 minutes (12 of 12 steps passed in 650 s).

Every layout was rebuilt byte for byte: the final DEFs of both levels, stock and after the ECO,
equal those of the working build. The records of P8 and E7 for the partition and of T13 and E10
for the top in ``runs/signoff.csv`` were compared, and the ECO sign-off's rebuilt check found
the timing views, abstracts and pin orders committed under ``views/`` equal to the ones just
written::

    SIGNOFF PASS mre_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS mre_partition_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_cluster_eco: 31 passed; not applicable: lock, antenna, faults

The two ECO runs were made at the release bars (``--release``). The lock check has nothing to
judge in a clone outside the project's own folder; it passed in the runs of the working build.

Own checks
----------

=========================================  ===========================  ===========================
Check                                      stock databases              after the ECO
=========================================  ===========================  ===========================
flat timing, func and shift, SS and FF     PASS, +45.9 / +12.0          PASS, +22.4 / +13.2
clock tree through the hierarchy           PASS, 459.7 and 62.6 ps      PASS, 462.4 and 62.7 ps
partition internal skew (limit 50 ps)      21.6 ps                      21.6 ps
views against flat, partition pins         PASS, 1.3 ps at most         PASS, 1.5 ps at most
the top's views against flat, its ports    not run                      PASS, 1.3 ps at most
IR split                                   PASS, 1.974%                 PASS, 1.975%
channels                                   PASS, 8.208 um               PASS, 8.208 um
SLVT share, partition and top              PASS, 2.5% and 12.7%         PASS, 1.8% and 10.4%
partition budgets against the cluster      not run                      PASS at SS, TT and FF
four-state check after reset               PASS, RTL, synthesized and   PASS, hand-off netlists of
                                           final netlists of both       both levels
                                           levels
scan shift through every chain             PASS, final netlists         PASS, hand-off netlists
standalone constraints against sign-off    not run                      PASS, 12 files within
                                                                        0.001 ps
hand-off (``make handoff``)                not run                      PASS
=========================================  ===========================  ===========================

Flat timing is given as worst setup at func SS / worst hold at func FF, in ps. The figures equal
those of the working build (``t13_e10_bridge_ack.rst``).
