K1: the test command with its steps side by side
================================================

The test command ran its twelve steps one after another and took 27.2 minutes alone from a
clean clone of commit 6b36735, where the requirements aim at 20. Its two longest steps, the
top's bench with mutants (687 to 813 s) and the hierarchy self-tests (488 to 787 s), read
nothing that another step writes.

``.ci/run`` now starts each step as soon as the cores it is counted at are free and the steps
whose outputs it reads have passed, within 15 cores in all. A step that another one waits for
and that fails fails the waiting step too, without starting it, and every failed step prints
the tail of its log. The sign-off runs of the partition's bench and of both early checks had no
thread count and took every core, so they are pinned (3, 3 and 4).

=========================  =======  ===================================
Step                       Threads  Waits for
=========================  =======  ===================================
bench_cluster              8
partition_place            4
hierarchy_checks           4
bench_partition            3
early_partition            3        partition_place
early_cluster              4        partition_place
partition_equivalence      4        partition_place
floorplan_targets          1        partition_place
kit_update                 8
docs, model_tests,         1 each
handoff_constraints
=========================  =======  ===================================

The four steps behind ``partition_place`` read its synthesized netlist, placed database or DEF,
and would otherwise each start their own build of it in ``build/partition``. ``kit_update``
starts up to eight workers, so it runs after the top's bench.

Runs
----

In a clean clone beside two layout runs of the working folder (load 13), the command took
1009 s, 12 of 12 steps passed, and the mutant list of the top's bench equalled that of the last
run before the change. A scratch copy with a failing placement check and a broken document link
ended with 6 passed and 6 failed, exit 1: the placement step printed its log, and the four steps
behind it failed without starting.

Alone, from a clean clone of commit 33afe1d with an empty HOME, the command took 818 s
(13.6 minutes) and 12 of 12 steps passed. The top's bench ended at 735 s and the hierarchy
self-tests at 742 s; ``kit_update`` and ``early_cluster`` followed them::

    --- bench_cluster passed in 735 s, at 735 s
    --- hierarchy_checks passed in 663 s, at 742 s
    --- kit_update passed in 22 s, at 765 s
    --- early_cluster passed in 83 s, at 818 s
    total 818 s
    12 passed, 0 failed
