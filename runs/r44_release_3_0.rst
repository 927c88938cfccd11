R44 to R58: release 3.0, power at 769 ps
========================================

Release 3.0 gates each SRAM's clock by the macro's own chip enable, puts 22 more
clock gates in front of register banks that load under an enable, and cuts the
standard cells' power at its causes, on release 2.3's outline, pins, macros and
power grid (Redbud-FSS specification, section Release 3.0 power). Every layout
run here took about three minutes to GDS. The power figures of runs R44 to R47
are the sign-off's instance table of a ``--only`` run plus its 2.5 mW for each
SRAM, which is how the sign-off forms ``power_mw``.

R44: the SRAM gates as the wrapper builds them
-----------------------------------------------

The first layout placed each SRAM's gate on the free site nearest the SRAM's
clock pin (44.0 um for the four north-edge macros of way 0, 2.8 um for most
others) and drove the gates from the SRAM branches. The layout tool's tree
builder warned at once:

.. code-block:: text

   [WARNING CTS-0915] 20 clock net(s) may not reach the rails within a pulse, and timing does not show that. The worst is at _12572_: slews of 433 and 329 ps, a pulse of 347 ps.

and the sign-off failed on the gated nets:

.. code-block:: text

   fail slew/func/SS: 6 pins over; worst u_table.g_way[0].g_bank[0].u_sram.u_clock_gate.u_icg/GCLK 0.387 ns (at most 0.32)

``fss_clock_gate`` instantiates ``ICGx1`` for every gate, and the SRAM clock pin
takes 25 fF. The slack check passed, and the workload drew 86.4 mW. The
placement stage now swaps each SRAM's gate to ``ICGx8DC`` before it places it,
and the floorplan check holds it there (design review row PW-01).

R45 and R46: the planned fix out of reach
-----------------------------------------

With ``ICGx8DC`` (R45) the electrical and slack checks passed at 86.9 mW, with
four root delay buffers as in release 2.3. The floorplan check failed on the
planned metal fix:

.. code-block:: text

   FAIL spare_reach: u_regs.core_ack$_SDFFE_PP0P_ finds 6 AND2x2 within 50 um, and the fix needs 7

The spare stage had chosen its clusters with ``core_ack`` in reach, and
``improve_placement`` in the detailed placement stage then moved it 17.2 um. Of
the 10,350 control registers, 19 moved more than 4 um there. That stage now holds
the control registers at the places that the spare stage chose for (commit
775f78f), and R46 passed the whole floorplan check. Its sign-off timing put the
gates' enables well inside the budget that the plan had feared for (row PW-06):

.. code-block:: text

   slack max setup 0.083659 u_framer.u_replay_high.u_clock_gate.u_icg/ENA
   slack max setup 0.087225 u_merge.u_queue_high.u_clock_gate.u_icg/ENA
   slack max setup 0.193038 u_table.g_way[3].g_bank[1].u_sram.u_clock_gate.u_icg/ENA

R46 gave setup +42.2 ps at SS, hold +8.7 ps at FF and 86.8 mW.

R47: gated enable registers
---------------------------

R47 laid out the RTL with the 22 new gates over 1,906 flops (Redbud-FSS
specification, section Gated enable registers). Synthesis gave 37,587 cells,
1,993 fewer, since the hold multiplexers go. The workload's power fell from
86.8 to 83.3 mW, 3.5 mW where the plan estimated 2.5 mW, and setup came to
+55.7 ps. Hold at FF was +7.2 ps on ``reg_wdata[3]``. The sign-off's mutant draw
moved with the new text: 27 of 30 as before, and 15 of 20 in control logic
instead of 16 (below).

R48 to R51 took the port hold buffers, the flow's port reference and the recovery
stage on the line before the enable gates (record R48 to R51).

R52 and R53: the two lines together
-----------------------------------

R52 joined them: setup +20.1 ps at SS after recovery, hold +9.0 ps at FF and
83.2 mW. R53, the whole sign-off of that layout, passed with 29 checks. The own
floorplan check on the routed database then failed the spare cover:

.. code-block:: text

   FAIL spare_cover: rebuffer6544 is 26.2 um from the nearest spare, over 25 um
   FAIL spare_cover: rebuffer6546 is 25.7 um from the nearest spare, over 25 um

The four buffers stood at x = 76 to 80 um, y = 161 um, on the rows between the
north-west block's two macro rows, where the gates of way 0 now stand and repair
had put buffers after the spare stage. The spare stage covers only the cells
that stand when it runs, and those rows were empty then. It now covers their
free sites as if they held cells (commit 917def4), with 46 clusters instead of
43, and the routed layout's farthest cell is 20.8 um from a spare.

R54 and R55: a port branch too early
------------------------------------

R54, the whole sign-off with ``--record``, failed one item:

.. code-block:: text

   fail port_skew/func/SS/clk_core: 0.044641 ns (at most 0.03845), u_learn.skid_data[0][109]$_DFFE_PP_/CLK at 0.3578, mean 0.4024; 143 of 1170 port registers over

The port capture stage of R50 had hung a branch of 153 registers one level
higher although it led the mean by 10.4 ps already, and the smallest buffer still
put it 43.9 ps ahead. The stage now leaves a branch that leads already, and takes
no buffer that puts any register of the branch more than
``PORT_CAPTURE_SKEW_LIMIT`` (25 ps) ahead of the mean at SS. In R55 hold at FF
fell to +5.9 ps, on a scan hop in ``u_update``. The repair on the global routes
had held 10 ps there, and the detailed route took up to 5.1 ps of it, so that
repair now keeps 15 ps (``ROUTE_HOLD_MARGIN``). Hold at FF came back to +9.3 ps,
for 659 more buffers on scan inputs.

R56: whole sign-off with ``--record``
-------------------------------------

R56 ran the whole sign-off of R55's layout with the hold margin, after ``make
copy-views``, and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        33 of 33 items passed, 253 s
   PASS  power        4 of 4 items passed, 972 s
   PASS  gatesim      24 of 24 items passed, 1047 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... power_mw=82.644 period_ns=0.769 setup_slack_ns=0.015029 hold_slack_ns=0.009324 ...
   SIGNOFF PASS redbud_fss: 29 passed; not applicable: frozen, antenna, levels, faults, record

The abstract that ``make views`` writes is byte for byte that of releases 2.1 to
2.3, and the own checks passed on the layout: floorplan on the routed database
(``sram_gates``, spare cover 20.9 um, ``STASH_PEAK`` reach for all 10,350 control
registers and 94 ports), layers, outline, SLVT share, the clock report at every
corner and mode, scan shift through all 16 chains, unknowns after reset, the
abstract and the hand-off SDC. The equivalence checker proved the final RTL,
with ``REVISION`` set back to 0x0203, equal to release 2.3's RTL (``make
equivalence-release-2.3``, EQUIVALENT, 2 minutes), and its failing case ended
NOT-EQUIVALENT. ``make bench-mutant-cases`` caught 17 of its 18 edits and
failed on the listed miss of design review row VR-10, as in release 2.3, and
``make formal-cases`` ended each edit in a counterexample.

Power by group
~~~~~~~~~~~~~~

``make power-groups`` on the sign-offs of R41 and R56, at TT with the workload,
in mW. SRAM figures rest on their typical-only view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Group
     - Release 2.3 (R41)
     - Release 3.0 (R56)
     - Change
   * - SRAMs, clock-pin energy
     - 69.87
     - 15.08
     - -54.79
   * - SRAMs, other pins
     - 0.14
     - 0.14
     - 0
   * - SRAMs, switching of their outputs
     - 0.48
     - 0.23
     - -0.25
   * - SRAMs, the sign-off's 2.5 mW each
     - 50.00
     - 50.00
     - 0
   * - Clock network
     - 4.45
     - 3.29
     - -1.16
   * - Registers
     - 7.98
     - 5.48
     - -2.50
   * - Combinational logic
     - 7.20
     - 5.77
     - -1.43
   * - Leakage, SRAMs
     - 2.58
     - 2.58
     - 0
   * - Leakage, standard cells
     - 0.09
     - 0.07
     - -0.02
   * - Total (``power_mw``, goal 90.0)
     - 142.78
     - 82.64
     - -60.14

The SRAMs' clock-pin energy is the plan's 15.07 mW to 0.01 mW. The standard
cells fell from 19.72 to 14.61 mW: the enable gates, the registers' clock pins
and the hold multiplexers that went with them, fewer hold buffers and the
recovery stage.

Enable and clock-edge shares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make sram-shares`` runs the bench's workload run on the RTL in the simulator
with a monitor that counts each macro's enabled cycles and clock edges, in the
bench's window (16,000 cycles from cycle 3,680, whose 8,000 lookups and 2,992
learns equal the bench's own count) and over the whole run (22,133 cycles), and
reads the sign-off's activity beside them. Every macro's clock edges equal its
enabled cycles, in the window and over the run.

.. list-table::
   :header-rows: 1
   :widths: 24 8 17 17 17 17

   * - SRAMs
     - Count
     - Window, enable = edges
     - Run, enable = edges
     - Sign-off, enable = edges
     - Release 2.3, edges
   * - Table banks
     - 16
     - 20.3%
     - 19.4%
     - 19.4%
     - 100%
   * - Replay buffer
     - 2
     - 56.1%
     - 49.6%
     - 49.7%
     - 100%
   * - Merge queue
     - 2
     - 12.6%
     - 11.1%
     - 11.0%
     - 100%

The window's shares are higher than the whole run's, which holds the reset, the
init sweep and the tail. At the window's shares the SRAMs' clock-pin energy would
be 16.1 mW, 1.1 mW more. The group means of the simulator's run and of the
sign-off's agree within 0.1 point, while single banks differ by up to 2.3 points,
since the sign-off reseeds the bench's random numbers.

Release 3.0 against release 2.3
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - Release 2.3 (R41)
     - Release 3.0 (R56)
   * - Power at TT, workload
     - 142.8 mW
     - 82.6 mW
   * - Setup at SS (func), worst path
     - +61.9 ps, ``sync_rx_data[4]`` into the receive skid
     - +15.0 ps, ``learn_valid`` into ``learn_ready``
   * - Setup at TT, FF
     - +152.6, +196.4 ps
     - +118.0, +174.4 ps
   * - Hold at FF, worst path
     - +6.9 ps, ``reg_wdata[3]`` into ``wdata_q[3]``
     - +9.3 ps, ``scan_in[7]`` into the head of a chain in stash entry 27
   * - Hold at TT, SS
     - +11.6, +11.9 ps
     - +14.4, +14.2 ps (SS on SRAM read data into ``read_data[33]``)
   * - Clock-path slew at SS, own clock report
     - 67.1 ps
     - 71.1 ps at ``clkbuf_5_1__f_clk_core``; SRAM clock pins 57.3 ps
   * - Port register skew, clock skew (sign-off)
     - 6.2, 21.7 ps
     - 20.1, 37.0 ps
   * - Mean ``clk_core`` arrival at SS, TT, FF
     - 404.5, 302.4, 245.5 ps
     - 401.4, 299.5, 242.6 ps
   * - SRAM branch lead at FF, root delay buffers
     - 82.0 ps, 4
     - 82.6 ps, 3
   * - Static IR drop
     - 1.37% (9.59 mV)
     - 0.77% (5.37 mV)
   * - Wire, vias
     - 516,715 um, 554,585
     - 522,262 um, 546,631
   * - Synthesized cells, placed cells, cell area
     - 38,560, 49,369, 8,296.4 um2
     - 37,567, 47,693, 7,927.4 um2
   * - Hold buffers: scan inputs only, functional
     - 448, 5,007
     - 930, 4,291
   * - Functional: from input ports, from SRAMs, between registers
     - 2,996, 1,394, 617
     - 2,412, 1,127, 752
   * - Spare and tie cells, clusters, farthest cell
     - 759 and 142, 43, 20.8 um
     - 759 and 146, 46, 20.9 um
   * - SLVT share (own check)
     - 1.9%
     - 0.2%
   * - Coverage, lines and branches
     - 99.5%, 98.7%
     - 99.5%, 98.7%
   * - Mutants, all and control
     - 27 of 30, 16 of 20
     - 27 of 30, 15 of 20
   * - Clock gates
     - 67 on register banks
     - 89 on register banks, 20 on SRAMs

The recovery stage stepped 5,384 cells down on the final layout (459 to LVT,
4,985 to a smaller drive, 158.7 um2) and left setup at 15.3 ps in the layout
tool's timer. Its power alone was measured on run R51, 0.18 mW at TT; on the
final layout it was not measured apart.

What failed or went unchecked
-----------------------------

* The control mutants are 15 of 20 against release 2.3's 16. The draw moved
  with the text of the new gates, and its new survivor (101,
  ``u_update.scrub_row[5]`` inverted) only reorders the scrub, which no port
  shows. The assertions ``scrub_row_from_zero`` and ``scrub_row_by_one`` catch
  the edit (``make check-assertions-case``), but the sign-off counts the locked
  bench's runs alone. The item stays in ``tb/pending``.
* Setup at SS has 15.0 ps to spare, against 61.9 ps in release 2.3. The recovery
  stage spends slack down to 15 ps by design, and the worst path is the
  ``learn_ready`` port register's own input cone.
* Port register skew rose from 6.2 to 20.1 ps with the port capture branches,
  within the plan's 30 ps. Hold buffers on input port paths fell by a fifth,
  and those on scan inputs doubled with the 15 ps repair margin.
* The SRAM figures, the power and the IR drop rest on the typical-only SRAM
  view. The power counts no glitches, since the activity comes from a
  simulation without cell delays.

R57 and R58: release
--------------------

R57 cloned commit 5defa00 into an empty folder, with the specification's lock
beside it, and ran ``make signoff`` with an empty HOME, in 47 minutes: the RTL
assertions, the formal proofs, the layout to GDS, the own checks (floorplan on
the routed database included), the hand-off views and their checks, the whole
sign-off and the hand-off SDC against it. Its ``final.def`` is byte for byte that
of R56:

.. code-block:: text

   ASSERTIONS PASS: ready_copy_equal, ram_clock_on_access, table_read_bank_enabled, ... held in 12 bench runs
   FORMAL PASS: regs_sticky framer_link_lost framer_lost_with_down merge_vr10 framer_vr10 framer_vr10_seen proven in 15 s
   SCAN SHIFT PASS: 16 chains, 11233 flops, 1496 shift cycles, 63 spare flops on no chain
   XCHECK PASS: 7 control outputs and 8 registers known in each of 400 core cycles after reset
   FLOORPLAN CHECK PASS
   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS redbud_fss: 30 passed; not applicable: frozen, antenna, levels, faults
   HANDOFF SDC PASS: 6 mode and corner sessions within 0.1 ps of the modes' own SDC and the sign-off

R58 then ran ``signoff run signoff/redbud_fss.toml --release`` in the same
folder:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  gatesim      24 of 24 items passed, 613 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS redbud_fss: 30 passed; not applicable: frozen, antenna, levels, faults

The first CI run, of commit 5defa00, failed in ``make check-floorplan-cases``:
the spare cover case deleted the cluster nearest the south-west corner, and with
46 clusters a neighbour still covered its cells, so the check failed on
``spare_reach`` instead of ``spare_cover``. The case now deletes every cluster
within 50 um of that corner. The case of a gate far from its SRAM had never
failed as it should: OpenROAD cannot move a fixed instance, so the case stopped
with an error before the check. It now frees the gate first. Both fail as
expected, and CI passed from a clean clone of 794ba34 with an empty HOME in
1,767 s, over the 20 minutes aimed at: the proof against release 2.3 and the
longer list of assertion cases added about six minutes.
