Kit-update ECO
==============

The kit update was closed by an ECO on the routed databases of the stock sign-off: the
partition of run P7 and the top of run T11. The ECO (runs E5 and E6) swapped every banned cell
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
   * - ``mre_partition`` (P7)
     - 122
     - 14
     - 0
   * - ``mre_cluster`` (T11)
     - 486
     - 18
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
     - 18
     - 325
   * - ``SDFHx1_ASAP7_75t_SL``
     - ``SDFHx1_ASAP7_75t_L``
     - 53
     - 20
   * - ``XOR2xp5_ASAP7_75t_R``
     - ``XOR2x1_ASAP7_75t_R``
     - 
     - 39
   * - ``XNOR2xp5_ASAP7_75t_R``
     - ``XNOR2x1_ASAP7_75t_R``
     - 
     - 31
   * - ``OR3x1_ASAP7_75t_SL``
     - ``OR3x1_ASAP7_75t_L``
     - 2
     - 26
   * - ``AO32x1_ASAP7_75t_SL``
     - ``AO32x1_ASAP7_75t_L``
     - 21
     - 
   * - ``AND2x2_ASAP7_75t_SL``
     - ``AND2x2_ASAP7_75t_L``
     - 4
     - 8
   * - ``FAx1_ASAP7_75t_SL``
     - ``FAx1_ASAP7_75t_L``
     - 8
     - 
   * - ``BUFx4f_ASAP7_75t_SL``
     - ``BUFx4f_ASAP7_75t_L``
     - 
     - 8
   * - ``NOR2xp33_ASAP7_75t_SL``
     - ``NOR2xp33_ASAP7_75t_L``
     - 
     - 7
   * - ``AND3x1_ASAP7_75t_SL``
     - ``AND3x1_ASAP7_75t_L``
     - 1
     - 5
   * - ``OR5x1_ASAP7_75t_SL``
     - ``OR5x1_ASAP7_75t_L``
     - 1
     - 4
   * - ``OA211x2_ASAP7_75t_SL``
     - ``OA211x2_ASAP7_75t_L``
     - 
     - 4
   * - ``OA21x2_ASAP7_75t_SL``
     - ``OA21x2_ASAP7_75t_L``
     - 4
     - 
   * - ``OR2x2_ASAP7_75t_SL``
     - ``OR2x2_ASAP7_75t_L``
     - 2
     - 1
   * - ``OA332x1_ASAP7_75t_SL``
     - ``OA332x1_ASAP7_75t_L``
     - 3
     - 
   * - ``OR4x1_ASAP7_75t_SL``
     - ``OR4x1_ASAP7_75t_L``
     - 2
     - 
   * - ``AO21x1_ASAP7_75t_SL``
     - ``AO21x1_ASAP7_75t_L``
     - 2
     - 
   * - ``XOR2xp5_ASAP7_75t_L``
     - ``XOR2x1_ASAP7_75t_L``
     - 
     - 2
   * - ``HB1xp67_ASAP7_75t_SL``
     - ``HB1xp67_ASAP7_75t_L``
     - 
     - 2
   * - ``AO221x1_ASAP7_75t_SL``
     - ``AO221x1_ASAP7_75t_L``
     - 
     - 1
   * - ``AND4x1_ASAP7_75t_SL``
     - ``AND4x1_ASAP7_75t_L``
     - 
     - 1
   * - ``NAND2xp33_ASAP7_75t_SL``
     - ``NAND2xp33_ASAP7_75t_L``
     - 
     - 1
   * - ``AND5x1_ASAP7_75t_SL``
     - ``AND5x1_ASAP7_75t_L``
     - 
     - 1
   * - ``AO332x1_ASAP7_75t_SL``
     - ``AO332x1_ASAP7_75t_L``
     - 1
     - 
   * - total
     -
     - 122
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
   * - ``mre_partition`` (E5)
     - 25
     - 0
     - 0
     - 0
     - 25
     - 0.17% of 14,998
   * - ``mre_cluster`` (E6)
     - 4
     - 0
     - 0
     - 68
     - 72
     - 0.40% of 17,962

The ECO times the routed nets on an extraction of the start database on the updated rules,
taken before the swaps, and only the nets that a repair changes fall back to the estimate of a
global route. The port budgets are resolved again on those parasitics. Setup and then hold are
repaired, with margins of 0 ps in the partition and of 20 ps (setup) and 5 ps (hold) at the top.

In the partition the ECO's own timing read -2.4 ps of setup after the swaps, at the window's
``u_window.buffered[3][2]`` behind ``rel_ready``, and +10.9 ps of hold. Setup repair found no
change that helped and changed no cell; sign-off gives that path +3.7 ps. Hold repair added
25 hold buffers. At the top the ECO's own timing read +26.5 ps of setup and +13.3 ps of hold
after the swaps, so setup repair had nothing under its margin, and hold repair added 4 hold
buffers. The moves are 68 of the 72 ``XOR2`` and ``XNOR2`` cells that became two sites wider
and were legalized beside their old place. The other 4 kept it, and no neighbour moved.

Timing before and after
-----------------------

Worst slack in ps from the sign-off runs, with the partitions as timing views at the top. The
stock figures are those of runs P7 and T11 on the stock kit, the others those of E5 and E6 on
the updated kit (all four given again by run M5).

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Setup, stock
     - Setup, ECO
     - Hold, stock
     - Hold, ECO
   * - partition func SS
     - +33.7
     - +3.7
     - +38.9
     - +44.6
   * - partition func FF
     - +118.5
     - +113.2
     - +9.7
     - +11.8
   * - partition shift SS
     - +4,816.9
     - +4,816.9
     - +38.9
     - +44.6
   * - partition shift FF
     - +4,896.4
     - +4,896.4
     - +11.6
     - +11.8
   * - top func SS
     - +64.9
     - +33.9
     - +39.1
     - +40.8
   * - top func FF
     - +226.7
     - +216.6
     - +12.6
     - +13.4
   * - top shift SS
     - +692.7
     - +678.1
     - +39.1
     - +40.8
   * - top shift FF
     - +850.7
     - +845.4
     - +12.6
     - +13.4

The raised capacitance lowers the worst setup slack by 30.0 ps in the partition, where it
moves from the descriptor inputs (``deal_desc[19]``) to the release-ready inputs into the
window, and by 31.0 ps at the top, on the ``rel_ready`` inputs into the partitions
(``rel_ready[1]``), which leaves 33.9 ps at SS. In release 1.0 the same inputs kept +3.3 ps
after the ECO (E2), with 66 ps on the top's side of ``rel_ready``; in release candidate
0769699 they kept +9.4 ps (E4). The top's side now carries no hold buffers, because the
partition's budget of -40 ps puts the hold delay behind its pins, and the top was laid out
against the partition's budgets (the design plan, Port budgets). Flat timing of the ECO design
with ``checks/flat_timing.sh`` on the updated kit's Liberty gives the same +33.9 ps of setup
on ``rel_ready`` at SS and +20.5 ps of hold on ``rel_ready`` at FF, against +3.8 ps and
+14.6 ps in E2. Over the whole flat netlist the worst slack is +33.1 ps of setup at SS and
+11.8 ps of hold at FF (M5).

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
   * - ``mre_partition`` (E5)
     - 25
     - 0
     - 0
     - 0
     - 50
   * - ``mre_cluster`` (E6)
     - 4
     - 0
     - 0
     - 68
     - 191
