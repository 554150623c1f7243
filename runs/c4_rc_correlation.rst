C4: the router's wire estimate on the base of release 1.0.1
===========================================================

Run C4 repeats the correlation of runs C1 and C2 with ``make rc-correlation`` on the four
sign-off runs of run M5, which are those of P7, T11, E5 and E6. The layer values are those of
C2 (``flow/scripts/layer_rc.tcl`` and ``flow/scripts/layer_rc_eco.tcl``). The check fails where
the estimate is more than 5 ps from sign-off on worst setup, worst hold or the mean of
sign-off's 50 worst setup endpoints.

Results
-------

Estimate less sign-off in ps, mode ``func``, each corner timed in a session of its own:

=====================  ===========  ==========  ============================  ====================
Level, corner          worst setup  worst hold  mean of the 50 worst setup    largest on one of
                                                                              the 50 endpoints
=====================  ===========  ==========  ============================  ====================
partition SS           +1.8         +0.7        +2.1                          5.9
partition FF           -0.4         +0.5        -0.6                          1.2
partition TT           +0.4         +0.5        +0.2                          3.5
partition ECO SS       +0.8         -0.9        +0.4                          3.2
partition ECO FF       +0.1         -1.2        -0.0                          0.7
partition ECO TT       +0.5         -0.2        +0.4                          4.1
top SS                 -0.6         +1.2        +0.9                          17.6
top FF                 +2.4         +0.3        +1.0                          13.3
top TT                 -1.5         +0.3        +1.5                          14.7
top ECO SS             +4.3         +0.7        +1.2                          30.1
top ECO FF             -2.1         +0.1        +1.5                          18.5
top ECO TT             -1.5         -0.0        +1.1                          21.1
=====================  ===========  ==========  ============================  ====================

All four levels pass, where C2 failed the top at SS (+11.9 ps stock, +13.5 ps after the ECO,
on the mean of the 50 worst) and C3's own layer values did no better (+17.4 ps).

The values did not change, the endpoints did. The top of T11 is laid out against the
partition's budgets, and the crossbar's flit stages behind the spine, which the estimate reads
fast, now keep over 114 ps of setup at SS and are no longer among the 50 worst. After the ECO
at SS those are the ``rel_ready`` crossings (16 endpoints), the ``rel_valid`` outputs (16), the
dispatcher's counters and the scan lockups' heads. The largest difference on a single endpoint is still 30.1 ps after the
ECO, so the estimate remains unfit to repair the crossbar stages should they come near the
limit again; the ECO times routed nets on an extraction for that reason.

The ``rc_correlation`` row is removed from ``signoff/pending``, since nothing under it fails.
