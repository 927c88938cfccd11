R34 to R37: the metal ECO of release 2.2
========================================

Release 2.2 adds the sticky bits ``STASH_FULL`` and ``LINK_LOST`` to ``STATUS`` and
sets ``REVISION`` to 0x00000202, in metal and vias alone, on release 2.1's routed
database (Redbud-FSS specification, section Release 2.2 metal ECO). The start is
``build/pnr/final.odb`` as make builds it from release 2.1's RTL and flow, the
layout of run R29.

R34 is the ECO stage (``make metal-eco``, ``flow/metal_eco.tcl``) and the own
checks and views of its layout. It runs in 23 s and reports:

.. code-block:: text

   ECO places: STASH_FULL (96.9, 57.6), LINK_LOST (140.8, 107.7), clear (102.2, 43.1), read (104.1, 38.2)
   ECO scan: spare_c00_SDFHx1_0 into chain 6 after u_update.stash_pointer\[1\]$_SDFFE_PP0P_, on another ungated leaf, hop 13.8 and 13.4 um
   ECO scan: spare_c05_SDFHx1_0 into chain 13 after u_merge.pair_wait\[1\]\[0\]$_SDFFE_PP0P_, on its own leaf, hop 7.4 and 7.6 um
   ECO revision: 0x0202, bits 0, 1 moved to the other cell of their pair
   ECO spares: 20 used, 2 of them flops, farthest 20.9 um from its logic
   ECO nets: 54 touched, 20 of them new, 32 old wires taken up
   ECO route: 0 markers
   ECO base layers: every cell keeps its master, place and orientation
   ECO timing at fast, hold: worst slack 21.1 ps on the 8 touched endpoints

R35 is the whole sign-off of that layout with ``--record``, which wrote the
``redbud_fss_eco`` rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 193 s
   PASS  equiv        6 of 6 items passed, 304 s
   PASS  rtl          7 of 7 items passed, 784 s
   PASS  gatesim      24 of 24 items passed, 1033 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS redbud_fss_eco: 30 passed; not applicable: antenna, levels, faults, record

.. image:: redbud_fss_eco.png
   :width: 480
   :alt: The 20 used spares in red in four clusters between the register block and the notch, with the new nets in yellow and the changed nets in cyan

R36 cloned commit eb41ad6 into an empty folder and ran ``make signoff`` with an
empty HOME, in 90 minutes: release 2.1's layout with its own checks, views and
sign-off, then the patched copy, the ECO stage, the own checks and views of the
ECO's layout and its sign-off. Its ECO DEF and spare list are byte for byte those
of R34. The folder has no lock of the specification beside it, so the lock check
had nothing to compare there (``signoff lock`` in the working tree passes):

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS redbud_fss: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   HANDOFF SDC PASS: 6 mode and corner sessions within 0.1 ps of the modes' own SDC and the sign-off
   ECO spares: 20 used, 2 of them flops, farthest 20.9 um from its logic
   SCAN SHIFT PASS: 16 chains, 11233 flops with 2 used spare flops, 1496 shift cycles, 66 spare flops on no chain
   XCHECK PASS: 7 control outputs and 8 registers known in each of 400 core cycles after reset
   FLOORPLAN CHECK PASS
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS redbud_fss_eco: 30 passed; not applicable: lock, antenna, levels, faults
   HANDOFF SDC PASS: 6 mode and corner sessions within 0.1 ps of the modes' own SDC and the sign-off

R37 then ran ``signoff run signoff/redbud_fss_eco.toml --release`` in the same
folder, against the record of R35:

.. code-block:: text

   SIGNOFF PASS redbud_fss_eco: 30 passed; not applicable: lock, antenna, levels, faults

CI (``.ci/run``) passed from clean clones with an empty HOME of eb41ad6 in 949 s,
beside R36, and of e063d28 in 1,023 s, beside R37.

Plan against layout
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Plan
     - Run R34 and R35
   * - Spares taken
     - within 50 um of their logic
     - 20 (18 gates, 2 flops) in ``spare_c00``, ``c04``, ``c05`` and ``c16``,
       farthest 20.9 um
   * - Nets whose pins change
     - 54 (20 new, 21 functional, 4 revision, 9 tie)
     - 54 in the comparison of the two DEFs
   * - ``nets_rerouted``
     - at most 59
     - 57 (sign-off): the 54 and three neighbours whose wires the router moved
       (``_10367_``, ``_33593_``, ``net937``), none of them a clock net
   * - Cells added, removed, moved, resized
     - 0
     - 0 (sign-off), and the stage's own comparison finds no change
   * - Scan chains
     - within one flop
     - 743 or 744 flops in each core chain, the new flops in chains 6 and 13
   * - ``REVISION``
     - 0x0202
     - 0x0202 (floorplan check item revision, and the bench on the ECO's
       netlist in the sign-off's gate-level simulation)
   * - ``STASH_PEAK`` set within 50 um
     - reported where short
     - 24 of 10,442 anchors, all ``u_framer`` registers and ports near
       ``spare_c05``, find 5 or 6 of the 7 ``NOR2x1`` or ``OR2x2``

Timing
------

The first mapping took the framer's sequence compare into a ``NOR3x1`` 21 um
away, and the layout's worst setup slack at SS in the stage's own extraction fell
from +69.3 ps to +57.2 ps, on the path from ``acked[6]`` through the compare's
AND5 to ``send_ptr[14]``. The set now reads the compare's inverter instead, and
the worst slack stays where it was. The read of ``LINK_LOST`` over about 100 um
is now the worst path of ``u_regs`` (+98.1 ps, from +123.8 ps), far from the
block's worst.

``make timing-profile`` on each layout with its sign-off's parasitics:

.. code-block:: text

   release 2.1 (R30 parasitics)
   Timing profile: worst setup at SS 79.21 ps from u_update.window_next[2]$_DFF_P_ to u_stash.stored_freeable[19]$_SDFF_PP0_
   Timing profile: worst hold at FF 4.59 ps from u_stash.stored_freeable[13]$_SDFF_PP0_ to u_stash.g_entry[13].backend[10]$_DFF_P_
   release 2.2 (R35 parasitics)
   Timing profile: worst setup at SS 79.16 ps from u_update.window_next[2]$_DFF_P_ to u_stash.stored_freeable[19]$_SDFF_PP0_
   Timing profile: worst hold at FF 4.59 ps from u_stash.stored_freeable[13]$_SDFF_PP0_ to u_stash.g_entry[13].backend[10]$_DFF_P_
   Timing profile: u_regs         worst   98.05 ps at u_regs.core_rdata[7]$_DFF_P_/D

The worst hold path after the ECO is the one of release 2.1, the scan hop from
``stored_freeable[13]`` into entry 13's ``backend[10]`` behind its clock gate, at
+4.573 ps in the sign-off, unchanged.

Release 2.2 against release 2.1
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R30 (release 2.1)
     - R35 (release 2.2)
   * - Setup at SS, func
     - +79.2 ps
     - +80.3 ps
   * - Hold at FF, TT and SS
     - +4.6, +12.0, +16.5 ps
     - +4.6, +12.0, +17.9 ps
   * - Clock-path slew at SS (own clock report), port skew
     - 67.9 ps, 8.2 ps
     - 67.9 ps, 8.2 ps
   * - Power at TT, IR drop
     - 142.8 mW, 1.37% (9.59 mV)
     - 142.9 mW, 1.37% (9.59 mV)
   * - Wire, vias
     - 524,072 um, 585,995
     - 524,888 um, 586,347
   * - Placed cells, registers in the netlist
     - 55,698, 11,231
     - 55,698, 11,233
   * - Coverage, mutants
     - 99.49% and 98.68%, 27 of 30 and 16 of 20
     - 99.50% and 98.68%, 27 of 30 and 16 of 20
   * - Abstract
     - release 2.0's
     - release 2.1's, byte for byte

What failed on the way
----------------------

Each try ran the stage on the same rebuilt database of release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Try
     - What was tried
     - Result
   * - 1
     - First run of the stage.
     - It stopped: the walk up from a spare flop's clock pin reached the
       ``clk_core`` port, which has no driving cell. The walk now stops at a
       port.
   * - 2
     - The revision bits, moved by cutting the driving cell's pin.
     - It stopped: each cell of a pair has a net of its own, so both cells
       seemed to drive. The bit's loads now move between the two nets.
   * - 3
     - ``LINK_LOST`` set from ``NOR3x1(compare, OR4, go_held)``.
     - Routed with no marker, equivalent to the patched RTL (sign-off equiv and
       rtl), but the worst setup slack fell by 12.1 ps, and one neighbour's wire
       was moved (55 rerouted nets). The set now reads ``records_out``.
   * - 4
     - New flops into the nearest hops on their own leaves, in chains 5 and 12.
     - Both chains grew to 745 flops, two more than the shortest (design review
       row MF-02). The stage now takes the shortest chains and passes over hops
       with a hold buffer.

The equivalence checker, run on the ECO's routed netlist against the patched RTL,
had not decided after 540 s and was stopped. The sign-off's equiv and rtl checks
prove the same netlist, so no project target for it was kept.

What went unchecked
-------------------

* No bench run can line up a ``STATUS_CLEAR`` with a set of the same bit, or
  ``LINK_HOLD`` with the last replay timeout, from the ports. The edits that make
  a clear win over a set, or ignore ``LINK_HOLD`` in that cycle, pass every run
  (``make eco-bench-mutant-cases`` ends in these two listed misses). The
  equivalence of the ECO's netlist with the patched RTL covers the layout, but
  the RTL's own behaviour in those cycles rests on reading it.
* The spares that the fix used are no longer available for the next one. The
  ``u_framer`` registers near ``spare_c05`` lack one or two ``NOR2x1`` or
  ``OR2x2`` of the ``STASH_PEAK`` set within 50 um.
