R28 to R33: spare cells and the revision register, release 2.1
==============================================================

Release 2.1 is release 2.0 with spare cells in the base layers and the register
``REVISION`` at 0x008, whose 16 bits are tie cell pairs that a metal fix can
switch (Redbud-FSS specification, section Release 2.1 metal-fix readiness). The
clock, outline, pins, macros and power grid are release 2.0's.

The RTL change
--------------

``fss_reg_bridge`` answers 0x008 in the ``clk_reg`` domain beside ``ID`` with
``fss_pkg::REVISION`` (0x0201). Each bit is an ``fss_metal_bit``, a
``TIEHIx1`` and a ``TIELOx1`` of which one drives the bit. Synthesis keeps both
cells of every pair dont_touch, and each bit's net reaches a cell of the read
multiplexer (for bit 1, ``u_low``'s net feeds pin ``C2`` of an ``AO332x1``).
Synthesis reported 39,573 cells with 11,231 registers (38,451 in release 2.0)
and 40.1 um2 more cell area. The 32 tie cells and the decode of one more address
account for under 2 um2 of it. The rest comes from synthesis taking other
choices elsewhere in the netlist, which we did not trace, and the starting
utilization rose from 50.35% to 50.45% before the spares.

The testbench reads ``REVISION`` in the reset runs, in traffic and after five
writes. Its runs for design review rows VR-10 and VR-12 were added at the same
time (``make bench-mutant-cases``).

First layout, R28
-----------------

The first spare stage covered the globally placed cells within 21 um, made a
cluster a control one where control-unit registers were the majority round it,
and topped up the ``STASH_PEAK`` types for control registers only. It gave 43
clusters (31 control, 12 on the lookup path), 638 spares and 131 tie cells. The
flow met setup by +52.0 ps and hold by +6.5 ps after extraction, with no router
marker, but the new floorplan check failed the 25 um rule on the routed layout:

.. code-block:: text

   FAIL spare_cover: input4895 is 37.7 um from the nearest spare, over 25 um

The port buffers, which the flow adds at the pins in detailed placement, stood
31.8 to 37.7 um from a spare in the south-west corner. The design review of the
plan (rows SP-01 to SP-07) found the same gap for the SRAM clock branches, that
the lookup datapath did not get fewer spares, and that control ports and the
notch's edge were short of the fix's types.

The stage that stays, R29
-------------------------

The stage now covers the port pins as well, takes a pin as a candidate centre,
adds a centre wherever a control register or control port has fewer than two
within 46 um, makes a cluster a lookup-path one where ``u_lookup`` and
``u_table`` hold a fifth of the registers round it, tops up for control ports
too, and caps a cluster at 40 cells. Its report on R29:

.. code-block:: text

   Spare placement input: 42768 standard cells, 11231 registers, 902 pins, 94 of them control ports
   Spare centres: 44 for the cover, 1 more for reach
   Spare top-up: 393 cells added for the planned fix within 46 um of 10442 control registers and ports
   Spare cells: 45 clusters (26 control, 19 datapath), 741 cells and 141 tie cells, 92.6 um2 without ties
   Spare mix: AND2x2 71 AND4x1 56 AO22x1 45 AOI22x1 62 BUFx2 45 INVx1 86 MAJx2 53 NAND2x1 45 NOR2x1 75 NOR3x1 12 OAI22x1 26 OR2x2 71 SDFHx1 68 XOR2x1 26
   Revision pairs: 16 locked beside the register bridge's 77 flops at (100.6, 9.0)

.. image:: redbud_fss_spares.png
   :width: 480
   :alt: Placement of run R29 with the 45 spare clusters in red and the 16 revision pairs in green beside the register bridge at the south edge

The floorplan check on R29's routed database:

.. code-block:: text

   ok   starting_utilization: 50.69% of 40565.9 um2 at the start (cells 6518.0 um2 with 98.8 um2 of spare and tie cells, macros 14044.8 um2), at most 53%
   ok   chains: 16 chains over 11231 of 11231 scan flops, 68 spare flops on none
   ok   spare_mix: 45 clusters (26 control, 19 lookup path), 741 spare cells and 141 tie cells, 1.6% of 55698 placed cells
   ok   spare_mix: a lookup-path register sees 39.9 spare cells within 25 um on average, any other register 55.1
   ok   spare_cover: 54816 cells within 25 um of a spare, the farthest clkbuf_leaf_1_sram_clock_1 at 24.3 um
   ok   spare_reach: 10348 control registers and 94 control ports find the fix within 50 um, the tightest u_core_reset.u_sync.q$_DFF_P_ with 1 NOR3x1 for the fix's 1
   ok   spare_ties: 1862 inputs on 96 tie nets of their own clusters, at most 24 each, 68 flop clocks on clk_core
   ok   spare_dont_touch: 978 spare cells, tie cells and tie nets dont_touch, flops included now that the clock tree is built
   ok   spare_keepout: no spare in the notch or in the 20 macros' halos of 2.70 by 2.16 um
   ok   revision: 16 pairs abutting, locked and dont_touch, one cell of each driving its bit, reading 0x0201
   FLOORPLAN CHECK PASS

Plan against layout:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Plan
     - R29
   * - clusters
     - about 45 for the 25 um cover
     - 45 (26 control, 19 lookup path or pins)
   * - spare gates and flops, tie cells
     - about 1% of instances expected; set by the two rules
     - 741 and 141, 1.6% of 55,698 placed cells
   * - farthest placed cell from a spare
     - 25 um at most
     - 24.3 um, an SRAM clock branch buffer
   * - ``STASH_PEAK`` set within 50 um
     - every control register and port
     - all 10,442, tightest at exactly the fix's one ``NOR3x1``
   * - spare flops on the clock tree
     - on ``clk_core``'s ungated tree
     - 68, dont_touch after the tree
   * - starting utilization with spares
     - 53% at most
     - 50.69%

Timing
------

The spare stage changes no logic path, and the rebuilt netlist and tree moved the
timing more than the spares did. R30's sign-off against release 2.0's R25:

.. code-block:: text

   slack setup/func/SS 0.079187 ns (at least 0), learn_data[73] to u_learn.skid_data[0][73]$_DFFE_PP_/D
   slack hold/func/FF 0.004573 ns (at least 0), u_stash.stored_freeable[13]$_SDFF_PP0_/QN to u_stash.g_entry[13].backend[10]$_DFF_P_/SI
   slack output_setup/func/SS 0.13851 ns (at least 0), u_learn.learn_ready$_SDFF_PP0_/QN to learn_ready

The worst hold path is a scan chain hop into a stash entry behind its clock gate,
where the capture clock comes late. It has 4.6 ps, against 8.4 ps in release
2.0. No spare lies on any path: the spares' inputs are tied and their outputs
open. The timing ECO stage on R29's layout with R30's first extraction (the
trial sign-off) changed nothing:

.. code-block:: text

   Timing at slow before the ECO: worst setup slack 79.21 ps, worst hold slack 16.47 ps
   Timing at fast before the ECO: worst setup slack 207.26 ps, worst hold slack 4.59 ps
   ECO: 0 new or changed cells, 0 nets to route again

``make timing-profile`` (the layout tool's timer on the sign-off's extraction at
SS, ``func``, every ``clk_core`` endpoint) by unit:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Unit or group
     - Release 2.0, R25 (ps)
     - Release 2.1, R29 (ps)
   * - ``u_learn``
     - +57.9 (``learn_ready``)
     - +80.2
   * - ``u_framer``
     - +75.7
     - +89.8
   * - ``u_update``
     - +76.6
     - +97.8
   * - ``u_merge``
     - +78.8
     - +89.7
   * - ``u_stash``
     - +88.7
     - +79.2 (``stored_freeable[19]``)
   * - ``u_regs``
     - +94.7
     - +123.8
   * - ``u_lookup``
     - +104.6
     - +98.6
   * - ``u_table``
     - +136.5
     - +146.2
   * - endpoints within 25 / 50 / 100 ps
     - 0 / 0 / 331
     - 0 / 0 / 67

The profile's timer reads the port budgets' reference pins differently from the
sign-off (tools notes, section Hand-off views), so its worst figures sit above
the sign-off's. Both layouts are compared with the same script.

Release 2.1 against release 2.0
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0, R25
     - Release 2.1, R30
   * - setup at SS (sign-off)
     - +51.8 ps
     - +79.2 ps
   * - hold at FF (sign-off)
     - +8.4 ps
     - +4.6 ps
   * - synthesized logic cells, registers
     - 38,414, 11,231
     - 39,437, 11,231
   * - placed cells
     - 54,275
     - 55,698
   * - spare cells, tie cells, clusters
     - none
     - 741, 141, 45
   * - starting utilization (own floorplan check)
     - 50.35%
     - 50.69%, spares included
   * - SLVT share (own check)
     - 1.1%
     - 1.2%
   * - power at TT, workload (estimate)
     - 142.4 mW
     - 142.8 mW, 4.6 mW of it the clock network (4.2 mW)
   * - static IR drop (estimate)
     - 1.39%, 9.70 mV
     - 1.37%, 9.59 mV
   * - wire
     - 507,527 um
     - 524,072 um
   * - worst clock-path slew at SS (own clock report)
     - 77.5 ps
     - 67.9 ps
   * - port register skew (sign-off)
     - 8.4 ps
     - 8.2 ps
   * - mutants (sign-off draw)
     - 27 of 30, 15 of 20
     - 27 of 30, 16 of 20

Wire grew by 3.3%. The spares bring their tie nets and 68 more clock sinks, and
the netlist and its placement changed as well; we did not split the growth by
cause. The router left no marker. Power and IR rest on the SRAMs'
typical-only view.

Sign-off
--------

R30 ran ``signoff run signoff/redbud_fss.toml -j 8 --record`` in the working
tree on R29's layout, after ``make copy-views``, and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 203 s
   PASS  slack        36 of 36 items passed, 321 s
   PASS  rtl          7 of 7 items passed, 943 s
   PASS  gatesim      24 of 24 items passed, 964 s
   PASS  ir           2 of 2 items passed, 1036 s
   PASS  drc          3 of 3 items passed, 1190 s
   PASS  clocks       16 of 16 items passed, 1225 s
   PASS  mutants      2 of 2 items passed, 1311 s
   SIGNOFF PASS redbud_fss: 29 passed; not applicable: frozen, antenna, levels, faults, record

The spares needed no entry in the configuration: structure, equivalence, the
register check against the RTL, gate-level simulation and the clock checks took
them as they are. A trial sign-off of R29's layout before the bench was updated
failed only ``bench`` and ``gatesim``, on the old bench's check that 0x008 reads
0.

Release runs
------------

R31 cloned commit 8f237de into an empty folder and ran ``make signoff`` with an
empty HOME, as a rehearsal: it rebuilt the layout with R29's figures to the last
digit (setup +69.25 ps and hold +5.74 ps in the flow's timer, 45 clusters), and
every own check, the views and their checks, the whole sign-off (``SIGNOFF PASS
redbud_fss: 30 passed``, the record against R30 included) and the hand-off SDC
against the sign-off passed, in 45 minutes. The commits after it changed the
spare stage's text without changing its result (the routed DEF of a rebuild was
the same line for line), and documents.

R32 did the same from a clean clone of commit a74bc3d, the release commit of
release 2.1, in 51 minutes beside other runs:

.. code-block:: text

   SCAN SHIFT PASS: 16 chains, 11231 flops, 1496 shift cycles, 68 spare flops on no chain
   XCHECK PASS: 7 control outputs and 6 registers known in each of 400 core cycles after reset
   FLOORPLAN CHECK PASS
   ABSTRACT CHECK PASS: 902 signal pins and 36 supply straps as routed, obstructions over the L, nothing in the notch
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS redbud_fss: 30 passed; not applicable: frozen, antenna, levels, faults
   HANDOFF SDC PASS: 6 mode and corner sessions within 0.1 ps of the modes' own SDC and the sign-off

R33 then ran ``signoff run signoff/redbud_fss.toml --release`` in R32's folder:
``SIGNOFF PASS redbud_fss: 30 passed; not applicable: frozen, antenna, levels,
faults``, in 22 minutes, with the record against R30.

CI (``.ci/run``, which runs ``make ci``) passed from clean clones with an empty
HOME on commit 8f237de in 793 s and on a74bc3d in 1,025 s, each beside a whole
``make signoff``, and on 5e8e355, the last commit that changes a make file, in
1,060 s beside R33.

From the review of release 2.0
------------------------------

* ``key_open`` now has its proof: release 2.0's netlist against release 1.2's
  RTL ends ``EQUIVALENT (exit 0)`` when the job starts from a reset of both clock
  domains, and ``NOT-EQUIVALENT (exit 1)`` with ``key_open`` reset to 1 (``make
  equivalence-release-rtl`` and its case; tools notes, section Equivalence).
* The clock-path slew margin at SS is 12.1 ps (67.9 ps), against 2.5 ps in
  release 2.0. The 68 spare flops hang on the ungated tree; the worst pin is again
  the input of a gated branch's leaf buffer in the stash.

What failed or went unchecked
-----------------------------

* The first stage (R28) failed the 25 um cover at the port buffers; the stage
  that stays covers the pins.
* ``make bench-mutant-cases`` ends in a listed miss on design review row VR-10:
  the run added for it does not catch mutant 7, which no port shows.
* Hold at FF has 4.6 ps, 3.8 ps less than in release 2.0, on a scan hop inside
  the stash. It passes, and the timing ECO has nothing to mend.
* The 25 um cover is judged on the final layout and has 0.7 um to spare, at an
  SRAM clock branch buffer that the tree places after the spare stage. A tree
  built otherwise could move it past 25 um, and the floorplan check would fail.
* No metal fix was made with the spares here. The plan's recipes (a gate in
  place of a tie, a flop with reset, load enable and scan) rest on the cells'
  connections and the floorplan check's counts, not on a rehearsed change.
* The spare share is 1.6%, not the 1% first expected, because the 25 um cover
  needs 45 clusters and the 50 um rule adds 393 cells at the edges.
* Power and IR rest on the SRAMs' typical-only view and are estimates.
