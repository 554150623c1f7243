V3: the top's timing views on sign-off's extraction
===================================================

The partition's Liberty views were already timed on sign-off's extraction of each corner (V2),
but the top's views in ``views/`` were still timed on the router's own extraction, because
sign-off's extraction of the top came only with the whole ECO sign-off run that compares those
views. This run takes the extraction of both levels from a sign-off run that only extracts,
writes the top's views on it, and measures them against flat timing at the top's own ports. It
ran on the released databases of runs E1 and E2.

Cause
-----

The router's extraction of the top's ECO layout holds 56.62 pF of wire capacitance against
52.28 pF in sign-off's, but its trunk and H-tree nets carry 103 fF against 108 fF. The views
written on it placed the ``core_clk`` insertion 11.1 ps earlier at SS than the views written
on sign-off's extraction, so every arc counted from the clock moved by about that much: the
release outputs' clock-to-output arcs 10.6 ps early on average, the descriptor setup arcs
13.7 ps too large and their hold arcs 14.5 ps too small. The router's views were therefore
pessimistic for input setup, and optimistic for input hold and output setup at the neighbour.
At the outputs that is the opposite of what the partition's views had shown in V1.

Extraction-only runs
--------------------

``signoff run CONFIG --only parasitics -j 4 --out build/signoff/<level>_extraction`` writes
``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef``, which equal the whole run's files but for
the date line, and checks that every loaded net is annotated::

    PASS  parasitics   3 of 3 items passed, 164 s
    SIGNOFF PARTIAL mre_cluster_eco (not signed off): 1 passed; not run: lock, design, ...

===================  ==========================  =============================
Level                Extraction-only run         Whole run it replaces (E1, E2)
===================  ==========================  =============================
mre_partition        161 to 177 s                38 min
mre_partition_eco    197 to 199 s                41 min
mre_cluster_eco      82 s on an idle machine,    81 min
                     164 to 177 s under load
===================  ==========================  =============================

The whole-run times are those of the copied build, which ran beside other work. The top's
extraction reads the partitions as their LEF abstracts, so its SPEF holds the top's nets
alone, and the router's database of the top has the same net names. Written on it, the view
script found 470 unannotated drivers, all of them unused ports, unused tie cells and unread
partition outputs, and no loaded net without parasitics. Given the partition's SPEF instead,
it stopped on 21,358 loaded nets.

The partition's views of both kits, written again on the extraction-only runs, are byte for
byte those written on the whole runs. ``make signoff`` now builds the partition and its views
first, then runs the partition's whole sign-off beside the top's layout, and then the top's
stock sign-off beside the ECO lane. In the ECO lane the partition's whole ECO sign-off runs
beside the top's ECO and views, and the top's ECO sign-off follows both.

Check
-----

``checks/port_gap.sh`` (``make port-gap``) times the top flat, with each partition copy and its
SPEF, under ``timing/func/CORNER/effective.sdc`` of the ECO sign-off, and times the view alone
in a wrapper with the same ports. The port delays of the view's constraints carry the latest
(maximum) or earliest (minimum) arrival at each reference register, measured in the flat
session. Bounds that ignore clock latency are false paths in both sessions, and the outputs
gated by ``core_rst_n`` are compared by arrival. The largest difference over the ten worst
ports of each class must stay within 5 ps. ``make port-gap-self-test`` passes 9 of 9 cases on
the small hierarchy and fails on a view written with the clock port driven and on one 25 ps
late. The partition-pin check now takes the updated kit (``make view-gap-eco``).

Figures
-------

Largest difference in ps over the ten worst ports of each class, with the router's views of E2
and with the views written again::

    corner check class      side      flat      view    diff  max |d|  worst port
    SS     hold  ahb        out       98.6      98.8     0.2     12.9  ahb_hresp
    SS     setup release    in         3.9       3.3    -0.6      0.6  rel_ready[8]
    SS     setup release    out      123.2     122.3    -0.9      0.9  rel_valid[3]
    FF     hold  release    in        14.6      14.3    -0.3      0.3  rel_ready[11]
    FAIL port_gap: difference over 5 ps: hold ahb out 12.9 ps at SS, hold ahb out 6.5 ps at FF

.. list-table::
   :header-rows: 1

   * - Corner, check
     - Class
     - Router's views
     - Views on sign-off's extraction
   * - SS setup
     - descriptor in, out
     - 15.2, 2.1
     - 1.1, 0.2
   * - SS setup
     - release in, out
     - 11.3, 10.7
     - 0.6, 0.9
   * - SS setup
     - AHB in, out
     - 8.0, 17.6
     - 0.3, 1.5
   * - SS setup
     - scan in, out
     - 16.9, 14.0
     - 0.8, 1.3
   * - SS hold
     - descriptor in, out
     - 16.4, 3.9
     - 0.4, 0.5
   * - SS hold
     - release in, out
     - 11.5, 10.4
     - 0.3, 0.3
   * - SS hold
     - AHB in, out
     - 3.4, 7.3
     - 1.0, 12.9
   * - SS hold
     - scan in, out
     - 16.7, 14.3
     - 0.9, 1.0
   * - FF setup
     - descriptor in, out
     - 11.2, 6.2
     - 0.5, 0.3
   * - FF setup
     - release in, out
     - 8.7, 9.0
     - 0.2, 0.7
   * - FF hold
     - descriptor in, out
     - 11.5, 5.6
     - 0.3, 0.2
   * - FF hold
     - release in, out
     - 9.5, 8.3
     - 0.3, 0.2
   * - FF hold
     - AHB out
     - 4.1
     - 6.5
   * - SS, FF
     - ``fab_rst_n``; ``core_rst_n`` to outputs
     - at most 3.1; 3.4
     - at most 0.4; 0.7

With the router's views, ``rel_ready`` read -6.6 ps of setup slack at SS against +3.9 ps flat,
and +24.0 ps of hold slack at FF against +14.6 ps. The partition's views agree with flat timing
within 2.8 ps at every class of partition pin on E1 and E2 (``make view-gap-eco``), the worst
being setup at SS on ``u_part7/cfg_wdata[30]``.

``signoff run signoff/mre_cluster_eco.toml --only rebuilt`` passes on the new committed views::

    PASS  rebuilt      10 of 10 items passed, 6 s

Remaining gap
-------------

The AHB read-data outputs' hold differs by up to 12.9 ps at SS and 6.5 ps at FF, the view
being earlier, which is pessimistic. On ``ahb_hrdata[12]`` the router's timer, which writes the
view, gives the ``OA331x1`` gate 33.6 ps from ``A2`` to ``Y`` where sign-off's timer gives
46.0 ps on the same slews and load. Freeing ``scan_en`` and ``scan_mode`` in flat timing, or
taking the clock gates' views without sign-off's edit, left the flat path as it was. These
outputs keep 98.6 ps of hold slack at SS and 41.3 ps at FF, and the miss stands in
``signoff/pending``.

Not run
-------

``make signoff`` was not run whole with the new order; the order of its lanes was run with
stand-in steps, and each extraction, view and check on its own. The typical corner and shift
mode were not compared. The bounds that ignore clock latency end inside the top, where a view
has no register, and are not compared; the self-test has no such bound. The stock top has no
views of its own, so the check ran on the ECO databases only.
