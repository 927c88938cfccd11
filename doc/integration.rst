Redbud-FSS integration notes
============================

``redbud_fss`` goes into the chip as one hard block: an L-shaped outline on ASAP7
with the metal stack cut at M7, twenty ``fakeram_256x64`` macros inside,
``clk_core`` at 769 ps (1.30 GHz) at SS and ``clk_reg`` at 10 ns. The 769 ps clock
is the speed grade of release 2.0, and releases up to 1.2 ran ``clk_core`` at
943 ps. Release 2.1 adds spare cells and a revision register for fixes in metal
alone, and release 2.2 is the first such fix. Release 2.3 carries that fix in its
RTL and is laid out anew on release 2.2's outline, pins and power grid. Release
3.0 gates each SRAM's clock by its chip enable and cuts the standard cells' power,
on release 2.3's outline, pins and power grid. Release 3.1 corrects three rules
of the interface specification at the ports, on release 3.0's outline, pins and
power grid. The chip places the inter-switch MAC in the block's notch, connects
the pins on the block's edges and feeds the block's M7 straps. What the ports do
is specified in the Redbud-FSS interface specification, and how the block is
built in the Redbud-FSS specification.

The figures come from run R62, the whole sign-off with ``--record`` of release
3.1's layout, and from the project's own checks and the hand-off views of that
layout. R62 passed every check that applies except ``rebuilt``, which started
before the views of the layout were built (section Hand-off views). Run R64,
``make signoff`` from a clean checkout of commit 3021766, built the same layout
byte for byte and ended in ``SIGNOFF PASS``. It has
20.3 ps of setup slack at SS and 5.2 ps of hold slack at FF. Figures that rest
on the typical-only SRAM timing view are marked as estimates. A sentence that
names an earlier run gives that run's figure for a part of the block that the
later releases do not change.

Release 3.1
-----------

Release 3.1 corrects three rules of the interface specification that release 3.0
broke at its ports (Redbud-FSS specification, section Release 3.1). The block is
placed and routed anew on release 3.0's clocks, outline, pins, pin order, macro
placement and power grid. For the chip:

* ``REVISION`` reads 0x00000301. Release 3.0 is rebuilt from commit 5defa00.
* A stash migration or scrub and a ``TABLE_SELECT`` read of the stash take an
  entry's key and its fields from one state of the entry, so a stash key stays
  until a record changes it and a read shows the entry as stored (interface
  specification, section Stash and migration, and section Register map).
* Peer records take every update slot while they wait in the merge queue,
  however their frames arrive, so the block merges one every four cycles while
  frames come in (interface specification, section Throughput).
* A timer register written with 0 acts as 1 (``FRAME_TIMEOUT``,
  ``ACK_TIMEOUT``, ``REPLAY_TIMEOUT``, ``INIT_RETRY``, ``DOWN_PROBE`` and
  ``MERGE_STALL_LIMIT``).
* ``sync_rx_ready`` can be low for two cycles in a row, never more, while a
  stored beat waits a cycle for a merge queue read (interface specification,
  section Sending). Nothing else at the ports or registers changes.
* The abstract is byte for byte that of releases 1.1 to 3.0, so the chip's
  floorplan and its routing to the block stay as they are.
* The six timing models under ``views/`` are new, written from the layout of run
  R61, and the chip must take them with the new netlist and SPEF. At SS with a
  20 ps slew the input checks of ``sync_rx_data``, ``learn_data`` and
  ``lookup_key`` move most, by up to 130, 81 and 51 ps, and the clock tree paths
  of ``clk_core`` now span 186.2 to 446.5 ps (section Balancing against the chip).
* The mean ``clk_core`` arrival at the registers rises from 401.4 ps to 417.5 ps
  at SS (from 299.5 ps to 312.8 ps at TT and from 242.6 ps to 254.5 ps at FF).
  The chip must balance its tree to the new figure. Left at release 3.0's, the
  block's reference register sees the edge about 16 ps after the chip's
  registers, which takes 16 ps from the chip's side of every output budget and
  from the hold of the block's inputs. ``clk_reg`` moves by less than 1 ps.
* The block has 11,767 flops, 534 more than release 3.0. Most of them hold the
  merge queue's five records read ahead (640 flops behind five clock gates, in
  place of one 128-bit register behind one gate), and six hold the timer
  registers' zero flags. The stitch still orders the flops by clock branch, but
  each core chain now holds 779 or 780 flops, and chains 0, 2, 3, 5, 6, 8, 9, 11,
  12, 14 and 15 invert at ``scan_out``. The chip's scan patterns must be made
  anew (section Scan).
* Other figures that moved, against release 3.0 (run R56): 20.3 ps of setup
  slack at SS and 5.2 ps of hold slack at FF (15.0 and 9.3 ps), 82.9 mW at TT
  with the workload (82.6 mW), a static IR drop of 8.63 mV on ``VDD`` and
  9.31 mV on ``VSS`` (5.28 and 5.37 mV), port registers within 26.0 ps of the
  mean at SS (20.1 ps) and a worst clock slew of 77.7 ps at SS (71.1 ps) against
  the 80 ps limit. Sections Power grid, Clocks and Balancing against the chip
  give them in full.
* The spare stage ran again on the new placement. The netlists and the SPEF hold
  755 spare gates and flops and 144 tie cells (899 cells) in 45 clusters, named
  and tied as in release 2.1. Every placed cell lies within 25 um of a spare
  (the farthest at 21.1 um), the free sites between a block's two macro rows
  included. Every control register and control port finds spares for a fix the
  size of release 1.2's ``STASH_PEAK`` change within 50 um. The 66 spare flops
  are on no scan chain, and no spare is in use.

Release 3.0
-----------

Release 3.0 is release 2.3's function at 769 ps with less power (Redbud-FSS
specification, section Release 3.0 power). Each SRAM's clock passes a clock gate
of its own (``ICGx8DC``), placed on the free site nearest the macro's clock pin.
The gate opens only in a cycle in which the macro's chip enable is high, and
``scan_mode`` holds it open. 22 new clock gates take 1,906 flops that load under
an enable off the free clock. The branches of the registers that capture inputs
hang one level higher in the tree, so that they lead the mean arrival, and in run
R56 no port register lies more than 20.1 ps from the mean at SS. The block is
placed and routed anew on release 2.3's outline, pins, pin order, macro
placement and power grid. For the chip:

* ``REVISION`` reads 0x00000300, and nothing else that software sees changes
  (interface specification, section Register map). Release 2.3 is rebuilt from
  commit 38c2237.
* The abstract is byte for byte that of releases 1.1 to 2.3, so the chip's
  floorplan and its routing to the block stay as they are.
* The six timing models under ``views/`` are new, written from the layout that
  run R56 signed off, and the chip must take them with the new netlist and SPEF.
  Among the functional ports the input checks of ``lookup_key``, ``learn_data``
  and ``sync_rx_data`` move most, by up to 81, 60 and 111 ps at SS with a 20 ps
  slew, because their capture branches now hang higher in the tree. The clock
  tree paths of ``clk_core`` at SS move by less than 5 ps (section Balancing
  against the chip).
* The mean ``clk_core`` arrival at the registers falls from 404.5 ps to 401.4 ps
  at SS in run R56 (299.5 ps at TT and 242.6 ps at FF, both 2.9 ps earlier than
  in release 2.3). The chip should balance its tree to the new figure. Left at
  release 2.3's, its registers see the edge about 3 ps after the block's
  reference register, which takes 3 ps from the chip's side of every input
  budget and from its hold on the block's outputs. ``clk_reg`` moves by 1 ps or
  less.
* The scan stitch still orders the flops by clock branch, and ``clk_core`` now
  has 89 branches behind clock gates (67 in release 2.3). Chains 0 to 11 hold
  gated flops alone, chain 12 starts gated and ends free, chains 13 and 14 hold
  free flops alone, and chain 15 keeps the 77 ``clk_reg`` flops. The lengths and
  the inverted chains (1, 5, 9, 13 and 15) are those of release 2.3, but every
  chain holds other flops or another order, so the chip's scan patterns must be
  made anew (section Scan).
* The block draws 82.6 mW at TT with the workload in run R56 (142.8 mW in
  release 2.3, run R41), an estimate. The SRAMs take 68.0 mW of it, of which
  15.1 mW is their clock-pin energy (69.9 mW in release 2.3). The clock network
  takes 3.29 mW, the registers 5.48 mW and the combinational logic 5.77 mW
  (section Power grid).
* The spare stage ran again on the new placement. The netlists and the SPEF hold
  759 spare gates and flops and 146 tie cells (905 cells) in 46 clusters, named
  and tied as in release 2.1. Every placed cell of run R56's layout lies within
  25 um of a spare (the farthest at 20.9 um), the free sites between a block's
  two macro rows included. Every control register and control port finds spares
  for a fix the size of release 1.2's ``STASH_PEAK`` change within 50 um. The 63
  spare flops are on no scan chain, and no spare is in use.

Release 2.3
-----------

Release 2.3 is a full spin after the metal fix of release 2.2 (Redbud-FSS
specification, section Release 2.3). The fix now stands in the RTL, and the block
is placed and routed anew at 769 ps on release 2.2's outline, pins, pin order,
macro placement and power grid. For the chip:

* ``REVISION`` reads 0x00000203. ``STATUS[7:6]`` (``STASH_FULL`` and
  ``LINK_LOST``) and ``STATUS_CLEAR[7:6]`` behave as in release 2.2 in every
  cycle, and nothing else that software sees changes (interface specification,
  section Register map).
* The base layers are new, and every cell has a new place. The abstract is byte
  for byte that of releases 1.2 to 2.2, so the chip's floorplan and its routing
  to the block stay as they are.
* The six timing models under ``views/`` are new, written from the layout that
  run R41 signed off, and the chip must take them with the new netlist and SPEF.
  Their arcs move with the new layout. The clock tree paths at SS, for example,
  rise by 31 to 55 ps (section Balancing against the chip).
* The mean ``clk_core`` arrival at the registers rises from 372.3 ps (run R35)
  to 404.5 ps at SS (302.4 ps at TT and 245.5 ps at FF), because the clock tree
  is built anew. The chip must balance its tree to the new figure (section
  Balancing against the chip). ``clk_reg`` moves by less than 1 ps.
* The scan stitch orders the flops by clock branch, the branches behind clock
  gates first and the free leaves last. Chains 0 to 9 hold gated flops alone,
  chain 10 starts gated and ends free, chains 11 to 14 hold free flops alone,
  and chain 15 keeps the 77 ``clk_reg`` flops. Every core chain has 743 or 744
  flops, 11,233 scan flops in all. Chains 1, 5, 9, 13 and 15 now invert at
  ``scan_out``, against 1, 3, 8, 11 and 15 in release 2.2 (run R34). The core
  chains hold other flops than before, and chain 15 holds its flops in another
  order, so the chip's scan patterns must be made anew (section Scan).
* The block draws 142.8 mW at TT with the workload (142.9 mW in release 2.2,
  run R35), an estimate. The SRAMs take 123.1 mW of it, the clock network
  4.45 mW, the registers 7.98 mW and the combinational logic 7.20 mW (section
  Power grid).
* The spare stage ran again on the new placement. The netlists and the SPEF hold
  759 spare gates and flops and 142 tie cells (901 cells) in 43 clusters, named
  ``spare_cNN_*`` and ``spare_dNN_*``, tied, open and dont_touch as in release
  2.1. The 64 spare flops are on no scan chain. Release 2.2's fix is now in the
  logic, so no spare is in use, and a later fix in metal takes the spares of
  this layout.

Release 2.2
-----------

Release 2.2 is a fix in metal alone on release 2.1 (Redbud-FSS specification,
section Release 2.2 metal ECO). For the chip:

* ``STATUS[6]`` ``STASH_FULL`` and ``STATUS[7]`` ``LINK_LOST`` are new sticky bits,
  cleared by ``STATUS_CLEAR[6]`` and ``[7]`` and by a core reset, and
  ``REVISION`` reads 0x00000202. Software that finds a lower ``REVISION`` must
  not use ``STATUS[7:6]`` (interface specification, section Register map).
* The base layers are those of release 2.1: every cell keeps its master, place
  and orientation, and fill, taps and decaps stay. Only metal and vias change,
  on 57 nets. The abstract is byte for byte that of releases 1.2 to 2.1, so the
  chip's floorplan and its routing to the block stay as they are.
* The six timing models under ``views/`` are new, written from the ECO's layout
  of run R34, and the chip must take them with the new netlist and SPEF. Their
  arcs move by at most a few ps. The mean ``clk_core`` arrival at the registers
  is 372.3 ps at SS, as in release 2.1, so the chip's clock balance stays.
* Two spare flops now sit on scan chains 6 and 13, which grow from 743 to 744
  flops, and their ``scan_out`` is no longer inverted. The chip's scan patterns
  must follow (section Scan). Every core chain has 743 or 744 flops, and chain 15
  keeps its 77 ``clk_reg`` flops.
* The block draws 142.9 mW at TT with the workload (142.8 mW in release 2.1), an
  estimate.

Release 2.1
-----------

Release 2.1 is release 2.0 with spare cells and the register ``REVISION``
(Redbud-FSS specification, section Release 2.1 metal-fix readiness). For the
chip:

* ``REVISION`` at 0x008 reads 0x00000201, in the ``clk_reg`` domain, also while
  the core is in reset. Releases up to 2.0 read 0 there. A later fix made in metal
  alone sets its new release number in the same register, so software can tell
  a fixed part from the base release (interface specification, section Register
  map).
* The abstract is byte for byte that of releases 1.2 and 2.0: outline, pins, pin
  order, obstructions, macros and power grid do not change. The six timing models
  are new, written from the layout of run R29.
* The hand-off netlists and the SPEF hold 741 spare gates and flops and 141 tie
  cells in 45 clusters (names ``spare_cNN_*`` and ``spare_dNN_*``). Their inputs
  are tied low, their outputs are open, and they are dont_touch. The 68 spare
  flops (``SDFHx1``) sit on ``clk_core``'s ungated tree and on no scan chain, so
  the chains and their lengths are those of release 2.0 (section Scan).
* A metal fix uses spares within 50 um of the logic it changes. Every control
  register and control port has at least release 1.2's ``STASH_PEAK`` change
  (6 flops and 46 gates) within that reach. Such a fix changes only M1 and above
  and keeps the abstract, and the chip then takes the fixed block's new timing
  models and netlist.
* The block draws 142.8 mW at TT with the workload (142.4 mW in release 2.0). The
  clock network takes 4.6 mW of it (4.2 mW), with the 68 spare flops among its
  sinks. The figures are estimates.
* The mean ``clk_core`` arrival at the block's registers falls from 411.9 ps to
  372.3 ps at SS, because the clock tree is built again for the new netlist. The
  chip balances its tree to the new figure (section Balancing against the chip).

Release 2.0
-----------

Release 2.0 is a speed grade of release 1.2 (Redbud-FSS specification, section
Release 2.0 speed grade). The function, ``STASH_PEAK`` included, and the behaviour
in every cycle at every port and register are those of release 1.2. For the chip:

* The chip supplies ``clk_core`` at 769 ps in ``func`` in place of 943 ps.
  ``clk_reg`` stays at 10 ns, and both clocks stay at 10 ns in ``shift``. The
  port budgets keep their values in ps (380 ps on the pipeline ports, 330 ps on
  the sync link, 5 ns on the register port and 3 ns on scan), and the chip
  balances its tree to a mean register arrival of 411.9 ps at SS (section
  Balancing against the chip).
* The six timing models under ``views/`` are new, written from the layout of run
  R25, and the chip must take them in place of release 1.2's, because their arcs
  move with the new layout. The abstract is byte for byte that of release 1.2,
  and the outline, pins, pin order, macros and power grid do not change. The
  chip's floorplan and its routing to the block therefore stay as they are.
* The block draws 142.4 mW at TT with the workload at the new clock, against
  125.8 mW in release 1.2 (run R19). Of this, 123.1 mW are drawn in the SRAMs,
  4.2 mW in the clock network, 7.9 mW in the registers and 7.2 mW in the
  combinational logic. The figures are estimates (section Power grid).
* Timers that software sets in cycles (``FRAME_TIMEOUT``, ``ACK_TIMEOUT``,
  ``REPLAY_TIMEOUT``, ``INIT_RETRY``, ``DOWN_PROBE`` and ``MERGE_STALL_LIMIT``)
  are 18% shorter in time. Software that means a fixed time scales them by 943/769 (Redbud-FSS
  interface specification, introduction).
* ``lookup_ready`` is now driven by a register of its own, and a copy,
  ``key_open``, with the same next state and reset drives the internal loads. The
  port, its budget and its behaviour do not change. Release 2.0's netlist is
  proven equal to release 1.2's RTL from a reset of both clock domains, the copy
  included, and an assertion that the two are equal is checked in all twelve
  bench runs.
* The scan chains hold 11,231 flops, one more than in release 1.2 because of
  ``key_open``, and their lengths change (section Scan).
* Release 1.2's ``STASH_PEAK`` is now in the RTL. The ECO stage of release 1.2,
  its make targets and the views under ``views/release_1.1`` are gone from the
  main line. Releases 1.0, 1.1 and 1.2 stay reproducible from commits ea0077a,
  e182ed5 and a53e6a7.

Outline
-------

The block is an L, its bounding box less a notch at the north-east corner. The
origin is the south-west corner of the bounding box. All coordinates in this note
are in um from that origin, with the block in its own orientation (R0).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Figure (run R25)
   * - bounding box, W by H
     - 228.150 by 207.360 um, 47,309.2 um2
   * - notch
     - 79.866 by 82.890 um, x from 148.284 to 228.150, y from 124.470 to 207.360
   * - inner corner of the notch
     - (148.284, 124.470)
   * - area of the L
     - 40,689.1 um2
   * - abstract
     - ``CLASS BLOCK``, ``ORIGIN 0 0``, ``SIZE 228.150 BY 207.360``

The kit's technology LEF has its OVERLAP layer commented out, so the derived
technology has none, and the abstract states the L only by its obstructions. On
each of M1 to M7 they are two rectangles, (0, 0) to (228.150, 124.470) and
(0, 124.470) to (148.284, 207.360), and the notch is left open. ``SIZE`` is that of
the bounding box, so a tool that reads only ``SIZE`` sees a rectangle. The chip
must therefore place the inter-switch MAC in the notch by the block's coordinates
above, and treat the notch as free of the block's metal. The GDS of run R62 has no
shape of the block in the notch on any layer.

Nothing of the block lies above M7 (the GDS of run R62 holds no layer above it),
and the technology has no layer above M7 either, so the chip routes nothing over
the block. Every signal reaches the block at a pin on its edges, and the supplies
at its M7 straps.

Every shape of the block lies inside the L, on every layer: the own check
``make check-outline`` holds the GDS to the outline polygon, and passes on the
GDS of run R62 (35 layers), as on those of runs R13, R14, R41 and R56. The core
stands one row (0.270 um) inside the south edge, the north edge of the west arm
and the notch's south edge, so the outermost rails end 0.261 um inside those
edges and the cells' layout at least 0.248 um inside. The M7 straps and the
macros reach the outline flush. The west and east edges and the notch's west edge
carry cells and rails up to the edge. A neighbour can therefore abut the block on
any edge at the outline itself, subject to the spacing rules between its shapes
and the block's edge shapes (pins, M7 straps, macros and the rails of the west
and east edges).

Pins
----

The signal pins lie on four edges, as the floorplan places them (Redbud-FSS
specification, section Pins). Every pin is a rectangle 0.024 um wide, flush with
its edge and 0.096 um deep, on M4 along the vertical edges and on M5 along the
horizontal ones. The span is the range of pin centres along the edge, taken from
the abstract of run R25, which is byte for byte that of releases 1.1 to 3.1.
Bit 0 of every bus lies at the low end of its span (south or west).

.. list-table::
   :header-rows: 1
   :widths: 22 30 18 8 14 8

   * - Interface
     - Ports, in order along the edge
     - Edge
     - Layer
     - Span
     - Count
   * - lookup and result
     - ``lookup_key``, ``lookup_ready``, ``lookup_valid``, ``result_data``,
       ``result_valid``
     - west, x = 0
     - M4
     - y 4.188 to 54.108
     - 133
   * - learn
     - ``learn_data``, ``learn_ready``, ``learn_valid``
     - west, x = 0
     - M4
     - y 58.524 to 112.428
     - 130
   * - sync transmit
     - ``sync_tx_data``, ``sync_tx_last``, ``sync_tx_ready``, ``sync_tx_valid``
     - notch, south edge, y = 124.470
     - M5
     - x 152.412 to 224.028
     - 259
   * - sync receive
     - ``sync_rx_data``, ``sync_rx_last``, ``sync_rx_ready``, ``sync_rx_valid``
     - notch, west edge, x = 148.284
     - M4
     - y 128.604 to 203.196
     - 259
   * - register port
     - ``reg_ack``, ``reg_addr``, ``reg_rdata``, ``reg_req``, ``reg_wdata``,
       ``reg_write``
     - south, y = 0
     - M5
     - x 4.572 to 100.332
     - 83
   * - clocks and resets
     - ``clk_reg``, ``rst_reg_n``, ``clk_core``, ``rst_core_n``
     - south, y = 0
     - M5
     - x 101.532 to 105.036
     - 4
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_mode``, ``scan_out``
     - south, y = 0
     - M5
     - x 106.188 to 144.732
     - 34

The block has 902 signal pins. The sync pins stand 0.288 um apart for the most
part, and 0.240 um at the closest. The clocks enter at x = 103.836 (``clk_core``)
and x = 101.532 (``clk_reg``) on the south edge.

Power grid
----------

The block's supply pins are its M7 straps, vertical, 0.544 um wide and 12.8 um
apart. The abstract gives them alone as the ``VDD`` and ``VSS`` pins. The rails on
M1 and M2 and the straps on M5 and M6 below them are internal.

.. list-table::
   :header-rows: 1
   :widths: 12 30 18 40

   * - Net
     - Strap centres
     - Straps
     - Length
   * - ``VDD``
     - x = 3.2 + 12.8 k, k = 0 to 17
     - 18
     - 12 full height, x = 3.2 to 144.0. 6 stop at the notch, x = 156.8 to 220.8
   * - ``VSS``
     - x = 9.6 + 12.8 k, k = 0 to 17
     - 18
     - 11 full height, x = 9.6 to 137.6. 7 stop at the notch, x = 150.4 to 227.2

The full-height straps run from y = 0 to 207.360, flush with the outline's south
and north edges, and those under the notch from y = 0 to 124.398, 72 nm short of
the notch's south edge.

The chip feeds every M7 strap of both nets at y = 12.8 + 25.6 k um (Redbud-FSS
specification, section Power grid). This gives 126 feed points on ``VDD`` (eight
on each full-height strap and five on each short one, up to y = 115.2) and 123 on
``VSS``. The list is ``signoff/redbud_fss_feed_points.toml``, written from the
routed DEF by ``make feed-points``, and the sign-off's IR analysis takes these
points as ideal sources.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Net
     - Limit
     - Static IR drop, run R62
   * - ``VDD``
     - 21 mV (3% of 0.7 V)
     - 8.63 mV (1.23%)
   * - ``VSS``
     - 21 mV
     - 9.31 mV (1.33%)

Both nets drop most at the ``clk_core`` root, where the head buffers of the ten
SRAM clock branches (``sram_clock_head_*``) stand beside the register tree's
first buffer: ``VDD`` at ``sram_clock_head_2``, at about (105.8, 84.2), and
``VSS`` at ``sram_clock_head_4``, at about (106.1, 84.5). Release 3.0 (run R56)
dropped 5.28 mV and 5.37 mV, at the low macro of the replay buffer and at the
north-west table macro.

The analysis is static, at the typical corner in ``func``, with the activity of
the testbench's workload run simulated without cell delays and with ``clk_core``
at 770 ps in the simulation. In it the block draws 82.9 mW, split by group as
below (``make power-groups``), against release 3.0's 82.6 mW.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Group
     - Run R56, mW
     - Run R62, mW
     - Share, R62
   * - SRAMs, clock-pin energy of their view (20 macros)
     - 15.08
     - 15.08
     - 18.2%
   * - SRAMs, other pins' energy of their view
     - 0.14
     - 0.13
     - 0.2%
   * - SRAMs, switching of their output nets
     - 0.23
     - 0.23
     - 0.3%
   * - SRAMs, 2.5 mW a macro that the sign-off adds
     - 50.00
     - 50.00
     - 60.3%
   * - Clock network
     - 3.29
     - 3.46
     - 4.2%
   * - Registers
     - 5.48
     - 5.54
     - 6.7%
   * - Combinational logic
     - 5.77
     - 5.84
     - 7.0%
   * - Leakage, SRAMs
     - 2.58
     - 2.58
     - 3.1%
   * - Leakage, standard cells
     - 0.07
     - 0.07
     - 0.1%
   * - Total
     - 82.64
     - 82.93
     - 100%

The SRAMs draw 68.0 mW, 18.0 mW of it from their typical-only Liberty view, so
the power and the drop are estimates. The view charges every edge at a macro's
clock pin, and behind its gate a macro sees an edge only in a cycle in which it
is enabled. In the workload run that is 19.4% of the cycles for the table banks,
49.7% for the replay buffer and 11.0% for the merge queue, the same shares as in
releases 2.3 and 3.0. The sign-off's 2.5 mW a macro and the SRAMs' leakage,
52.6 mW in all, do not follow the traffic in this model. The standard cells take
14.9 mW against 14.6 mW in release 3.0.

The drop is counted from the feed points inward. The chip's own drop from its
supply to the feed points adds to it, and the sum must stay within the chip's
budget. A chip that feeds the straps at other points, or only at their ends, must
repeat the analysis with its own points.

Clocks
------

Both clocks enter on the south edge and are asynchronous to each other. Each has
its own tree inside the block, balanced over the block's registers. The SRAM clock
pins of ``clk_core`` hang on a branch of their own that runs ahead of the
registers on purpose (Redbud-FSS specification, section SRAM clock lead), and
from release 3.0 each SRAM's clock pin sits behind its own clock gate at the end
of that branch. The registers that capture inputs hang one level higher than the
rest, so that they lead the mean arrival (section Balancing against the chip).

The table gives the insertion from the clock pin to the register clock pins of
the layout of run R62, from the own clock report of each corner. Each arrival
is taken midway between the early and the late arrival, under the constraints'
derates of 5%, with the routed parasitics. The figures are the same in ``func``
and ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 14 8 24 12 10 32

   * - Clock
     - Corner
     - Registers, min to max
     - Mean
     - Skew
     - SRAM clock pins, behind their gates (20)
   * - ``clk_core``
     - SS
     - 388.7 to 435.3 ps
     - 419.5 ps
     - 46.7 ps
     - 189.5 to 246.3 ps
   * -
     - TT
     - 292.4 to 328.3 ps
     - 313.7 ps
     - 35.9 ps
     - 141.1 to 187.1 ps
   * -
     - FF
     - 237.4 to 269.4 ps
     - 254.8 ps
     - 32.0 ps
     - 114.0 to 154.4 ps
   * - ``clk_reg``
     - SS
     - 73.7 to 82.9 ps
     - 79.0 ps
     - 9.1 ps
     - none
   * -
     - TT
     - 55.1 to 62.3 ps
     - 59.2 ps
     - 7.2 ps
     - none
   * -
     - FF
     - 44.5 to 50.8 ps
     - 48.1 ps
     - 6.4 ps
     - none

``clk_core`` reaches 11,756 registers, the 66 spare flops among them, and
``clk_reg`` 77. The skew at SS was 39.8 ps on ``clk_core`` and 11.2 ps on
``clk_reg`` in release 3.0 (run R56). In the sign-off of run R62 the registers
of ``clk_core`` span 46.2 ps at SS, and its port registers lie within 26.0 ps of
the mean (section Balancing against the chip).

The arrivals at the SRAM clock pins include the gate's delay. These pins lead the
mean register arrival by 173.2 to 230.0 ps at SS and by 100.4 to 140.8 ps at FF.
Against the registers that drive each pair of macros, the layout tool's clock
tree report of the same layout gives branch leads of 141.5 to 221.2 ps at SS and
84.6 to 137.3 ps at FF. These arrivals are estimates, because the load of the
SRAM clock pins comes from the typical-only view.

Every pin of both clock networks is held to 80 ps of transition at every corner
and in both modes (Redbud-FSS specification, section Clock slew). No pin exceeds
it on run R62's layout. The worst, 77.7 ps at SS at the input of the trunk
buffer ``clkbuf_4_2__f_clk_core``, whose net also drives eight port capture
branches, lies 2.3 ps under the limit. Release 3.0 had 8.9 ps (run R56). The
SRAM gates drive their clock pins at 56.4 ps or less, an estimate.

.. list-table::
   :header-rows: 1
   :widths: 14 8 39 39

   * - Clock
     - Corner
     - Worst slew at a register or SRAM clock pin
     - Worst slew in the clock network
   * - ``clk_core``
     - SS
     - 56.4 ps, an SRAM clock pin
     - 77.7 ps, the input of a trunk buffer
   * -
     - TT
     - 45.9 ps, an SRAM clock pin
     - 65.8 ps, the input of a trunk buffer
   * -
     - FF
     - 41.1 ps, an SRAM clock pin
     - 62.1 ps, the input of a trunk buffer
   * - ``clk_reg``
     - SS
     - 15.0 ps
     - 23.8 ps
   * -
     - TT
     - 10.4 ps
     - 18.5 ps
   * -
     - FF
     - 8.5 ps
     - 16.4 ps

Balancing against the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets of the interface specification count from the mean clock arrival
over the block's registers, not from the clock pin. The constraints measure that
mean at each corner and take the arrival of the register nearest to it as the
reference of every port delay, and the port registers are held within 30 ps of it
(Redbud-FSS specification, section Ports). An input budget of 380 ps therefore
means that the chip's side may take 380 ps after the edge as it reaches the
block's port registers.

.. list-table::
   :header-rows: 1
   :widths: 16 10 26 22 26

   * - Clock
     - Corner
     - Mean arrival, run R62
     - Port registers
     - Farthest from the mean
   * - ``clk_core``
     - SS
     - 417.5 ps
     - 1,170
     - 26.0 ps
   * -
     - TT
     - 312.8 ps
     -
     - 15.5 ps
   * -
     - FF
     - 254.5 ps
     -
     - 13.7 ps
   * - ``clk_reg``
     - SS
     - 78.2 ps
     - 68
     - 5.0 ps
   * -
     - TT
     - 58.7 ps
     -
     - 3.9 ps
   * -
     - FF
     - 47.7 ps
     -
     - 3.5 ps

The figures are the sign-off's, in ``func``. In ``shift`` the sign-off counts
1,198 port registers on ``clk_core``, and the farthest is 27.0 ps from the mean at
SS.

The registers that capture inputs with a hold check lead the mean on purpose
(Redbud-FSS specification, section Release 3.0 power). The sign-off gives the
clock path that a capture register shares with the port's reference register no
credit, which at FF costs a port path about 30 ps of hold, and the lead gives
back about half of it. The clock tree stage leaves a branch that leads already,
and hangs no branch so high that one of its registers leads the mean by more than
25 ps at SS by the stage's estimate. After routing, the farthest port register
in run R62, ``u_learn.skid_data[0][125]``, leads by 26.0 ps at SS, within the
30 ps above and the sign-off's limit of 38.5 ps.

Within its budgets the block's side has 28.1 ps of input setup slack and 124.0 ps
of output setup slack at SS, and 5.2 ps of input hold slack and 48.5 ps of output
hold slack at FF, in ``func`` over all ports (run R62), against 15.0, 106.6, 9.3
and 45.4 ps in release 3.0 (run R56). Setup is worst from ``learn_valid`` into
``u_learn.skid_count[1]``, and hold from ``sync_rx_data[189]`` into the merge
unit's receive skid (``u_merge.g_skid[1].entry[189]``). The hold path is also the
block's worst at FF. The block's worst setup path at SS, with 20.3 ps, lies
inside it, from ``u_framer.next_seq[0]`` into ``u_update.a_record[42]``.

The Liberty models hold the block's own insertion. Their clock-to-output arcs and
their setup and hold checks at the pins count from the clock pin, so the chip
times its paths to and from the block with the models and its own clock arrival
at the block's clock pin.

* The chip should balance its ``clk_core`` tree to the block's ``clk_core`` pin as
  to a sink whose own insertion is the mean arrival above (417.5 ps at SS, 16.1 ps
  more than in release 3.0). Its registers on the far side of each interface
  then see the same edge as the block's reference register, and the budgets of
  the interface specification are what the chip's side may take.
* The models' clock tree paths on ``clk_core`` span 186.2 to 446.5 ps at SS with
  a 20 ps input slew (195.8 to 427.5 ps in release 3.0). The low end lies with
  the SRAM clock pins behind their gates, far below every register, so this span
  is not a skew and is no target for balancing.
* ``clk_reg`` has 78.2 ps of insertion at SS against budgets of 5 ns and 3 ns, so
  its balance hardly matters.
* The block's figures were made with each clock pin driven by a
  ``BUFx4_ASAP7_75t_L``. A slower edge at the pin adds to the insertion and to the
  slews inside, and the models give the insertion as a function of the input slew.
  With 2.3 ps left to the 80 ps limit at SS, any slower driver should be checked
  against the limit.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low. The chip may assert and release
them at any time, without regard to a clock. Each passes through its own two-flop
synchronizer in its own clock domain, for assertion and for release, and every
flop behind it is reset synchronously. The logic behind a reset therefore enters
reset two to three edges of its clock after the port falls and leaves it two to
three edges after the port rises. In ``scan_mode`` the synchronizers are bypassed.

* A reset must be held low for at least 40 ns (four ``clk_reg`` cycles) on each
  port, alone or with the other, and both clocks must run during it.
* After ``rst_core_n`` rises the core initializes its table for 256 cycles, and
  ``learn_ready``, ``lookup_ready`` and ``sync_rx_ready`` rise on the 259th
  ``clk_core`` edge. ``RESET_STATUS`` falls two to three ``clk_reg`` edges later.
* ``rst_reg_n`` alone resets only the register bridge, and ``rst_core_n`` alone
  leaves the bridge answering ``ID`` and ``RESET_STATUS``. ``reg_req`` must be 0
  while ``rst_reg_n`` is low. A ``reg_req`` raised after ``rst_reg_n`` rises is
  served once the bridge leaves reset.

What each reset clears and keeps, and how the ports behave on the first edges, is
in the interface specification, section Resets.

The constraints bound the path from each reset pin to its synchronizer to one core
period without clock latency (769 ps in ``func``, 10 ns in ``shift``), and check
no hold on it. The Liberty
models show this bound as a setup arc of the reset pin against its own clock. The
chip should treat both resets as asynchronous inputs and need not time them
against a clock.

Scan
----

The block has full scan in 16 chains. ``scan_mode`` and ``scan_en`` are static
inputs held by mode. No capture mode is constrained or signed off (Redbud-FSS
specification, section Clocks and modes).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk_core`` at 769 ps, ``clk_reg`` at 10 ns
   * - ``shift``
     - 1
     - 1
     - both at 10 ns (100 MHz)

In ``shift`` every clock gate is forced on, the SRAM enables are held off and the
reset synchronizers are bypassed. The SRAMs' own clock gates are held open by
``scan_mode``, so each macro is clocked on every shift edge with its enable low.
``scan_in`` and ``scan_out`` have a budget of 3 ns against the clock of their
chain. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 40

   * - Chain
     - Clock branch
     - Flops
     - ``scan_out`` inverted
   * - 0, 2, 3, 5, 6, 8, 9, 11
     - ``clk_core``, gated
     - 779 each
     - yes
   * - 1, 4, 7, 10
     - ``clk_core``, gated
     - 780 each
     - no
   * - 12
     - ``clk_core``, gated, then free
     - 779
     - yes
   * - 13
     - ``clk_core``, free
     - 780
     - no
   * - 14
     - ``clk_core``, free
     - 779
     - yes
   * - 15
     - ``clk_reg``
     - 77
     - yes

The chains hold all 11,767 flops of release 3.1 and none of the 66 spare flops.
The stitch takes the flops by clock branch, those behind clock gates first and
those on the free leaves of ``clk_core`` last, so no hop runs from a free flop
into a gated one. Of the core flops, 10,062 sit on the 93 branches of
``clk_core`` behind clock gates and 1,628 on its free leaves. An inverted chain
shows at ``scan_out`` the complement of each bit shifted in at ``scan_in``. The
lengths and the inversion are those of run R62's netlist, as the scan shift
check traced them. That check then shifted a random pattern through every chain
at 100 MHz with the netlist's fast-corner delays, without timing checks, and
passed. The order of the flops on each chain, from ``scan_in`` to ``scan_out``,
is in ``build/pnr/scan_chains.txt``, one line a flop with its chain and clock.
It is not among the hand-off views.

Release 3.0's chains (run R56) were split the same way by clock branch, but held
743 or 744 flops on each core chain and inverted chains 1, 5, 9, 13 and 15.
Release 3.1 lengthens every core chain, so no pattern of release 3.0 fits it.

A later fix in metal that uses a spare flop puts it on one of chains 12 to 14
between two free flops, and that chain is then one flop longer (Redbud-FSS
specification, section Using a spare in a metal fix).

Hand-off views
--------------

``make views`` builds the views of release 3.1's layout into ``build/views``, and
the committed abstract and models of release 3.1 are under ``views/``. Those of
releases 1.0, 1.1, 1.2, 2.0, 2.1, 2.2, 2.3 and 3.0 are under ``views/`` in commits
ea0077a, e182ed5, a53e6a7, 3d358b6, a74bc3d, eb41ad6, 38c2237 and 5defa00, and
``make signoff`` in a checkout of such a commit rebuilds and signs off that
release.

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - File
     - Contents
     - Committed
   * - ``redbud_fss.lef``
     - abstract: pins, M7 straps, obstructions over the L on M1 to M7
     - ``views/``
   * - ``redbud_fss.v``
     - netlist without fillers and taps
     - no
   * - ``redbud_fss_physical.v``
     - netlist with every physical cell
     - no
   * - ``redbud_fss.gds``
     - layout, as the sign-off's DRC and LVS judge it
     - no
   * - ``redbud_fss_ss.spef``, ``redbud_fss_tt.spef``, ``redbud_fss_ff.spef``
     - parasitics of the routed layout
     - no
   * - ``redbud_fss_func.sdc``, ``redbud_fss_shift.sdc``
     - standalone constraints, one per mode
     - no
   * - ``redbud_fss_<mode>_<corner>.lib``
     - timing models, for ``func`` and ``shift`` at ``ss``, ``tt`` and ``ff``
     - ``views/``

``make copy-views`` copies the abstract and the six models to ``views/``, and the
sign-off's ``rebuilt`` check compares them with a fresh build. In run R62 that
check started before the views were built and found no models to compare. Run
alone on R62's views, it passed all seven comparisons. The other views are
rebuilt from the layout and not committed. ``make check-abstract`` compares the
abstract with the routed DEF. On run R62's layout it found all 902 signal pins
and 36 straps as routed, the obstructions over the L and nothing in the notch, as
on those of runs R14, R41 and R56, and the abstract is byte for byte that of
releases 1.1 to 3.0. The kit's RC rules hold one model, so the three SPEF files
are one extraction under three names.

Timing models
~~~~~~~~~~~~~

The models of release 3.1 come from the layout of run R62. There is
one model per mode and corner, written in a session with that corner alone
loaded, from the routed netlist and its parasitics, under the hand-off SDC of the
mode without its ``set_driving_cell``, because the model writer would count the
clock port's driving cell into every arc. The arcs are tables of input slew and
output load, so the chip's own drivers and loads apply.

* The arcs through the SRAMs rest on their typical-only view at every corner, as
  in the sign-off, and are estimates at SS and FF.
* The models carry the block's derates of 5% and the SRAMs' of 10%. The chip
  should not derate the block's arcs again.
* The model writer leaves out path exceptions given with ``-to`` or ``-through``,
  so a model may be tighter than the constraints there. In ``func`` this is the
  false setup path to ``scan_out[0]`` to ``scan_out[14]``. The models do not carry
  it, so the chip's timing checks setup on paths from these pins unless the chip
  sets the exception itself.
* ``scan_mode`` and ``scan_en`` have no arcs, because both modes hold them by case
  analysis. In the ``func`` models ``scan_in[0]`` to ``scan_in[14]`` have a hold
  check and no setup.
* Load one mode in each scene. With the ``func`` and ``shift`` models of one corner
  in one session the timer warns of a missing setup on ``scan_in``.

Constraints
~~~~~~~~~~~

``redbud_fss_func.sdc`` and ``redbud_fss_shift.sdc`` are the modes' constraints
made standalone. The constraints of the project count their port budgets from the
clock arrival at the register nearest the mean arrival, which they measure while
they are read. The hand-off files instead give every port delay as a number
against the clock port, with that register's arrival at the corner added in, late
for ``-max`` and early for ``-min``. The corner is chosen by the Tcl variable
``redbud_fss_corner``, which must be set to ``SS``, ``TT`` or ``FF`` before the
file is read, and the file stops with an error otherwise.

.. code-block:: tcl

   set redbud_fss_corner SS
   read_sdc redbud_fss_func.sdc

Everything else is as in sign-off: the clocks, propagated, with their uncertainty
and the 80 ps clock-path limit, the case analysis of the mode, a
``BUFx4_ASAP7_75t_L`` driver and 10 fF on every port, the derates, the reset
bounds, the crossing of the register bridge and, in ``func``, the false setup
paths of the core scan ports.

Read with ``redbud_fss.v`` and the SPEF of the corner, the hand-off SDC must give
the slack of the mode's own constraints and of the sign-off within 0.1 ps, in both
modes and at every corner. ``make check-handoff-sdc`` checks this. The figures
that the sign-off of run R62 reports:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Slack, run R62
     - SS setup
     - TT setup
     - FF setup
     - SS hold
     - FF hold
   * - ``func``
     - 20.283 ps
     - 127.556 ps
     - 182.361 ps
     - 7.863 ps
     - 5.190 ps
   * - ``shift``
     - 593.259 ps
     - 646.642 ps
     - 676.531 ps
     - 22.729 ps
     - 5.190 ps

Paths that touch the SRAMs are estimates. The netlist was timed with copies of the
kit's sequential libraries from which the clock gates' condition on ``ENA`` and
``SE`` is removed (``build/views/liberty``), as the sign-off does. With the stock
libraries and ``scan_en`` held by case analysis, the timer loses the gated
registers in ``shift``.

Technology
----------

The product drops M8 and M9. ``tech/derive_tech.py`` derives the seven-layer
technology from the installed ASAP7 kit at build time. It removes the layers above
M7 (V7, M8, V8, M9, V9 and the LEF's Pad layer), the vias and via rules that use
them (``VIA78``, ``VIA89``, ``VIA9Pad``, ``M8_M7``, ``M9_M8``, ``Pad_M9``), their
tracks and RC values, and their GDS layers 75, 80, 85, 90 and 95 from the KLayout
technology, and nothing else. It checks the result against the kit and writes
into ``build/tech``:

* ``asap7_7m_tech.lef``, the technology LEF
* ``make_tracks.tcl``, ``setRC.tcl`` and ``fastroute.tcl``
* ``asap7_7m.lyt`` and ``asap7_7m.lyp``, the KLayout technology and layer
  properties
* ``derive.log``, what was removed

It is run by ``make tech``, or directly with ``python3 tech/derive_tech.py
build/tech``. The kit is read from ``$FLOW_HOME/platforms/asap7``
(``/opt/orfs/flow`` by default), and the checks need OpenROAD and KLayout's Python
module. Because nothing else changes, the kit's DRC and LVS decks apply
unchanged (Redbud-FSS specification, section Technology).

Known limits
------------

* A local learn that is not newer than a peer delete of its key that was already
  merged (older, or of the same version) finds no entry and is applied as a new
  key (interface specification, section Update decisions).
* Bringing the two tables back into agreement after any ``init`` exchange, and
  copying a whole table to a restarted peer, are left to software. A restart loses
  the records that either side had not had acknowledged.
* ``INIT_RETRY`` must exceed the round trip of the sync link, through the MAC and
  the peer. Its reset value is 512 ``clk_core`` cycles, about 394 ns at 769 ps.
  The replay buffer covers 1,024 cycles, about 0.79 us of round trip at 769 ps
  (0.97 us at 943 ps), before learn waits for acknowledges.
* Timers set in cycles (``FRAME_TIMEOUT``, ``ACK_TIMEOUT``, ``REPLAY_TIMEOUT``,
  ``DOWN_PROBE`` and ``MERGE_STALL_LIMIT``) are 18% shorter in time than in
  release 1.2. Software that means a fixed time scales them by 943/769.
* The SRAM view is typical only. Every path through an SRAM, in the sign-off and
  in the models, and the block's power and IR drop, are estimates.
* The abstract states the L only by obstructions, as described under Outline.
* ``ID`` reads the same in every release. ``REVISION`` tells the releases from
  2.1 on (0x00000201, 0x00000202, 0x00000203, 0x00000300 and 0x00000301), and
  reads 0 in releases up to 2.0, which the registers alone do not tell apart
  (``STASH_PEAK`` reads 0 in release 1.1, and no register tells release 1.2
  from release 2.0).
* A metal fix is bounded by the spares within 50 um of the logic that it
  changes, and by their types. They are sized for a fix as large as release
  1.2's ``STASH_PEAK`` change. A larger fix, or one that needs a type that no
  spare has, changes the base layers.
