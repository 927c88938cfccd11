R13 to R17: every shape inside the outline, release 1.1
=======================================================

Release 1.0 (run R08's layout) was signed off, but its GDS put shapes outside the
L. We read the GDS of R08 layer by layer against the outline polygon, with the
check that is now ``make check-outline``:

.. code-block:: text

   70/0 M7: 36 shapes outside the outline, such as
     redbud_fss: shape (220.528, -0.009) to (221.072, 124.398) um, outside (220.528, -0.009) to (221.072, 0.000) um
   50/0 M5: 48 shapes outside the outline, such as
     redbud_fss: shape (146.040, -0.023) to (146.160, 207.383) um, ...
   10/0 GCut drawing: 204 shapes outside the outline, such as
     DECAPx10_ASAP7_75t_L: shape (113.454, -0.022) to (114.642, 0.022) um, ...
   OUTLINE CHECK FAIL: 12115 shapes on 17 layers cross the outline

Every crossing lay on the south edge or the north edge of the west arm, the two
edges where the rows ran flush with the outline. Nothing crossed the west or east
edge or entered the notch.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Layer
     - Shapes, R08
     - Reach, R08
     - Cause
   * - M1, M2 (with their pin shapes), V1
     - 209, 31, 4,815
     - 9 nm
     - follow-pin rails centred on the outline, and their cuts
   * - GCut, LIG, V0, Gate
     - 204, 204, 3,007, 3,211
     - 22, 8, 9, 5.5 nm
     - layout of the first and last rows' cells past their own outline
   * - M5
     - 48
     - 23 nm
     - strap line ends past the outermost rail
   * - M3, M4, V2, V3, V4
     - 78, 52, 78, 52, 52
     - 17, 12, 9, 12, 12 nm
     - via stacks from the rail to the M5 straps
   * - M7 (with its pin shapes)
     - 36 and 36
     - 9 nm
     - straps drawn to the rails' outer edge

Fix
---

The core now stands one row (0.270 um) inside the south edge and the north edge
of the west arm, as it always did under the notch. One row is the smallest step
that keeps the rows and their M2 tracks on the row grid from the outline origin
(Redbud-FSS specification, section Core inset). The macros stay flush with the
outline, the M5 and M6 straps keep their offsets from the outline origin, and the
M7 straps are drawn on to the outline, so they still meet the chip's straps at the
edge. The pins did not move.

The smaller core made the starting utilization 50.07% with release 1.0's netlist.
Synthesis at the highest effort gave 37.1 um2 less cell area at the same clock,
for 49.98% (section Starting utilization). The layout estimate of synthesis kept
3 ps of its 33 ps, and the routed layout gained setup slack rather than losing it.

Runs
----

* R13 built the layout in the working folder at the changes (committed as
  acfcb00 and ed09885) and ran the own checks. The router ended with 0 markers and
  one global-route cell over capacity by one track (two in R08).
  ``OUTLINE CHECK PASS: every shape on 35 layers lies inside the outline``.
* R14 cloned commit 75e9ee2 into an empty folder and ran ``make signoff`` with an
  empty HOME in 42 minutes. Every own check and 29 sign-off checks passed. The
  record check failed, as it must when the layout changes, on the two figures that
  moved out of its bands:

  .. code-block:: text

     FAIL  record       17 of 19 items passed, 0 s
             fail setup_slack_ns: 0.13343, recorded as 0.10751 (within 0.0189)
             fail wire_length_um: 5.0421e+05, recorded as 4.9402e+05 (within 9.88e+03)

* R15 ran ``signoff run signoff/redbud_fss.toml --record -j 8`` in the same folder
  on the same layout and ended in ``SIGNOFF PASS`` with 29 checks. It wrote
  ``runs/signoff.csv`` with R14's figures. ``make check-handoff-sdc`` in the same
  folder then timed the hand-off SDC equal to the sign-off:

  .. code-block:: text

     func   setup  own SDC 133.435 ps, hand-off 133.435 ps, sign-off 133.435 ps
     func   hold   own SDC 7.624 ps, hand-off 7.624 ps, sign-off 7.624 ps
     HANDOFF SDC PASS: 6 mode and corner sessions within 0.1 ps of the modes' own SDC and the sign-off

.. list-table::
   :header-rows: 1

   * - Figure
     - R08 (release 1.0)
     - R14 and R15
   * - Shapes outside the outline
     - 12,115 on 17 layers
     - 0
   * - Starting utilization over the core
     - 49.94% (49.9% stated over the L)
     - 49.98%
   * - Cells after synthesis, macros aside
     - 37,256, 6,265.2 um2
     - 36,795, 6,228.1 um2
   * - Setup slack, SS, ``func``
     - +107.5 ps
     - +133.4 ps
   * - Hold slack, FF
     - +4.8 ps
     - +7.6 ps
   * - Static IR drop, worst net
     - 1.21% (8.48 mV, VSS)
     - 1.33% (9.28 mV, VSS)
   * - Power, TT
     - 125.7 mW
     - 125.8 mW
   * - Wire length
     - 494,020 um
     - 504,210 um
   * - Placed cells (logic cells in the sign-off)
     - 51,781 (37,239)
     - 52,410 (36,778)
   * - SLVT share
     - 0.2%
     - 1.6%
   * - DRC, LVS, router markers
     - 0, pass, 0
     - 0, pass, 0

The worst drop moved from the north-west SRAM to the clock root delay buffers at
(106.1, 74.8), and stays under half the 3% limit. The wire grew by 2% and the SLVT
share rose, because the smaller netlist of the
higher synthesis effort leaves more to repair in placement. Setup slack still
rose by 26 ps at SS.

Not checked here: the sign-off's DRC deck runs on a sample of the die's windows
(97 of 483 in R14), as in every earlier run, and the outline check judges
polygons, not texts.

Release 1.1
-----------

R16 cloned commit e182ed5, which adds the documents and the new record to 75e9ee2,
into an empty folder and ran ``make signoff`` with an empty HOME in 41 minutes.
R17 then ran ``signoff run signoff/redbud_fss.toml --release -j 8`` in the same
folder in 19 minutes. Both compared their figures with R15's record, and the
layout, the figures and the hand-off views equal R14's.

.. code-block:: text

   OUTLINE CHECK PASS: every shape on 35 layers lies inside the outline
   HANDOFF SDC PASS: 6 mode and corner sessions within 0.1 ps of the modes' own SDC and the sign-off
   SIGNOFF PASS redbud_fss: 30 passed; not applicable: frozen, antenna, levels, faults

R17, the release run:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 6 s
   PASS  mutants      2 of 2 items passed, 1125 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS redbud_fss: 30 passed; not applicable: frozen, antenna, levels, faults

``make backend-check-cases views-check-cases`` in the same folder then showed all
eleven cases of the own checks failing on their bad inputs, the new outline case
among them:

.. code-block:: text

   outline_check_shapes_past_edge: failed as expected
   OUTLINE CHECK FAIL: 2 shapes on 2 layers cross the outline

The floorplan check's new case, a row along the south edge, fails on the item
``core`` in ``make check-floorplan-cases``, which CI ran on commits 75e9ee2 and
e182ed5 and passed.

``make eco`` in the same folder, from R17's parasitics, then changed 2,226 cells,
rerouted 7,552 nets with 0 markers, and its GDS also passed the outline check. The
ECO layout was not signed off, because the finished layout needs no ECO.
