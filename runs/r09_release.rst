R09 to R12: release 1.0 from a clean checkout
=============================================

R09 cloned commit 045c06f into an empty folder and ran ``make signoff`` with an
empty HOME: synthesis, the layout to GDS, the own checks of the layout, the
hand-off views and their checks, and the whole sign-off. It took 32 minutes on
8 threads. R10 then ran ``signoff run signoff/redbud_fss.toml --release -j 8``
in the same folder, in 19 minutes. The sign-off refused ``--release`` together
with ``--record`` ("CI and releases compare figures with the record; write it in
a run of your own"), so R10 compared its figures with the record that R08 wrote,
and both runs passed that check.

.. code-block:: text

   LAYER CHECK PASS
   SLVT SHARE PASS: 0.2% of instances are SLVT, at most 32%
   CLOCK REPORT PASS: mode func at slow (and typical, fast, and mode shift)
   SCAN SHIFT PASS: 16 chains, 11224 flops, 1496 shift cycles
   XCHECK PASS: 7 control outputs known in each of 400 core cycles after reset
   ABSTRACT CHECK PASS: 902 signal pins and 36 supply straps as routed, obstructions over the L, nothing in the notch
   HANDOFF SDC PASS: 6 mode and corner sessions within 0.1 ps of the modes' own SDC
   SIGNOFF PASS redbud_fss: 30 passed; not applicable: frozen, antenna, levels, faults

R10, the release run:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 6 s
   PASS  mutants      2 of 2 items passed, 1144 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... die_area_um2=47309 ... power_mw=125.68 period_ns=0.943 setup_slack_ns=0.10751 hold_slack_ns=0.004805 ...
   SIGNOFF PASS redbud_fss: 30 passed; not applicable: frozen, antenna, levels, faults

``make backend-check-cases views-check-cases`` in the same folder then showed all
ten own checks failing on their bad inputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - R08
     - R09 and R10
   * - Setup slack, SS
     - +107.5 ps
     - +107.5 ps
   * - Hold slack, FF
     - +4.8 ps
     - +4.8 ps
   * - IR drop (VSS)
     - 1.21%
     - 1.21%
   * - Power
     - 125.7 mW
     - 125.7 mW
   * - Mutants, all modules / control logic
     - 29 of 30 / 16 of 20
     - 29 of 30 / 16 of 20
   * - Coverage, lines / branches
     - 99.5% / 98.6%
     - 99.5% / 98.6%

The layout repeats R08's exactly, because the flow did not change after R08 and
the runs repeat at a fixed thread count. The testbench of R08's folder already
held the cases committed after it, which is why its mutant figures equal these.

Not judged: ``frozen`` (no ECO is signed off), ``antenna`` (the kit has no antenna
rules), ``levels`` (one level), ``faults`` (no project fault listed). The views'
SDC check compared the hand-off SDC with the modes' own SDC only, because the
sign-off's report did not yet exist when it ran.

R11 and R12
-----------

Commit ea0077a added two lines to the abstract's header, which state that its
obstructions cover the L alone, that the notch holds no metal of the block and
that nothing routes over the block, and it made ``make signoff`` time the
hand-off SDC against the sign-off's own slack once the sign-off has run. R11 and
R12 repeated R09 and R10 on that commit, in a new empty folder. R11 took 33
minutes and R12 19.

.. code-block:: text

   SIGNOFF PASS redbud_fss: 30 passed; not applicable: frozen, antenna, levels, faults
     func   setup  own SDC 107.513 ps, hand-off 107.513 ps, sign-off 107.513 ps
     func   hold   own SDC 4.805 ps, hand-off 4.805 ps, sign-off 4.805 ps
     shift  setup  own SDC 768.994 ps, hand-off 768.994 ps, sign-off 768.994 ps
     shift  hold   own SDC 4.805 ps, hand-off 4.805 ps, sign-off 4.805 ps
   HANDOFF SDC PASS: 6 mode and corner sessions within 0.1 ps of the modes' own SDC and the sign-off

R12, the release run:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 6 s
   PASS  mutants      2 of 2 items passed, 1105 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... die_area_um2=47309 ... power_mw=125.68 period_ns=0.943 setup_slack_ns=0.10751 hold_slack_ns=0.004805 ...
   SIGNOFF PASS redbud_fss: 30 passed; not applicable: frozen, antenna, levels, faults

The figures equal R09's and R10's, and the own checks failed on their bad inputs
again. Release 1.0 is commit ea0077a.
