N1: release ready minima at -55 ps
==================================

Against the cluster of run M4 the release ready inputs needed a minimum budget of -48.6 ps,
below their -40 ps, and the plan's rule (the smallest need less 5 ps, rounded down to 5 ps)
gave -55 ps. This run closed the partition of the M4 base with that minimum, in the working
build of commit 8dd2fc2, and signed it off on both kits.

The need comes from SS alone. Flat timing leaves the inputs 66.8 ps of hold slack at SS and
17.1 ps at FF, where the partition alone gives 75.4 ps and 17.1 ps under -40 ps. At FF the
partition therefore had to find 15 ps of hold delay that the assembled path does not need.

Results
-------

Both sign-offs failed on the same two items::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rel1_ready
    FAIL  slack        34 of 36 items passed
            fail hold/func/TT: -0.006077 ns (at least 0), rel1_ready to u_window.g_queue[1].queue_data[1][7]$_DFFE_PP_/D
            fail hold/func/FF: -0.017473 ns (at least 0), rel1_ready to u_window.g_queue[1].queue_data[1][7]$_DFFE_PP_/D

After the ECO, hold at FF missed by 4.7 ps on ``rel0_ready`` and the port buffer check failed
again. The clock tree's hold repair ended 20.2 ps short of its 10 ps margin on the window
queues, where the hold delay shares cells with the setup path, and the repair at global route
kept that miss. That repair also rebuilt the logic behind the port buffer, and three gates
then sat on the ``rel1_ready`` port net.

Fix
---

The minima stay at -40 ps (commit 333f38c), and the partition is again the one of M4. One
figure serves every corner, so the release ready class stays a miss of the budget check at SS
as long as the top's clock reaches the partitions that much earlier at SS than at FF. The
rebuilt logic on a port net was not seen at -40 ps and was not guarded against.
