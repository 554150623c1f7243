M2: make signoff on the derived budgets, stopped
================================================

Run M2 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone at commit 559bd25, the
first base with the derived partition budgets (attempt A4 of run P6). It rebuilt both levels
to the same DEF files as the working build, and the partition's whole sign-off gave SIGNOFF
PASS (28 checks, record written). The run was then stopped, because three steps failed:

* The top's sign-off did not start. ``make cluster-signoff`` compares the bump sources in
  ``signoff/mre_cluster.common.toml`` with the ones that the top's floorplan writes, and they
  differed, since the die had become 1.728 um narrower.
* The partition's ECO views could not be copied into ``build/partition/eco``, which the new
  order of ``make signoff`` reaches before any rule has made that folder.
* Sign-off refuses ``--record`` together with ``--release``, so the ECO's release runs cannot
  write their own record.

The narrower die came from the partition. Synthesis under the derived budgets gave a little
less cell area, and the floorplan sized the outline from it at 53%, one step of 0.432 um
narrower (105.84 um) than in release 1.0. The outline, die, spine and channels must stay as
released, so the partition now holds the released width (``OUTLINE_WIDTH``), at 53.6%
utilization in the placed design (``checks/check_floorplan.py``). Attempts A1 to A4 in the
record of P6 were all made on the narrower outline.

The ECO views' folder is made by their own rules now. The records of all four levels are
written in runs of their own with ``--record`` on the checks that give the recorded figures,
ahead of the release runs, which then compare against them.
