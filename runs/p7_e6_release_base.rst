P7 to E6: the base of release 1.0.1
===================================

Runs P7 (partition, stock kit), T11 (top, stock kit), E5 and E6 (the kit-update ECO of each)
are the four whole sign-off runs of the release's base, called N1b while it was made. Each was
run with ``--record`` in the working build of commit 333f38c with the budget-view changes of
commit ca08a77 in the working tree, and each gave SIGNOFF PASS. Run M5 rebuilt the same
layouts from a clean clone of the release commit (``m5_make_signoff.rst``).

What the base takes from earlier work
-------------------------------------

* The partition of candidate M4: each memory clock pin hangs from a buffer near the mean
  register arrival, which brings the partition's internal skew from 60.5 to 24.1 ps, and the
  port budgets follow the plan's rule over T9, E2 and E4 (commit 6a47500).
* The timing views of both levels are written without the router's credit for gate inputs
  that switch together (run V4, commits e3f05b0 and 6803cd9).
* The top is laid out against the partition's budgets rather than its slack. Its layout reads
  a budget view of the partition (``flow/scripts/budget_view.py``), whose late arc at each port
  carries the setup slack that the partition alone has there under its budgets at SS, taken
  from sign-off's extraction (``flow/scripts/port_slack.tcl``). A path whose top side takes
  more than its budget then has negative slack in the top's own repair. The stock layout and
  the ECO each read a view made from their own partition (commits 8dd2fc2, 2e29a91, 82aa06d).
* The release ready minima stay at -40 ps (run N1, commit 333f38c).

Sign-off figures
----------------

Worst slack in ps, with the partitions as timing views at the top. Run M5 gave every figure
again.

==========================================  ======================  ======================
Figure                                      stock kit (P7, T11)     after the ECO (E5, E6)
==========================================  ======================  ======================
partition setup, func SS / FF               +33.7 / +118.5          +3.7 / +113.2
partition hold, func SS / FF                +38.9 / +9.7            +44.6 / +11.8
top setup, func SS / FF                     +64.9 / +226.7          +33.9 / +216.6
top hold, func SS / FF                      +39.1 / +12.6           +40.8 / +13.4
top setup, shift SS / FF                    +692.7 / +850.7         +678.1 / +845.4
flat setup func SS, ``rel_ready``           +64.8                   +33.9
top power at TT (mW)                        295.0                   295.1
routed standard cells, partition and top    14,998 and 17,962       15,023 and 17,966
==========================================  ======================  ======================

The partition passed 28 checks on the stock kit and 29 after the ECO, the top 29 and 31. The
ECO changed 25 instances of the partition beyond the one-for-one swaps (0.17%, 25 hold
buffers) and 72 of the top (0.40%, 4 hold buffers added and 68 wider XOR2 and XNOR2 cells
moved), with no macro, pin or port moved (``checks/eco_check.py``). Every own check passed on
the stock and on the ECO databases but the budgets' release ready minima; the figures are in
``m5_make_signoff.rst``.

The top's layout ended at +23.1 ps on the budget view. Its placement-stage global route ran
the spine at 66.4% of M4 and 61.0% of M6 at the busiest cut with one overflowed gcell edge,
the global route after the clock tree had none, and detailed routing ended with 0 violations.

Budgets
-------

Against the cluster of E6, every maximum holds; the least margin is left at ``push_valid``
(699.6 ps of 720 ps) and ``rel1_ready`` (559.8 of 590). In M4, laid out against the
partition's slack, ``cfg_init_done`` had taken 639.7 ps of 610 and ``note_out_valid`` 706.0 of
700; against the budget view they take 475.0 and 601.2 ps. The minima of ``rel0_ready`` and
``rel1_ready`` need -48.7 and -48.0 ps at SS against -40 ps, as in M4 (runs N1 and N2 tried to
close them).
