Runs
====

Every layout run that decided something is listed here, with a short record of
its cause and fix where it changed the design or the flow. Figures are at SS in
``func`` unless a column says otherwise. Hold is at FF. Paths that touch the
SRAMs rest on the typical-only ``fakeram_256x64`` view, so their slack is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 8 12 16 10 8 10 10 10 16

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - R01
     - 2c1422e
     - detailed placement, 32-entry stash
     - +55.6
     - 0
     - not timed
     - not routed
     - not run
     - 225.18 x 204.66 um, 38,918 cells
   * - R02
     - c4abdf0
     - routed and extracted (flow's own timer)
     - +62.9
     - 0
     - -0.28
     - 0
     - 1,554 router markers
     - 228.74 x 207.90 um, 42,207 cells placed
   * - R03
     - 455f95a
     - sign-off timing, structure, crossings, routing on the R02 layout with the notch fix
     - +71.3
     - 0
     - -1.5
     - 0
     - 0 (sign-off routing)
     - 228.74 x 207.90 um
   * - R04
     - 455f95a
     - sign-off of logic, timing, layout and decks
     - +111.1
     - 0
     - +6.7
     - 0
     - 0
     - 228.15 x 207.36 um, 37,606 logic cells
   * - R05
     - 1ed83c7
     - whole sign-off (``make signoff`` from a clean layout build)
     - +121.0
     - 0
     - +7.4
     - 0
     - 0
     - 228.15 x 207.36 um, 37,239 logic cells
   * - R06
     - 75517e2
     - whole sign-off from a clean checkout, ``--record``: SIGNOFF PASS
     - +121.0
     - 0
     - +7.4
     - 0
     - 0
     - 228.15 x 207.36 um, 37,239 logic cells
   * - R07
     - f0e8b7d
     - whole sign-off, notch obstruction stood back, 80 ps clock slew limit: routing fails
     - +107.3
     - 0
     - +6.4
     - 0
     - 0 route markers, 11 sign-off routing violations
     - 228.15 x 207.36 um
   * - R08
     - 19a3210
     - whole sign-off with the notch pin windows and the hand-off views: SIGNOFF PASS
     - +107.5
     - 0
     - +4.8
     - 0
     - 0
     - 228.15 x 207.36 um
   * - R09
     - 045c06f
     - ``make signoff`` from a clean checkout: SIGNOFF PASS
     - +107.5
     - 0
     - +4.8
     - 0
     - 0
     - 228.15 x 207.36 um, 37,239 logic cells
   * - R10
     - 045c06f
     - ``signoff run --release`` after R09: SIGNOFF PASS
     - +107.5
     - 0
     - +4.8
     - 0
     - 0
     - 228.15 x 207.36 um, 37,239 logic cells
   * - R11
     - ea0077a
     - ``make signoff`` from a clean checkout, abstract header: SIGNOFF PASS
     - +107.5
     - 0
     - +4.8
     - 0
     - 0
     - 228.15 x 207.36 um, 37,239 logic cells
   * - R12
     - ea0077a
     - ``signoff run --release`` after R11: SIGNOFF PASS, release 1.0
     - +107.5
     - 0
     - +4.8
     - 0
     - 0
     - 228.15 x 207.36 um, 37,239 logic cells
   * - R13
     - acfcb00
     - layout and own checks, core one row inside the outline: outline check passes
     - +130.7 (flow's own timer)
     - 0
     - +7.5 (flow's own timer)
     - 0
     - 0 router markers
     - 228.15 x 207.36 um, 52,410 cells placed
   * - R14
     - 75e9ee2
     - ``make signoff`` from a clean checkout: every check passes but ``record``
     - +133.4
     - 0
     - +7.6
     - 0
     - 0
     - 228.15 x 207.36 um, 36,778 logic cells
   * - R15
     - 75e9ee2
     - ``signoff run --record`` after R14: SIGNOFF PASS, new record
     - +133.4
     - 0
     - +7.6
     - 0
     - 0
     - 228.15 x 207.36 um, 36,778 logic cells
   * - R16
     - e182ed5
     - ``make signoff`` from a clean checkout: SIGNOFF PASS
     - +133.4
     - 0
     - +7.6
     - 0
     - 0
     - 228.15 x 207.36 um, 36,778 logic cells
   * - R17
     - e182ed5
     - ``signoff run --release`` after R16: SIGNOFF PASS, release 1.1
     - +133.4
     - 0
     - +7.6
     - 0
     - 0
     - 228.15 x 207.36 um, 36,778 logic cells
   * - R18
     - a8470bb
     - ``make signoff`` of release 1.1 in the working tree: SIGNOFF PASS
     - +133.4
     - 0
     - +7.6
     - 0
     - 0
     - 228.15 x 207.36 um, 36,778 logic cells
   * - R19
     - 4fa09b0
     - ``make signoff-eco``, ECO layout of release 1.2, with ``--record``: SIGNOFF PASS
     - +132.8
     - 0
     - +7.6
     - 0
     - 0
     - 228.15 x 207.36 um, 36,785 logic cells, 52 added
   * - R20
     - a53e6a7
     - ``make signoff`` from a clean checkout: SIGNOFF PASS for release 1.1 and for the ECO
     - +132.8
     - 0
     - +7.6
     - 0
     - 0
     - 228.15 x 207.36 um, 36,785 logic cells, 52 added
   * - R21
     - a53e6a7
     - ``signoff run signoff/redbud_fss.toml --release`` after R20: SIGNOFF PASS
     - +133.4
     - 0
     - +7.6
     - 0
     - 0
     - 228.15 x 207.36 um, 36,778 logic cells
   * - R22
     - a53e6a7
     - ``signoff run signoff/redbud_fss_eco.toml --release`` after R20: SIGNOFF PASS, release 1.2
     - +132.8
     - 0
     - +7.6
     - 0
     - 0
     - 228.15 x 207.36 um, 36,785 logic cells, 52 added
   * - R23
     - a53e6a7
     - release 1.2's routed layout (R19) timed at 769 ps, layout tool's timer: 138 failing endpoints
     - -44.0
     - -1,552.7
     - not timed
     - 0
     - 0
     - 228.15 x 207.36 um, 36,785 logic cells
   * - R24
     - 7415705
     - release 1.2's RTL synthesized at 769 ps, whole sign-off: FAIL on rebuilt and record only
     - +45.6
     - 0
     - +3.7
     - 0
     - 0
     - 228.15 x 207.36 um, 37,069 logic cells
   * - R25
     - 3d358b6
     - RTL rewrites at 769 ps, whole sign-off with ``--record``: SIGNOFF PASS
     - +51.8
     - 0
     - +8.4
     - 0
     - 0
     - 228.15 x 207.36 um, 38,414 logic cells
   * - R26
     - 3d358b6
     - ``make signoff`` from a clean checkout: SIGNOFF PASS, release 2.0
     - +51.8
     - 0
     - +8.4
     - 0
     - 0
     - 228.15 x 207.36 um, 38,414 logic cells
   * - R27
     - 3d358b6
     - ``signoff run signoff/redbud_fss.toml --release`` after R26: SIGNOFF PASS
     - +51.8
     - 0
     - +8.4
     - 0
     - 0
     - 228.15 x 207.36 um, 38,414 logic cells
   * - R28
     - working tree before 77a1a9f, with the first version of the spare stage
     - first spare stage, routed with the flow's own timer; floorplan check fails the 25 um cover at the port buffers
     - +52.0
     - 0
     - +6.5
     - 0
     - 0 router markers
     - 228.15 x 207.36 um, 43 spare clusters
   * - R29
     - 77a1a9f
     - spare stage with pins, reach centres and port anchors, routed; own checks pass, timing ECO changes nothing
     - +69.3
     - 0
     - +5.7
     - 0
     - 0 router markers
     - 228.15 x 207.36 um, 55,698 cells placed, 45 spare clusters
   * - R30
     - 8f237de
     - whole sign-off of R29's layout with ``--record``: SIGNOFF PASS
     - +79.2
     - 0
     - +4.6
     - 0
     - 0
     - 228.15 x 207.36 um, 39,437 logic cells
   * - R31
     - 8f237de
     - ``make signoff`` from a clean checkout, rehearsal: SIGNOFF PASS, record included
     - +79.2
     - 0
     - +4.6
     - 0
     - 0
     - 228.15 x 207.36 um, 39,437 logic cells
   * - R32
     - a74bc3d
     - ``make signoff`` from a clean checkout: SIGNOFF PASS, release 2.1
     - +79.2
     - 0
     - +4.6
     - 0
     - 0
     - 228.15 x 207.36 um, 39,437 logic cells
   * - R33
     - a74bc3d
     - ``signoff run signoff/redbud_fss.toml --release`` after R32: SIGNOFF PASS
     - +79.2
     - 0
     - +4.6
     - 0
     - 0
     - 228.15 x 207.36 um, 39,437 logic cells
   * - R34
     - 8752b21
     - metal ECO of release 2.2 on release 2.1's rebuilt database: 20 spares, 57 nets routed again, 0 router markers; own checks and views pass
     - +69.2 (flow's timer)
     - 0
     - +5.7 (flow's timer)
     - 0
     - 0 router markers
     - 228.15 x 207.36 um, 55,698 cells placed, no cell added, removed, moved or resized
   * - R35
     - 8752b21
     - whole sign-off of R34's layout with ``--record`` (``signoff/redbud_fss_eco.toml``): SIGNOFF PASS
     - +80.3
     - 0
     - +4.6
     - 0
     - 0
     - 228.15 x 207.36 um, 39,498 logic cells
   * - R36
     - eb41ad6
     - ``make signoff`` from a clean checkout: release 2.1's layout and the ECO, SIGNOFF PASS for both, records included
     - +80.3
     - 0
     - +4.6
     - 0
     - 0
     - 228.15 x 207.36 um, 39,498 logic cells
   * - R37
     - eb41ad6
     - ``signoff run signoff/redbud_fss_eco.toml --release`` after R36: SIGNOFF PASS, release 2.2
     - +80.3
     - 0
     - +4.6
     - 0
     - 0
     - 228.15 x 207.36 um, 39,498 logic cells
   * - R38
     - c08ff7e
     - layout of release 2.3 with release 2.1's flow, flow's own timer after extraction; own floorplan check fails on the spare cover and mix
     - +65.7
     - 0
     - +0.3
     - 0
     - 0 router markers
     - 228.15 x 207.36 um, 38,560 logic cells
   * - R39
     - 17f9456
     - spares chosen on legal places; sign-off slack, clocks and electrical checks
     - +63.7
     - 0
     - +4.8
     - 0
     - 0 router markers
     - 228.15 x 207.36 um
   * - R40
     - 0a2ca05
     - scan chains by clock branch; sign-off slack check
     - +61.9
     - 0
     - +6.9
     - 0
     - 0 router markers
     - 228.15 x 207.36 um, 49,369 cells placed
   * - R41
     - aa8454c
     - whole sign-off of R40's layout with ``--record``: SIGNOFF PASS
     - +61.9
     - 0
     - +6.9
     - 0
     - 0
     - 228.15 x 207.36 um, 38,511 logic cells
   * - R42
     - 38c2237
     - ``make signoff`` from a clean checkout with an empty HOME: SIGNOFF PASS, record included
     - +61.9
     - 0
     - +6.9
     - 0
     - 0
     - 228.15 x 207.36 um, 38,511 logic cells
   * - R43
     - 38c2237
     - ``signoff run signoff/redbud_fss.toml --release`` after R42: SIGNOFF PASS, release 2.3
     - +61.9
     - 0
     - +6.9
     - 0
     - 0
     - 228.15 x 207.36 um, 38,511 logic cells
   * - R44
     - 6fffd1d
     - routed, SRAM gates as ICGx1; sign-off slack, electrical, power: slack passes, electrical fails on six gated SRAM clock nets (387 ps)
     - not read
     - 0
     - not read
     - 0
     - 0
     - 228.15 x 207.36 um, 39,580 synthesized cells
   * - R45
     - 7d84a9e
     - routed, SRAM gates sized to ICGx8DC; slack and electrical pass, 86.9 mW; floorplan check fails ``spare_reach``
     - +53.0
     - 0
     - +8.6
     - 0
     - 0
     - 228.15 x 207.36 um
   * - R46
     - 775f78f
     - routed, control registers held in detailed placement; slack, electrical and power pass, 86.8 mW; floorplan check passes
     - +42.2
     - 0
     - +8.7
     - 0
     - 0
     - 228.15 x 207.36 um
   * - R47
     - 6ec0f3a
     - routed with the 22 enable gates; slack, electrical and power pass, 83.3 mW
     - +55.7
     - 0
     - +7.2
     - 0
     - 0
     - 228.15 x 207.36 um, 37,587 synthesized cells
   * - R48 to R51
     - 6fffd1d to af20d8e
     - port reference, port capture branches and recovery on the line before the enable gates (own record)
     - +34.3 to +44.5
     - 0
     - +4.9 to +8.2
     - 0
     - 0
     - 228.15 x 207.36 um
   * - R52
     - 8e14ab1
     - routed, both lines joined; slack, electrical and power pass, 83.2 mW
     - +20.1
     - 0
     - +9.0
     - 0
     - 0
     - 228.15 x 207.36 um
   * - R53
     - 8e14ab1
     - whole sign-off of R52's layout: SIGNOFF PASS; own floorplan check on the routed database fails the spare cover (26.2 um)
     - +20.1
     - 0
     - +4.9 (SS)
     - 0
     - 0
     - 228.15 x 207.36 um, 37,518 logic cells
   * - R54
     - 917def4
     - whole sign-off with ``--record``, spare cover fixed: SIGNOFF FAIL on port register skew (44.6 ps)
     - +25.3
     - 0
     - +7.6
     - 0
     - 0
     - 228.15 x 207.36 um
   * - R55
     - ebc0636
     - sign-off slack, port capture branches bounded: hold at FF +5.9 ps
     - +21.6
     - 0
     - +5.9
     - 0
     - 0
     - 228.15 x 207.36 um
   * - R56
     - 96fa3cd
     - whole sign-off with ``--record``, hold margin 15 ps on global routes: SIGNOFF PASS, 82.6 mW
     - +15.0
     - 0
     - +9.3
     - 0
     - 0
     - 228.15 x 207.36 um, 37,518 logic cells
   * - R57
     - 5defa00
     - ``make signoff`` from a clean checkout with an empty HOME: SIGNOFF PASS, lock and record included
     - +15.0
     - 0
     - +9.3
     - 0
     - 0
     - 228.15 x 207.36 um, 37,518 logic cells
   * - R58
     - 5defa00
     - ``signoff run signoff/redbud_fss.toml --release`` after R57: SIGNOFF PASS, release 3.0
     - +15.0
     - 0
     - +9.3
     - 0
     - 0
     - 228.15 x 207.36 um, 37,518 logic cells
   * - R59
     - 675897b
     - release 3.0 rebuilt from an empty folder: sign-off slack as R56
     - +15.0
     - 0
     - +9.3
     - 0
     - not run
     - 228.15 x 207.36 um
   * - R60
     - b49e8aa with d8edfe1
     - routed, stash fix and five records read ahead: sign-off slack and power, 82.96 mW
     - +20.8
     - 0
     - +9.7
     - 0
     - not run
     - 228.15 x 207.36 um
   * - R61
     - f864aad
     - routed, release 3.1's RTL: sign-off slack
     - +20.3
     - 0
     - +5.2
     - 0
     - not run
     - 228.15 x 207.36 um
   * - R62
     - f864aad
     - whole sign-off with ``--record``: SIGNOFF FAIL on ``rebuilt`` alone (views written during the run), then ``--only rebuilt`` PASS; 82.9 mW
     - +20.3
     - 0
     - +5.2
     - 0
     - 0
     - 228.15 x 207.36 um, 38,459 logic cells
   * - R63
     - 07c3b7c
     - routed, hold margin 20 ps on global routes: sign-off slack and power pass, routing check fails on one M4 spacing to a notch obstruction
     - +27.3
     - 0
     - +10.1
     - 0
     - 1 routing marker
     - 228.15 x 207.36 um
   * - R64
     - 3021766
     - ``make signoff`` from a clean checkout with an empty HOME: SIGNOFF PASS, lock and record included
     - +20.3
     - 0
     - +5.2
     - 0
     - 0
     - 228.15 x 207.36 um, 38,459 logic cells
   * - R65
     - 3021766
     - ``signoff run signoff/redbud_fss.toml --release`` after R64: SIGNOFF PASS, release 3.1
     - +20.3
     - 0
     - +5.2
     - 0
     - 0
     - 228.15 x 207.36 um, 38,459 logic cells
   * - R66
     - 3929329
     - ``make bench`` with the table run's ties read from each way: bench, coverage and mutants pass
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - RTL only
   * - R67
     - 3929329
     - ``make signoff`` from a clean checkout with an empty HOME: SIGNOFF PASS, lock and record included
     - +20.3
     - 0
     - +5.2
     - 0
     - 0
     - 228.15 x 207.36 um, 38,459 logic cells
   * - R68
     - 3929329
     - CI (``.ci/run``) from a clean checkout: passed in 1,565 s
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - RTL and placement

Each run with a record has a note in this folder under its run number: R01
(first placement), R02 (first route, with the sign-off timing of R03), R04
(first sign-off of the layout), R05 (first whole sign-off), R06 (the first
passing one), R07 with R08 (the notch markers and the clock slew limit), R09
to R12 (release 1.0), R13 to R17 (the core inset and release 1.1), R18 to R22
(the ``STASH_PEAK`` ECO and release 1.2), R23 to R27 (the 769 ps grade and
release 2.0), R28 to R33 (spare cells, ``REVISION`` and release 2.1), R34 to R37
(the metal ECO and release 2.2), R38 to R43 (release 2.3), R44 to R58 (release
3.0), R48 to R51 (the port hold buffers and recovery of release 3.0), R59 to R65
(release 3.1) and R66 to R68 (the table run's ties read from each way). Runs up to R22 are at
943 ps. R28, R29, R34 and R38 give the flow's own timer after extraction, the
others the sign-off's. ``runs/signoff.csv`` holds R62's main figures for the
record check. ``runs/redbud_fss_routed.png`` is the routed layout of R61
(``make pictures``), and ``runs/redbud_fss_spares.png`` the spare clusters of
R41 (``make spare-picture``). ``runs/redbud_fss_eco.png`` is the fix of R34, drawn at
commit eb41ad6.
