E1 and E2: the kit-update ECO
=============================

Run E1 takes the routed partition of run P5 and run E2 the routed top of run T9 onto the
changed kit (``make kit``): 108 cells banned, M1 to M4 capacitance raised 10%. The ECO
(``flow/scripts/eco.tcl``) swaps every banned cell one for one, locks every other cell of the
start, repairs setup and hold on a global route's parasitics with the new capacitance, and
routes again only the nets of cells that changed. The top's ECO reads the partition's views
written from E1.

The first trial of the top's ECO, on run T8, also ran the router's design repair. It buffered
2,388 nets for edge rates over the partitions that no limit asks for, and changed 12.2% of the
top's instances, over the 10% allowed. The design repair was dropped, since sign-off's
electrical check judges slew and load, and the timing repair keeps the buffers it finds. E2
then changed 1.68%, and sign-off's electrical check passed.

After the swaps the router's estimate gave -15.3 ps on ``rel_ready`` into ``u_part0`` at
the top, and its repair could not mend it, because the path runs mostly inside the partition.
Sign-off, on the extraction of the changed kit, gives +3.3 ps on the same class of path
(``rel_ready[8]`` into ``u_part4``). The router's estimate at the top stays 30 to 45 ps below
sign-off's figure, as in the stock runs.

.. list-table:: Worst slack in ps, stock (P5, T9) and after the ECO (E1, E2)
   :header-rows: 1

   * - Level, mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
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

The partition's worst setup path moved from inside the window to ``rel0_ready`` into the
window's queues, and its worst slack fell by 20.3 ps. At the top the same inputs lost 27.2 ps,
which leaves 3.3 ps. That is the thinnest figure of the design on the new kit.
