R18 to R22: the STASH_PEAK ECO, release 1.2
===========================================

Release 1.2 adds the read-only register ``STASH_PEAK`` at 0x01C to the frozen
layout of release 1.1 as an ECO on its routed database (Redbud-FSS specification,
section Release 1.2 ECO; interface specification, section Register map).

R18 rebuilt release 1.1 with ``make signoff`` in the working tree at commit
a8470bb. It gave SIGNOFF PASS with 30 checks and the figures of R14 to R17 to the
last digit (setup +133.435 ps, wire 504,208.979 um), and its views equalled the
committed ones. Its ``build/pnr/final.odb`` is the ECO's start.

The change
----------

``eco/stash_peak.patch`` holds the RTL change (six flops, the compare and the
read mux entry in ``fss_regs``), the reference model and the bench checks. The
make file copies ``rtl/`` and ``tb/`` to ``build/eco/src``, applies the patch
and synthesizes the copy with the release's settings. The six flops come out as
``u_regs.stash_peak[0..5]$_SDFFE_PP0P_`` on ``DFFHQNx1``, and the ECO stage gives
its scan flops those names.

The stage ``flow/stash_peak.tcl`` (``make stash-peak``) runs in 13 s and reports
by cause:

.. code-block:: text

   ECO reset: net3512, driver 26.2 um from the register
   ECO clock and scan: leaf clknet_leaf_108_clk_core, chain 0 after u_core_reset.u_sync.q$_DFF_P_, 23.7 um from the new cells
   ECO fill: 86 fill cells out of a window 8.0 um wide round (92.2, 9.0), 50.4 um of rows for 24.4 um of cells
   ECO placement: 52 new cells, 0 start cells moved, 36 fill cells removed under them, 50 put back, 13 new fill cells in the gaps
   ECO scan: chain 0 from 743 to 749 flops
   ECO nets: 87 touched, 52 of them new, 35 old wires taken up
   ECO route: 0 markers
   ECO timing at fast, hold: worst slack 12.3 ps on the 19 touched endpoints

.. image:: redbud_fss_eco_cells.png
   :width: 480
   :alt: The 52 new cells in red, a few rows above the register block's read data flops near the south edge

By kind, from the DEFs of R18 and R19:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Change
     - Cells
   * - Added, logic
     - 52: 6 ``SDFHx1``, 8 ``INVx1``, 7 ``AND2x2``, 7 ``NOR2x1``, 7 ``OR2x2``,
       6 ``AOI22x1``, 5 ``MAJx2``, 5 ``AND4x1``, 1 ``NOR3x1``
   * - Removed, fill
     - 36: 19 ``DECAPx10``, 4 ``DECAPx6``, 1 ``DECAPx4``, 3 ``DECAPx2``,
       1 ``DECAPx1``, 4 ``FILLER``, 4 ``FILLERxp5``
   * - Added, fill
     - 13: 3 ``DECAPx4``, 1 ``DECAPx6``, 2 ``DECAPx2``, 4 ``FILLER``,
       3 ``FILLERxp5``
   * - Moved or resized
     - none

The picture (``make eco-picture``) shows the new cells in red, 6 um round them,
over the M2 and M3 wiring. The south edge and the register port's dense logic lie
below them.

What failed on the way
----------------------

Each try ran the stage on R18's database.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Try
     - What was tried
     - Result
   * - 1
     - Flops beside ``stash_used`` in the stash, one group in one chain.
     - The stage stopped: it read the chain list as Tcl lists, which drop the
       escapes of ``\[`` in flop names, so it found no chain.
   * - 2
     - Flops beside ``stash_used``, spread over six chains to keep the chains
       within one flop of each other.
     - Hold at FF -11.2 ps from a new flop into ``core_rdata[28]/SI`` (a gated
       branch), -5.9 ps and -0.4 ps elsewhere. The hops were up to 78 um.
   * - 3
     - All cells beside ``core_rdata[5:0]`` (after the design review), one group
       between the nearest pair of chain neighbours on one leaf.
     - That leaf was the read data clock gate's output, so the register would
       load only in DECODE. The stage now walks each leaf up to the root and
       takes only ungated ones.
   * - 4
     - Ungated leaf ``clknet_leaf_108_clk_core``, reset from the reset block's
       output net.
     - Hold at FF -0.4 ps from ``scan_mode`` through the reset bypass into
       ``stash_peak[2]/D`` in the flow's view, where the test inputs are free.
   * - 5
     - Reset from the nearest buffered branch.
     - Every touched endpoint met, hold at FF +12.3 ps. Kept.

The first sign-off of the logic group (``--only frozen,equiv,structure``) then
failed twice. Structure failed because a new cell and its output net had the same
name, so the cells are now ``u_eco_peak_*``. Frozen failed because the exception
``FILLER_*`` matched nothing: the comparison counts no fill, so the exception was
taken out. Equivalence with the patched netlist passed at the first try.

The own floorplan check crashed on the routed ECO DEF, because it took a wire's
bounding box, which OpenROAD returns as an optional there. It now reads wires
shape by shape and runs in the layout tool for the ECO. No failing case yet
exercises that path on a routed DEF.

The timing ECO
--------------

``make eco`` on R18's layout, with R18's parasitics, changed 459 cells at a hold
margin of 0 (126 resized, 334 hold buffers), though nothing missed: the repair
pads endpoints that meet hold narrowly. At a margin of -0.001 ps it changed
nothing:

.. code-block:: text

   Timing at fast before the ECO: worst setup slack 332.38 ps, worst hold slack 7.62 ps
   ECO: 0 new or changed cells, 0 nets to route again
   ECO route: 0 markers

Sign-off of the ECO layout
--------------------------

R19 ran ``make signoff-eco`` in the working tree at commit 4fa09b0: the hand
mutants and their failing case, the own checks on the ECO layout, its views and
their checks, then ``signoff run signoff/redbud_fss_eco.toml --record``, which
ended in ``SIGNOFF PASS redbud_fss_eco: 30 passed`` and wrote the ECO's rows of
``runs/signoff.csv``. The first call of that last step from make was stopped at
its start and run again by hand with ``--record``.

.. code-block:: text

   ECO MUTANTS PASS: 9 of 10 caught, 1 listed survivor
   SCAN SHIFT PASS: 16 chains, 11230 flops, 1506 shift cycles
   XCHECK PASS: 7 control outputs and 6 registers known in each of 400 core cycles after reset
   FLOORPLAN CHECK PASS
   HANDOFF SDC PASS: 6 mode and corner sessions within 0.1 ps of the modes' own SDC and the sign-off
   PASS  frozen       7 of 7 items passed, 200 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  rtl          7 of 7 items passed, 845 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS redbud_fss_eco: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (R18)
     - ECO (R19)
   * - Setup slack at SS (func)
     - +133.4 ps
     - +132.8 ps
   * - Hold slack at FF, at SS
     - +7.62 ps, +13.3 ps
     - +7.62 ps, +10.7 ps
   * - Clock skew, port skew
     - 25.9 ps, 9.2 ps
     - 25.9 ps, 9.1 ps
   * - Clock-path slew, worst at SS
     - 72.8 ps
     - 72.8 ps
   * - Static IR drop
     - 1.33% (9.281 mV)
     - 1.33% (9.285 mV)
   * - Power at TT
     - 125.82 mW
     - 125.79 mW
   * - Wire, vias
     - 504,209 um, 554,964
     - 505,144 um, 555,763
   * - Placed cells, logic cells, registers
     - 52,410, 36,778, 11,224
     - 52,462, 36,785, 11,230
   * - Cells added, removed, moved, resized; nets routed again
     - none
     - 52, 0, 0, 0; 89
   * - Mutants, all and control
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20
   * - DRC, LVS, router markers
     - 0, pass, 0
     - 0, pass, 0

The sign-off's mutant draw, the same over the patched RTL, put no mutant on the
new lines. The hand mutants of ``make eco-mutants`` cover them, and the one
survivor is design review row EC-08. The frozen comparison counts no fill, so
its cells removed is 0 while the stage took out 36 fill cells. Its nets routed
again (89) exceed the stage's own count of old wires taken up (35) and new nets
(52) by two. Which two nets the comparison counted was not looked at.

Not checked: the floorplan check's test of routed wires over the notch has no
failing case, and no failing case shows the ECO stage stopping on a miss at a
touched endpoint.

Release runs
------------

R20 cloned commit a53e6a7 into an empty folder and ran ``make signoff`` with an
empty HOME in 88 minutes. It rebuilt release 1.1 and signed it off, then ran the
ECO from that database and signed the ECO layout off:

.. code-block:: text

   SIGNOFF PASS redbud_fss: 30 passed; not applicable: frozen, antenna, levels, faults
   HANDOFF SDC PASS: 6 mode and corner sessions within 0.1 ps of the modes' own SDC and the sign-off
   ECO MUTANTS PASS: 9 of 10 caught, 1 listed survivor
   ECO placement: 52 new cells, 0 start cells moved, 36 fill cells removed under them, 50 put back, 13 new fill cells in the gaps
   SCAN SHIFT PASS: 16 chains, 11230 flops, 1506 shift cycles
   FLOORPLAN CHECK PASS
   PASS  frozen       7 of 7 items passed, 190 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS redbud_fss_eco: 31 passed; not applicable: antenna, levels, faults

Its release 1.1 DEF equals R18's, and its ECO DEF and views equal R19's, byte for
byte. R21 then ran ``signoff run signoff/redbud_fss.toml --release`` in the same
folder (SIGNOFF PASS, 30 checks, 31 minutes beside the ECO part of R20) and R22
``signoff run signoff/redbud_fss_eco.toml --release`` (SIGNOFF PASS, 31 checks,
20 minutes). R22's figures equal R19's in every entry but the bench's simulation
time. CI passed
on a53e6a7 from a clean clone with an empty HOME in 1,032 s, the patched bench and
the hand mutants included.
