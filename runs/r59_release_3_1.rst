R59 to R65: release 3.1, three defects of release 3.0 at the ports
==================================================================

Release 3.1 corrects three rules of the interface specification that release
3.0 broke (Redbud-FSS specification, section Release 3.1; design review rows
DF-01 to DF-04). The fixes are in RTL alone, so the block was laid out again
from synthesis on release 3.0's floorplan, pins, macros, power grid and flow.
Every layout run here took under five minutes to GDS on four threads.

The defects and the runs that show them
---------------------------------------

Each defect has a bench run that fails on release 3.0's RTL (commit 5defa00)
and passes on release 3.1's. ``make bench-release-3.0-cases`` runs each alone
on the RTL of 5defa00 and requires its own messages, for example:

.. code-block:: text

   ERROR bench cycle 1319: key lost, link down, idle wait 0: key 9604db011f81991c27afe8a5f0 of stash entry 5 misses, expected a hit with backend d1 version 3
   ERROR bench cycle 19095: TABLE_SELECT read of the first stash entry (0) with an insert learned 29 cycles after the write began: flags 1 key 4d01f7426247c4872b8ea5cbea backend 1ac version 5, expected flags 1 key 918e5d568e64483e92b3236b59 backend 1ac version 5 or the entry before the insert
   ERROR bench cycle 21021: peer records merged below one every four cycles, a backlog of 320 in frames of 2 back to back: at cycle 20098, 478 cycles after the first frame, 96 retired of 320 received, expected at least 113
   ERROR bench cycle 3547: REPLAY_TIMEOUT written 0: the peer received 0 records in 0 data frames, with 1 it received 3 in 5

* A stash step took its key at arbitration and the entry's fields three cycles
  later. When the decision between wrote another key into the entry, the step
  moved the deleted key into the table with the new key's fields and cleared the
  entry. The update unit now drops such a step, and a ``TABLE_SELECT`` read shows
  the key that the decision wrote.
* The merge queue read one record ahead of its single port, which a frame's
  stores hold. It now reads five ahead, and a store that would leave them empty
  waits a cycle for a read. The first form, with the read-ahead alone (commit
  d8edfe1), still lost 52 update slots in a backlog sent back to back (row DF-04).
* A timer register written with 0 was compared as 0. A write of 0 now stores 1.

On release 3.1's RTL the bench's ``peer_rate`` run gives, while records waited:

.. code-block:: text

   peer rate, frames of 16 every 64 cycles: 1024 records, 1007 merged in the 4048 cycles in which a frame or more waited (0.249 a cycle), the first term needs an L of 17, sync_rx_ready low for up to 1 cycles in a row
   peer rate, a backlog of 1024 in frames of 16 back to back: 1024 records, 1004 merged in the 4029 cycles in which a frame or more waited (0.249 a cycle), the first term needs an L of 13, sync_rx_ready low for up to 2 cycles in a row

and release 3.0's merged 0.202 a cycle in the first case.

R59 and R60: release 3.0 rebuilt, and a first layout of the fixes
-----------------------------------------------------------------

R59 built release 3.0 (commit 675897b) from an empty build folder on this
machine. Its sign-off timing gave +15.029 ps of setup and +9.324 ps of hold, the
figures of run R56, and its recovery stepped the same 5,384 cells.

R60 laid out the stash fix of commit b49e8aa together with the five-record
read-ahead and the timer fix of commit d8edfe1, before the store wait. Setup before recovery rose from 52.6 to 56.6 ps in the flow's
timer, and the sign-off's slack and power checks gave +20.8 ps, +9.7 ps and
82.96 mW. The floorplan check passed on the routed layout.

R61 and R62: release 3.1
------------------------

R61 is the layout of commit f864aad, with the store wait and ``REVISION``
0x0301. The store wait put one more input on the merge unit's beat logic, and the
flow's setup slack before recovery fell to 23.9 ps:

.. code-block:: text

   Timing after global placement: worst slack -64.9 ps, TNS -64.9 ps
   Timing after placement: worst slack 6.8 ps, TNS 0.0 ps, goal of -47 ps met
   Timing after recovery: worst setup slack 14.92 ps, worst hold slack 5.25 ps (before 23.85 and 3.21)

Placement repaired the slack, and recovery then spent what was left to its floor
of 15 ps. The tree needed four root delay buffers for an SRAM lead of 84.6 ps at
FF, where release 3.0's needed three, and each costs hold on the SRAM read paths
at SS (row PW-07).

R62 is the whole sign-off of R61's layout with ``--record``. Every check passed
but ``rebuilt``, which found no timing models, because ``make views`` was still
writing them:

.. code-block:: text

   ERROR rebuilt      1 of 2 items passed, 0 s
           error run: rebuilt.built: there is no file build/views/redbud_fss_*.lib
   SIGNOFF FAIL redbud_fss (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

Once the views were built and copied, ``--only rebuilt`` passed 7 of 7 (the
abstract byte for byte release 3.0's, and six new timing models). The hand-off
SDC check and every own check passed on the layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 3.0, R56
     - Release 3.1, R62
   * - Setup at SS
     - +15.0 ps
     - +20.3 ps
   * - Hold at FF, TT, SS
     - +9.3, +14.4, +14.2 ps
     - +5.2, +11.7, +7.9 ps
   * - Power at TT, workload
     - 82.6 mW
     - 82.9 mW
   * - Clock-path slew at SS (own clock report, limit 80 ps)
     - 71.1 ps
     - 77.7 ps
   * - Port register skew at SS (limit 30 ps)
     - 20.1 ps
     - 26.0 ps
   * - Static IR drop
     - 0.77%
     - 1.33% (VSS), 1.23% (VDD)
   * - Synthesized cells, registers
     - 37,567, 11,233
     - 38,508, 11,767
   * - Placed cells, wire
     - 47,693, 522,262 um
     - 49,505, 516,216 um
   * - Coverage, lines and branches
     - 99.5%, 98.7%
     - 99.7%, 98.9%
   * - Mutants, all and control
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20

The worst hold at FF is now on ``sync_rx_data`` into the merge unit's skid
buffer, whose capture branch arrives 24.8 ps after the sign-off's reference
register at FF. The route stage repaired hold to its 15 ps margin on global
routes, and detailed routing and extraction took up to 10 ps of it. The margins
of slew, port skew and hold are thinner than release 3.0's but every limit holds.
The mutant draw moved with the RTL text. Its control survivors are 93, 95, 99,
102 (``scrub_row[5]``, which only reorders the scrub) and 106
(``u_stash.g_entry[19].moving`` stuck at 0).

R63: a hold margin of 20 ps on the global routes
------------------------------------------------

The route stage had kept 15 ps of hold on the global routes, and the detailed
route and extraction of R61 took up to 10 ps of it on ``sync_rx_data``. R63 kept
20 ps. Its sign-off slack gave hold +10.1 ps at FF and setup +27.3 ps at SS, for
83.18 mW, but its routing check failed:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 676 s
           fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: _13439_ and obstruction: [..] at 148.248 133.308 um

The router had reported 0 markers. Net ``_13439_`` ends on M4 at x = 148.213 um,
on the track above a notch pin at y = 133.26 um, and the pin-window obstruction
above it begins at (148.284, 133.344) um: 71 nm away along the wire and 75 nm on
the diagonal, against the 72 nm that M4 keeps to wide metal. The router measures
the corner on the diagonal and the sign-off, it seems, along the wire. A margin
of 20 ps only moved the wire there, so we did not try other margins, and the
route stage keeps 15 ps. Release 3.1 is R61's layout. Keeping wire ends off the
corners of the notch's pin windows would let the margin rise in a later release.

R64 and R65: the release
------------------------

R64 cloned commit 3021766 into an empty folder with the specification's lock
beside it and ran ``make signoff`` with an empty HOME, in 66 minutes. Its
``final.def`` is byte for byte R61's, and the whole sign-off ended:

.. code-block:: text

   SIGNOFF PASS redbud_fss: 30 checks passed

Its mutants check, on the bench with the two new checks of ``stash_rewrite``,
caught 27 of 30 and 17 of 20 control mutants. R65 ran ``signoff run
signoff/redbud_fss.toml --release`` in the same folder, in 30 minutes, and it
also ended in ``SIGNOFF PASS``. CI passed from a clean clone of 3021766 with an
empty HOME in 1,790 s, beside R64.
