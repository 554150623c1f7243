C1: the router's wire estimate against sign-off's extraction
============================================================

The kit-update ECO repairs on the router's estimate of parasitics from a global route over the
routed database, with the platform's layer values. At the top that estimate read 15 to 45 ps
less setup slack than sign-off (run E2: -15.3 ps after the swaps against +3.3 ps at sign-off on
``rel_ready`` at func SS), so the repair worked on paths that sign-off does not see as the
worst. This run measures the estimate, the flow's own extraction and sign-off's extraction on
the stock and ECO databases of both levels, finds the cause and fits new layer values.

Method
------

``checks/rc_correlation.sh`` times each level on the router in one session per corner and
source, under sign-off's resolved constraints (``effective.sdc``) and its own library list.
The three sources are the global-route estimate (``global_route`` on the routed database, then
``estimate_parasitics -global_routing``, as ``flow/scripts/eco.tcl`` does), the flow's
``6_final.spef`` and sign-off's SPEF. With sign-off's SPEF the session reproduces sign-off's
worst slack to 0.1 ps, except the partition's ECO at SS (67.0 against 67.7 ps). The check also
compares total capacitance and summed resistance net by net, fits the capacitance and
resistance per um of every layer to each extraction over the detailed route's lengths, and
compares the slack of sign-off's 50 worst setup and hold endpoints. It fails where the estimate
is more than 5 ps from sign-off on worst setup, worst hold or the mean of the 50 worst setup
endpoints. Sign-off has one extraction for all three corners on ASAP7, so the corners differ
only in their libraries.

Cause
-----

The platform's layer values overstate capacitance. Fitted to sign-off's extraction (stock
kit, partition and top, fF/um and ohm/um):

=====  =============  =============  ==========  ==========
Layer  Sign-off C     Platform C     Sign-off R  Platform R
=====  =============  =============  ==========  ==========
M2     0.148, 0.159   0.185          31.0, 29.7  46.2
M3     0.118, 0.092   0.154          31.9, 31.2  36.3
M4     0.137, 0.179   0.189          17.4, 17.6  20.3
M5     0.137, 0.120   0.172          18.2, 18.0  19.3
M6     0.139, 0.166   0.176          10.2, 10.8  11.9
M7     (top) 0.126    0.147          (top) 10.9  12.5
=====  =============  =============  ==========  ==========

Per net, the estimate carries a median of 1.22 times sign-off's capacitance at the partition and
1.21 at the top (clock nets 1.34 and 1.30), and 1.07 to 1.10 times its resistance. Vias agree
(17.2 ohm a cut in both). The updated kit raises sign-off's M2 to M4 by 9.7 to 10.5%, as the
kit update intends. The flow's own extraction reads 15% more capacitance than sign-off's per
net but lands within 5 ps of its slack.

Two smaller causes are not in the layer values. The flow's constraints resolve the reference
register of the port delays (``at_mean_arrival``) at the clock tree, and sign-off resolves it
on its own parasitics: on the ECO top with the platform's values the flow's ``6_final.sdc``
reads -15.2 ps where sign-off's resolved constraints read -8.5 ps. The top's worst paths
(``rel_ready`` into the partitions, setup at SS and hold at FF) are set by clock arrival, and
the clock trunk is routed on M6 and M7 at twice the width and spacing, which no per-layer
value describes. Long crossbar nets along the spine are denser than the fit's average, so the
fitted values read them up to 77 ps optimistic on single endpoints.

Fix
---

``flow/scripts/layer_rc.tcl`` (stock kit) and ``flow/scripts/layer_rc_eco.tcl`` (updated kit,
M1 to M4 capacitance 10% higher) hold the fitted values, the mean of the two levels, with the
platform's via and placement-stage values. The flow reads them through ORFS's
``LAYER_PARASITICS_FILE`` in place of the platform's ``setRC.tcl``.

Worst setup and hold slack in ps, estimate before (platform values) and after (fitted values),
against sign-off and the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Sign-off
     - Estimate before
     - Estimate after
     - Flow extraction
   * - partition SS
     - +88.0 / +28.0
     - +76.8 / +32.5
     - +87.9 / +27.7
     - +83.0 / +29.5
   * - partition FF
     - +232.6 / +9.1
     - +229.1 / +10.1
     - +232.2 / +7.2
     - +231.7 / +9.3
   * - partition TT
     - +186.2 / +15.9
     - +183.1 / +18.6
     - +186.1 / +14.4
     - +184.2 / +17.5
   * - partition ECO SS
     - +67.0 / +28.6
     - +63.6 / +34.3
     - +69.6 / +29.2
     - +63.8 / +30.3
   * - partition ECO FF
     - +224.9 / +10.1
     - +220.3 / +11.0
     - +224.0 / +9.0
     - +223.7 / +10.4
   * - partition ECO TT
     - +173.2 / +16.0
     - +168.3 / +19.6
     - +172.6 / +15.7
     - +171.1 / +17.3
   * - top SS
     - +30.5 / +58.4
     - +16.0 / +59.9
     - +28.8 / +59.6
     - +33.5 / +57.9
   * - top FF
     - +213.2 / +13.1
     - +203.6 / +24.6
     - +211.5 / +21.3
     - +215.5 / +12.7
   * - top TT
     - +152.3 / +31.0
     - +141.4 / +36.5
     - +151.1 / +34.5
     - +154.8 / +30.6
   * - top ECO SS
     - +3.3 / +59.3
     - -8.5 / +60.0
     - +3.6 / +59.8
     - +7.4 / +59.4
   * - top ECO FF
     - +205.3 / +14.4
     - +196.9 / +25.1
     - +204.5 / +21.9
     - +208.2 / +13.7
   * - top ECO TT
     - +138.2 / +34.5
     - +128.8 / +36.6
     - +138.1 / +35.5
     - +141.5 / +33.7

Worst setup now agrees within 2.7 ps at every level and corner, and the partition passes the
check at all three corners. The top still fails it: hold at FF reads 7.5 to 8.2 ps optimistic
(it was 10.7 to 11.5), and the mean over sign-off's 50 worst setup endpoints at SS reads +8.2
(stock) and +16.9 ps (ECO), where it was -5.0 and -7.0, because the crossbar paths now read
fast. The flow's own extraction stays within 4.2 ps on every figure at the top.

On the ECO top with the flow's constraints the estimate reads -7.9 ps with the fitted values;
with the constraints sourced again on the fitted estimate it reads -3.5 ps, against +3.3 ps at
sign-off.

Reading SPEF into the ECO
-------------------------

``read_spef`` after ``estimate_parasitics -global_routing`` works on the router. On the ECO top
at SS with sign-off's SPEF the session read +3.3 ps, and ``repair_timing -setup`` with a 30 ps
margin resized 40 cells and reached +29.6 ps. Afterwards 21,634 nets kept the SPEF's values
exactly, the 18 nets whose routes changed were estimated again, and 30 resized nets kept their
SPEF wires with the new pin loads. 138 untouched nets moved by 0.01 to 0.04 fF. At the ECO the
updated kit has no sign-off SPEF yet, so the start database would be extracted in the session
with the updated kit's rules; the flow's extraction, which that gives, lands within 4.2 ps.

Not run
-------

The ECO and the flow were not rerun with the new values, so their effect on the repair and on
sign-off is predicted, not measured. Placement-stage estimates (``set_wire_rc``) were not
measured and keep the platform's values. Shift mode was not compared. The 0.7 ps gap of the
partition's ECO at SS between this session and sign-off's report was not traced.
