Kit-update ECO
==============

The kit update was closed by an ECO on the routed databases of the stock sign-off: the
partition of run P6 and the top of run T10. The ECO (runs E3 and E4) swapped every banned cell
one for one, repaired setup and hold on the raised capacitance, and routed again only the nets
of the cells that changed. It moved no macro, partition pin or port, and changed no RTL.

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
   * - ``mre_partition`` (P6)
     - 306
     - 22
     - 0
   * - ``mre_cluster`` (T10)
     - 512
     - 21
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
     - 27
     - 326
   * - ``AO32x1_ASAP7_75t_SL``
     - ``AO32x1_ASAP7_75t_L``
     - 93
     - 1
   * - ``OR3x1_ASAP7_75t_SL``
     - ``OR3x1_ASAP7_75t_L``
     - 14
     - 41
   * - ``OR2x2_ASAP7_75t_SL``
     - ``OR2x2_ASAP7_75t_L``
     - 45
     - 1
   * - ``XOR2xp5_ASAP7_75t_R``
     - ``XOR2x1_ASAP7_75t_R``
     -
     - 39
   * - ``AND2x2_ASAP7_75t_SL``
     - ``AND2x2_ASAP7_75t_L``
     - 25
     - 11
   * - ``SDFHx1_ASAP7_75t_SL``
     - ``SDFHx1_ASAP7_75t_L``
     - 1
     - 33
   * - ``XNOR2xp5_ASAP7_75t_R``
     - ``XNOR2x1_ASAP7_75t_R``
     -
     - 31
   * - ``FAx1_ASAP7_75t_SL``
     - ``FAx1_ASAP7_75t_L``
     - 30
     -
   * - ``AO332x1_ASAP7_75t_SL``
     - ``AO332x1_ASAP7_75t_L``
     - 23
     - 1
   * - ``OR4x1_ASAP7_75t_SL``
     - ``OR4x1_ASAP7_75t_L``
     - 15
     - 1
   * - ``AND3x1_ASAP7_75t_SL``
     - ``AND3x1_ASAP7_75t_L``
     - 7
     - 1
   * - ``HB1xp67_ASAP7_75t_SL``
     - ``HB1xp67_ASAP7_75t_L``
     -
     - 7
   * - ``OA211x2_ASAP7_75t_SL``
     - ``OA211x2_ASAP7_75t_L``
     - 2
     - 5
   * - ``AO21x1_ASAP7_75t_SL``
     - ``AO21x1_ASAP7_75t_L``
     - 5
     -
   * - ``NOR2xp33_ASAP7_75t_SL``
     - ``NOR2xp33_ASAP7_75t_L``
     -
     - 5
   * - ``OA21x2_ASAP7_75t_SL``
     - ``OA21x2_ASAP7_75t_L``
     - 5
     -
   * - ``OA332x1_ASAP7_75t_SL``
     - ``OA332x1_ASAP7_75t_L``
     - 4
     -
   * - ``OR5x1_ASAP7_75t_SL``
     - ``OR5x1_ASAP7_75t_L``
     - 2
     - 2
   * - ``AND5x1_ASAP7_75t_SL``
     - ``AND5x1_ASAP7_75t_L``
     - 1
     - 2
   * - ``AO22x1_ASAP7_75t_SL``
     - ``AO22x1_ASAP7_75t_L``
     - 2
     -
   * - ``XOR2xp5_ASAP7_75t_L``
     - ``XOR2x1_ASAP7_75t_L``
     -
     - 1
   * - ``AND4x1_ASAP7_75t_SL``, ``BUFx4f_ASAP7_75t_SL``
     - the same cells in LVT
     - 1 each
     - 1 each
   * - ``DLLx1_ASAP7_75t_SL``, ``OA331x1_ASAP7_75t_SL``, ``OA33x2_ASAP7_75t_SL``
     - the same cells in LVT
     - 1 each
     -
   * - ``AO221x1_ASAP7_75t_SL``, ``INVxp33_ASAP7_75t_SL``
     - the same cells in LVT
     -
     - 1 each
   * - total
     -
     - 306
     - 512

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
   * - ``mre_partition`` (E3)
     - 23
     - 0
     - 0
     - 0
     - 23
     - 0.15% of 14,842
   * - ``mre_cluster`` (E4)
     - 2
     - 0
     - 0
     - 57
     - 59
     - 0.32% of 18,419

The ECO times the routed nets on an extraction of the start database on the updated rules,
taken before the swaps, and only the nets that a repair changes fall back to the estimate of a
global route. The port budgets are resolved again on those parasitics. Setup and then hold are
repaired, with margins of 0 ps in the partition and of 20 ps (setup) and 5 ps (hold) at the top.

In the partition the ECO's own timing read -10.8 ps of setup after the swaps, at the window's
``u_window.buffered[5][2]`` behind ``rel_ready``. Setup repair added 8 buffers there and left
-6.9 ps in that timing, where sign-off gives +6.9 ps, and hold repair added 15 hold buffers.
At the top the ECO's own timing read +11.9 ps of setup and +11.7 ps of hold after the swaps.
Setup repair found no change that helped the 18 endpoints under its 20 ps margin and changed
no cell, and hold repair added 2 hold buffers. The moves are 57 of the 71 ``XOR2`` and
``XNOR2`` cells that became two sites wider and were legalized beside their old place. The
other 14 kept it, and no neighbour moved.

Timing before and after
-----------------------

Worst slack in ps from the sign-off runs, with the partitions as timing views at the top. The
stock figures are those of runs P6 and T10 on the stock kit, the others those of E3 and E4 on
the updated kit.

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Setup, stock
     - Setup, ECO
     - Hold, stock
     - Hold, ECO
   * - partition func SS
     - +34.8
     - +6.9
     - +35.3
     - +35.8
   * - partition func FF
     - +143.5
     - +141.6
     - +11.4
     - +11.5
   * - partition shift SS
     - +4,820.2
     - +4,818.9
     - +35.3
     - +35.8
   * - partition shift FF
     - +4,900.5
     - +4,900.1
     - +11.4
     - +11.4
   * - top func SS
     - +43.1
     - +9.4
     - +38.8
     - +39.5
   * - top func FF
     - +208.7
     - +197.7
     - +12.1
     - +13.3
   * - top shift SS
     - +716.7
     - +710.5
     - +38.8
     - +39.5
   * - top shift FF
     - +865.3
     - +862.5
     - +12.1
     - +13.3

The raised capacitance lowers the worst setup slack by 27.9 ps in the partition, where it lies
on the release-ready inputs into the window before and after, and by 33.7 ps at the top, on
the ``rel_ready`` inputs into the partitions (``rel_ready[8]``), which leaves 9.4 ps at SS. In
release 1.0 the same inputs kept +3.3 ps after the ECO (E2), with 66 ps on the top's side of
``rel_ready``. That side now carries no hold buffers and takes 24 ps at SS, because the
partition's budget of -40 ps puts the hold delay behind its pins. Flat timing of the ECO design
with ``checks/flat_timing.sh`` on the updated kit's Liberty gives the same +9.4 ps of setup on
``rel_ready`` at SS, and +35.2 ps of hold on ``rel_ready`` at FF, against +3.8 ps and +14.6 ps
in E2. Over the whole flat netlist the worst slack is +9.4 ps of setup at SS and +12.4 ps of
hold at FF.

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
   * - ``mre_partition`` (E3)
     - 23
     - 0
     - 0
     - 0
     - 47
   * - ``mre_cluster`` (E4)
     - 2
     - 0
     - 0
     - 57
     - 201
