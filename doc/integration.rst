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
on release 2.3's outline, pins and power grid. The chip places the inter-switch
MAC in the block's notch, connects the pins on the block's edges and feeds the
block's M7 straps. What the ports do is specified in the Redbud-FSS interface
specification, and how the block is built in the Redbud-FSS specification.

The figures come from run R56, the whole sign-off with ``--record`` of release
3.0's final layout, and from the project's own checks and the hand-off views of
that layout. R56 ended in ``SIGNOFF PASS`` with 15.0 ps of setup slack at SS and
9.3 ps of hold slack at FF. Figures that rest on the typical-only SRAM timing
view are marked as estimates. A sentence that names an earlier run gives that
run's figure for a part of the block that the later releases do not change.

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
above, and treat the notch as free of the block's metal. The GDS of run R56 has no
shape of the block in the notch on any layer.

Nothing of the block lies above M7 (the GDS of run R56 holds no layer above it),
and the technology has no layer above M7 either, so the chip routes nothing over
the block. Every signal reaches the block at a pin on its edges, and the supplies
at its M7 straps.

Every shape of the block lies inside the L, on every layer: the own check
``make check-outline`` holds the GDS to the outline polygon, and passes on the
GDS of run R56 (35 layers), as on those of runs R13, R14 and R41. The core stands
one row (0.270 um) inside the south edge, the north edge of the west arm and the
notch's south edge, so the outermost rails end 0.261 um inside those edges and
the cells' layout at least 0.248 um inside. The M7 straps and the macros reach
the outline flush. The west and east edges and the notch's west edge carry cells
and rails up to the edge. A neighbour can therefore
abut the block on any edge at the outline itself, subject to the spacing rules
between its shapes and the block's edge shapes (pins, M7 straps, macros and the
rails of the west and east edges).

Pins
----

The signal pins lie on four edges, as the floorplan places them (Redbud-FSS
specification, section Pins). Every pin is a rectangle 0.024 um wide, flush with
its edge and 0.096 um deep, on M4 along the vertical edges and on M5 along the
horizontal ones. The span is the range of pin centres along the edge, taken from
the abstract of run R25, which is byte for byte that of releases 1.1 to 3.0.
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
     - Static IR drop, run R56
   * - ``VDD``
     - 21 mV (3% of 0.7 V)
     - 5.28 mV (0.75%)
   * - ``VSS``
     - 21 mV
     - 5.37 mV (0.77%)

``VDD`` drops most at the low macro of the replay buffer
(``u_framer.u_replay_low``), at about (139.9, 83.8), and ``VSS`` at the table
macro in the north-west corner (way 0, bank 0), at about (8.4, 184.9). Release
2.3 (run R41) dropped 8.83 mV and 9.59 mV, both at the north-west table macro.
The drop fell with the SRAMs' power.

The analysis is static, at the typical corner in ``func``, with the activity of
the testbench's workload run simulated without cell delays and with ``clk_core``
at 770 ps in the simulation. In it the block draws 82.6 mW, split by group as
below (``make power-groups``), against release 2.3's 142.8 mW.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Group
     - Run R41, mW
     - Run R56, mW
     - Share, R56
   * - SRAMs, clock-pin energy of their view (20 macros)
     - 69.87
     - 15.08
     - 18.2%
   * - SRAMs, other pins' energy of their view
     - 0.14
     - 0.14
     - 0.2%
   * - SRAMs, switching of their output nets
     - 0.48
     - 0.23
     - 0.3%
   * - SRAMs, 2.5 mW a macro that the sign-off adds
     - 50.00
     - 50.00
     - 60.5%
   * - Clock network
     - 4.45
     - 3.29
     - 4.0%
   * - Registers
     - 7.98
     - 5.48
     - 6.6%
   * - Combinational logic
     - 7.20
     - 5.77
     - 7.0%
   * - Leakage, SRAMs
     - 2.58
     - 2.58
     - 3.1%
   * - Leakage, standard cells
     - 0.09
     - 0.07
     - 0.1%
   * - Total
     - 142.78
     - 82.64
     - 100%

The SRAMs draw 68.0 mW, 18.0 mW of it from their typical-only Liberty view, so
the power and the drop are estimates. The view charges every edge at a macro's
clock pin, and behind its gate a macro sees an edge only in a cycle in which it
is enabled. In the workload run that is 19.4% of the cycles for the table banks,
49.7% for the replay buffer and 11.0% for the merge queue, the same shares as in
release 2.3. The sign-off's 2.5 mW a macro and the SRAMs' leakage, 52.6 mW in
all, do not follow the traffic in this model. The standard cells take 14.6 mW
against 19.7 mW in release 2.3.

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
the layout of run R56, from the own clock report of each corner. Each arrival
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
     - 380.4 to 420.2 ps
     - 403.9 ps
     - 39.8 ps
     - 199.5 to 242.5 ps
   * -
     - TT
     - 284.9 to 314.0 ps
     - 300.9 ps
     - 29.1 ps
     - 149.2 to 182.8 ps
   * -
     - FF
     - 231.4 to 254.6 ps
     - 243.3 ps
     - 23.2 ps
     - 121.1 to 149.4 ps
   * - ``clk_reg``
     - SS
     - 71.3 to 82.5 ps
     - 79.1 ps
     - 11.2 ps
     - none
   * -
     - TT
     - 52.9 to 62.1 ps
     - 59.3 ps
     - 9.2 ps
     - none
   * -
     - FF
     - 42.6 to 50.7 ps
     - 48.2 ps
     - 8.1 ps
     - none

``clk_core`` reaches 11,219 registers, the 63 spare flops among them, and
``clk_reg`` 77. The skew at SS was 24.9 ps on ``clk_core`` and 1.3 ps on
``clk_reg`` in release 2.3 (run R41). In the sign-off of run R56 the registers
of ``clk_core`` span 37.0 ps at SS, and its port registers lie within 20.1 ps of
the mean (section Balancing against the chip).

The arrivals at the SRAM clock pins include the gate's delay. These pins lead the
mean register arrival by 161.4 to 204.4 ps at SS and by 93.9 to 122.2 ps at FF.
Against the registers that drive each pair of macros, the layout tool's clock
tree report of the same layout gives branch leads of 146.5 to 198.6 ps at SS and
82.6 to 116.3 ps at FF. These arrivals are estimates, because the load of the
SRAM clock pins comes from the typical-only view.

Every pin of both clock networks is held to 80 ps of transition at every corner
and in both modes (Redbud-FSS specification, section Clock slew). No pin exceeds
it on run R56's layout. The worst, 71.1 ps at SS at the input of the trunk
buffer ``clkbuf_5_1__f_clk_core``, whose net also drives two port capture
branches, lies 8.9 ps under the limit. Release 2.3 had 12.9 ps (run R41), at the
input of an SRAM branch's first buffer. The SRAM gates drive their clock pins at
57.3 ps or less, an estimate.

.. list-table::
   :header-rows: 1
   :widths: 14 8 39 39

   * - Clock
     - Corner
     - Worst slew at a register or SRAM clock pin
     - Worst slew in the clock network
   * - ``clk_core``
     - SS
     - 57.3 ps, an SRAM clock pin
     - 71.1 ps, the input of a trunk buffer
   * -
     - TT
     - 47.0 ps, an SRAM clock pin
     - 56.5 ps, the input of a leaf buffer behind a clock gate
   * -
     - FF
     - 42.2 ps, an SRAM clock pin
     - 52.8 ps, the input of a leaf buffer behind a clock gate
   * - ``clk_reg``
     - SS
     - 16.2 ps
     - 18.8 ps
   * -
     - TT
     - 11.5 ps
     - 14.5 ps
   * -
     - FF
     - 9.4 ps
     - 12.7 ps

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
     - Mean arrival, run R56
     - Port registers
     - Farthest from the mean
   * - ``clk_core``
     - SS
     - 401.4 ps
     - 1,170
     - 20.1 ps
   * -
     - TT
     - 299.5 ps
     -
     - 14.9 ps
   * -
     - FF
     - 242.6 ps
     -
     - 11.8 ps
   * - ``clk_reg``
     - SS
     - 78.7 ps
     - 68
     - 7.7 ps
   * -
     - TT
     - 59.1 ps
     -
     - 6.3 ps
   * -
     - FF
     - 48.1 ps
     -
     - 5.6 ps

The figures are the sign-off's, in ``func``. In ``shift`` the sign-off counts
1,196 port registers on ``clk_core``, and the farthest is 20.1 ps from the mean at
SS.

The registers that capture inputs with a hold check lead the mean on purpose
(Redbud-FSS specification, section Release 3.0 power). The sign-off gives the
clock path that a capture register shares with the port's reference register no
credit, which at FF costs a port path about 30 ps of hold, and the lead gives
back about half of it. The clock tree stage leaves a branch that leads already,
and hangs no branch so high that one of its registers leads the mean by more than
25 ps at SS. The farthest port register in run R56, ``u_lookup.key[61]``, leads
by 20.1 ps at SS, within the 30 ps above and the sign-off's limit of 38.5 ps.

Within its budgets the block's side has 15.0 ps of input setup slack and 106.6 ps
of output setup slack at SS, and 9.3 ps of input hold slack and 45.4 ps of output
hold slack at FF, in ``func`` over all ports (run R56), against 61.9, 130.4, 6.9
and 47.2 ps in release 2.3 (run R41). Setup is worst from ``learn_valid`` into
``u_learn.learn_ready``, and hold from ``scan_in[7]`` into the head of chain 7.
These are also the block's worst paths at SS and FF. The merge unit's receive
skid, which set release 2.3's setup slack through the hold buffers in front of
it, no longer sets either.

The Liberty models hold the block's own insertion. Their clock-to-output arcs and
their setup and hold checks at the pins count from the clock pin, so the chip
times its paths to and from the block with the models and its own clock arrival
at the block's clock pin.

* The chip should balance its ``clk_core`` tree to the block's ``clk_core`` pin as
  to a sink whose own insertion is the mean arrival above (401.4 ps at SS, 3.1 ps
  less than in release 2.3). Its registers on the far side of each interface
  then see the same edge as the block's reference register, and the budgets of
  the interface specification are what the chip's side may take.
* The models' clock tree paths on ``clk_core`` span 195.8 to 427.5 ps at SS with
  a 20 ps input slew (192.0 to 426.0 ps in release 2.3). The low end lies with
  the SRAM clock pins behind their gates, far below every register, so this span
  is not a skew and is no target for balancing.
* ``clk_reg`` has 78.7 ps of insertion at SS against budgets of 5 ns and 3 ns, so
  its balance hardly matters.
* The block's figures were made with each clock pin driven by a
  ``BUFx4_ASAP7_75t_L``. A slower edge at the pin adds to the insertion and to the
  slews inside, and the models give the insertion as a function of the input slew.
  With 8.9 ps left to the 80 ps limit at SS, a driver much slower than that
  should be checked against the limit.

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
   * - 0, 2, 3, 4, 6, 7, 8, 10, 11
     - ``clk_core``, gated
     - 744 each
     - no
   * - 1, 5, 9
     - ``clk_core``, gated
     - 743 each
     - yes
   * - 12
     - ``clk_core``, gated, then free
     - 744
     - no
   * - 13
     - ``clk_core``, free
     - 743
     - yes
   * - 14
     - ``clk_core``, free
     - 744
     - no
   * - 15
     - ``clk_reg``
     - 77
     - yes

The chains hold all 11,233 flops of release 3.0, which are release 2.3's
registers, and none of the 63 spare flops. The stitch takes the flops by clock
branch, those behind clock gates first and those on the free leaves of
``clk_core`` last, so no hop runs from a free flop into a gated one. The 22 gates
of release 3.0 put 1,906 more flops behind gates, so 9,544 core flops are gated
and 1,612 free. An inverted chain shows at ``scan_out`` the complement of each
bit shifted in at ``scan_in``. The lengths and the inversion are those of run
R56's netlist, as the scan shift check traced them. That check then shifted a
random pattern through every chain at 100 MHz with the netlist's fast-corner
delays, without timing checks, and passed. The order of the flops on each chain,
from ``scan_in`` to ``scan_out``, is in ``build/pnr/scan_chains.txt``, one line a
flop with its chain and clock. It is not among the hand-off views.

Release 2.3's chains had the same lengths and inverted the same chains, but
gated flops alone filled chains 0 to 9 and chain 10 was the mixed one (run R41).
Release 3.0 puts other flops on every core chain and the 77 flops of chain 15 in
another order, so no pattern of release 2.3 fits it.

A later fix in metal that uses a spare flop puts it on one of chains 10 to 14
between two free flops, and that chain is then one flop longer (Redbud-FSS
specification, section Using a spare in a metal fix).

Hand-off views
--------------

``make views`` builds the views of release 3.0's layout into ``build/views``, and
the committed abstract and models of release 3.0 are under ``views/``. Those of
releases 1.0, 1.1, 1.2, 2.0, 2.1, 2.2 and 2.3 are under ``views/`` in commits
ea0077a, e182ed5, a53e6a7, 3d358b6, a74bc3d, eb41ad6 and 38c2237, and ``make
signoff`` in a checkout of such a commit rebuilds and signs off that release.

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
sign-off checks that they match a fresh build (in run R56 all seven comparisons
did). The other views are rebuilt from the layout and not committed. ``make
check-abstract`` compares the abstract with the routed DEF. On run R56's layout
it found all 902 signal pins and 36 straps as routed, the obstructions over the
L and nothing in the notch, as on those of runs R14 and R41, and the abstract is
byte for byte that of releases 1.1 to 2.3. The kit's RC rules hold one model,
so the three SPEF files are one extraction under three names.

Timing models
~~~~~~~~~~~~~

The models of release 3.0 come from the layout of run R56. There is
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
that the sign-off of run R56 reports:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Slack, run R56
     - SS setup
     - TT setup
     - FF setup
     - SS hold
     - FF hold
   * - ``func``
     - 15.029 ps
     - 117.956 ps
     - 174.357 ps
     - 14.192 ps
     - 9.324 ps
   * - ``shift``
     - 572.348 ps
     - 633.859 ps
     - 666.617 ps
     - 19.113 ps
     - 9.324 ps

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
  2.1 on (0x00000201, 0x00000202, 0x00000203 and 0x00000300), and reads 0 in
  releases up to 2.0, which the registers alone do not tell apart
  (``STASH_PEAK`` reads 0 in release 1.1, and no register tells release 1.2
  from release 2.0).
* A metal fix is bounded by the spares within 50 um of the logic that it
  changes, and by their types. They are sized for a fix as large as release
  1.2's ``STASH_PEAK`` change. A larger fix, or one that needs a type that no
  spare has, changes the base layers.
