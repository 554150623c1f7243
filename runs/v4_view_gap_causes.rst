V4: causes of the views-against-flat gap for hold at SS
=======================================================

On release 1.0.1 the partition's timing views read hold at SS up to 8.2 ps away from flat
timing on the release inputs and 7.0 ps on the partition's outputs, and the cluster's views
12.7 ps on the AHB outputs, against the aim of 5 ps (runs E3 and E4). Setup and every check at
FF agreed within about 4 ps. This run traced single paths term by term, on the ECO databases of
E3 and E4 in sessions of their own, and re-timed them with each suspected cause removed.

Cause 1: the flat reference lost coupling on the partitions' ports
------------------------------------------------------------------

The flat sessions of ``checks/view_gap.sh``, ``checks/port_gap.sh`` and
``checks/flat_timing.sh`` read each partition's SPEF with ``read_spef -path``, which drops the
coupling capacitors on the block's port nodes. The partition's SPEF holds 966 of them on 242
ports (35.7 fF, up to 3.96 fF on ``cfg_rdata[57]``). On ``u_part5/cfg_rdata[44]`` the driver
saw 6.648 fF flat against 7.830 fF in the view:

===================================  =======  ========  =====
Term, ``cfg_rdata[44]`` hold at SS   View     Flat      Diff
===================================  =======  ========  =====
clock to the partition pin           208.806  209.987   -1.18
clock pin to the top's load pin      296.304  291.436   +4.87
top buffer (input slew 54.6 / 44.6)  44.881   41.810    +3.07
library hold                         2.512    2.707     +0.20
slack                                136.322  129.369   +6.95
===================================  =======  ========  =====

The view was right and the flat reference fast. The checks now read a copy of the SPEF with
that coupling grounded on the port node (``checks/spef_ports.py``), which gives the driver
7.830 fF.

Cause 2: the router credits gate inputs that switch together
------------------------------------------------------------

The router, which writes the views, shortens a gate's delay where several of its inputs carry
the same signal and switch together. OpenSTA, and so sign-off and flat timing, gives no such
credit. On the ``rel1_ready`` path to ``u_window.g_queue[1].queue_data[1][17]`` the OA33x2 gate
``_15149_`` takes 12.8 ps early in the view's timing and 22.8 ps flat, and the hold that the
view asks at the pin is 32.65 ps against 17.1 ps flat. At the top that made ``u_part1/rel1_ready``
8.2 ps pessimistic (80.5 against 88.8 ps of slack). ``rel0_ready`` crosses no such gate and
agrees within 0.5 ps. The cluster's AHB read-data outputs pass an OA331x1 gate in the same way
(33.6 ps in the view against 46.0 ps, run V3).

The router's setting that turns the credit off, used for the view only, brought the
``rel1_ready`` hold at the pin to 17.25 ps and the view's slack to 88.3 ps against 88.8 ps flat.
The change is a hook under ``tools/`` that the view writer sources before it writes the
model, kept on branch ``view-credit`` and not in release 1.0.1. Written with it, the partition's
views changed, and the top's timing-driven placement of the stock layout then changed too, so
the release's layout, records and sign-off would all have to be made again.

Results
-------

Largest difference over the 10 worst pins of a class, in ps, view against flat, on the ECO
databases (E3 and E4):

=========================================  ========  ===========  ============  =========
Case                                       SS setup  SS hold,     SS hold,      FF, every
                                                     release in   spine out     check
=========================================  ========  ===========  ============  =========
release views, old flat reference          1.1       8.2          7.0           3.7
release views, port coupling grounded      1.1       8.2          1.0           3.3
views without the credit, old reference    1.1       0.5          7.0           3.7
both changes                               1.1       0.5          1.0           0.7
=========================================  ========  ===========  ============  =========

The first two rows are ``make view-gap-eco`` before and after the change to the checks; the
other two were timed in sessions of their own with views written aside. On the stock
databases the checks now read 7.8 ps on the release inputs at SS and at most 2.4 ps elsewhere;
the spine outputs, 6.9 ps before, are within 0.8 ps. The cluster's own ports (``make
port-gap``) still read 12.7 ps at SS and 6.0 ps at FF on the AHB outputs and 8.3 ps on the
release inputs, which the credit explains but which was not re-timed with views written
without it.

Not run
-------

The cluster's views without the credit were not written, and TT was not compared. Pins outside
the 10 worst of each class still differ by up to 33 ps (``grant_valid`` hold,
``xo_flit[33]``) and were not traced.
