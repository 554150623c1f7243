Kit-update ECO
==============

The kit update was closed by an ECO on the routed databases of the stock sign-off: the
partition of run P8 and the top of run T15. The ECO (runs E7 and E13) swapped every banned cell
one for one, repaired setup and hold on the raised capacitance, and at the top sized up the
top's side of the partitions' ``cfg_init_done`` pins, and routed again only the nets of the
cells that changed. It moved no macro, partition pin or port, and changed no RTL.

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
   * - ``mre_cluster`` (T15)
     - 511
     - 22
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
     - 313
   * - ``XOR2xp5_ASAP7_75t_R``
     - ``XOR2x1_ASAP7_75t_R``
     -
     - 47
   * - ``SDFHx1_ASAP7_75t_SL``
     - ``SDFHx1_ASAP7_75t_L``
     - 11
     - 29
   * - ``OR3x1_ASAP7_75t_SL``
     - ``OR3x1_ASAP7_75t_L``
     - 4
     - 35
   * - ``XNOR2xp5_ASAP7_75t_R``
     - ``XNOR2x1_ASAP7_75t_R``
     -
     - 30
   * - ``AO32x1_ASAP7_75t_SL``
     - ``AO32x1_ASAP7_75t_L``
     - 18
     -
   * - ``OR2x2_ASAP7_75t_SL``
     - ``OR2x2_ASAP7_75t_L``
     - 14
     - 2
   * - ``AND2x2_ASAP7_75t_SL``
     - ``AND2x2_ASAP7_75t_L``
     - 8
     - 6
   * - ``HB1xp67_ASAP7_75t_SL``
     - ``HB1xp67_ASAP7_75t_L``
     -
     - 13
   * - ``AO332x1_ASAP7_75t_SL``
     - ``AO332x1_ASAP7_75t_L``
     - 10
     - 2
   * - ``FAx1_ASAP7_75t_SL``
     - ``FAx1_ASAP7_75t_L``
     - 12
     -
   * - ``NOR2xp33_ASAP7_75t_SL``
     - ``NOR2xp33_ASAP7_75t_L``
     -
     - 9
   * - ``OA332x1_ASAP7_75t_SL``
     - ``OA332x1_ASAP7_75t_L``
     - 6
     - 1
   * - ``OA21x2_ASAP7_75t_SL``
     - ``OA21x2_ASAP7_75t_L``
     - 6
     -
   * - ``AND3x1_ASAP7_75t_SL``
     - ``AND3x1_ASAP7_75t_L``
     - 2
     - 3
   * - ``BUFx4f_ASAP7_75t_SL``
     - ``BUFx4f_ASAP7_75t_L``
     -
     - 4
   * - ``OA211x2_ASAP7_75t_SL``
     - ``OA211x2_ASAP7_75t_L``
     -
     - 4
   * - ``OR5x1_ASAP7_75t_SL``
     - ``OR5x1_ASAP7_75t_L``
     - 1
     - 3
   * - ``AND4x1_ASAP7_75t_SL``
     - ``AND4x1_ASAP7_75t_L``
     - 1
     - 2
   * - ``AO21x1_ASAP7_75t_SL``
     - ``AO21x1_ASAP7_75t_L``
     - 3
     -
   * - ``OR4x1_ASAP7_75t_SL``
     - ``OR4x1_ASAP7_75t_L``
     - 2
     - 1
   * - ``AND5x1_ASAP7_75t_SL``
     - ``AND5x1_ASAP7_75t_L``
     -
     - 2
   * - ``AO222x2_ASAP7_75t_SL``
     - ``AO222x2_ASAP7_75t_L``
     -
     - 2
   * - ``AO22x1_ASAP7_75t_SL``
     - ``AO22x1_ASAP7_75t_L``
     -
     - 1
   * - ``AO331x1_ASAP7_75t_SL``
     - ``AO331x1_ASAP7_75t_L``
     - 1
     -
   * - ``INVxp33_ASAP7_75t_SL``
     - ``INVxp33_ASAP7_75t_L``
     -
     - 1
   * - ``OA22x2_ASAP7_75t_SL``
     - ``OA22x2_ASAP7_75t_L``
     - 1
     -
   * - ``OA331x1_ASAP7_75t_SL``
     - ``OA331x1_ASAP7_75t_L``
     -
     - 1
   * - total
     -
     - 106
     - 511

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
   * - ``mre_cluster`` (E13)
     - 3
     - 0
     - 9
     - 80
     - 92
     - 0.51% of 17,880

The ECO times the routed nets on an extraction of the start database on the updated rules,
taken before the swaps, and only the nets that a repair changes fall back to the estimate of a
global route. The port budgets are resolved again on those parasitics. Setup and then hold are
repaired, with margins of 0 ps in the partition and of 20 ps (setup) and 5 ps (hold) at the top.
At the top a closure step comes first (``flow/cluster/eco_closure.tcl``): it sizes up by one
step each buffer and AND gate of the top on the worst path from every partition's
``cfg_init_done`` pin to the configuration bridge's ``core_ready`` register. The layout reads the
partition through a budget view that gives each port the setup slack that the partition alone
has there on the layout's own timing, which for that pin is 29 ps less than under sign-off's
constraints. The path then looked 38.6 ps inside the pin's 610 ps budget to the ECO, while the
budget check found it 3.1 ps over in run E12, the same ECO without the step.

In the partition the ECO's own timing read +5.7 ps of setup and +7.4 ps of hold after the
swaps, so setup repair had nothing under its margin of 0 ps, and hold repair added 10 hold
buffers, which left +7.4 ps at ``u_window.buffered[1][2]`` behind ``rel1_ready``. At the top
the ECO's own timing read +0.3 ps of setup and +12.3 ps of hold after the swaps. The closure
step sized up 28 cells, which took the path into ``core_ready`` from +38.6 to +133.8 ps in the
ECO's timing. Setup repair found 15 endpoints under its 20 ps margin, the worst at
``rel_data[275]``, and took back every step it tried as not worth its area, so it changed no
cell. Hold repair found nothing under its 5 ps margin, but judged the hold of 5 endpoints too
narrow for coupling and variation and added 3 hold buffers, which left +13.6 ps in its own
timing at ``u_part6/rel0_ready``. Only cells that became wider could move: the 77 ``XOR2``
and ``XNOR2`` cells that became two sites wider and the 28 sized-up cells. 80 of them were
legalized beside their old place, and no other cell moved.

Timing before and after
-----------------------

Worst slack in ps from the sign-off runs, with the partitions as timing views at the top. The
stock figures are those of runs P8 and T15 on the stock kit, the others those of E7 and E13 on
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
     - +64.1
     - +44.1
     - +37.1
     - +39.6
   * - top func FF
     - +226.8
     - +215.9
     - +9.7
     - +12.5
   * - top shift SS
     - +708.2
     - +701.3
     - +37.1
     - +39.6
   * - top shift FF
     - +860.8
     - +857.9
     - +9.7
     - +12.5

The raised capacitance lowers the worst setup slack by 18.7 ps in the partition, on the
release-ready inputs into the window, and by 20.0 ps at the top, where the ``rel_ready`` inputs
into the partitions are the worst endpoints before and after the ECO, with +44.1 ps at SS
after it (``rel_ready[7]``). Release 1.0.3 kept +35.4 ps on these inputs (E10), release 1.0.2
+20.9 ps (E8), release 1.0.1 +33.9 ps (E6) and release 1.0 +3.3 ps (E2). The 1.0 ns bound from
``core_rst_n`` to the ``rel_valid`` outputs keeps +78.9 ps at SS on ``rel_valid[5]`` after the
ECO (+85.1 ps on the stock kit). The hold minima for each corner of release 1.0.2 put hold
delay on the partition's path from these inputs, which is why the top's stock figure fell
from +64.9 ps (T11) to +40.7 ps (T12). The top's side carries no hold buffers, because the
partition's minima put the hold delay behind its pins, and the top was laid out against the
partition's budgets (the design plan, Port budgets). Flat timing of the ECO design with
``checks/flat_timing.sh`` on the updated kit's Liberty gives +43.9 ps of setup on
``rel_ready`` at SS and +12.8 ps of hold on ``rel_ready`` at FF. Over the whole flat netlist
the worst slack is +22.4 ps of setup at SS and +12.8 ps of hold at FF (working build, E13).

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
   * - ``mre_cluster`` (E13)
     - 3
     - 0
     - 9
     - 80
     - 242
