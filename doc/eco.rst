Kit-update ECO
==============

The kit update was closed by an ECO on the routed databases of the stock sign-off: the
partition of run P8 and the top of run T13 (release 1.0.3). The ECO (runs E7 and E10) swapped
every banned cell one for one, repaired setup and hold on the raised capacitance, and routed
again only the nets of the cells that changed. It moved no macro, partition pin or port, and
changed no RTL.

Kit change
----------

The late release bans the weakest-drive SLVT cells and the weakest-drive XOR2 and XNOR2 cells
of every Vt, and raises M1 to M4 capacitance by 10%. The ban takes the stricter reading
wherever its wording allows two, as the design plan states under Kit update, and finds 108
cells in the kit: 99 in SLVT, and ``HAxp5``, ``XNOR2xp5`` and ``XOR2xp5`` in each of LVT, RVT
and SRAM. ``make kit`` builds the changed copy of the platform that the ECO and its sign-off
read, with the banned cells left out of its LEF and Liberty and marked don't-use, and with
the M1 to M4 capacitance of the layer RC and the extraction rules scaled by 1.10. The ECO
itself estimates wires on the layer values fitted to sign-off's extraction (run C1), with the
same 10% on M1 to M4.

Banned cells found
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Banned instances before the ECO
     - Banned types
     - After the ECO
   * - ``mre_partition`` (P8)
     - 106
     - 17
     - 0
   * - ``mre_cluster`` (T13)
     - 486
     - 16
     - 0

Swaps by cell type
------------------

Every SLVT cell became the same cell in LVT, which has the same pins and footprint.
``XOR2xp5`` and ``XNOR2xp5`` have no allowed twin in another Vt and became the next drive
(``x1``) of their own Vt, which is two sites wider. The half adder, banned in every Vt, is in
neither design.

.. list-table::
   :header-rows: 1

   * - Banned cell
     - Replacement
     - Partition, each copy
     - Top
   * - ``BUFx2_ASAP7_75t_SL``
     - ``BUFx2_ASAP7_75t_L``
     - 6
     - 309
   * - ``OR3x1_ASAP7_75t_SL``
     - ``OR3x1_ASAP7_75t_L``
     - 4
     - 43
   * - ``XOR2xp5_ASAP7_75t_R``
     - ``XOR2x1_ASAP7_75t_R``
     -
     - 43
   * - ``SDFHx1_ASAP7_75t_SL``
     - ``SDFHx1_ASAP7_75t_L``
     - 11
     - 21
   * - ``XNOR2xp5_ASAP7_75t_R``
     - ``XNOR2x1_ASAP7_75t_R``
     -
     - 29
   * - ``AND2x2_ASAP7_75t_SL``
     - ``AND2x2_ASAP7_75t_L``
     - 8
     - 11
   * - ``AO32x1_ASAP7_75t_SL``
     - ``AO32x1_ASAP7_75t_L``
     - 18
     -
   * - ``OR2x2_ASAP7_75t_SL``
     - ``OR2x2_ASAP7_75t_L``
     - 14
     - 1
   * - ``FAx1_ASAP7_75t_SL``
     - ``FAx1_ASAP7_75t_L``
     - 12
     -
   * - ``AO332x1_ASAP7_75t_SL``
     - ``AO332x1_ASAP7_75t_L``
     - 10
     -
   * - ``HB1xp67_ASAP7_75t_SL``
     - ``HB1xp67_ASAP7_75t_L``
     -
     - 7
   * - ``AND3x1_ASAP7_75t_SL``
     - ``AND3x1_ASAP7_75t_L``
     - 2
     - 4
   * - ``OA211x2_ASAP7_75t_SL``
     - ``OA211x2_ASAP7_75t_L``
     -
     - 6
   * - ``OA21x2_ASAP7_75t_SL``
     - ``OA21x2_ASAP7_75t_L``
     - 6
     -
   * - ``OA332x1_ASAP7_75t_SL``
     - ``OA332x1_ASAP7_75t_L``
     - 6
     -
   * - ``AND4x1_ASAP7_75t_SL``
     - ``AND4x1_ASAP7_75t_L``
     - 1
     - 2
   * - ``AO21x1_ASAP7_75t_SL``
     - ``AO21x1_ASAP7_75t_L``
     - 3
     -
   * - ``NOR2xp33_ASAP7_75t_SL``
     - ``NOR2xp33_ASAP7_75t_L``
     -
     - 3
   * - ``OR4x1_ASAP7_75t_SL``
     - ``OR4x1_ASAP7_75t_L``
     - 2
     - 1
   * - ``OR5x1_ASAP7_75t_SL``
     - ``OR5x1_ASAP7_75t_L``
     - 1
     - 2
   * - ``AND5x1_ASAP7_75t_SL``
     - ``AND5x1_ASAP7_75t_L``
     -
     - 2
   * - ``BUFx4f_ASAP7_75t_SL``
     - ``BUFx4f_ASAP7_75t_L``
     -
     - 2
   * - ``AO331x1_ASAP7_75t_SL``
     - ``AO331x1_ASAP7_75t_L``
     - 1
     -
   * - ``OA22x2_ASAP7_75t_SL``
     - ``OA22x2_ASAP7_75t_L``
     - 1
     -
   * - total
     -
     - 106
     - 486

Other changes
-------------

An instance counts as changed when it is added, removed, resized or moved, as the design plan
states under Kit update. ``checks/eco_check.py`` counts them against the stock database.

.. list-table::
   :header-rows: 1

   * - Level
     - Added
     - Removed
     - Resized
     - Moved
     - Changed
     - Share
   * - ``mre_partition`` (E7)
     - 10
     - 0
     - 0
     - 0
     - 10
     - 0.07% of 14,876
   * - ``mre_cluster`` (E10)
     - 33
     - 0
     - 0
     - 53
     - 86
     - 0.48% of 17,938

The ECO times the routed nets on an extraction of the start database on the updated rules,
taken before the swaps, and only the nets that a repair changes fall back to the estimate of a
global route. The port budgets are resolved again on those parasitics. Setup and then hold are
repaired, with margins of 0 ps in the partition and of 20 ps (setup) and 5 ps (hold) at the top.

In the partition the ECO's own timing read +5.7 ps of setup and +7.4 ps of hold after the
swaps, so setup repair had nothing under its margin of 0 ps, and hold repair added 10 hold
buffers, which left +7.4 ps at ``u_window.buffered[1][2]`` behind ``rel1_ready``. At the top
the ECO's own timing read +21.4 ps of setup and +11.9 ps of hold after the swaps, so setup
repair had nothing under its 20 ps margin and changed no cell. Hold repair found nothing under
its 5 ps margin either, but judged the hold of 33 endpoints too narrow for coupling and
variation and added 33 hold buffers there, which left +14.0 ps in its own timing at
``u_ahb_slave.wdata_lo[27]``. The moves are 53 of the 72 ``XOR2`` and ``XNOR2`` cells that
became two sites wider and were legalized beside their old place. The other 19 kept it, and no
neighbour moved.

Timing before and after
-----------------------

Worst slack in ps from the sign-off runs, with the partitions as timing views at the top. The
stock figures are those of runs P8 and T13 on the stock kit, the others those of E7 and E10 on
the updated kit (all four given again by run M7).

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Setup, stock
     - Setup, ECO
     - Hold, stock
     - Hold, ECO
   * - partition func SS
     - +30.8
     - +12.1
     - +30.6
     - +39.1
   * - partition func FF
     - +119.9
     - +115.2
     - +2.2
     - +5.1
   * - partition shift SS
     - +4,795.4
     - +4,795.3
     - +42.9
     - +42.2
   * - partition shift FF
     - +4,882.3
     - +4,882.2
     - +10.9
     - +13.2
   * - top func SS
     - +56.3
     - +35.1
     - +39.3
     - +40.0
   * - top func FF
     - +220.2
     - +209.1
     - +12.0
     - +13.9
   * - top shift SS
     - +727.0
     - +720.0
     - +39.3
     - +40.0
   * - top shift FF
     - +875.2
     - +872.2
     - +12.0
     - +13.9

The raised capacitance lowers the worst setup slack by 18.7 ps in the partition, on the
release-ready inputs into the window, and by 21.2 ps at the top. There the worst path after the
ECO is the 1.0 ns bound from ``core_rst_n`` to the ``rel_valid`` outputs, with +35.1 ps at SS
on ``rel_valid[7]`` (+72.7 ps on the stock kit), and the ``rel_ready`` inputs into the
partitions lose 20.9 ps and keep +35.4 ps (``rel_ready[11]``). Release 1.0.2 kept +20.9 ps on
these inputs (E8), release 1.0.1 +33.9 ps (E6) and release 1.0 +3.3 ps (E2). The hold minima
for each corner of release 1.0.2 put hold delay on the partition's path from these inputs,
which is why the top's stock figure fell from +64.9 ps (T11) to +40.7 ps (T12). The top's side
carries no hold buffers, because the partition's minima put the hold delay behind its pins, and
the top was laid out against the partition's budgets (the design plan, Port budgets). Flat
timing of the ECO design with ``checks/flat_timing.sh`` on the updated kit's Liberty gives
+35.1 ps of setup on ``rel_ready`` at SS and +16.0 ps of hold on ``rel_ready`` at FF. Over the
whole flat netlist the worst slack is +22.4 ps of setup at SS and +13.2 ps of hold at FF
(working build of 623ae2c).

Frozen figures
--------------

Both ECO sign-off runs keep ports, pins, pin order, outline, logic and clock tree unchanged
against the start (``[frozen]``, every item with 0 changes). The start is the stock database
with the one-for-one swaps applied, because the updated kit has no view of a banned cell.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells added
     - Removed
     - Resized
     - Moved
     - Nets routed again
   * - ``mre_partition`` (E7)
     - 10
     - 0
     - 0
     - 0
     - 20
   * - ``mre_cluster`` (E10)
     - 33
     - 0
     - 0
     - 53
     - 266
