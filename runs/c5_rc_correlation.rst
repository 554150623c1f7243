C5: the router's wire estimate on release 1.0.3
===============================================

Run C5 repeats run C4 with ``make rc-correlation`` on the four sign-off runs of the working
build of release 1.0.3 (P8, T13, E7 and E10), with the layer values of C2. The check fails
where the estimate is more than 5 ps from sign-off on worst setup, worst hold or the mean of
sign-off's 50 worst setup endpoints. It took 42 s.

Results
-------

Estimate less sign-off in ps, mode ``func``, each corner timed in a session of its own:

=====================  ===========  ==========  ============================  ====================
Level, corner          worst setup  worst hold  mean of the 50 worst setup    largest on one of
                                                                              the 50 endpoints
=====================  ===========  ==========  ============================  ====================
partition SS           +0.1         -0.1        +0.4                          2.6
partition FF           +0.2         +1.3        +0.2                          0.6
partition TT           -2.2         -1.4        -2.4                          2.8
partition ECO SS       +2.4         +1.9        +1.0                          2.7
partition ECO FF       -1.2         -0.3        -1.3                          1.7
partition ECO TT       -0.9         -0.1        -1.2                          1.6
top SS                 +0.3         -0.6        +0.3                          16.1
top FF                 **-5.9**     +1.7        +1.7                          11.9
top TT                 **-5.2**     -0.2        +1.4                          13.0
top ECO SS             **-15.0**    -0.2        -1.4                          34.6
top ECO FF             **-7.6**     +0.5        +1.5                          18.5
top ECO TT             **-7.3**     -0.1        +1.2                          21.1
=====================  ===========  ==========  ============================  ====================

Both partition levels pass. Both top levels fail on worst setup, with the estimate below
sign-off, so on the safe side. Every failing corner has its worst endpoint on the 1.0 ns bound
from ``core_rst_n`` to the release valid gates (``rel_valid[6]``, ``rel_valid[7]``,
``rel_valid[14]``, ``rel_valid[15]``), the longest wires of the top, from the west edge to the
far strips. After the ECO at SS, sign-off gives ``rel_valid[7]`` an arrival of 414.9 ps and the
estimate 429.9 ps::

    signoff   max setup  35.138  414.862  450.000  rel_valid[7]  core_rst_n
    estimate  max setup  20.092  429.908  450.000  rel_valid[7]  core_rst_n

In C4 (release 1.0.1) these bounds were not the worst endpoints, because ``rel_ready`` kept
less slack; in T13 and E10 they are. The flow's own extraction of the routed layout is within 3.8 ps of sign-off on worst setup
at every corner of both top levels.

Not done
--------

The layer values were not fitted again, since that would change the layout of both levels.
The miss stays open in the README.
