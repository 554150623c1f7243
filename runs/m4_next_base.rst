M4: a candidate next base, memory clocks balanced and budgets iterated
======================================================================

Release 1.0.1 fails two of the project's own checks at their cause in the partition: its
internal clock skew (60.5 ps against the plan's 50 ps) and its port budgets against the
assembled cluster (10 of 33 classes). This run tried both fixes on a candidate base, commit
4a2936f on branch ``next-base``, made from release 1.0.1 with the documents of commit 05a461a.
It ran ``make signoff`` in a clean clone of that commit, beside run M3.

Changes
-------

* ``flow/scripts/cts_repair.tcl`` hangs each memory clock pin from a buffer beside the pin,
  fed from the tree net of any depth whose estimated arrival comes nearest the mean register,
  directly or through a second buffer. Where hold on the release ready paths is still missed
  after the joint repair, a hold repair that may take setup slack runs with the port nets kept,
  and setup repair then wins the slack back.
* The port budgets follow the plan's rule over T9, E2 and E4, which tightens the maxima of ten
  classes and the minima of three (``xo_flit`` 800 ps, ``xo_valid`` 740 ps, ``cfg_rdata``
  -55 ps, for example).

At the clock tree stage the seven memory clock pins arrive at 193.8 to 200.2 ps, inside the
registers' 182.5 to 207.3 ps, for a spread of 24.8 ps::

    clock tree: registers 182.5 to 207.3 ps (mean 194.3), memories 193.8 to 200.2 ps, spread 24.8 ps

Results
-------

===============================================  ==================  ===================
Figure (ps, func SS unless named)                Release 1.0.1       Candidate (M4)
===============================================  ==================  ===================
partition setup / hold, stock                    +34.8 / +11.4       +33.7 / +9.7
partition setup / hold, after the ECO            +6.9 / +11.4        +3.7 / +11.8
top setup / hold with views, stock               +43.1 / +12.1       +63.7 / +7.2
top setup / hold with views, after the ECO       +9.4 / +13.3        +28.9 / +15.0
flat setup after the ECO (``rel_ready``)         +9.4                +29.8
partition internal skew, after the ECO           60.8 (fails 50)     24.2 (passes)
insertion and skew through the hierarchy         453.6 and 63.8      460.7 and 72.8
budget classes that fail against the cluster     10                  5
===============================================  ==================  ===================

The partition passed its whole sign-off on both kits (28 and 29 checks). The top's runs failed
only where the new base had to: the stock run's record (the committed figures are those of
1.0.1) and the ECO run's rebuilt check (the committed views are those of 1.0.1). The
hand-off stopped on the constraints' writer of 1.0.1, since the fix of commit 545996d is not on
the branch. Flat timing, the clock tree, the IR split (1.971%), channels and SLVT share (0.6%
and 8.1% after the ECO) passed.

Two earlier attempts were stopped. In the first (about 35 minutes) the fallback hold repair
had removed the ``rel0_ready`` and ``rel1_ready`` port buffers, and the partition failed
sign-off's electrical check, so the fallback now keeps the port nets as they are. The second
reused a top layout built on the first attempt's partition views, because the top's layout
targets are not stamped with the views they read, and was restarted with ``build/cluster``
cleared. The table is from the third attempt, which took 2 hours 53 minutes.

The budgets did not converge in one step. Against the candidate's own cluster five classes
still take more than their new budget: ``cfg_init_done`` (639.7 against 610 ps),
``note_out_valid`` (706.0 against 700), ``xo_flit`` (800.5 against 800), and the hold minima
of ``rel0_ready`` and ``rel1_ready`` (-48.6 and -47.9 against -40 ps). The views against flat
timing, in the checks of 1.0.1, read hold at SS on the release inputs 18.1 ps off on the stock
databases and 7.1 ps after the ECO (7.8 and 8.2 ps in the release), and the spine outputs
within 0.3 ps. The cluster's port check in ``make signoff`` compared the cluster's new layout
with the views of 1.0.1. Against views written from the new layout it read 11.8 ps at SS and
6.0 ps at FF on the AHB outputs and 7.1 ps at SS on the release inputs.

Not done
--------

The candidate was not taken into the release, because its layout, records and views would all
have to be made and signed off again. It has neither the router's setting for the views (run
V4, branch ``view-credit``) nor the checks' and the hand-off's fixes of commits 879f99b and
545996d. A second round of budgets was not run.
