C3: layer values fitted to the top alone
========================================

Run C2 left the router's estimate at the top 13.5 ps optimistic at SS on the mean of sign-off's
50 worst setup endpoints after the ECO, against a limit of 5 ps. Its layer values are a least
squares fit over the routed nets of both levels. This run tried the top's own fit, which
``checks/rc_correlation.sh`` prints for each level as calibrated layer values, on the top's ECO
database of release 1.0.1 (run E4), at SS in mode ``func``, with ``--no-flow``.

Two sets were tried: the printed values for both resistance and capacitance, and the printed
capacitance with the resistance of ``flow/scripts/layer_rc_eco.tcl``. The fit raises M4 from
0.174 to 0.190 fF/um and lowers M3 and M5 by a fifth.

.. list-table:: Estimate against sign-off, top after the ECO, func SS (ps)
   :header-rows: 1

   * - Layer values
     - Worst setup, estimate less sign-off
     - Mean of the 50 worst setup endpoints
     - Data arrival on those endpoints
   * - both levels (C2)
     - -4.6
     - +13.5
     - -18.3
   * - top's fit, R and C
     - -6.5
     - +17.4
     - -31.7
   * - top's fit, C only
     - -5.5
     - +18.4
     - -24.8

Both are worse. The fit follows the many short nets of the top, while the 50 worst endpoints are
the crossbar's flit stages behind the spine, whose parallel wires carry more coupling than any
per-layer value gives a wire. Lower M3 and M5 values take more off those wires than the higher M4
value adds.

This is the third set of layer values that misses the limit at the top (the platform's, the fit
over both levels, the top's own fit). The miss is listed in ``signoff/pending`` as
``rc_correlation`` with the figures of C2, and the layout keeps the values of C2. The estimate errs
on the optimistic side on the crossbar's stages only, which hold 20 ps of setup margin in the
top's ECO and which sign-off times on its own extraction.
