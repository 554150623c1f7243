N4: partition hold minima by corner
===================================

Release 1.0.1 gave the partition one hold minimum per port class for every corner, and the
budget check after the ECO failed on the release ready inputs at SS (run M5). This run timed
the assembled cluster of the release base at each corner that sign-off times, on the stock
databases (T11 with P7) and after the ECO (E6 with E5), with the budget check extended to
judge each corner's minimum against that corner's own figure::

    checks/flat_timing.sh --budgets --modes func --corners "SS TT FF"
    checks/flat_timing.sh --budgets --modes func --corners "SS TT FF" --platform build/kit \
        --top build/signoff/mre_cluster_eco --partition build/signoff/mre_partition_eco

Both runs failed on the same class, and at TT as well as at SS::

    FAIL port_budgets: the partition's budgets are kinder than the top: func rel0_ready min -40 > -48.7 at SS;
      func rel0_ready min -40 > -41.6 at TT; func rel1_ready min -40 > -48.0 at SS; func rel1_ready min -40 > -41.2 at TT

The top's side of the release ready inputs, the budget at which the partition alone sees the
flat cluster's hold slack (ps):

==============  ================  ================  ================
Input           SS (T11 / E6)     TT (T11 / E6)     FF (T11 / E6)
==============  ================  ================  ================
``rel0_ready``  -50.3 / -48.7     -42.4 / -41.6     -36.7 / -36.6
``rel1_ready``  -49.6 / -48.0     -42.0 / -41.2     -36.3 / -36.2
==============  ================  ================  ================

The top's clock reaches the partition pins earlier against its own launch at SS than at FF,
so the top's side moves by 14 ps between the corners while the minimum of -40 ps stood for
all three. Every other class had a top side above its minimum at every corner, with 2 ps or
more to spare (``note_out_seq`` -18.8 ps against -25 ps at SS on T11).

Fix
---

The partition's constraints give each corner its own minimum, taken from ``SIGNOFF_CORNER``,
by the plan's rule over that corner's figures: -60 ps at SS, -50 ps at TT and -45 ps at FF for
the release ready inputs. No other class changes, since the figures of T9, E2 and E4 stand at
every corner (the design plan, Port budgets). The router's hold repair after the clock tree
and after global routing, and the ECO's, time the slow corner under its own constraints, in a
second scene and mode of the same session (``flow/scripts/corner_constraints.tcl``). The
flow's first slow scene stays timed under the fast corner's constraints, whose minima are
never below the slow corner's, so it never asks for a hold repair that the second does not.

The check's table now gives the maximum at SS and the minimum at each corner, and its
self-test has a case whose FF minimum is kinder than the top and fails on it::

    FAIL port_budgets: the partition's budgets are kinder than the top: func d min 300 > 27.0 at FF
