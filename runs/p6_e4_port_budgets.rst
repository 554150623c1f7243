P6 to E4: partition budgets from the assembled cluster
======================================================

Release 1.0 closed ``rel_ready`` in the partition against 0.56 ns outside, which left 10 ps
for the top's side. In run E2 the top's side took 66 ps (a port buffer and two hold buffers),
and the assembled path kept +3.3 ps at SS after the ECO while the partition's own sign-off
showed +67.7 ps. ``checks/flat_timing.sh --budgets`` measured what the top's side takes at
every partition pin of runs T9 and E2, as the budget at which the partition alone sees the
same slack as the flat cluster. In E2, 24 of the 33 timed port classes took more than their
maximum, most of them on long spine wires that the kit update made slower, and four went
below the minimum of zero in T9 or E2. The derivation and the new budgets are in the design plan under
Port budgets.

The two hold buffers on each ``rel_ready`` wire came from the partition's minimum of 0 ps,
which ignored that the partition's registers are clocked after the top's mean arrival. On a
wire from the port to a single partition pin a hold buffer delays the setup path as much as
the hold path, so the budget leaves them out and asks the partition for the hold delay
instead (-40 ps). The top's hold margin went from 25 to 15 ps, which is below what the
partition's view leaves at the pin, so the top no longer adds them.

The router's estimate was corrected first (run C1): the partition's flow and both ECOs estimate
wires on layer values fitted to sign-off's extraction, and the ECO times every routed net on an
extraction of the start database on the updated rules, with the port budgets resolved again
on those parasitics.

Five attempts were made on the partition. Each row is a slack-only sign-off run (``--only
slack``) of the partition, and of the top where it was built, at func SS for setup and func
FF for hold. A1 to A4 ran on an outline that the new synthesis had narrowed by one step
(105.84 um, run M2); A5 holds the released outline.

.. list-table:: Attempts (ps)
   :header-rows: 1

   * - Attempt
     - Change
     - Partition setup / hold
     - Top setup / hold
     - After the ECO, partition / top setup
   * - A1
     - budgets with 25 ps (max) and 20 ps (min) allowances, ``rel_ready`` 600 / -55
     - +1.0 / -27.0 (158 endpoints miss hold)
     - not built
     - not run
   * - A2
     - minimum allowance 5 ps, ``rel_ready`` 600 / -40
     - -0.1 / +1.6
     - not built
     - not run
   * - A3
     - maximum allowance 20 ps, ``rel_ready`` 590 / -40, setup repair with 10 ps in hand
     - +13.6 / +1.4
     - +31.3 / +10.6
     - +1.2 / +19.0
   * - A4
     - setup repair with 20 ps in hand, ECO repairs at 0 ps margin
     - +20.0 / +5.0
     - +46.7 / +12.5
     - +0.9 / +27.4
   * - A5
     - A4 on the released outline, which left hold at -0.7 ps; setup repair with 30 ps in hand
     - +34.8 / +11.4
     - +43.1 / +12.1
     - +6.9 / +9.4

A1 failed because the partition's hold repair could not add 55 ps on the short branches
behind ``rel_ready``. Those branches and the setup-critical ones end on the same window
registers (``u_window.buffered[*][2]`` and ``u_window.g_queue[*].queue_port``), and the
repair stopped at 220 endpoints where hold delay would have cost setup. A3 met every
sign-off limit but left the assembled path at +19.0 ps after the ECO, against the aim of
20 ps. In A4 the ECO's own repair at 10 ps of setup margin added buffers that left the
partition at -3.3 ps, and at 0 ps it ended at +0.9 ps, so A4 keeps 0 ps margins in the
partition's ECO. On the released outline the same settings left the partition's hold at -0.7 ps
on ``rel_ready``, where the hold repair gave up 18 endpoints to protect 20 ps of setup. With
30 ps of setup in hand the setup repair makes the long branches faster, and the hold repair
then completes. A5 is the released base: P6 (partition), T10 (top), E3 and E4 (their ECOs).

The released base gives SIGNOFF PASS at both levels, on the stock kit and after the ECO at
the release bars (README). Flat timing puts ``rel_ready`` at +45.4 ps of setup on the stock
kit and +9.4 ps after the ECO, with views and flat alike, against +3.3 ps in E2 and the aim of
20 ps. Hold is +12.1 ps at FF on the stock kit and +13.3 ps after the ECO, and no hold buffer
is left on a ``rel_ready`` wire at the top. The placement-stage global route of T10 has no
overflowed gcell edge at the spine.

.. list-table:: ``rel_ready`` in the assembled cluster at func SS (ps)
   :header-rows: 1

   * - Run
     - Views
     - Flat
     - Top's side (budget 590 ps)
   * - T9 and E2 (release 1.0)
     - +30.5 / +3.3
     - +33.5 / +3.8
     - 624 with two hold buffers
   * - T10 and E4 (A5)
     - +43.1 / +9.4
     - +45.4 / +9.4
     - 588 (E4), no hold buffer

The aim of 20 ps after the ECO is missed. In E4 the top's mean register arrival (414.5 ps)
lies about 24 ps further after the partitions' clock pins than in E2, which the budget's
allowance of 20 ps does not cover, and the partition's own ECO sign-off keeps +6.9 ps. The
port budget check on E3 and E4 fails on ten classes for the same reason: a path between
partitions counts the other partition's inside and the top's clock offset as outside, and both
moved with the new layout. The budgets were not iterated, since each change of a budget
rebuilds both levels and moves the top's side again.
