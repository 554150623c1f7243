M3: make signoff from a clean clone of release 1.0.1
====================================================

``make signoff`` ran in a fresh clone of commit 0769699 (release 1.0.1), with an empty
``build/`` and the default four threads. Two other full runs and the project's own checks ran on
the machine beside it for most of the time, with a load of 30 to 56 on 15 cores.

Every layout was rebuilt byte for byte: the partition's final DEF is that of run P6, and the
four sign-off runs gave every recorded figure of P6, T10, E3 and E4 (``runs/signoff.csv``)
again, the simulation times aside::

    SIGNOFF PASS mre_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS mre_partition_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_cluster_eco: 31 passed; not applicable: lock, antenna, faults

The lock check has nothing to judge in a clone outside the project's own folder, where the
locked files are out of reach. In the working folder it passes (P6 to E4).

.. list-table:: Figures of the clean clone against the README (ps)
   :header-rows: 1

   * - Figure
     - README (runs)
     - M3
   * - setup / hold, partition stock, worst mode and corner
     - +34.8 / +11.4 (P6)
     - +34.8 / +11.4
   * - setup / hold, top stock
     - +43.1 / +12.1 (T10)
     - +43.1 / +12.1
   * - setup / hold, partition after the ECO
     - +6.9 / +11.4 (E3)
     - +6.9 / +11.4
   * - setup / hold, top after the ECO
     - +9.4 / +13.3 (E4)
     - +9.4 / +13.3
   * - flat func SS setup, stock / after the ECO
     - +45.4 / +9.4
     - +45.4 / +9.4
   * - insertion and skew at SS, after the ECO
     - 453.6 / 63.8
     - 453.6 / 63.8
   * - IR drop, both levels
     - 1.97%
     - 1.970%
   * - SLVT share after the ECO, partition / top
     - 2.0% / 9.2%
     - 2.0% / 9.2%

``make signoff`` ended with ``failed: handoff eco-hierarchy-checks hierarchy-checks``. The own
checks failed as the README lists them: the partition's clock skew (60.5 and 60.8 ps against
50), the views against flat timing, the cluster's ports against flat timing and the partition
budgets. Flat timing, the IR split, channels, SLVT share, scan shift and the four-state check
passed.

The hand-off failure was new. The standalone constraints' writer stopped on the partition's
constraints::

    FAIL standalone_sdc: cannot run: constraints/mre_partition.func.sdc:39: unresolved line: set_input_delay {*}$outside -max $max $port

The derived budgets of release 1.0.1 are set by a ``port_budget`` procedure, which the writer
could not read, and ``make handoff`` had not run since the budgets came in, so the committed
views were written by ``make views`` alone. The writer now expands each call into plain port
delays, and counts every delay from the register pin that sign-off resolved at the corner.
Run on this clone's sign-off runs it wrote all twelve files, and the partition's file at SS
gave +6.86 ps of setup and +35.77 ps of hold in OpenSTA, against sign-off's +6.9 and +35.8 ps.
With the mean latency in place of the pin, as the old writer did, the same path read +23.2 ps.
The rest of ``make handoff`` (GDS, netlists, parasitics) had run before the failure.

The run took 2 hours 56 minutes under that load. The partition's layout and extraction-only
run took 5 minutes, and the four sign-off runs and the own checks the rest, with the top's
sign-offs (DRC alone 81 minutes in the ECO run) the longest. ``make signoff`` was not run again
after the hand-off fix, because the design inputs are unchanged and the run would end on the
same own-check failures.
