M1: make signoff from a clean clone
===================================

``make signoff`` ran in a fresh clone of commit ee2d478, with an empty ``build/``. It built the
partition and the top from their netlists to GDS, signed both off on the stock kit, built the
updated kit, ran the ECO of both levels and their sign-off with ``--release``, wrote the
hand-off, and ran the project's own checks on the stock and the ECO databases. The stock top
and the ECO ran in two lanes side by side once the stock layout was done.

The partition's and the top's final DEF files were byte for byte those of runs P5 and T9, and
every recorded figure of the four sign-off runs matched ``runs/signoff.csv``::

    SIGNOFF PASS mre_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mre_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_cluster_eco: 32 passed; not applicable: antenna, faults

The own checks passed in both lanes with the README's figures: flat timing (stock setup +33.5 ps
and hold +11.3 ps at worst, after the ECO +3.8 and +11.2 ps), clock arrival (446.9 and
449.5 ps of insertion, 76.2 and 76.9 ps of skew), the views against flat timing (within 5 ps),
the IR split (1.970% on VDD through both levels), channels (8.208 um), SLVT share (11.2% and
9.0% at the top), scan shift through every chain and the four-state check.

The run took 125 minutes: 34 for the stock layout of both levels and the partition's sign-off,
then 91 for the two lanes, of which the ECO lane was the longer. CI ran beside it in a clone of
its own and took 34.8 minutes, 10 of 10 steps passed.
