Redbud-FSS design review
========================

The plan was checked by reading it against the requirements case by case. Each
fault below was shown with a concrete failing case, worked through the plan step
by step, and each is fixed in the Redbud-FSS specification and, where it shows
at the ports, in the Redbud-FSS interface specification.

Rows MO-01 to MO-10 are the counterexamples that the Murphi models of the update
pipeline and of the sync link messages found, as the note on the protocol models
describes. Both models pass with the fixes in place.

The last column names the test or run that covers each row and its result. The
bench runs were run through the sign-off's bench check, where all twelve pass.
Rows MO-06 and MO-07 are checked with the roles mirrored, because the bench's
peer model holds no table of its own.

Rows VR-01 to VR-09 are behaviours that the sign-off's mutants showed no bench run
to observe. VR-01 to VR-03 and VR-05 now have runs that fail on the mutant. The
others have no effect that the ports constrain, and their mutants survive. Rows
VR-10 to VR-12 are survivors of the draw on the RTL of release 2.0 (run R25).
The bench was locked for the grade, so each row named the run that would catch
its mutant. Release 2.1 added the runs of VR-10 and VR-12. VR-12's mutant is now
caught. VR-10's is not, and the row gives the reason.

Row PD-01 is a fault of the layout of release 1.0, found by reading its GDS
layer by layer against the outline.

Rows EC-01 to EC-08 belong to the ECO of release 1.2 (Redbud-FSS specification,
section Release 1.2). Their make targets and runs are those of commit a53e6a7. EC-01 to EC-04 come from a reading of the interface
change and the ECO plan against the RTL, before the ECO was run. EC-05 to EC-08
were found by the ECO's own runs.

Rows GR-01 to GR-05 come from a reading of the speed grade's timing plan
(Redbud-FSS specification, section Release 2.0 speed grade) against the
requirements and the worst paths of runs R23 and R24, by a reader who had no part
in the plan. The plan was corrected before the grade's layout was closed. The
hand mutants of release 1.2 (row EC-08) are not run on the main line since the
register was folded into the RTL; the sign-off's mutants cover every module.

Rows SP-01 to SP-07 come from a reading of the plan for release 2.1 (Redbud-FSS
specification, section Release 2.1 metal-fix readiness) against the requirements
and release 2.0's placed and routed layout, by a reader who had no part in the
plan. The reader rebuilt the spare placement from the plan's rules on that
layout. Every fix was made before the layout of release 2.1 was closed.

Two smaller corrections needed no row: the stage budget is about 750 ps, not
800 ps, and the lookup latency of 6 cycles (7 off slot) was recomputed and holds.

Rows MF-01 to MF-07 come from a reading of the plan for the metal ECO of release
2.2 (Redbud-FSS specification, section Release 2.2 metal ECO) and of the interface
change, against the requirements, by a reader who had no part in the plan and saw
neither the RTL nor the layout. It covered the interface change, the spares
chosen, the new nets' timing and the hold paths at FF. Every fix was made before
the ECO's layout was signed off.

Rows RL-01 to RL-04 come from a reading of the plan for release 2.3
(Redbud-FSS specification, section Release 2.3) against the requirements and the
rest of the plan, by a reader who had no part in it and saw neither the RTL nor
the layout. The reader worked the spare cover, the chains by clock branch and
the formal checks through the plan. The plan was corrected before the release
was signed off. Rows RL-05 and RL-06 are the two edits of release 2.2's sticky
bits that no bench run reached, and the checks that now catch them.

Rows PW-01 to PW-05 come from a reading of the plan for release 3.0
(Redbud-FSS specification, section Release 3.0 power) against the requirements,
by a reader who had no part in it. The reader worked the init sweep, a core reset
in mid-traffic, the first access after reset, scan shift, reads of the replay
and queue pairs while they are written, the enable path at SS, the input hold
at FF and the power target through the plan, and found no fault in the sweep,
the resets, scan, the enable budget or the power figure. Rows PW-06 and PW-07
were found while the section's budgets were derived. The plan was corrected
before the layout was closed.

Rows DF-01 to DF-03 are three defects of release 3.0 at its ports, each a rule
of the interface specification that it broke. Row DF-04 was found while DF-02
was fixed. Release 3.1 fixes all four (Redbud-FSS specification, section Release
3.1), and ``make bench-release-3.0-cases`` shows each run failing on release
3.0's RTL. Rows VR-13 to VR-17 are the control survivors of the sign-off's draw on
release 3.1's RTL (run R62) other than ``scrub_row[5]``, with the bench now the
project's own again: two have runs that catch them, and three have no effect that
a port or register shows.

Row VR-18 is a one-line edit of release 3.1's RTL that all twelve bench runs
passed: the tie compare of the ways read from the table without bit 13 of the
record's backend. The table run now has the check that catches it at the ports,
and the RTL is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - DR-01
     - A learn and a peer record for one new key arrive one update apart while
       its four buckets are full. The second searches the stash before the
       first has decided, and the key is stashed twice with different backends.
       An update that reads a stash entry during its migration is lost when the
       entry is freed.
     - serious
     - The update in flight is compared with the next by full key as well as
       bucket, and its stash decision is forwarded. A migrating entry is marked
       as moving, and updates act on its table copy.
     - Murphi pipeline model with the stash. Bench run test=stash. Passes at commit 1ed83c7.
   * - DR-02
     - The peer learns nothing and so sends no frames, and no acknowledge comes
       back. After 256 records the replay buffer is full, learn stops, and every
       replay timeout resends 256 records for nothing.
     - serious
     - Zero-record frames are sent on ``nak``, after 64 records of new
       acknowledge or credit, and on an acknowledge timer.
     - Bench run test=link, one-sided learn of over 1,024 records with no replay
       and no learn stall. Passes at commit 1ed83c7.
   * - DR-03
     - The peer is switched off. The replay buffer fills and ``learn_ready``
       stays low, in exactly the takeover case the block exists for.
     - serious
     - The link goes down after a set number of replay timeouts with nothing
       received, or by register. Unacknowledged records are discarded and
       counted, learn no longer waits for the buffer, and ``init`` restarts the
       link when frames return.
     - Bench run test=linkdown. Murphi message model. Passes at commit 1ed83c7.
   * - DR-04
     - Both units have full stashes and a new key for a full bucket at the head
       of each merge queue. Both merges stall, credit stops, both replay buffers
       and both learn ports block, and no delete can free space.
     - serious
     - A blocked peer record is dropped after ``MERGE_STALL_LIMIT`` cycles,
       counted, and ``OUT_OF_SYNC`` is set.
     - Murphi message model of two full units. Bench run test=full. Passes at commit 1ed83c7.
   * - DR-05
     - One unit deletes a key at version 6 while the other learns it at version
       5. The first removes the key and then inserts the crossing learn as new,
       while the second applies the delete. The units never agree again.
     - serious
     - A delete leaves a tombstone with the signature and version. Lookups miss
       it and the version compare uses it.
     - Murphi message model of the crossing. Bench run test=crossing. Passes at commit 1ed83c7.
   * - DR-06
     - Versions 100 and 612 are exactly 512 apart, where serial-number compare is
       undefined, so the two units keep different entries or swap them.
     - serious
     - At a distance of 512 the version with bit 9 set is the newer.
     - Bench run test=table, both directions. Passes at commit 1ed83c7.
   * - DR-07
     - The peer resets after three data beats of a 16-record frame. Its next
       ``init`` header is read as records 6 and 7 of the old frame and is never
       seen.
     - serious
     - A frame is committed only when ``last`` falls where its count predicts
       and the header's ``check`` matches its records, else it is dropped and
       answered with ``nak``. After its own reset the parser discards up to the
       first ``last``. ``init`` is resent until answered. The check field was
       added by MO-09.
     - Bench run test=reset_core, reset in each beat of a received and of a sent
       frame. Passes at commit 1ed83c7.
   * - DR-08
     - A stash entry behind a closed clock gate keeps its valid bit through a
       core reset, and a lookup after the reset hits it. Counters keep old
       values. Gate-level simulation from a random start fails.
     - serious
     - Every clock gate's enable includes the synchronized reset.
     - Bench run test=reset_core with a populated stash. Gate-level simulation
       from a random start state. Passes at commit 1ed83c7.
   * - DR-09
     - Clearing 4,096 entries with one write per way in slot 3 takes 4,096
       cycles, not 256, so the stated ready time after reset was wrong.
     - medium
     - An init mode writes all 16 macros in every cycle for 256 cycles.
     - Bench run test=reset_core, an access in the first cycle after the init.
       Passes at commit 1ed83c7.
   * - DR-10
     - In a box of 235 by 213 um the east arm is 82 by 128 um and cannot hold
       ten macros with halos, and the north arm is only 85 um tall.
     - serious
     - Two blocks of 2 by 4 macros in the north-west and south-east corners, the
       sync macros in the body by the inner corner, and an outline sized to hold
       the blocks.
     - Run R01 (first placement) and the floorplan check in CI: legal macros with halos and taps. Done.
   * - DR-11
     - Feed rows at y = 25.6 + 51.2 k um leave up to 51 um of M7 strap unfed,
       over SRAMs, for about 12 mV of M7 drop with 1 um straps.
     - serious
     - Feed rows every 25.6 um from y = 12.8 um. Strap widths come from the IR
       run.
     - Run R04: 2.77% static drop from the feed points. Done; repeated in each whole sign-off.
   * - DR-12
     - A 60 ps SRAM clock lead meets hold at SS but halves at FF, while the 55 ps
       SRAM hold from the typical view does not. All 1,480 SRAM inputs fail hold
       at FF.
     - serious
     - A lead of at least 75 ps at FF on the SRAM branch, checked against SRAM
       input setup. Hold cells only for the rest.
     - Run R04: SRAM lead 77 to 84 ps at FF, hold +6.7 ps at FF. Done; repeated in each whole sign-off.
   * - RV-01
     - A key is deleted at version 7 and the connection reopens at version 7
       with a smaller backend. The tombstone wins the tie, so the live
       connection is rejected and never mirrored. At a later version more than
       512 away it is rejected again, so waiting does not help.
     - serious
     - Only a local delete leaves a tombstone. It is freed once the peer's
       ``merged`` count has passed the delete and every peer record received up
       to that frame has been retired (MO-10). A re-learn of the key waits until
       then.
     - Bench run test=crossing, re-learn held and then applied. Murphi message
       model. Passes at commit 1ed83c7.
   * - RV-02
     - Deletes leave tombstones that never become empty, so migration never
       finds an empty way and every overflow over the unit's uptime stays in the
       stash. After 32 of them the stash is full until a core reset.
     - serious
     - Tombstones are released by the peer's ``merged`` count. A freeable
       tombstone counts as empty, and idle update slots rewrite freeable
       tombstones in the table and the stash as empty.
     - Bench run test=stash, migration after the blocking tombstones are freed.
       Passes at commit 1ed83c7.
   * - RV-03
     - Each side loses one frame carrying an acknowledge. Both replay from 0,
       both replays start below the expected number and are dropped whole, their
       acknowledges with them, and the ``nak`` frames too. Both replay buffers
       fill and both learn ports stop.
     - serious
     - The acknowledge, credit and flags of every well-formed frame are applied
       whatever its sequence number. The sequence check decides only whether its
       records are kept.
     - Bench run test=link, acknowledges on out-of-sequence frames. Murphi
       message model. Passes at commit 1ed83c7.
   * - RV-04
     - The cable between the switches is out for longer than the retry limit.
       Both links go down, and a down side sends nothing, so neither ever
       receives a frame and mirroring never resumes.
     - serious
     - A down link not held by software sends an ``init`` every ``DOWN_PROBE``
       cycles, and answers any frame with an ``init`` at once.
     - Bench run test=linkdown, both sides down and then back. Murphi message
       model. Passes at commit 1ed83c7.
   * - RV-05
     - ``rst_core_n`` falls in mid-traffic. The asynchronous assertion reaches
       the reset pins at different times, and for one cycle a frame's last beat
       can leave with ``last`` and the count intact but part of its data
       cleared, so the peer merges a corrupted record.
     - serious
     - The reset synchronizer takes assertion as well as release through two
       plain flops. The 40 ns minimum length lets both clocks sample it.
     - Sign-off crossings (reset scheme) and bench run test=reset_core. Passes.
   * - RV-06
     - A unit deletes a key while the peer's older record for it waits in its
       merge queue, and a new key then takes the tombstone. The peer's record
       arrives, finds nothing and is stored, while the peer applies the delete,
       so the key is live on one unit only.
     - serious
     - A new key never takes a tombstone until the peer's ``merged`` count has
       passed the delete and every peer record received up to that frame has
       been retired. The stash is used meanwhile.
     - Bench run test=crossing, new key beside an unfreeable tombstone. Murphi
       pipeline model. Passes at commit 1ed83c7.
   * - MO-01
     - A key sits in the stash with its own ways empty. A local delete leaves a
       tombstone in a way shared with a new key, whose peer learn then finds no
       room and is blocked. Once the held re-learn of the deleted key has been
       applied, the blocked learn is retried in every update slot, no slot is
       idle, the stash entry never moves back to the table, and the learn is
       dropped at ``MERGE_STALL_LIMIT`` with ``OUT_OF_SYNC`` set although room
       could be made.
     - serious
     - No held learn or blocked peer record is retried in the update slot after
       a retry. That slot goes to the other queue or to migration.
     - Update pipeline model. Bench run test=stash: a full stash, a peer delete
       that empties a way of one stashed key, then one peer learn of a new key
       whose four ways are taken, with no local traffic. The learn is applied,
       and ``PEER_DROPPED`` and ``OUT_OF_SYNC`` stay 0. Passes at commit 1ed83c7.
   * - MO-02
     - A migration in flight is forwarded to the next update as a moving stash
       entry. Two idle slots in a row then pick the same entry, and the second
       migration writes a second table copy of the key.
     - serious
     - A migration is forwarded as its table write and a free stash entry. The
       stash entry is cleared in the cycle of the table write, before the next
       decision.
     - Update pipeline model. Bench run test=stash: one stashed key with two
       empty ways and no records for several frames, then ``TABLE_SELECT``
       reads of every way of its buckets and of the stash. Exactly one way holds
       the key and the stash entry is empty. Passes at commit 1ed83c7.
   * - MO-03
     - A data frame that carries an ``init_ack`` is duplicated on the link. The
       first copy is accepted, software takes the receiver's link down, and the
       copy brings the link up again with the expected number moved back, so a
       replayed record is accepted twice.
     - serious
     - Every change into INIT, DOWN or HELD skips a sequence number, and an
       ``init_ack`` is taken in INIT or DOWN only when its acknowledge lies in
       the present init period.
     - Bench run test=link: a duplicated frame with ``init_ack`` and
       ``LINK_DOWN`` before the copy arrives. ``PEER_APPLIED`` and
       ``FRAMES_ACCEPTED`` count each record and frame once. Passes at commit 1ed83c7.
   * - MO-04
     - Unit A learns a key at version 1 while unit B deletes it at version 1.
       A merges the delete before it applies its learn, finds the key absent and
       inserts it, and B finds the learn stale against its tombstone. The units
       disagree.
     - medium
     - None in the block. The known limit of the tombstone rules is widened to
       learns of the same version as the delete, and agreement is left to
       software.
     - Bench run test=crossing: the same pair, with the stated outcome checked
       by indirect table reads. Passes at commit 1ed83c7.
   * - MO-05
     - Unit A's link goes down on replay timeouts, and A takes a core reset
       while the init exchange that follows is under way. The peer's
       ``init_ack`` to the ``init`` sent before the reset arrives after it and
       matches the restarted numbering, and a later stale acknowledge releases a
       record that the peer never received.
     - serious
     - After a core reset the block sends nothing and drops every frame for one
       ``INIT_RETRY``, which must exceed the round trip of the link.
     - Bench run test=reset_core: a core reset of A within one ``INIT_RETRY``
       of its link going down. Every record learned after the reset reaches the
       peer. Passes at commit 1ed83c7.
   * - MO-06
     - Unit B deletes a key, and the delete waits in A's merge queue when A
       restarts its link. The init exchange frees B's tombstone at once, A's
       crossing learn lands on B as a new key, and A then merges the delete.
     - serious
     - The init exchange leaves the tombstone release point unchanged.
     - Bench run test=crossing: a delete stalled in A's queue and
       ``LINK_RESTART`` on A. B's tombstone stays until A's frames report the
       delete as merged, checked by indirect reads. Passes at commit 1ed83c7.
   * - MO-07
     - With every tombstone freeable while the link is not up, B's tombstone is
       freed under ``LINK_HOLD`` while A's crossing record still waits in B's
       merge queue behind a blocked record. B then inserts that record.
     - serious
     - While the link is not up, tombstones are freeable only once every peer
       record received has been retired.
     - Bench run test=linkdown: the crossing record queued behind a blocked
       record, ``LINK_HOLD`` set, then the block released. The tombstone stays
       while the record waits. Passes at commit 1ed83c7.
   * - MO-08
     - The only frame that reported a retirement arrived out of sequence at the
       peer, and no later frame was sent because nothing had changed. The
       tombstone never becomes freeable and a held re-learn waits for good.
     - serious
     - A zero-record frame is sent after every ``ACK_TIMEOUT`` cycles without a
       frame sent, whether or not anything changed.
     - Bench run test=crossing: a delete, a re-learn of the key, one dropped
       frame and no other traffic. The re-learn is applied within two
       ``ACK_TIMEOUT`` periods. Passes at commit 1ed83c7.
   * - MO-09
     - The sender's core reset cuts a data frame one beat before its end. The
       next header joins it and lands exactly on the beat that the count
       predicts, so the frame is taken with a record made of header bits.
     - serious
     - The header carries ``check``, the XOR of the frame's records folded to 32
       bits, and a frame whose check does not match is not well-formed.
     - Sync link message model. Bench run test=reset_core: a core reset of the
       sender one beat before the end of a data frame. The peer counts one
       ``FRAMES_REJECTED`` and merges no record of that frame. Passes at commit 1ed83c7.
   * - MO-10
     - Tombstones are released by the peer's acknowledge. The peer acknowledges
       a delete that still waits in its merge queue behind a blocked record,
       applies a crossing local learn first and sends it after the acknowledge.
       The tombstone is already free when the learn arrives, so it is inserted,
       while the peer then applies the delete.
     - serious
     - Each header carries ``merged``, the next peer record that the sender has
       not retired. The release point moves to the ``merged`` value of a frame
       in sequence once every peer record received up to that frame has been
       retired here.
     - Sync link message model. Bench run test=crossing: a delete held in the
       peer's queue by a blocked record and a crossing learn on the peer, then
       both tables read back equal. Passes at commit 1ed83c7.
   * - VR-01
     - The register master moves ``reg_addr``, ``reg_write`` or ``reg_wdata``
       while ``reg_req`` is 1 and the access waits for the core's init. A bridge
       that kept sampling the port would hand the core an access that the master
       never requested under that handshake.
     - minor
     - The interface specification states the rule. The block takes the inputs
       at the second ``clk_reg`` edge that samples ``reg_req`` at 1 and keeps them
       until ``reg_ack`` falls.
     - Bench run test=regs: a write and a read, each moved to another register
       and direction right after that edge while the access waits for the init.
       The first values are performed and the other register keeps its reset
       value. Passes at commit 045c06f (run R10).
   * - VR-02
     - The delete's sequence number in a stash tombstone lies past the 2^14 wrap
       of the tombstone field while the release point lies before it. Read
       without the wrap, the tombstone looks released and a new key takes its
       entry.
     - serious
     - None needed. The window compare wraps as the interface specification
       states (section Tombstones).
     - Bench run test=stash: about 16,000 replacements carry the sequence number
       to the wrap, and the peer's ``merged`` value is held below it. A new key
       with its buckets full and only the unconfirmed stash tombstone free is
       dropped, and the held re-learn follows once the delete is confirmed.
       Passes at commit 045c06f (run R10).
   * - VR-03
     - A migration clears its stash entry in the cycle before the next decision.
       If that decision counted the entry as taken, a blocked peer record retried
       right after the migration would be blocked again, and a learn of a new key
       in the next slot would take the entry, leaving the peer record to be
       dropped at ``MERGE_STALL_LIMIT``.
     - serious
     - None needed. The entry cleared on an edge counts as free in the free-entry
       search of the same edge (Redbud-FSS specification, section New keys,
       stash and migration).
     - Bench run test=stash: three blocked peer records, three stash keys whose
       ways are freed, and learns of a new key every 16 cycles between the
       retries. Every migrated entry goes to a blocked record, ``LEARN_DROPPED``
       counts every learn and ``PEER_DROPPED`` stays 0. Passes at commit 045c06f (run R10).
   * - VR-04
     - The stash entry of a migration is cleared one cycle early, at the edge
       before the table write. No lookup, decision or stash read changes, and
       ``STATUS.STASH_USED`` falls one ``clk_core`` cycle earlier.
     - none
     - None. The interface specification does not fix the cycle in which
       ``STASH_USED`` falls during a migration, and a register read cannot be
       placed on one core cycle, so no run tells the two apart.
     - No run. A simulation with the change shows ``STASH_USED`` one cycle early
       after every migration and the twelve runs passing.
   * - VR-05
     - Two frames in sequence wait for their peer records to be retired. When
       the first frame's records are retired, the count still to retire for the
       second is lost, and the release point moves to the second frame's
       ``merged`` value at once. An older peer learn of a locally deleted key in
       that frame then finds the tombstone freeable and is inserted, while the
       peer has applied the delete.
     - serious
     - None needed. The release point moves only once every peer record
       received up to the end of the frame has been retired (Redbud-FSS
       interface specification, section Tombstones).
     - Bench run test=crossing: two frames of four peer records back to back,
       the first with a ``merged`` value from before a local delete and the
       second with one past it, ending with an older learn of the deleted key.
       That learn is counted in ``STALE_DROPPED`` and the other seven in
       ``PEER_APPLIED``, and a lookup of the key misses. Passes at commit 045c06f (run R10).
   * - VR-06
     - The idle scan reads the moving flag of stash entry 10 for whichever entry
       it examines. In the update slot right after entry 10 migrates, the next
       entry is taken as moving and skipped, so if it could move it does so one
       pass of the scan later, 80 idle update slots on.
     - none
     - None. The Redbud-FSS interface specification lets an idle block move a
       stash entry but fixes neither the order nor the time (section Stash and
       migration).
       Lookups, decisions and register reads stay correct throughout the delay.
     - No run. A simulation with the change passes the twelve runs, and the 44
       migrations of run test=stash fall in the same cycles, because no entry
       there could move right after entry 10 did.
   * - VR-07
     - A scrub slot that finds no freeable tombstone still issues a table write,
       with no way selected. No macro is enabled and no write data register is
       loaded. Only the address registers at the macros take the row, and the
       read data of the following cycle are used by no lookup or update.
     - none
     - None. No port, register or table entry changes.
     - No run. A simulation with the change passes the twelve runs.
   * - VR-08
     - While stash entry 14 is occupied, the idle scan takes every empty stash
       entry as occupied. The step hashes the entry's old key and reads its
       buckets, and the decision selects the entry again, finds it empty and
       changes nothing.
     - none
     - None. The extra read uses the update's own table slot, and its data reach
       no decision, lookup or register.
     - No run. A simulation with the change passes the twelve runs.
   * - VR-09
     - Stash entry 19 never shows as moving. Its migrations and lookups are
       unchanged, and an update of its key in flight already uses the forwarded
       table copy, so the flag would show only in ``TABLE_FLAGS`` of a
       ``TABLE_SELECT`` read that takes the update slot right after the
       migration's decision.
     - none
     - None. The Redbud-FSS interface specification lets a ``TABLE_SELECT``
       read leave out an update decided within the previous eight cycles
       (section Register map), so that read may show the entry as before the migration, live and
       not moving, which is what the change gives.
     - No run. A simulation with the change passes the twelve runs.
   * - VR-10
     - Mutant 7 of run R25: frames that the merge unit ignores (in the quiet
       period after a core reset, or with the link HELD) count as received for
       the framer's ``rx_seen``. A side whose peer sends only ignored frames
       then waits for more replay timeouts before it takes the link DOWN.
     - minor
     - None in the design. The count of timeouts before DOWN is a register
       setting, and the case needs frames from a peer that ignores the link.
     - Release 2.1 added that run to ``test=linkdown``, which the mutant
       passes (``make bench-mutant-cases``, a listed miss). Release 2.3 proves
       the parts of the argument that no port shows it (``make formal-vr10``,
       both engines): on ``fss_merge`` alone, no beat taken while the link is UP
       is ignored, on the RTL and on the mutant, under three rules of the link
       state; on ``fss_framer``, those three rules hold; and on two framers whose
       beat reports differ only where the mutant adds one, no control output
       differs. Joining the three into a statement about ``redbud_fss`` is done by
       hand, so the mutant stays a survivor. Four edits that break the parts
       each end in a counterexample (``make formal-vr10-case``).
       ``make equivalence-vr10`` on the whole netlist still ends undecided.
   * - VR-11
     - Mutant 16 of run R25: bit 122 of counter 12's prefix tree (level 3,
       bit 29) stuck at 1. Bit 30 of the counter then toggles whenever its low
       24 bits are all ones, first about 1.7 x 10^7 events after a clear.
     - none
     - None. A bench run cannot reach 2^24 events of one counter, which the
       sign-off's mutant check allows for long counters. The tree is proven
       equal to the increment of release 1.2 (commit 8b913e5).
     - ``make equivalence-release-rtl`` at commit 8b913e5 (proved). No run.
   * - VR-12
     - Mutant 92 of run R25: the borrow of the framer's 64-record acknowledge
       step stuck at 0. The step is then taken whenever the upper ten bits of
       the two numbers differ, so a zero-record frame goes out up to 63
       records early.
     - minor
     - None in the design, which is proven equal to release 1.2's (commit
       ca7a43b). The interface specification fixes the step at 64 records, and
       the bench counts frames but not the record at which each is sent.
     - ``make equivalence-release-rtl`` at commit acb578e (proved). Release 2.1
       added the run to ``test=link``: the peer sends 600 records one-sided and
       every zero-record frame of the block must step its acknowledge or credit
       by at least 64 records. The sign-off's draw now catches mutant 92 in that
       run, and ``make bench-mutant-cases`` shows the edit failing it.
   * - PD-01
     - In the GDS of release 1.0 (run R08), 12,115 shapes on 17 layers lie
       outside the L, up to 23 nm past the south edge and the north edge of the
       west arm: the row rails with their V1 cuts and pin shapes, the cell layers
       of the first and last rows, the M5 strap ends, the via stacks on the edge
       rail, and the M7 straps with their pins. The abstract stops at the
       outline, so a neighbour abutted on those edges, or the chip's own boundary
       check, meets metal that the abstract does not show.
     - serious
     - The core stands one row inside the south edge and the north edge of the
       west arm, as it did under the notch; the M7 straps are drawn on flush to
       the outline, and the M5 and M6 straps keep their places. To keep the
       starting utilization at 50.0% over the smaller core, the netlist is
       synthesized at the highest effort (Redbud-FSS specification, sections
       Core inset and Starting utilization).
     - ``make check-outline`` in the backend checks holds every shape of the GDS
       inside the L. It fails on the GDS of run R08 (12,115 shapes on 17 layers)
       and on its case under ``tests/cases`` (``make backend-check-cases``), and
       passes on the GDS of run R13.
   * - EC-01
     - The kit's scan flop has only QN. Had synthesis stored a tapped register
       inverted, ``old D OR (select AND peak)`` would force an inverted
       ``core_rdata`` bit to 1 at 0x01C, and the compare would read
       ``stash_used`` with the wrong sense. Every other address would still
       read correctly, so no old test would notice.
     - serious
     - Synthesis keeps every register's polarity, so each QN is the complement
       of the RTL value. The plan states the sense of every tapped net, and the
       reset is taken only through non-inverting buffers.
     - The sign-off's equivalence of the ECO netlist with the patched netlist
       and its register check against the patched RTL, both in run R19. Bench
       runs test=stash and test=regs read peaks from 1 to 40 on the RTL and on
       both netlists (gate simulation in run R19).
   * - EC-02
     - The ECO plan named no checks, only cell counts.
     - serious
     - The plan lists the whole sign-off of the ECO configuration and the own
       checks on the ECO layout (specification of release 1.2, section Release 1.2 ECO, Checks).
     - Run R19 (whole sign-off of the ECO configuration) and the own checks of
       ``make signoff-eco``.
   * - EC-03
     - The plan timed only the endpoints that the ECO touched. Nets that gain a
       load (the clock leaf, ``counter_clear``, which enables the counters'
       clock gates, the read gate's enable, ``stash_used`` and the reset branch)
       move old paths too.
     - serious
     - The whole block is timed in both modes at every corner by the sign-off,
       and the clock report covers slew on every clock net. The run record
       compares setup, hold and clock figures before and after.
     - Run R19, checks slack, clocks and electrical; ``make signoff-eco`` clock
       report at three corners in both modes.
   * - EC-04
     - The interface text said that ``STASH_PEAK`` shows the stash's use
       between two reads, but a read does not restart it, and a peak of
       ``STASH_DEPTH`` was read as a full stash, while freeable tombstones
       count as used.
     - serious
     - The text says that the register covers the time since the last core
       reset or ``COUNTER_CLEAR``, that a read leaves it alone, and that only a
       value below ``STASH_DEPTH`` allows a conclusion. It gives the bounds of
       a read against ``STATUS`` reads.
     - Bench run test=stash: the peak holds 40 while the stash empties, a clear
       with 37 used reads 37, and three reads during a burst stay between the
       ``STASH_USED`` read before and the use after. Run test=regs: reset value,
       ignored writes, the clear with one entry reads 1. Pass in run R19.
   * - EC-05
     - The new flops were first spread over six chains, one each, to keep every
       chain within one flop of the others. The hops from the new flops on an
       ungated leaf into flops on gated branches missed hold at FF by up to
       11 ps in the ECO's timing, and the hops ran up to 78 um.
     - serious
     - The six flops join chain 0 as one group, between two neighbouring flops
       on one ungated leaf, and take that leaf. Chain 0 holds 749 flops and the
       others 743 or 744.
     - ECO stage timing of the touched endpoints; ``make signoff-eco`` scan
       shift through all 16 chains from the ECO's chain list; run R19 slack in
       mode shift.
   * - EC-06
     - The first reset tap was the net straight out of the reset block. It
       carries the ``scan_mode`` bypass from the port, whose path into a new
       flop missed hold at FF by 0.4 ps in the flow's view, where the test
       inputs are free.
     - minor
     - The new flops take the nearest buffered branch of the reset tree.
     - ECO stage timing of the touched endpoints (hold at FF +12.3 ps).
   * - EC-07
     - A new cell and its output net had the same name, which the sign-off's
       netlist reader refuses.
     - minor
     - New cells are named ``u_eco_peak_*`` and their nets ``eco_peak_*``.
     - Run R19, checks structure and equiv.
   * - EC-08
     - A clear that loads 0 in place of the present use changes the register
       for one core cycle only, when no register read can sample it. The bench
       cannot catch that mutant.
     - note
     - None. The interface specification states the restart from the present
       use, which the RTL implements.
     - ``make eco-mutants``: listed as the one survivor of ten hand mutants.
   * - GR-01
     - The stage budget charged 25 ps for the clock and 100 ps for the flop,
       which leaves 611 ps of derated logic. Flops that share only the clock
       root pay 35 to 48 ps of skew and unshared OCV (run R23), and the scan flop
       105 to 128 ps of clock-to-output and setup, so a cone closed to the
       budget misses by up to 31 ps (tombstone to ``stash_used[4]``: 577.8 ps of
       room).
     - serious
     - The budget charges 50 ps for the clock and 115 ps for the flop, about
       550 ps of logic at nominal delay.
     - Run R25: sign-off setup slack at SS in both modes; 0 endpoints within
       25 ps of failing, 540 within 100 ps.
   * - GR-02
     - The plan gave every SRAM its address and write data from registers
       beside it. The replay and merge-queue pairs take address, enable and write
       data from cones of about seven levels (an 8-bit add and a mux), and their
       setup budget is about 395 ps once the latest driver and the unshared
       tree's OCV count, so they keep 25 to 65 ps, not 280.
     - serious
     - The plan states the pairs' budget and cones. No change to the design, as
       the pairs meet with that margin.
     - Runs R24 and R25: setup at SS into ``addr_in`` of the replay and queue
       SRAMs (+65 ps in R24; +73.6 and +90.7 ps in R25); sign-off slack at
       every corner.
   * - GR-03
     - The port budget of 361 ps counted from the mean arrival as if the port
       flop were clocked there. It launches on its late clock and captures on
       its early one, up to 30 ps from the mean, and ``lookup_ready`` failed by
       9.6 ps in run R23 with 344.6 ps used.
     - medium
     - The plan gives about 335 and 300 ps for outputs and 280 to 310 ps for
       inputs. ``lookup_ready`` drives only its port, and a copy (``key_open``)
       drives the internal loads, with an assertion that the two are equal.
     - Run R25: ``lookup_ready`` and every port path at SS; ``make
       check-assertions`` (12 bench runs) and its failing case.
   * - GR-04
     - The 53% bound on the starting utilization was not checked: a netlist
       with 7,700 um2 of cells would start at 53.6% and pass every check.
     - medium
     - The floorplan check sums the synthesized netlist's cells and macros over
       the core and fails above 53%, with a failing case that takes every cell
       at its largest size. The placed and routed figures stay within 48% to
       62%.
     - ``make check-floorplan`` (50.35% in run R25) and ``make
       check-floorplan-cases`` (54.43% on the case).
   * - GR-05
     - The SRAM lead had a lower bound alone. A lead of 218 ps at SS against the
       SRAM's shortest read of 196 ps lets new read data reach the read data
       registers 22 ps before their edge, so hold at SS there rests on the bank
       select and the wire.
     - medium
     - The plan states the upper bound and leaves it to the sign-off's hold
       check at SS, which times every read data register.
     - Runs R24 and R25: hold at SS on ``u_table.read_data`` (+12.9 ps in R24,
       +16.1 ps in R25).
   * - SP-01
     - The first rule made a cluster a control one when control-unit registers
       were the majority within 25 um. The stash and the learn queue fill the
       body, so all 271 ``u_lookup`` registers and 590 of the 612 ``u_table``
       registers had a control cluster as their nearest, and saw more spares
       within 25 um (18.9 and 21.9) than the register block did (17.3).
     - medium
     - A cluster is a lookup-path one when ``u_lookup`` and ``u_table`` hold at
       least a fifth of the registers within 25 um, or when no register is near.
       The floorplan check compares the spares within 25 um of the two groups of
       registers.
     - Run R29: 19 of 45 clusters on the lookup path or at the pins; floorplan
       check item spare_mix and its failing case.
   * - SP-02
     - The cover was taken from the globally placed cells, but the check runs
       on the routed layout, whose port buffers and SRAM clock branch buffers do
       not exist at global placement. On release 2.0's layout a branch buffer at
       (211.1, 91.9) stood 33.4 um from the nearest centre, and the port buffers
       in the south-west corner about 30 um.
     - medium
     - The cover includes the port pins, where the port buffers stand. The
       check judges every placed standard cell of the final layout, clock and
       repair buffers included, and leaves out taps, fill and decap cells only.
     - Floorplan check item spare_cover on the placed and the routed layout of
       run R29, and its failing case.
   * - SP-03
     - The plan's load enable (an ``AO22`` with an inverter on ``QN``) needs an
       ``AO22`` a bit, six for a ``STASH_PEAK``-sized register, but the spare
       set gives one ``AO22`` a cluster and 833 control registers have fewer than
       six clusters within 50 um.
     - medium
     - The plan uses ``D`` = AOI22(``load``, ``~d``, ``~load``, ``QN``), which
       takes the six ``AOI22x1`` and eight ``INVx1`` that the ``STASH_PEAK``
       set holds within 50 um.
     - Floorplan check item spare_reach (the set within 50 um of every control
       register and port) and its failing case.
   * - SP-04
     - The top-up followed control registers only. The buffer of
       ``sync_rx_ready`` at (147.9, 200.5) had two clusters within 50 um with no
       ``AND2``, ``OR2``, ``MAJ``, ``AND4`` or ``NOR3``, and about 35 buffers of
       the register port and the receive handshake fell short the same way.
     - medium
     - The control ports (``reg_*`` and every ``valid``, ``ready`` and ``last``)
       are anchors of the top-up beside the control registers, and each anchor
       has at least two centres within 46 um.
     - Run R29 stage report (10,442 anchors); floorplan check item spare_reach.
   * - SP-05
     - One ``TIELO`` a cluster at 24 inputs ties 840 inputs, against at least
       1,025 spare inputs, so the plan's tie count and its 60 um2 were low.
     - minor
     - The stage adds a ``TIELO`` for every 24 inputs, and the plan gives the
       run's count and area.
     - Run R29: 141 tie cells, 92.6 um2 of spares without them; floorplan
       check item spare_ties.
   * - SP-06
     - The floorplan check counted every cell with a scan input as a flop that
       must be on a chain, and its tie rule would have failed on every spare
       flop's clock pin.
     - minor
     - The floorplan check and the scan shift check leave spare flops out of
       the chain count, and the tie rule takes the clock pin on ``clk_core``'s
       network.
     - Floorplan check items chains and spare_ties with their failing cases;
       scan shift check on run R29 (68 spare flops on no chain).
   * - SP-07
     - 17 ``u_framer`` registers near (216.6, 123.3) had one cluster within
       46 um, so the whole ``STASH_PEAK`` set went into one cluster on the top
       row under the notch, about 7.5 um2 where 6.7 um2 was free within 3 um,
       and would spread past the legalization margin.
     - minor
     - A cluster takes at most 40 cells, and an anchor with fewer than two
       centres within 46 um gets another centre.
     - Floorplan check item spare_reach on the legalized and routed cells of
       run R29.
   * - MF-01
     - The last replay timeout in the same cycle as a ``LINK_RESTART`` write or
       a received ``init``. The link-state table gave both as exits from UP with
       no priority, so ``LINK_LOST`` could be set although the link did not go
       DOWN, as far as the specification said.
     - medium
     - None in the design: the timeout takes the link DOWN over a restart and
       over the ``init``, which is not answered. The interface specification now
       says so for ``LINK_DOWN``, ``LINK_RESTART`` and a received ``init``, and
       keeps ``LINK_HOLD`` as the one that wins.
     - Equivalence of the ECO's netlist with the patched RTL (sign-off equiv
       and rtl). No bench run can place a write or a beat in the timeout's
       cycle from the ports, so the case is not simulated.
   * - MF-02
     - A new flop put into a scan hop that has a hold buffer takes the buffer's
       output on its ``SI`` and drives the next flop's ``SI`` directly, so the
       hop that needed the buffer loses it and can miss hold at FF in shift.
       Two new flops into chains of 744 also leave the chains two flops apart.
     - medium
     - The stage passes over hops with a hold buffer, and puts each flop into
       one of the shortest core chains, so the chains stay within one flop.
     - Run R34: chains 6 and 13, no hold buffer on either hop, 743 or 744
       flops in every core chain, +21.1 ps of hold at FF on the touched
       endpoints. Run R35: hold at FF in shift +4.6 ps, as in release 2.1.
   * - MF-03
     - ``STASH_PEAK`` of ``STASH_DEPTH`` with ``STASH_FULL`` at 0 was said to
       mean that no record found the stash full. After a clear of ``STASH_FULL``
       alone, ``STASH_PEAK`` still holds the peak from before it.
     - minor
     - The interface specification qualifies the inference with both clears.
     - Bench run test=full reads ``STASH_PEAK`` 40 with ``STASH_FULL`` 0.
   * - MF-04
     - The ``LINK_LOST`` set took the one ``NOR3x1`` within reach of the
       framer's registers, so the ``STASH_PEAK`` set was no longer whole there.
     - minor
     - The set is built from ``NOR2x1`` and ``AND2x2`` on ``records_out``, which
       also removes the setup cost on the framer's sequence compare. The
       floorplan check reports the anchors that the taken spares leave short.
     - Run R34 stage report and floorplan check item spare_reach (notes).
   * - MF-05
     - The timing section said every new path passes four gates and named no
       long wire. The clear passes six spare gates, and the ``LINK_LOST`` clear
       and read each run about 100 um on an x1 driver.
     - minor
     - The plan lists the three long paths. Slew and capacitance of the new nets
       are judged by the sign-off.
     - Sign-off of run R35: electrical and slack checks.
   * - MF-06
     - The plan counted two revision nets a bit, while release 2.1's plan said
       the unused cell's output is open.
     - minor
     - Each cell of a pair drives a net of its own, the unused one a net with no
       load, and a moved bit changes both. The plan now says so.
     - Run R34 net list: four revision nets changed.
   * - MF-07
     - The router may move a neighbour's wire to make room, and nothing
       excluded the clock nets, whose wires the frozen clock tree item does not
       compare.
     - minor
     - The run record lists every net whose wires changed against release
       2.1's DEF.
     - Run R34: 57 nets rerouted, 54 with new pins and three neighbours, none
       of them a clock net.
   * - RL-01
     - The cover radius of 21 um leaves 4 um for the bins, the spread of a
       legalized cluster and every later move. The next stage bounds no move,
       and the clock tree, repair and hold buffers come after the stage, so a
       cell binned near 21 um can end beyond 25 um on the final layout.
     - serious
     - The plan gives the budget and names the routed layout as the judge: the
       floorplan check runs on the routed database in ``make signoff``, with the
       later cells included. With the logic held, the spares' spread is
       measured by the stage.
     - Run R41: every spare within 2.5 um of its centre, farthest cell 20.8 um
       from a spare on the routed layout (floorplan check item spare_cover).
   * - RL-02
     - The plan said the two sticky-bit edits cannot be reached from the ports,
       yet a bench that sweeps a ``STATUS_CLEAR`` write or a ``LINK_HOLD`` write
       across the cycle of the set could line them up, so the sentence claimed
       too much. The framer's proof also takes ``LINK_HOLD`` as a free input.
     - medium
     - The plan now says that no bench run reaches them, and that the framer's
       proof takes ``LINK_HOLD`` and the register commands as inputs. The path
       from the ``LINK_HOLD`` register to the framer is covered by the bench's
       link runs and the equivalence with release 2.2's RTL. No sweep was added
       to the bench.
     - ``make formal`` and ``make bench-mutant-cases`` (rows RL-05 and RL-06).
   * - RL-03
     - The stitch orders branches by the number of clock gates, not by their
       arrival. Two gated branches of equal depth can arrive 15 ps apart, so a
       hop between them is still captured late, and the floorplan check passes
       it.
     - medium
     - None in the stitch, which runs before the tree exists. The plan says so,
       and the hold repair pads such a hop on its scan input, which is no
       functional path.
     - Run R41: 433 hold buffers on scan inputs (7,022 in release 2.2); every
       hold path between two flops at FF has 9.6 ps or more.
   * - RL-04
     - Cut from one order, chains 0 to 9 hold gated flops alone. A spare flop of
       a later metal fix sits on the ungated tree, so the plan's rule of a
       shortest chain between ungated neighbours finds no such place there, and
       the floorplan check would fail the hop that it makes into a gated flop.
     - minor
     - The plan's rule for a spare flop now names chains 10 to 14, which may
       then be one flop longer.
     - Scan chains of run R41: chains 11 to 14 free alone, chain 10 partly.
   * - RL-05
     - Release 2.2's edit in which a ``STATUS_CLEAR[6]`` in the cycle of a
       ``STASH_FULL`` set wins over the set survived every bench run, because
       none lines up the two events in one cycle.
     - medium
     - None in the design. A proof on ``fss_regs`` alone states that a set
       event leaves the bit at 1 in the next cycle whatever a clear does, with
       the keep, clear, reset and read rules of ``STATUS``. It assumes that the
       bridge holds its request and data until the acknowledge.
     - ``make formal`` (job regs_sticky) passes on the RTL, and ``make
       bench-mutant-cases`` catches the edit (case bench_clear_beats_set, a
       counterexample within three cycles).
   * - RL-06
     - Release 2.2's edit that sets ``LINK_LOST`` although ``LINK_HOLD`` takes
       the link to HELD in the cycle of the last replay timeout survived every
       bench run, for the same reason.
     - medium
     - None in the design. A proof on ``fss_framer`` alone states that the set
       pulse comes only when the link goes from UP to DOWN, never under
       ``LINK_HOLD``, and on every such change without a ``LINK_DOWN`` write. A
       second proof on two framers keeps the pulse when a ``LINK_DOWN`` write
       meets the last timeout.
     - ``make formal`` (jobs framer_link_lost and framer_lost_with_down) passes,
       and ``make bench-mutant-cases`` catches the edit (case
       bench_link_lost_held). ``make formal-cases`` shows each proof failing on
       an edit.
   * - PW-01
     - Every SRAM gate is built as ``ICGx1``, which ``fss_clock_gate``
       instantiates, and synthesis and repair never change a clock gate. On the
       SRAM clock pin's 25 fF and up to 10 fF of wire it gives 290 to 405 ps
       edges at SS against 80 ps, and 67 to 90 ps of delay at FF, which takes
       the SRAM lead below zero and the enable budget below the replay and queue
       cones.
     - serious
     - The placement stage swaps each SRAM's gate to ``ICGx8DC`` before it
       places it, and the floorplan check fails on any other cell (item
       ``sram_gates``).
     - Run R44 (``ICGx1``) failed the sign-off's electrical check on six gated
       nets, 387 ps worst. Runs R45 and R46 pass it. Failing case
       ``floorplan_sram_gate_small`` of ``make check-floorplan-cases``.
   * - PW-02
     - The gates of way 0, whose clock pins lie on the north edge, find no free
       site within 60 um, because one blockage covers the whole north-west block
       with the gap between its macro rows, and placement stops.
     - serious, as reported
     - None needed. The blockages cover each macro row with its halo, so four
       rows stay open between the two rows of a block. The plan now gives the
       gates' places as measured.
     - Run R44 placed all twenty gates, way 0's 44.0 um from their pins and the
       others at most 25.5 um. The floorplan check holds them within 45 um
       (failing case ``floorplan_sram_gate_far``).
   * - PW-03
     - The proof against release 2.3 cannot pass as planned. The equivalence
       checker compares each macro as a box at its pins, ``clk`` included, and a
       gated macro's ``clk`` differs from release 2.3's ``clk_core``. Every copy
       fails, so the planned failing case shows nothing.
     - medium
     - The proof runs on a model of the netlist in which each SRAM gate is
       read as an enable of its macro (Redbud-FSS specification, section
       Equivalence with release 2.3). The failing case gates each table macro
       by its neighbour bank's enable.
     - ``make equivalence-release-2.3``: EQUIVALENT. ``make
       equivalence-release-2.3-case``: NOT-EQUIVALENT. The model refuses a
       netlist with a macro left ungated.
   * - PW-04
     - ``ram_clock_on_access`` fires in all twelve bench runs on the first clock
       edges, before the core reset, where the gate's enable and so its output
       are unknown.
     - medium
     - Edges with the enable unknown are not judged. Every edge with the enable
       known low still fails.
     - ``make check-assertions`` passes in all twelve runs. Case
       ``assertions_gate_always_on`` (gate held open) fails the assertion while
       the bench passes.
   * - PW-05
     - The read-data rule as first worded is false for two registers and leaves
       one reader out. The framer's beat staging loads the pair's held word in
       every reset cycle, the table's ``read_data`` reloads from banks that were
       not enabled after an update write masked to another way, and the frame
       check's fold of the pair's word was not named.
     - minor
     - The assertions are held off in reset, the table's rule is stated for the
       cycle after a read, and ``replay_check_after_read`` covers the frame
       check.
     - ``make check-assertions`` passes. ``make check-assertions-case`` fails
       on each of its five edits.
   * - PW-06
     - The replay and merge-queue pairs take their enables from logic cones,
       which took 330 to 370 ps at SS in run R24. Against the gate's early clock
       and its 92 ps of enable setup they keep between +1 and -39 ps.
     - serious, by the budget
     - A cap on those pairs' SRAM lead at SS, or a register loaded one cycle
       ahead, was planned in case. Neither was needed: with the gates beside the
       macros the cones came out short.
     - Run R46, sign-off timing at SS: replay enables +83.7 ps, queue enables
       +87.2 ps, table banks +193.0 ps or more.
   * - PW-07
     - Each root delay buffer that the SRAM lead needs takes about 13 ps of
       hold at SS from the read data into the table's ``read_data``, which had
       11.9 ps in run R41, and the flow's loop has no bound of its own below
       its limit of ten buffers.
     - medium
     - The stronger gate (row PW-01) keeps its delay in the lead small. The
       sign-off judges hold at every corner.
     - Run R46: three root delay buffers (four in release 2.3), hold at SS
       +15.2 ps on ``read_data[1]``. Run R56, the signed-off layout: three
       buffers, hold at SS +14.2 ps on ``read_data[33]``.
   * - DF-01
     - A stash step takes its key at arbitration and the entry's fields three
       cycles later, with the decision before it in between. A step for a
       freeable tombstone met the live fields of the key that had just taken
       its entry, wrote the deleted key into a table way as live and cleared the
       entry, so the new key missed and the deleted one hit. A ``TABLE_SELECT``
       read of the stash mixed the two keys the same way.
     - serious
     - A step on an entry that the decision before rewrote with another key is
       dropped, and a read shows that decision's key.
     - Run ``stash_rewrite`` (link down and up, reads of entries 0, 20 and 39)
       passes; on release 3.0 it loses four keys and mixes 4 to 5 reads of each
       entry.
   * - DF-02
     - The merge queue read one record ahead, and a frame's stores take its
       one port, so peer records merged at 0.19 to 0.21 a cycle while frames of
       16 arrived every 64 cycles, against one every four cycles.
     - serious
     - Five records are read ahead, the depth that one frame of 16 needs.
     - Run ``peer_rate``, frames of 16, 4 and 2 at one record every four
       cycles: 0.248 to 0.249 a cycle; on release 3.0 0.202, 0.209 and 0.234.
   * - DF-03
     - A timer register written with 0 was compared as 0, so with
       ``REPLAY_TIMEOUT`` 0 a replay started every second cycle and no data
       frame left the block, and the other five timers acted a cycle early.
     - serious
     - A write of 0 stores 1, and the register still reads 0.
     - Run ``timer_zero`` finds no port difference between 0 and 1 for any of
       the six timers; on release 3.0 ``REPLAY_TIMEOUT`` 0 sends no record.
   * - DF-04
     - With five records read ahead, frames sent back to back from a backlog
       still held reads off: 52 update slots were lost in the first 270 cycles
       of a 1,920-record backlog.
     - medium
     - A store that would leave the read-ahead empty waits a cycle for a read,
       at most once in three cycles, and ``sync_rx_ready`` is low for at most
       two cycles in a row.
     - Run ``peer_rate``, backlogs sent back to back in frames of 16, 4 and 2:
       one record every four cycles, and ``sync_rx_ready`` never low for more
       than 8 cycles (2 seen). With five records read ahead alone, the frames
       of 16 and 4 fail.
   * - VR-13
     - Mutant 106: ``u_stash.g_entry[19].moving`` stuck at 0. An update that
       meets a migrating entry acts on the table copy whether or not the flag
       is set, so the flag shows only in ``TABLE_FLAGS[3]``, for one update slot.
     - minor
     - None in the design.
     - Run ``stash_rewrite`` sweeps ``TABLE_SELECT`` reads of stash entries 0,
       10, 19, 30 and 39 one cycle at a time across their migration, and some
       read must show the entry moving. The sign-off's draw catches mutant 106
       (17 of 20 control mutants). Entries other than those five are not swept.
   * - VR-14
     - Mutant 93: entry 10's term of ``u_stash.read_moving`` inverted. While
       entry 10 moves, the step of entry 11 is skipped for a whole pointer turn.
     - minor
     - None in the design.
     - Run ``stash_rewrite`` gives every stash key of a full stash a way, and
       ``STASH_USED`` must read 0 after 2 x ``STASH_DEPTH`` idle update slots,
       in two passes half a pointer turn apart. The draw catches mutant 93.
   * - VR-15
     - Mutant 28: the migration's stash clear one slot early (slot 2). A lookup
       taken in slot 0 reads the table before the write but has searched the
       stash before the clear, and one taken in slot 2 searches the stash after
       the clear but reads the table after the write, so every lookup still
       hits. Only ``STASH_USED`` falls one cycle sooner.
     - minor
     - None. No register read can be placed on one core cycle.
     - Survives. The bench's lookups at full rate across migrations pass on it.
   * - VR-16
     - Mutant 95: ``scrub_table`` stuck at 1. Each scrub then issues a table
       write with an empty mask, which enables no bank and changes nothing but
       the address registers in a cycle whose read data nobody takes.
     - minor
     - None. It costs power alone.
     - Survives.
   * - VR-17
     - Mutant 99: entry 14's term of ``u_stash.read_occupied`` stuck at 1.
       Steps are issued for the entry while it is empty, and find nothing to do.
       A key written into it just before its step changes only which entry
       moves first, which the interface specification leaves open.
     - minor
     - None.
     - Survives.
   * - VR-18
     - ``compare_right[1]`` of each way in ``fss_update.sv`` takes
       ``b_record[22:10]`` instead of ``b_record[23:10]``, so the tie compare of
       an entry read from the table drops bit 13 of the record's backend. A
       record of the stored version whose backend has bit 13 set then loses
       where the version rule (interface specification, section Version rule)
       makes it win, as does a delete against a live entry whose backend is
       ``14'h1fff`` or more, and the record is counted in ``STALE_DROPPED``,
       is not sent to the peer, and leaves the stored backend. The table run's
       written ties used backends of 40 to 100, and all twelve runs passed
       with the edit.
     - medium
     - None in the design; the RTL is right. The compare of an entry that the
       update before has just decided, and the stash's, use the package's
       ``record_wins`` and are other logic.
     - Run ``table`` places a stored entry in each way and, 30 cycles or more
       later, sends a record of the same version: for each of the 14 backend
       bits one that wins on the bit while its lower bits say it loses and one
       that loses on it while they say it wins, and a delete against backends
       ``14'h3ffe``, ``14'h1fff`` and a random one (124 cases). Each entry is
       read through ``TABLE_SELECT`` and each key looked up. With the edit the
       run fails on ``tie of equal versions read from way`` (50 cases in the
       RTL simulation, 44 with the sign-off's simulator); ``make
       bench-ci-cases`` (in CI) and ``make bench-mutant-cases`` (case
       ``bench_tie_backend_msb``) require it. The sign-off's draw of release
       3.1 still catches 27 of 30 mutants (run R66). One-line edits of the
       version compare of the read ways were not tried.
