N2: hold pads in the top's budget view
======================================

After run N1 the release ready minima stay at -40 ps, and the top gives those inputs about
-48 ps at SS after the ECO (run E6). The third attempt at that miss moved the hold side of the
partition's budget view that the top's layout reads (``flow/scripts/budget_view.py``, commit
ca08a77). Where the partition's own sign-off extraction leaves a port more hold slack than a
margin, the view moves the port's early output arcs earlier and its input hold constraints up
by the difference, so that the top's hold repair sees the partition's budget rather than the
partition's slack. The run used its own build of the N1b partition, with a margin of 15 ps for
the stock layout and 5 ps for the ECO.

Results
-------

========================================================  ==================  ==================
Figure (func, ps)                                         N1b (E6)            N2
========================================================  ==================  ==================
top cells after the stock layout                          17,962              18,381
``rel_ready`` setup after the ECO, SS, views              +33.9               +34.7
hold after the ECO, FF                                    +13.4               +13.5
``rel0_ready`` / ``rel1_ready`` minimum at SS             -48.7 / -48.0       -45.7 / -45.2
========================================================  ==================  ==================

The stock layout ended with 419 cells more than N1b, from its hold repair (about 923 hold
buffers in all), and the release ready minima moved by 3 ps of the 8 ps needed. The ECO's own extraction read hold at SS on those inputs
about 5.7 ps better than sign-off's, so a pad computed on it stops short.

A follow-up, N3, kept the stock layout of N1b and padded only the ECO's view, with 6 ps of
allowance for that difference. It was cut off with the machine before its budget check, and
was not run again.

Decision
--------

The release keeps N1b, and both budget views of the top's layout move setup arcs only
(commit 82aa06d). The release ready minima at SS stay listed in ``signoff/pending`` as
``port_budgets``.
