Kit-update ECO
==============

The kit update was closed by an ECO on the routed databases of the stock sign-off: the
partition of run P5 and the top of run T9. The ECO (runs E1 and E2) swapped every banned cell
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
the M1 to M4 capacitance of the layer RC and the extraction rules scaled by 1.10.

Banned cells found
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Banned instances before the ECO
     - Banned types
     - After the ECO
   * - ``mre_partition`` (P5)
     - 16
     - 5
     - 0
   * - ``mre_cluster`` (T9)
     - 548
     - 19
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
     -
     - 320
   * - ``OR3x1_ASAP7_75t_SL``
     - ``OR3x1_ASAP7_75t_L``
     -
     - 60
   * - ``XOR2xp5_ASAP7_75t_R``
     - ``XOR2x1_ASAP7_75t_R``
     -
     - 38
   * - ``XNOR2xp5_ASAP7_75t_R``
     - ``XNOR2x1_ASAP7_75t_R``
     -
     - 31
   * - ``SDFHx1_ASAP7_75t_SL``
     - ``SDFHx1_ASAP7_75t_L``
     -
     - 26
   * - ``AO32x1_ASAP7_75t_SL``
     - ``AO32x1_ASAP7_75t_L``
     -
     - 13
   * - ``AND3x1_ASAP7_75t_SL``
     - ``AND3x1_ASAP7_75t_L``
     -
     - 13
   * - ``AO332x1_ASAP7_75t_SL``
     - ``AO332x1_ASAP7_75t_L``
     -
     - 10
   * - ``FAx1_ASAP7_75t_SL``
     - ``FAx1_ASAP7_75t_L``
     - 9
     -
   * - ``AND2x2_ASAP7_75t_SL``
     - ``AND2x2_ASAP7_75t_L``
     - 3
     - 8
   * - ``BUFx4f_ASAP7_75t_SL``
     - ``BUFx4f_ASAP7_75t_L``
     -
     - 7
   * - ``HB1xp67_ASAP7_75t_SL``
     - ``HB1xp67_ASAP7_75t_L``
     -
     - 7
   * - ``NOR2xp33_ASAP7_75t_SL``
     - ``NOR2xp33_ASAP7_75t_L``
     -
     - 4
   * - ``AO222x2_ASAP7_75t_SL``
     - ``AO222x2_ASAP7_75t_L``
     -
     - 3
   * - ``OR2x2_ASAP7_75t_SL``
     - ``OR2x2_ASAP7_75t_L``
     - 2
     -
   * - ``AND4x1_ASAP7_75t_SL``
     - ``AND4x1_ASAP7_75t_L``
     -
     - 2
   * - ``OA211x2_ASAP7_75t_SL``
     - ``OA211x2_ASAP7_75t_L``
     -
     - 2
   * - ``OR5x1_ASAP7_75t_SL``
     - ``OR5x1_ASAP7_75t_L``
     - 1
     - 1
   * - ``OA331x1_ASAP7_75t_SL``
     - ``OA331x1_ASAP7_75t_L``
     - 1
     -
   * - ``OA21x2_ASAP7_75t_SL``, ``OA332x1_ASAP7_75t_SL``, ``OR4x1_ASAP7_75t_SL``
     - the same cells in LVT
     -
     - 1 each
   * - total
     -
     - 16
     - 548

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
   * - ``mre_partition`` (E1)
     - 22
     - 0
     - 0
     - 0
     - 22
     - 0.15% of 14,626
   * - ``mre_cluster`` (E2)
     - 264
     - 0
     - 46
     - 18
     - 328
     - 1.68% of 19,492

The partition's additions are 22 hold buffers. At the top, 184 buffers and the resizing came
from setup repair of the ``rel_ready`` paths into the partitions, 80 buffers from hold repair,
and the moves from the wider XOR2 and XNOR2 cells and their neighbours in legalization.

Timing before and after
-----------------------

Worst slack in ps from the sign-off runs, with the partitions as timing views at the top. The
stock figures are those of runs P5 and T9 on the stock kit, the others those of E1 and E2 on
the updated kit.

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Setup, stock
     - Setup, ECO
     - Hold, stock
     - Hold, ECO
   * - partition func SS
     - +88.0
     - +67.7
     - +28.0
     - +28.6
   * - partition func FF
     - +232.6
     - +224.9
     - +9.1
     - +10.1
   * - partition shift SS
     - +4,829.9
     - +4,828.8
     - +28.0
     - +28.6
   * - partition shift FF
     - +4,901.6
     - +4,900.9
     - +9.1
     - +10.3
   * - top func SS
     - +30.5
     - +3.3
     - +58.5
     - +59.3
   * - top func FF
     - +213.2
     - +205.4
     - +13.1
     - +14.4
   * - top shift SS
     - +740.3
     - +726.8
     - +58.5
     - +59.3
   * - top shift FF
     - +876.1
     - +871.3
     - +13.1
     - +14.4

The raised capacitance lowers the worst setup slack by 20.3 ps in the partition, where it now
lies on ``rel0_ready`` into the window, and by 27.2 ps at the top, on the same inputs, which
leaves 3.3 ps at SS. Flat timing of the ECO design
gives +3.8 ps of setup on ``rel_ready`` into the partitions and +11.2 ps of hold at worst, with
``checks/flat_timing.sh`` on the updated kit's Liberty (setup +3.8, +205.2, +726.8 and +871.3 ps and hold +42.8, +11.2, +49.4
and +14.4 ps in func SS, func FF, shift SS and shift FF).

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
   * - ``mre_partition`` (E1)
     - 22
     - 0
     - 0
     - 0
     - 43
   * - ``mre_cluster`` (E2)
     - 264
     - 0
     - 46
     - 49
     - 758
