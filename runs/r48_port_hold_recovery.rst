R48 to R51: port hold, the flow's port reference and recovery
=============================================================

These runs take release 3.0's main line (commit 6fffd1d, the SRAM clock gates in
the wrapper) through ``make gds`` and judge each layout with
``signoff run signoff/redbud_fss.toml --only slack,electrical,clocks,power -j 4``
(R49 without power, R50 without clocks). Hold buffers are counted by
``make hold-buffers``, which groups every buffer of the hold repair by the paths
it delays. Every run fails ``electrical`` on the same six SRAM clock gate outputs
(390 to 410 ps of slew at SS, over 320 ps), which that commit's ``ICGx1`` gates
bring (run R44) and these runs leave alone. The line went on to the sized gates
of run R45 and the enable gates of run R47 meanwhile, and run R52 joins the two.

R48: the main line
------------------

Functional hold buffers were 4,146, of them 2,126 on input port paths, and hold
at FF was +4.9 ps at the sign-off, under release 2.3's +6.9 ps, on
``lookup_key[19]`` into ``u_lookup.key[19]``. The flow's own timer had read that
path at +7.9 ps.

Release 2.3's layout shows the same disagreement the other way round. On its
``final.odb`` we timed ``scan_in[5]`` in the layout tool in several ways (hold at
FF, ps):

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - Session
     - Hold
   * - the flow's finish stage: constraints read before any parasitics, both corners, the flow's SPEF
     - 4.8
   * - the same with the sign-off's SPEF
     - 3.0
   * - the constraints read after the sign-off's SPEF, both corners
     - 5.8
   * - the constraints read after the sign-off's SPEF, FF alone
     - 7.5
   * - the sign-off
     - 7.3

The port budgets count from the register that ``at_mean_arrival`` finds nearest
the mean clock arrival. The flow picked it before it had any wire parasitics, and
over both corners at once, while the sign-off picks it on its extraction, in a
session for each corner. About 1,900 registers lie within 0.5 ps of the mean at
FF, and their early arrivals spread over 3 ps, so the pick moves a port's hold by
up to 3 ps either way.

R49: port budgets on the stage's parasitics
-------------------------------------------

Commit b0a01b1 reads the constraints after the tree as before it, which gives the
router its clock nets, and reads the port budgets again once a stage has its
parasitics. A ``-min`` delay takes its reference register at the fast corner and a
``-max`` delay at the slow one, the worst of those within ``PORT_REFERENCE_BAND``
(0.5 ps) of the nearest, so that repair never reads a port better than the
sign-off may. Paths from ``scan_mode`` and ``scan_en``, which hold one value in
every signed-off mode, lose their hold check in the flow.

On the rebuilt layout the flow and the sign-off agree on the input port paths'
hold at FF within 1 ps on average (``sync_rx_data`` -0.1, ``lookup_key`` -0.3,
``learn_data`` -0.8 ps, the flow lower), and hold at FF is +8.2 ps at the
sign-off. R49's layout was built while the band still counted from the mean, which
gives the same registers where one lies within 0.5 ps of it. The 24 hold buffers
on ``sync_tx_data`` went, and those on input paths
rose from 2,126 to 2,379, since the flow no longer read them better than the
sign-off.

R50: the port capture registers ahead of the reference
------------------------------------------------------

The sign-off gives the clock path that the reference register shares with a
capture register no reconvergence credit. The reference launches on its early
arrival and the capture register checks hold on its late one, so at FF a capture
register at the mean reads its clock about 30 ps after the launch (5% of about
300 ps, each way). The "35 ps after the reference" of R40 is this, and not a late
branch: the merge skid's registers were 4 to 6 ps ahead of the mean already.

The tree builder puts the registers that capture inputs with a hold check on
leaves and gated branches of their own (934 registers). Commit 956d48f hangs each
such branch one level higher after the tree, through a buffer sized so that its
registers lead the clock's mean by ``PORT_CAPTURE_LEAD`` (20 ps) at SS:

.. code-block:: text

   Port capture branch clkbuf_leaf_17_clk_core (257 registers) on BUFx12_ASAP7_75t_L by BUFx2_ASAP7_75t_L: lead 20.4 ps at SS, was 0.2; 13.4 ps at FF
   Port capture branch clkbuf_leaf_18_clk_core (257 registers) on BUFx12_ASAP7_75t_L by BUFx2_ASAP7_75t_L: lead 18.8 ps at SS, was -6.3; 12.2 ps at FF
   Port capture branch clkbuf_5_8__f_clk_core (121 registers) on BUFx12_ASAP7_75t_L by BUFx4_ASAP7_75t_L: lead 22.0 ps at SS, was -5.7; 11.3 ps at FF
   Port capture branches: 10 of 10 hung higher, 934 registers capture inputs

The lead is bounded by the port register skew of 30 ps at SS, and the sign-off
reads 23.5 ps at SS, 18.8 ps at TT and 16.5 ps at FF, against 9.5 ps in R48. Hold
buffers on input paths fell from 2,379 to 2,160 and their area from 205.8 to
176.3 um2. Setup at SS on ``learn_data`` fell from 90 ps (R48) to 44.5 ps, now the
worst setup path.

The lead covers about half of the 30 ps, and the rest stays with the repair.
After routing the port paths still keep 21 to 26 ps of hold at FF (median), over
the repair's 10 ps: one buffer is 9.5 ps (``BUFx2``) to 14 ps (``BUFx4``), and the
route stage pads endpoints that meet hold narrowly (tools notes).

R51: recovery after routing
---------------------------

Commit af20d8e adds a stage between routing and finishing. It times the routed
layout on its extraction at both corners and, in three rounds, steps every logic
cell with 20 ps to spare at its output one master down, the LVT flavour of an
SLVT cell or else the next smaller drive. It takes the steps back on every path
under 15 ps of setup or the hold margin and at every pin over a slew or
capacitance limit, with slews held to 290 ps while it runs. Flavour swaps keep
their wires, and the nets of smaller cells are routed again (7,999 nets, no
marker).

.. code-block:: text

   Recovered: 4736 cells, 283 of them to LVT, 4483 to a smaller drive, 132.04 um2
   Timing after recovery: worst setup slack 15.05 ps, worst hold slack 8.28 ps (before 37.18 and 8.28)

Power at TT on the workload went from 86.505 to 86.330 mW. The standard cells'
part fell from 18.468 to 18.300 mW (switching 6.573 to 6.450, leakage 0.078 to
0.072 mW). The first version of the stage checked no slew limit and left 606
pins over 320 ps at SS.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - R48 (6fffd1d)
     - R49 (b0a01b1)
     - R50 (956d48f)
     - R51 (af20d8e)
   * - Setup at SS, TT, FF (ps)
     - +34.3, +128.8, +179.0
     - +39.2, +131.6, +180.9
     - +44.5, +136.6, +182.1
     - +22.7, +129.4, +178.4
   * - Hold at SS, TT, FF (ps)
     - +22.2, +14.2, +4.9
     - +24.8, +14.0, +8.2
     - +20.9, +16.0, +8.0
     - +18.6, +15.7, +8.2
   * - Worst hold at FF
     - ``lookup_key[19]``
     - signature read into ``signature_data``
     - scan hop in stash entry 37
     - signature read into ``signature_data``
   * - Hold buffers: scan only, functional
     - 614, 4,146
     - 628, 4,167
     - 694, 4,219
     - 694, 4,219
   * - Functional: input, output, SRAM, register
     - 2,126, 24, 1,641, 355
     - 2,379, 0, 1,462, 326
     - 2,160, 0, 1,601, 458
     - 2,160, 0, 1,601, 458
   * - Hold buffer area on input paths
     - 188.4 um2
     - 205.8 um2
     - 176.3 um2
     - 163.8 um2
   * - Port register skew at SS, clock skew
     - 9.5, 23.6 ps
     - 11.5, 25.3 ps
     - not run
     - 23.5, 35.5 ps
   * - Standard cells, area
     - 49,611, 8,236.7 um2
     - 49,814, 8,248.2 um2
     - 49,688, 8,267.2 um2
     - 49,688, 8,135.2 um2
   * - SLVT cells
     - 595 (1.2%)
     - 607 (1.2%)
     - 415 (0.8%)
     - 132 (0.3%)
   * - Power at TT, workload
     - not run
     - not run
     - 86.505 mW
     - 86.330 mW

For comparison, release 2.3's layout (R41) holds 5,455 hold buffers by the same
count: 448 on scan inputs only, 2,996 on input paths (1,920 of them on
``sync_rx_data`` into the merge skid), 1,394 on SRAM read data and 617 between
registers.

What failed or went unchecked
-----------------------------

* Reading the constraints only after global routing left the router without
  clocks, and the route stage's repair stopped at its buffer limit.
* The tree builder's ``-latency_as_skew`` with latencies on the capture registers'
  pins, with and without ``-hold_missed_only``, and ``repair_timing
  -recover_power`` were tried and dropped (tools notes).
* Taking hold buffers out after routing where the port paths have hold to spare was
  tried in the recovery stage and dropped: the stage timed the changed nets on the
  old extraction and read hold met, and with the buffers gone the timer read
  -33.7 ps.
* The layout tool's timer reads the outputs' reference-pin delays 17.6 ps worse
  for hold at FF and 27.8 ps worse for setup at SS than the sign-off, and the
  flow leaves that.
* Only the slack, electrical, clocks and power checks ran. The own checks ran on
  R51's layout for the floorplan (pass) and the clock report (fails on the SRAM
  clock gates' slew, as on R48); scan shift, unknowns after reset, the views and
  the abstract were not run.
