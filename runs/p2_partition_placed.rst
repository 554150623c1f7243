P2: partition through global placement
======================================

The complete RTL at queue depth 6 was synthesized (11,516 cells) and placed through global
placement on an outline of 100.656 x 88.56 um, derived from the synthesized area at 53%
(``make partition-place``, 45 s on four threads).

::

    tns max 0.00
    wns max 0.00
    worst slack max 72.89
    worst slack min -2.99
    Design area 4737 um^2 53% utilization.

The worst setup paths run from ``rel1_ready`` into the window's per-port buffered-copy
counters (+73 ps), then from the retire pointer through the done flops (+88 ps). The hold
miss of 3 ps is before any clock tree or hold repair. The placed checks pass (every
constraint matches, no unconstrained endpoint, five macros fixed on the grid without overlap,
every supply pin connected), and the floorplan check passes at 53.9% utilization after
placement. The SLVT share fell to 0.8% of cells.

Not checked at this stage: clock tree, hold after repair, routing, and the SRAM timing, which
rests on typical-only models.
