M5: make signoff from a clean clone of release 1.0.1
====================================================

``make signoff`` ran in a fresh clone of commit 1c35f7a (release 1.0.1), with an empty
``build/``, an environment holding only ``PATH`` and ``HOME``, and the default four threads. The
continuous integration of the same commit ran beside it for its first 36 minutes. It took
2 hours 16 minutes, on a machine that had been replaced since runs P7 to E6, and ended with
one failed step, the partition budgets' check after the ECO.

Every layout was rebuilt byte for byte: the four records of P7, T11, E5 and E6 in
``runs/signoff.csv`` were compared and passed, and the ECO sign-off's rebuilt check found the
timing views, abstracts and pin orders committed under ``views/`` equal to the ones just
written (10 of 10 items)::

    SIGNOFF PASS mre_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS mre_partition_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_cluster_eco: 31 passed; not applicable: lock, antenna, faults

The two ECO runs were made at the release bars (``--release``). The lock check has nothing to
judge in a clone outside the project's own folder; it passed in P7 to E6.

Own checks
----------

=========================================  ===========================  ===========================
Check                                      stock databases              after the ECO
=========================================  ===========================  ===========================
flat timing, func and shift, SS and FF     PASS, +46.6 / +11.6          PASS, +33.1 / +11.8
clock tree through the hierarchy           PASS, 451.5 and 80.7 ps      PASS, 454.1 and 81.3 ps
partition internal skew (limit 50 ps)      24.1 ps                      24.2 ps
views against flat, partition pins         PASS, 3.4 ps at most         PASS, 3.8 ps at most
the top's views against flat, its ports    not run                      PASS, 1.6 ps at most
IR split                                   PASS, 1.971%                 PASS, 1.971%
channels                                   PASS, 8.208 um               PASS, 8.208 um
SLVT share, partition and top              not run                      PASS, 0.6% and 11.3%
partition budgets against the cluster      not run                      FAIL, release ready minima
x-check, scan simulation of both levels    PASS                         not run
hand-off (``make handoff``)                not run                      PASS
=========================================  ===========================  ===========================

Flat timing is given as worst setup at func SS / worst hold at func FF, in ps. The stock SLVT
share, not part of ``make signoff``, was taken after the run on the same databases with
``checks/slvt_share.py``: 1.4% and 13.6%.

The budget check failed as ``signoff/pending`` lists it: every maximum holds, and the minima
of ``rel0_ready`` and ``rel1_ready`` need -48.7 and -48.0 ps at SS against -40 ps::

    FAIL port_budgets: the partition's budgets are kinder than the top: func rel0_ready min -40 > -48.7; func rel1_ready min -40 > -48.0
    make signoff: failed: eco-hierarchy-checks

The README of the release commit still gave the figures of release candidate 0769699; the
README that follows it gives those of P7 to E6, which M5 gave again, and the own checks' figures
of M5. Run C4 (``make rc-correlation``) and ``make pictures`` ran afterwards in the same clone.
