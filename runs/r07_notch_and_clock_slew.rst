R07 and R08: notch markers and the clock-path slew limit
=========================================================

Two whole sign-offs of the layout with the notch obstruction redrawn and an
80 ps clock-path slew limit in the constraints. R07 (commit f0e8b7d) failed the
routing check, and R08 (commit 19a3210) passed every check. Both ran
``make gds backend-checks`` and ``signoff run signoff/redbud_fss.toml -j 8
--record`` in the working folder. The testbench in that folder held changes that
were committed later, so the bench, coverage and mutant figures of both runs
are not quoted here. The layout and every figure below come from committed
files.

Route markers
-------------

Through R06 the route stage ended with 1,036 markers, two on each of the 518
sync pins on the notch's inner edges:

.. code-block:: text

   violation type: Lef58SpacingEndOfLine
           srcs: net:sync_rx_data[0] obstruction:
           bbox = (148.2840, 128.5520) - (148.2840, 128.6560) on Layer M4

The floorplan closes the notch with an obstruction on every layer, flush with
the outline, and each pin ends on the same line, so the router counted a short
and an end-of-line fault between pin and obstruction. No wire can mend them. A
check-only pass of the router on R06's routed database, with that obstruction
taken off the routing layers, found no violation.

R07 replaced the routing-layer obstruction with one that stood back two pitches
from the pin edges on M4 and M5. The route stage ended with 0 markers, but the
sign-off's routing check failed, because the router had brought eleven wires
within the 72 nm wide-metal spacing of the notch edge (an obstruction counts as
wide metal):

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 938 s
           fail rules/Metal_Spacing/M4: 11 in .../routing/violations.txt: _09896_ and obstruction ...
           at 148.267 126.684 um, ... sync_rx_data[104] at 148.262 159.084 um and 8 more

R08 keeps the obstruction flush with the outline and opens a window in front of
each pin, two pitches deep and 72 nm wider than the pin on both sides. Check-only
passes with windows 36 and 60 nm wider than the pin left 1,567 and 538 markers on
the pins themselves, and 72 nm left none. The route stage checks afterwards that
no wire lies in the notch, and a bad case with a wire run into the notch fails
that check (``make backend-check-cases``).

.. list-table::
   :header-rows: 1

   * - Item
     - R06
     - R07
     - R08
   * - Route stage markers
     - 1,036
     - 0
     - 0
   * - Sign-off routing rules
     - pass
     - 11 violations
     - pass
   * - ECO stage markers (``make eco`` on the sign-off's parasitics)
     - 1,036
     - not run
     - 0

The ECO stage on R08 added or changed 2,249 cells for hold margin and rerouted
7,423 nets with 0 markers. Its database is not the signed-off one: ``make
signoff`` judges the finishing stage's layout.

Clock slew
----------

R06's clock report had no limit to judge. Its worst clock pin at SS was the
input of the root delay buffers, at 106.7 ps, because the ``clk_core`` port
drove 81 um of root wire from its ``BUFx4`` driver. The plan now derives an
80 ps limit (Redbud-FSS specification, section Clock slew), which the
constraints set on both clocks in both modes. Trials at the clock tree stage,
each timed through the route:

.. list-table::
   :header-rows: 1

   * - Tree
     - Worst clock pin at SS
     - Setup at SS (flow's timer)
   * - port buffer and repeaters, tree aim 80 ps (the limit)
     - 78.8 ps, leaf buffer input of a stash entry's gated branch
     - +89.6 ps
   * - as above, buffers at most 30 um apart
     - 70.3 ps
     - +100.2 ps
   * - as above, aim 55 ps
     - 70.4 ps
     - +108.2 ps
   * - aim 45 ps
     - 74.0 ps
     - +126.4 ps
   * - aim 45 ps, ``BUFx16f`` at the branch roots
     - 69.2 ps
     - +101.1 ps

A stash entry's registers spread over about 80 by 90 um, so the root of each
gated branch drives up to 250 um of wire to its leaf buffers. We kept the last
setting. Worst clock-path slew of the R08 layout, from the clock report, each
corner and mode in a session of its own:

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - SS
     - TT
     - FF
   * - ``clk_core``
     - func, shift
     - 68.3 ps
     - 58.9 ps
     - 55.0 ps
   * - ``clk_reg``
     - func, shift
     - 18.0 ps
     - 13.7 ps
     - 11.8 ps

The sign-off's electrical check judged the same limit at SS, TT and FF in both
modes and passed.

R08 figures
-----------

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 10 s
   PASS  routing      6 of 6 items passed, 504 s
   PASS  slack        36 of 36 items passed, 350 s
   PASS  ir           2 of 2 items passed, 614 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS redbud_fss: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R06
     - R08
   * - Setup slack, SS
     - +121.0 ps
     - +107.5 ps
   * - Hold slack, FF
     - +7.4 ps
     - +4.8 ps
   * - IR drop (VSS)
     - 1.21%
     - 1.21% (8.48 mV)
   * - Power
     - 125.5 mW
     - 125.7 mW
   * - Wire length
     - 491,138 um
     - 494,020 um
   * - Die area (goal at most 47,310 um2)
     - 47,309.2 um2
     - 47,309.2 um2

Hold lost 2.6 ps, on a scan path into a stash entry at FF. Setup lost 13.5 ps, on
a register counter, and stays far from the limit.
