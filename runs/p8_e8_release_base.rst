P8 to E8: the base of release 1.0.2
===================================

The partition was laid out again from synthesis on the hold minima for each corner (run N4),
with the router's hold repair timing the slow corner under its own constraints. The top was
laid out again on the new partition, with an AND gate on ``scan_en`` in front of each scan
output (run H1), and both ECOs were run again on the new databases with their scripts. Each
level was signed off once with ``--record`` in the working build of commit 4c7031a. The
outline, die, spine, channels, macro places and pin order are those of release 1.0.1.

Sign-off
--------

::

    SIGNOFF PASS mre_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mre_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mre_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mre_cluster_eco: 31 passed; not applicable: antenna, faults, record

The record check was not applicable because these runs wrote the records. The top's ECO run
compared ``views/`` with ``build/handoff``, which still held the views of release 1.0.1 in
this build, so its rebuilt check compared old with old. The views were written again after it
(``make views``), committed with the records, and compared in run M6.

Worst slack in ps, setup / hold, against release 1.0.1:

=========================  =======================  =======================
Level, mode, corner        1.0.1 (P7, T11, E5, E6)  1.0.2 (P8, T12, E7, E8)
=========================  =======================  =======================
partition func SS          +33.7 / +38.9            +30.8 / +30.6
partition func TT          not given                +99.1 / +12.3
partition func FF          +118.5 / +9.7            +119.9 / +2.2
partition ECO func SS      +3.7 / +44.6             +12.1 / +39.1
partition ECO func FF      +113.2 / +11.8           +115.2 / +5.1
top func SS                +64.9 / +39.1            +40.7 / +35.3
top func FF                +226.7 / +12.6           +213.6 / +12.0
top ECO func SS            +33.9 / +40.8            +20.9 / +37.7
top ECO func FF            +216.6 / +13.4           +203.0 / +12.9
=========================  =======================  =======================

The partition's worst hold at FF is the release ready input into the window's
``buffered`` registers, which now sees -45 ps outside the pin where it saw -40 ps. Its repair
stopped short of the 10 ps margin there, because a hold buffer on that branch also delays the
setup path from ``rel_ready``, and setup repair keeps 30 ps in hand::

    rel1_ready -> input413 -> ... -> hold3697 -> u_window.buffered[1][2]/D   hold +3.1 ps at FF (router)

The top's worst setup at SS after the ECO is again ``rel_ready`` into a partition, with the
partition's timing view: +20.9 ps on ``rel_ready[7]`` into ``u_part3``, over the aim of 20 ps
but 13 ps below 1.0.1. The partition's own worst setup moved from the descriptor inputs to the
release ready inputs, whose arcs in the new view ask 152 ps of setup at the pin.

ECO
---

=====================  ===========================  ====================================
Figure                 Partition (E7)               Top (E8)
=====================  ===========================  ====================================
banned cells before    106                          494
banned cells after     0                            0
changed beyond swaps   10 added (0.07% of 14,876)   7 added, 54 moved (0.33% of 18,461)
=====================  ===========================  ====================================

Every added cell is a hold buffer. The moves are ``XOR2`` and ``XNOR2`` cells that became two
sites wider. ``checks/eco_check.py`` found no macro, partition pin or port moved, and the
frozen check passed at both levels.

The top has 18,461 standard cells against 17,962 in T11. Ten are the new scan output gates
and their enable buffer, and most of the rest are hold buffers. The hold repair after global
routing added 658 on 87 endpoints, against 185 on 104 endpoints in T11. Which partition pins
those endpoints lie behind was not traced. The ``rel_ready`` wires carry only their port
buffers, as before.

The assembled ``rel_ready`` setup path lost 20 ps against T11 inside the partition. The new
view asks 152 ps of setup at the ``rel0_ready`` pin of ``u_part3``, because the partition's
own path from the pin to the window registers is slower. The partition's hold repair at the new
minima put delay on branches of that path.

Spine
-----

The placement-stage global route of T12 (``make cluster-grt``) has no overflowed gcell edge,
with 66.9% of M4 and 62.6% of M6 at the busiest cut of the spine (x = 204.6 and 238.3 um),
where T11 had left one edge over. Detailed routing ended with 0 violations. The
``spine_usage`` row of ``signoff/pending`` is removed.
