C2: the router's wire estimate on release 1.0.1
===============================================

Run C2 repeats the correlation of run C1 on the four sign-off runs of release 1.0.1 (P6, T10,
E3 and E4), with ``make rc-correlation``. The estimate is the one that the flow and the ECO
now use: a global route over the routed database, estimated on the fitted layer values of
``flow/scripts/layer_rc.tcl`` (stock kit) and ``flow/scripts/layer_rc_eco.tcl`` (updated
kit). The check fails where the estimate is more than 5 ps from sign-off on worst setup, worst
hold or the mean of sign-off's 50 worst setup endpoints.

Results
-------

Worst setup and hold slack in ps in the mode ``func``, each timed in a session of its own on
the router under sign-off's resolved constraints:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Sign-off SPEF
     - Estimate
     - Flow extraction
     - Mean of 50 worst setup, estimate less sign-off
   * - partition SS
     - +33.5 / +35.2
     - +35.9 / +35.7
     - +31.1 / +35.9
     - +0.9
   * - partition FF
     - +141.3 / +8.9
     - +143.2 / +11.0
     - +140.9 / +9.6
     - +0.8
   * - partition TT
     - +109.6 / +19.3
     - +110.4 / +20.4
     - +108.9 / +20.0
     - +0.3
   * - partition ECO SS
     - +6.4 / +35.8
     - +4.7 / +35.8
     - +2.0 / +36.1
     - -1.7
   * - partition ECO FF
     - +141.2 / +11.5
     - +140.8 / +11.7
     - +140.9 / +11.8
     - +0.2
   * - partition ECO TT
     - +102.8 / +20.0
     - +100.4 / +21.0
     - +100.0 / +21.3
     - +0.3
   * - top SS
     - +43.0 / +38.9
     - +37.8 / +40.1
     - +45.5 / +41.0
     - +11.9
   * - top FF
     - +208.7 / +12.1
     - +204.7 / +13.1
     - +208.3 / +11.9
     - +1.3
   * - top TT
     - +155.6 / +19.8
     - +151.5 / +20.4
     - +155.3 / +21.4
     - +0.8
   * - top ECO SS
     - +9.4 / +39.5
     - +4.8 / +39.8
     - +9.5 / +41.4
     - +13.5
   * - top ECO FF
     - +197.6 / +13.3
     - +193.3 / +13.5
     - +197.9 / +13.9
     - +0.7
   * - top ECO TT
     - +135.1 / +21.1
     - +133.5 / +21.5
     - +139.2 / +22.1
     - +0.3

The partition passes on both kits at all three corners. The top fails at SS: worst setup
reads 5.1 ps pessimistic on the stock kit, and the mean of the 50 worst endpoints reads 11.9
(stock) and 13.5 ps (ECO) optimistic. Hold at FF, which failed in C1 by 7.5 to 8.2 ps, now
agrees within 1.0 ps, since the top no longer places hold buffers on the ``rel_ready``
wires.

Cause
-----

The two kinds of top path err in opposite directions. The worst endpoints are the
``rel_ready`` inputs of the partitions, which the estimate reads 3.8 to 6.5 ps pessimistic. The
next ones are the crossbar's flit stages behind the partitions' ``xo_flit`` outputs, which it
reads 13 to 55 ps optimistic on single endpoints (``u_xbar.g_dest[7].flit_stage[15]``, +55.3
ps, from ``u_part0``). Those nets run in parallel along the spine, where sign-off's extraction
finds more coupling capacitance than the layer average that the fit gives every wire. The
estimate's data arrival on the 50 worst endpoints is 17.8 ps early on average. No single set
of layer values fits both, as C1 found.

The flow's own extraction stays within 5 ps on every figure at the top except the mean of the
50 worst endpoints at SS (-6.1 and -8.4 ps, pessimistic).

Not run
-------

Shift mode was not compared. No top-only layer values or net-class correction were tried,
since either changes the top's layout, and the release's layout stays as signed off.
