R23 to R27: the 769 ps speed grade, release 2.0
===============================================

Release 2.0 is release 1.2's function with ``clk_core`` at 769 ps at SS in
``func`` (Redbud-FSS specification, section Release 2.0 speed grade). The
outline, pins, macros and power grid stay, and the abstract is byte for byte
release 1.2's.

Paths at 769 ps
---------------

R23 timed the routed release 1.2 layout (R19's database and parasitics) at 769 ps
at SS in ``func``, with the layout tool's timer. 138 ``clk_core`` endpoints failed.

.. code-block:: text

   u_regs.g_counter[4].count[23]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1104.98 1149.01  -44.03 (VIOLATED)
   u_regs.g_counter[4].count[24]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1104.69 1147.55  -42.86 (VIOLATED)
   u_merge.queue_free[8]$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_L) 1115.86 1156.75  -40.89 (VIOLATED)
   u_merge.queue_free[7]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1116.09 1155.54  -39.45 (VIOLATED)
   u_framer.replay_timer[15]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1102.01 1139.09  -37.08 (VIOLATED)
   tns max -1552.69
   wns max -44.03

The lookup datapath was not among them. Read path by path, the misses were
control and bookkeeping cones of 14 to 24 cells that synthesis at 943 ps had
built as ripple chains:

.. list-table::
   :header-rows: 1
   :widths: 24 40 12 24

   * - Cause
     - Endpoints
     - Failing
     - Worst path
   * - carry chain
     - ``g_counter[*].count``, ``queue_free``, ``rx_retire_seq``,
       ``peer_credit``, ``waiting_room``, ``credit_room``, ``send_ptr``,
       ``c_wins``, ``stash_used``, ``source_count``
     - 56
     - ``lost_seen`` through eight ``FAx1`` and six OR stages into counter 4,
       -44.0 ps
   * - wide compare
     - ``replay_timer``, ``ack_timer``, ``ack_moved``, ``nak_behind``,
       ``acked``, ``expected``, ``pair_wait``
     - 11
     - ``cfg_replay_timeout`` through seven ``OA332x1`` into ``replay_timer``,
       -37.1 ps
   * - enable cone
     - the stash entries' clock gates, ``a_record``, ``stash_pointer``,
       ``forward_flags``, ``a_current``
     - 70
     - ``c_match`` through an AND3 with a fanout of 23 into an entry's gate,
       -18.7 ps
   * - fanout at a port
     - ``lookup_ready``
     - 1
     - the port register behind a four-stage buffer tree to 130 internal loads,
       -9.6 ps

Wire played little part: the worst paths ran within one unit, and the framer's
and merge unit's registers already sat between their SRAMs and their pins.

Fixes
-----

R24 synthesized release 1.2's RTL at 769 ps and built the layout with the flow
unchanged. Synthesis gave faster adders where the new clock asked for them, and
the whole sign-off passed but for ``rebuilt`` (the committed timing models were
release 1.2's) and ``record`` (the figures had moved), with setup +45.6 ps and
hold +3.7 ps at FF. Its worst endpoints were still the same cones, now without
margin to spare:

.. code-block:: text

   u_merge.expected[15]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1115.60 1074.75   40.84 (MET)
   u_update.c_room[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1099.11 1055.80   43.31 (MET)
   u_stash.stash_used[4]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1105.84 1058.29   47.54 (MET)

Each cone was then fixed at its cause in the RTL. Synthesis folds a hand-written
tree back into a ripple chain when the estimate shows time left, so the new trees
hold their levels with kept nets.

.. list-table::
   :header-rows: 1
   :widths: 12 44 18 26

   * - Commit
     - Change and cause
     - Registers
     - Equivalence with release 1.2's RTL
   * - ca7a43b
     - framer: the frame size limits, the acknowledge step, the credit of an
       ``init_ack`` and the signs of the acknowledge and credit differences from a
       15-bit compare, or a 5- or 6-bit difference beside an equality of the
       upper bits (carry chain, wide compare)
     - all kept
     - proved
   * - acb578e
     - merge unit: the commit formed from the staged header and the last
       record's check, without the header decode (enable cone)
     - all kept
     - proved, with ca7a43b
   * - 8b913e5
     - register block: the counters' carries as five-level prefix trees, and
       counter 4's add of the lost count as a carry-lookahead over its low nine
       bits (carry chain)
     - all kept
     - proved
   * - d6d0a08
     - update unit: the stash write and its entry from stage B and two flags
       of stage C, compare trees for the version and backend compares, and the
       late selects as the last gate (enable cone, wide compare)
     - all kept
     - proved
   * - fa42e49, 48d24b4
     - lookup unit: ``lookup_ready`` drives its port alone, and a copy
       ``key_open`` with the same next state and reset drives the 105 internal
       loads (fanout at a port)
     - ``key_open`` added
     - no answer (exit 2): the reference has no such register

The four register-keeping commits together (the merge of acb578e with d6d0a08)
were also proved equal to release 1.2's RTL by ``make equivalence-release-rtl``:
``Verdict: EQUIVALENT (exit 0)``. The copy ``key_open`` rests on the assertion
``ready_copy_equal`` (``rst_n |=> key_open == lookup_ready``), which ``make
check-assertions`` checks in the simulator in all twelve bench runs, and which
fails in every run on a copy with another next state. The sign-off's equivalence
and register-by-register checks compare the final netlist with the new RTL.

Tried and dropped, each judged at placement:

* a carry-select form of ``rx_retire_seq`` and ``window_size``, which grew the
  area and slowed other paths;
* the timers' increment as a wide AND for each bit, which took the placed worst
  slack to +10.7 ps;
* the merge unit's header compares made in both skid entries before the slot
  select, placed worst +20.3 ps;
* the counters' prefix trees without kept nets, which synthesis rebuilt as OR
  chains, counter 4 slower than before;
* a balanced pair tree for ``stash_used``, rebuilt by synthesis into the same
  adder tree.

Left alone: the timers (87 to 126 ps after placement; a compare against a value
registered a cycle earlier would change the cycle after a register write), the
stash read port into ``a_record`` (a one-hot read select would need a new port
between the units), ``stash_used`` (a faster count shifts it by a cycle, which
register reads show) and the window compare behind ``forward_flags``. No region or
placement guide was added and no cell was swapped to SLVT by hand, because the
routed layout met the clock without them.

R25 built the layout from the rewritten RTL at commit 3d358b6's sources and ran
the whole sign-off with ``--record``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 768 s
   PASS  clocks       16 of 16 items passed, 1618 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=142.36 period_ns=0.769 setup_slack_ns=0.05182 hold_slack_ns=0.008406 ...
   SIGNOFF PASS redbud_fss: 29 passed; not applicable: frozen, antenna, levels, faults, record

Endpoints
---------

Slack of every ``clk_core`` endpoint at SS in ``func`` from the layout tool's
timer on the flow's parasitics (the sign-off's own worst figures are in the
table below). The worst of R25 is the ``learn_valid`` input into
``learn_ready``, a port path of 380 ps outside the block.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - R23 (1.2 at 769 ps)
     - R24 (synthesis alone)
     - R25 (rewritten RTL)
   * - endpoints failing
     - 138
     - 0
     - 0
   * - within 25 ps of failing
     - 344
     - 0
     - 0
   * - within 50 ps
     - 489
     - 5
     - 1
   * - within 100 ps
     - 1,240
     - 475
     - 540
   * - worst, ``u_regs``
     - -44.0
     - +69.3
     - +91.3
   * - worst, ``u_merge``
     - -40.9
     - +40.8
     - +67.2
   * - worst, ``u_framer``
     - -37.1
     - +55.0
     - +66.1
   * - worst, ``u_update``
     - -27.0
     - +43.3
     - +65.7
   * - worst, ``u_stash``
     - -18.7 (clock gate enable)
     - +47.5
     - +73.7
   * - worst output port
     - -9.6 (``lookup_ready``)
     - +75.9 (``lookup_ready``)
     - +141.3 (``result_data[14]``)
   * - worst, ``u_learn``
     - +2.3
     - +52.6
     - +48.7 (``learn_valid`` input)
   * - worst, ``u_lookup``
     - +54.4
     - +78.6
     - +91.0

The rewrites moved the worst internal endpoint from +40.8 to +65.7 ps. More
endpoints lie within 100 ps than in R24, because synthesis spends the time that
the trees free on area elsewhere.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (R19)
     - Release 2.0 (R25)
   * - period
     - 943 ps
     - 769 ps
   * - setup at SS (sign-off)
     - +132.8 ps (-44.0 ps at 769 ps, R23)
     - +51.8 ps
   * - hold at FF (sign-off)
     - +7.6 ps
     - +8.4 ps
   * - logic cells, registers, placed cells
     - 36,785, 11,230, 52,462
     - 38,414, 11,231, 54,275
   * - synthesized cell area, starting utilization
     - 6,228.1 um2, 49.98% (release 1.1's netlist)
     - 6,379.0 um2, 50.35%
   * - SLVT share (own check)
     - 1.6%
     - 1.1%
   * - power at TT, workload (estimate)
     - 125.8 mW
     - 142.4 mW
   * - static IR drop (estimate)
     - 1.33%, 9.29 mV
     - 1.39%, 9.70 mV
   * - wire
     - 505,144 um
     - 507,527 um
   * - worst clock-path slew at SS (own clock report)
     - 72.8 ps
     - 77.5 ps
   * - port register skew (sign-off)
     - 9.1 ps
     - 8.4 ps
   * - mutants (sign-off draw)
     - 29 of 30, 16 of 20
     - 27 of 30, 15 of 20

Power and IR rest on the SRAMs' typical-only view and are estimates. Of the
142.4 mW, 123.1 mW are the SRAMs.

What failed or went unchecked
-----------------------------

* The equivalence checker gives no answer for the ``key_open`` copy, so that
  register rests on the assertion and the bench.
* Three survivors of R25's mutant draw lie on code of this release (design
  review rows VR-10 to VR-12): a stuck bit of counter 12's prefix tree, which shows
  only past 2^24 events, the borrow of the framer's 64-record acknowledge step,
  and the ignore term of ``rx_frame_any``, whose draw moved onto an older line.
  The bars hold, and the locked bench is not changed.
* The endpoint table above comes from the layout tool's timer, which reads the
  port budgets' reference pins differently from the sign-off's (tools notes,
  section Hand-off views); the sign-off's figures are the ones in the second table.

.. image:: redbud_fss_routed.png
   :width: 320
   :alt: Routed layout of release 2.0

Release runs
------------

R26 cloned commit 3d358b6 into an empty folder beside the specification's lock and
ran ``make signoff`` with an empty HOME in 38 minutes. The RTL assertions held in
all twelve bench runs, every own check passed, and the sign-off compared its
figures with R25's record:

.. code-block:: text

   ASSERTIONS PASS: ready_copy_equal held in 12 bench runs
   OUTLINE CHECK PASS: every shape on 35 layers lies inside the outline
   SLVT SHARE PASS: 1.1% of instances are SLVT, at most 32%
   SCAN SHIFT PASS: 16 chains, 11231 flops, 1496 shift cycles
   FLOORPLAN CHECK PASS
   ABSTRACT CHECK PASS: 902 signal pins and 36 supply straps as routed, obstructions over the L, nothing in the notch
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS redbud_fss: 30 passed; not applicable: frozen, antenna, levels, faults
   HANDOFF SDC PASS: 6 mode and corner sessions within 0.1 ps of the modes' own SDC and the sign-off

R27 ran ``signoff run signoff/redbud_fss.toml --release`` in the same folder:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 4 s
   PASS  mutants      2 of 2 items passed, 1131 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS redbud_fss: 30 passed; not applicable: frozen, antenna, levels, faults

The timing ECO (``make eco``) on R25's layout and sign-off parasitics changed no
cell and routed no net. On the same layout ``make backend-check-cases
views-check-cases`` showed each of the twelve own checks of the layout and the
views failing on its bad input, and ``make check-floorplan-cases`` its eight
cases. CI (``.ci/run``, which runs ``make ci``) passed on commit
3d358b6 from a clean clone with an empty HOME in 609 s, while R26 ran beside it,
and on commit 9315a28, the release record, in 617 s with the machine to itself.
