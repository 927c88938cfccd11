Redbud-FSS interface specification
===================================

Redbud-FSS holds one packet pipeline's connection table and mirrors every
change to the matching unit in the peer switch. The pipeline learns entries
and looks keys up on the west edge. The unit exchanges records with its peer
over two 256-bit valid/ready links at the inner edges of the notch, and
software reaches it through a four-phase register port on the south edge.

This note says what can be seen at the ports and registers. How the block is
built is in the Redbud-FSS specification.

Release 2.0 is a speed grade of release 1.2. ``clk_core`` runs at 769 ps
(1.30 GHz) where releases 1.0 to 1.2 ran at 943 ps, and nothing else that this
note states changes: every port, register, field, reset value and latency is the
same, counted in ``clk_core`` edges. Times that software sets in cycles
(``FRAME_TIMEOUT``, ``ACK_TIMEOUT``, ``REPLAY_TIMEOUT``, ``INIT_RETRY``,
``DOWN_PROBE`` and ``MERGE_STALL_LIMIT``) are therefore 18% shorter in time at the grade's clock, and
software that means a fixed time must scale them by 943/769.

Release 2.1 adds the read-only register ``REVISION`` at 0x008, which was
unmapped before, and changes nothing else at the ports or registers. It also
carries spare cells for fixes in metal alone, which no port or register can see.

Release 2.2 is a fix in metal alone on release 2.1. It adds two sticky bits to
``STATUS``, ``STASH_FULL`` in [6] and ``LINK_LOST`` in [7], their clears in
``STATUS_CLEAR``, and ``REVISION`` reads 0x00000202. Releases up to 2.1 read 0 in
``STATUS[7:6]`` and ignore writes to ``STATUS_CLEAR[7:6]``. Nothing else at the
ports or registers changes.

Release 2.3 carries release 2.2's function in its RTL and is laid out on new
base layers. ``STATUS[7:6]`` and ``STATUS_CLEAR[7:6]`` behave as in release 2.2
in every cycle, and ``REVISION`` reads 0x00000203. Nothing else at the ports or
registers changes.

Release 3.0 carries release 2.3's function and cuts its power inside the block,
where no port or register can see it. ``REVISION`` reads 0x00000300. Nothing
else at the ports or registers changes.

Release 3.1 corrects three rules that release 3.0 broke. A migration or a
``TABLE_SELECT`` read no longer mixes a stash entry's key with the fields of the
key that the update before it wrote there, peer records take every update slot
while they wait, however their frames arrive, and a timer register written with 0
acts as 1. ``sync_rx_ready`` can be low for two cycles in a row (section Sending),
and ``REVISION`` reads 0x00000301. Nothing else at the ports or registers
changes.

Conventions
-----------

* Every port except the clocks, resets and ``scan_mode`` is synchronous to one
  clock. A rising edge of that clock is called an edge, and edges are numbered
  from the one in question.
* A valid/ready transfer takes place at an edge at which valid and ready are
  both 1. A testbench that samples at rising edges sees both at 1 at that edge.
* An output that the block loads at edge n is seen by such a testbench at
  edge n + 1. Latencies in this note count from the transfer edge to the edge
  that loads the output, so a lookup transferred at edge 0 with latency 6 has
  ``result_valid`` loaded at edge 6 and sampled as 1 at edge 7.
* Sequence numbers are 16 bits and compare by serial-number arithmetic:
  a is older than b when (b - a) mod 2^16 lies in 1 to 32767.
* Reserved fields are sent as 0 and ignored on receipt.

Ports
-----

Budgets are the external input or output delay of each port against its clock.
The block's side of every budgeted port is checked with a ``BUFx4_ASAP7_75t_L``
driver and a 10 fF load. Every input goes straight into a flop and every output
comes straight from a flop. The learn and receive ports have a two-entry skid
buffer, and the lookup port a single key register that is only offered in time
for its slot, so every ``ready`` is registered and never waits for ``valid``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 12 38

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Edge of the outline
   * - ``clk_core``
     - 1
     - in
     - 769 ps (943 ps up to release 1.2)
     - none
     - south
   * - ``rst_core_n``
     - 1
     - in
     - asynchronous
     - none
     - south
   * - ``clk_reg``
     - 1
     - in
     - 10 ns
     - none
     - south
   * - ``rst_reg_n``
     - 1
     - in
     - asynchronous
     - none
     - south
   * - ``learn_valid``
     - 1
     - in
     - ``clk_core``
     - 380 ps
     - west, upper half
   * - ``learn_ready``
     - 1
     - out
     - ``clk_core``
     - 380 ps
     - west, upper half
   * - ``learn_data``
     - 128
     - in
     - ``clk_core``
     - 380 ps
     - west, upper half
   * - ``lookup_valid``
     - 1
     - in
     - ``clk_core``
     - 380 ps
     - west, lower half
   * - ``lookup_ready``
     - 1
     - out
     - ``clk_core``
     - 380 ps
     - west, lower half
   * - ``lookup_key``
     - 104
     - in
     - ``clk_core``
     - 380 ps
     - west, lower half
   * - ``result_valid``
     - 1
     - out
     - ``clk_core``
     - 380 ps
     - west, beside ``lookup_key``
   * - ``result_data``
     - 26
     - out
     - ``clk_core``
     - 380 ps
     - west, beside ``lookup_key``
   * - ``sync_tx_valid``
     - 1
     - out
     - ``clk_core``
     - 330 ps
     - notch, south edge
   * - ``sync_tx_ready``
     - 1
     - in
     - ``clk_core``
     - 330 ps
     - notch, south edge
   * - ``sync_tx_data``
     - 256
     - out
     - ``clk_core``
     - 330 ps
     - notch, south edge
   * - ``sync_tx_last``
     - 1
     - out
     - ``clk_core``
     - 330 ps
     - notch, south edge
   * - ``sync_rx_valid``
     - 1
     - in
     - ``clk_core``
     - 330 ps
     - notch, west edge
   * - ``sync_rx_ready``
     - 1
     - out
     - ``clk_core``
     - 330 ps
     - notch, west edge
   * - ``sync_rx_data``
     - 256
     - in
     - ``clk_core``
     - 330 ps
     - notch, west edge
   * - ``sync_rx_last``
     - 1
     - in
     - ``clk_core``
     - 330 ps
     - notch, west edge
   * - ``reg_req``
     - 1
     - in
     - ``clk_reg``
     - 5 ns
     - south
   * - ``reg_ack``
     - 1
     - out
     - ``clk_reg``
     - 5 ns
     - south
   * - ``reg_write``
     - 1
     - in
     - ``clk_reg``
     - 5 ns
     - south
   * - ``reg_addr``
     - 16
     - in
     - ``clk_reg``
     - 5 ns
     - south
   * - ``reg_wdata``
     - 32
     - in
     - ``clk_reg``
     - 5 ns
     - south
   * - ``reg_rdata``
     - 32
     - out
     - ``clk_reg``
     - 5 ns
     - south
   * - ``scan_mode``
     - 1
     - in
     - static
     - none
     - south
   * - ``scan_en``
     - 1
     - in
     - static
     - none
     - south
   * - ``scan_in``
     - 16
     - in
     - shift clock of the chain
     - 3 ns
     - south
   * - ``scan_out``
     - 16
     - out
     - shift clock of the chain
     - 3 ns
     - south

In functional operation ``scan_mode`` and ``scan_en`` must be 0. ``scan_out`` is
0 in the RTL and carries the chains only in the stitched netlist. Chains 0 to 14
shift on ``clk_core`` and chain 15 on ``clk_reg``.

Data formats
------------

Key and record
~~~~~~~~~~~~~~

A key is 104 bits, ``{src_ip[31:0], dst_ip[31:0], src_port[15:0],
dst_port[15:0], protocol[7:0]}``, with ``src_ip`` in bits 103:72. ``lookup_key``
carries a key. ``learn_data`` and every record of the sync link carry a record:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 127:24
     - ``key``
     - connection key
   * - 23:10
     - ``backend``
     - backend index, ``14'h3fff`` marks a delete
   * - 9:0
     - ``version``
     - pool version

A record whose backend is ``14'h3fff`` is a delete. It removes the key and is
mirrored like any other record.

Table entry
~~~~~~~~~~~

The table holds 4,096 entries in four ways of 1,024. An entry stores the key's
signature, not the key.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 63:28
     - ``signature``
     - 36-bit signature of the key
   * - 27:14
     - ``backend``
     - backend index, or for a tombstone bits 13:0 of its delete's sequence number
   * - 13:4
     - ``version``
     - pool version
   * - 3:0
     - ``state``
     - bit 0 live, bit 1 tombstone, bit 2 peer, bit 3 always 0

An empty entry is all zero, and reads so in ``TABLE_FLAGS`` and ``TABLE_DATA``.
``peer`` is 1 when the last record applied to the entry came from the peer.

Result
~~~~~~

``result_data`` is ``{hit, peer, backend[13:0], version[9:0]}`` with ``hit`` in
bit 25. A hit returns the live entry's peer bit, backend and version. A miss
returns all zero. ``result_data`` has no meaning while ``result_valid`` is 0.

Hash
~~~~

Each way w (0 to 3) gives the key one bucket, at index ``idx_w``. All rotations
are left rotations of the named width, and ``^`` is XOR.

* ``kw = rotl104(key, 17*w)``, ``kp = {6'b0, kw}`` (110 bits), and
  ``c_j = kp[10j+9:10j]`` for j = 0 to 10.
* ``idx_w`` is the XOR over j of ``rotl10(c_j, j mod 10)``, XORed with
  ``H[w]``, where ``H`` is ``10'h2A5``, ``10'h15A``, ``10'h3C3`` and ``10'h0F0``
  for w = 0, 1, 2 and 3.
* ``kq = {4'b0, key}`` (108 bits) and ``d_j = kq[36j+35:36j]`` for j = 0 to 2.
* ``signature = d_0 ^ rotl36(d_1, 11) ^ rotl36(d_2, 22) ^ 36'h9E3779B97``.

Bits 9:8 of ``idx_w`` select the bank of way w and bits 7:0 the address within
it. ``TABLE_SELECT`` names an entry by way and ``idx``.

Table behaviour
---------------

Lookup
~~~~~~

A key is found in the table when one of its four buckets holds an entry with
its signature, and in the stash when a stash entry holds the full key. A lookup
hits only a live entry. A tombstone or an empty entry is a miss.

* Two keys with the same signature and a shared bucket are one key to the block.
  This is a property of the signature and needs no test.
* Where the table and the stash both hold the key (during a migration), the
  table's copy is returned.
* Where more than one way matches, the lowest way is returned.

Version rule
~~~~~~~~~~~~

For 10-bit versions, a is newer than b when d = (a - b) mod 1024 lies in 1 to
511, or d = 512 and bit 9 of a is 1. A record replaces the stored entry when its
version is newer, or equal with a larger backend. A delete therefore wins any
tie. A tombstone compares as a delete (backend ``14'h3fff``), whatever its
backend field holds. Local and peer records follow the same rule, so the two
units converge.

A record that finds its key and loses the compare is stale. It is counted in
``STALE_DROPPED`` and has no other effect. A second learn of an entry with the
same version and backend is stale too.

Tombstones
~~~~~~~~~~

Only a local delete leaves a tombstone. The tombstone keeps the signature and
the delete's version, and holds bits 13:0 of the delete's sequence number ``s``
in its backend field. It stays until the peer has merged the delete.

A peer record is retired when the update unit has applied it, found it stale or
dropped it at ``MERGE_STALL_LIMIT``. Every frame carries in ``merged`` how far
its sender has retired the records it received (section Sending). The block
keeps a release point ``a``, 0 after a core reset:

* ``a`` moves to the ``merged`` value of a well-formed frame taken in sequence
  while the link is up, once every peer record received up to the end of that
  frame has been retired. A frame is taken in sequence when its records are kept,
  or when it has no records and its ``seq`` equals the next expected record.
* A ``merged`` value m is ignored unless (m - a) mod 2^16 <= (n - a) mod 2^16,
  where ``n`` is the sequence number of the next record to be pushed.
* At most two values wait for retirement, the oldest and the newest. A newer
  value replaces the newest, so the release can lag a steady stream of frames
  but does not stop.
* An ``init`` exchange leaves ``a`` unchanged.

With ``s``, ``a`` and ``n`` taken modulo 2^14, a tombstone is not freeable exactly
when (s - a) mod 2^14 < (n - a) mod 2^14. While the link is not up, every
tombstone is freeable once every peer record received has been retired.

A freeable tombstone is treated as an empty entry by every decision. The block
also rewrites freeable tombstones, in the table and in the stash, as empty in
update slots that have no other work. When this happens is not specified.

Update decisions
~~~~~~~~~~~~~~~~

Local records come from the learn port and peer records from accepted sync
frames. The entry E of a record is the live entry or unfreeable tombstone that
matches its key, as for a lookup.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Record
     - E
     - Outcome
   * - local learn
     - none
     - insert live, peer 0
   * -
     - live
     - replace if newer (peer 0), else stale
   * -
     - tombstone
     - held: the learn stays at the head of the learn queue and is retried until
       the tombstone is freeable, then inserted as a new key
   * - local delete
     - none
     - insert a tombstone
   * -
     - live or tombstone
     - if newer, tombstone with the delete's version and sequence number, else
       stale
   * - peer learn
     - none
     - insert live, peer 1, or blocked when there is no room
   * -
     - live or tombstone
     - if newer, live with the record's fields and peer 1, else stale
   * - peer delete
     - none
     - no change (counted as applied)
   * -
     - live or tombstone
     - if newer, the entry becomes empty, else stale

A held learn does not stop peer records. A peer delete never leaves a
tombstone.

An insert takes, in this order: the freeable tombstone of the same key, the
lowest way 0 to 3 whose bucket is empty or holds a freeable tombstone, a free
stash entry. With none, a local record is dropped and counted in
``LEARN_DROPPED``, which never stalls the learn port, and a peer record is
blocked. A blocked peer record is retried in later update slots and keeps
the peer records behind it waiting. After ``MERGE_STALL_LIMIT`` cycles blocked
it is dropped, counted in ``PEER_DROPPED``, and ``OUT_OF_SYNC`` is set.
No held learn or blocked peer record is retried in the update slot that follows
a retry of either. That slot goes to a record that is not waiting, or else to
migration, so a migration can make room for a blocked record.

Every local record that is applied (inserted, replaced or turned into a
tombstone) is pushed to the sync link exactly once, in the order of decision,
and counted in ``LEARN_APPLIED``. It takes the next sequence number even while
the link is not up, and is then counted in ``RECORDS_LOST`` instead of being
sent. Peer records are never pushed.

Known limit: a local learn that is applied after a peer delete of its key was
merged, and is not newer than that delete (older, or of the same version), finds
no entry and is inserted as a new key. The key is then live on this unit. On the
peer it is live if the peer's tombstone was released before the learn arrived,
and deleted otherwise. Bringing the two units back into agreement on such a key
is left to software.

Stash and migration
~~~~~~~~~~~~~~~~~~~

The stash holds ``STASH_DEPTH`` entries (40 in this build) of full records with
live, tombstone, peer and moving flags. ``STATUS.STASH_USED`` counts the entries
in use. Update slots with no other work go in turn to migration and to the
tombstone scrub, and visit every stash entry once in 2 x ``STASH_DEPTH`` such
slots. A migration moves a stash entry to an empty way of its key. The entry is
flagged as moving, the table copy is written, and the stash entry is freed only
after every lookup that read the table before that write has searched the stash. A migration therefore never
makes a key miss. Which entry moves first is not specified.

Learn port
----------

A learn is transferred when ``learn_valid`` and ``learn_ready`` are both 1. The
block takes no notice of ``learn_valid`` between transfers, so a sender may
withdraw it. Accepted learns are applied in the order of transfer.

``learn_ready`` is 0 while the core is in reset or initializing, and otherwise
only when the learn queue is full. The queue fills when records arrive faster
than the update slots take them, while its head is held by a tombstone, or while
the link is up and fewer than four replay entries are free (the head then waits
for acknowledges). While the link is not up the replay buffer never holds
learns back.

Every accepted learn is counted exactly once, when it is decided, in
``LEARN_APPLIED``, ``LEARN_DROPPED`` or ``STALE_DROPPED``.

Lookup port and results
-----------------------

A lookup is transferred when ``lookup_valid`` and ``lookup_ready`` are both 1,
and counted in ``LOOKUPS``. Its result is loaded exactly 6 edges after the
transfer when it falls on a lookup slot and 7 edges after when it does not. The
table's four-cycle schedule is not visible at the ports, so a testbench checks
for 6 or 7. Results come in the order of transfer, one ``result_valid`` cycle
each, with no back-pressure. Hits are counted in ``LOOKUP_HITS``.

``lookup_ready`` is 0 while the core is in reset or initializing. With
``lookup_valid`` held at 1 the block takes one lookup every two cycles on
average, and ``lookup_ready`` is never 1 when a lookup taken would have to wait
more than one cycle for its slot.

A lookup transferred 24 or more edges after a learn of the same key, with no
other update waiting, sees that learn's effect when the learn was applied. An
earlier lookup can return the entry from before or after the learn. It never
returns a mix of the two.

Throughput
~~~~~~~~~~

The table takes one update every four cycles, shared round robin between local
and peer records when both wait. Either kind alone takes every update slot while
its records wait, peer records however their frames arrive. A ``TABLE_SELECT`` read takes one update slot,
ahead of records. Lookups and updates use separate slots, so neither slows the
other.

Sync link
---------

Beats and frames
~~~~~~~~~~~~~~~~

Both links carry frames of beats, with ``last`` on the final beat. A beat is
transferred when valid and ready are both 1. Once the block raises
``sync_tx_valid`` it holds it with the data and ``last`` unchanged until the beat
is taken, except when a core reset withdraws it. Beats of one frame are never
interleaved with another frame's, but either side may leave idle cycles between
them.

A frame is a header beat and ceil(count / 2) data beats. A frame of zero records
is its header alone, with ``last`` set.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``seq``
     - sequence number of the first record, or for a zero-record frame the
       sequence number of the next record that the sender will send. During
       a replay that is the next record to be resent, behind the newest one.
       An ``init`` carries the sequence number of the next new record.
   * - 20:16
     - ``count``
     - records in the frame, 0 to 16
   * - 39:24
     - ``ack``
     - next record expected from the peer (cumulative acknowledge)
   * - 55:40
     - ``credit``
     - the peer may send records older than this sequence number
   * - 56
     - ``init``
     - restart the link
   * - 57
     - ``init_ack``
     - answer to ``init``, or a move of the peer's expected record
   * - 58
     - ``nak``
     - a frame was dropped, resend from ``ack``
   * - 79:64
     - ``merged``
     - next peer sequence number that the sender's update unit has not retired
   * - 127:96
     - ``check``
     - XOR of the frame's records folded to 32 bits, 0 for a zero-record frame
   * - 255:128, 95:80, 63:59, 23:21
     - reserved
     - 0

A data beat carries record n in bits 127:0 and record n + 1 in bits 255:128. When
the count is odd, the upper half of the final beat is 0 and is ignored on
receipt. ``check`` is the XOR, over the frame's records, of bits 31:0, 63:32,
95:64 and 127:96 of each record, so the empty upper half of a final beat does
not enter it. The block sends ``init`` only in zero-record frames, while
``init_ack`` and ``nak`` can also go in the header of a data frame. A zero-record
frame needs no credit.

Acceptance
~~~~~~~~~~

A received frame is well-formed when its count is 16 or less, ``last`` falls on
exactly the beat the count predicts, and ``check`` matches its records. A frame
that is not well-formed is dropped whole and counted in ``FRAMES_REJECTED``, and
while the link is up it is answered with one ``nak``. When ``last`` is missing
from the predicted beat, the beats up to and including the next ``last`` belong
to the dropped frame.

While the link is up, the header fields of every well-formed frame take effect,
whatever its sequence number:

* ``ack`` is taken when it lies from the oldest unacknowledged record to the next
  sequence number, and is ignored otherwise.
* ``credit`` is taken when (credit - o) mod 2^16 is less than 2^15, where o is
  the oldest unacknowledged record, and is ignored otherwise.
* ``nak`` starts a replay from the oldest unacknowledged record, once the
  frame's ``ack`` has been taken. When the ``ack`` of a ``nak`` frame lies behind
  the oldest unacknowledged record, the peer is asking for records that are gone,
  and the block also sends an ``init_ack`` at once.
* ``init_ack`` sets the next expected record to the frame's ``seq`` when that
  is not behind it. It is ignored otherwise. A data frame that carries it then
  keeps its records when they fit the merge queue.
* ``merged`` moves the tombstone release point when the frame is taken in
  sequence (section Tombstones).

The sequence number decides whether the records are kept. A data frame whose
``seq`` equals the next expected record and whose records fit the merge queue is
accepted: its records are queued and counted in ``FRAMES_ACCEPTED``. Any other
data frame is dropped, counted in ``FRAMES_REJECTED`` and answered with one
``nak``. Frames dropped before a pending ``nak`` has gone out share that ``nak``.
While the link is up, a well-formed zero-record frame is never answered with a
``nak`` and is counted as accepted. Peer records are merged in sequence order, so two
records of one key in one frame are applied one after the other. Outside the up
state, frames are handled as section Link states describes.

After its own core reset the receiver discards every beat up to and including
the first ``last``, without a count or an answer, because the first beat may fall
in the middle of a frame.

Sending
~~~~~~~

While the link is up, every applied local record takes the next sequence number
and enters the 256-record replay buffer, where it stays until acknowledged.

* A data frame is sent when 16 records wait, or when the oldest waiting record
  has waited ``FRAME_TIMEOUT`` cycles. It carries up to 16 records, as many as the
  peer's credit allows.
* A zero-record frame is sent at once for a pending ``nak``, ``init`` or
  ``init_ack``, when the acknowledge or credit to be sent has moved by 64 records
  since it was last sent, and after every ``ACK_TIMEOUT`` cycles in which no frame
  was sent, whether or not anything has changed.
* A pending ``nak`` or ``init_ack`` goes in the header of the next frame sent,
  with or without records, once a frame in progress has ended.
* On a received ``nak``, or when records have been outstanding for
  ``REPLAY_TIMEOUT`` cycles without the acknowledge moving, the framer resends
  from the oldest unacknowledged record and counts one ``REPLAYS``. A record is
  outstanding from its entry into the replay buffer, sent or not, until it is
  acknowledged. A replay may pack records into frames differently from the first
  sending.
* Every frame sent is counted in ``FRAMES_SENT`` and every ``nak`` in
  ``NAKS_SENT``.

The ``ack`` sent is the next expected record, and the credit is that number plus
the free merge-queue space (256 records in all). The receive port takes the
records of a data beat one a cycle, and holds ``sync_rx_ready`` low while a
second beat waits behind the one being taken. When the records read ahead for
the update unit would otherwise run out, a beat whose records are stored waits
one cycle more while the merge queue is read, at most once in three cycles.
``sync_rx_ready`` is therefore never low for more than two cycles in a row, so
acknowledges always get through.

A frame carries a new ``merged`` value only when it leaves no applied local
record unsent, that is when its records end at the next sequence number, or for
a zero-record frame when its ``seq`` equals it. Any other frame repeats the value
last sent. The peer then holds every local record applied before the retirements
that a ``merged`` value reports.

Link states
~~~~~~~~~~~

``STATUS`` shows the link state. Records not acknowledged when the link leaves
the up state, or when an ``init`` arrives, are discarded and counted in
``RECORDS_LOST``. A record counted there may still have reached the peer.
Records already accepted into the merge queue are merged in every state.

Every change into INIT, DOWN or HELD skips one sequence number and starts a new
init period, whose first number is the next sequence number after the skip. An
``init_ack`` answers the present period when its ``ack`` lies from that first
number to the next sequence number, so an answer to an ``init`` of an earlier
period never brings the link up.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - State
     - Behaviour
     - Leaves on
   * - INIT (1)
     - Sends a zero-record ``init`` at once, or after a core reset at the end
       of the quiet period, and then every ``INIT_RETRY`` + 3 edges. Other
       received frames are dropped and counted, without a ``nak``.
     - ``init``, or ``init_ack`` of the present period, received: UP.
       ``LINK_DOWN``: DOWN. ``LINK_RESTART``: INIT, in a new period.
   * - UP (2)
     - Normal operation as above.
     - ``DOWN_RETRIES`` replay timeouts in a row with no beat received: DOWN,
       and ``LINK_LOST`` is set. ``LINK_DOWN``: DOWN. ``LINK_RESTART``: INIT.
   * - DOWN (0)
     - Sends a zero-record ``init`` every ``DOWN_PROBE`` + 3 edges. A received
       frame, well-formed or not, that is neither an ``init`` nor an
       ``init_ack`` of the present period is dropped, counted and answered at
       once with an ``init``.
     - ``init``, or ``init_ack`` of the present period, received: UP. Other
       frame received, or ``LINK_RESTART``: INIT.
   * - HELD (3)
     - ``CONTROL.LINK_HOLD`` is 1. Sends nothing. Received beats are taken and
       dropped, counted in ``FRAMES_REJECTED`` per frame, with no answer.
     - ``LINK_HOLD`` cleared: DOWN.

``LINK_HOLD`` moves every state to HELD, also when written together with
``LINK_DOWN`` or ``LINK_RESTART``. ``LINK_DOWN`` and ``LINK_RESTART`` have
no effect in HELD, and ``LINK_DOWN`` none in DOWN.

A received ``init`` is taken in every state but HELD. The block discards its
unacknowledged records, sets the next expected record to the ``init``'s ``seq``,
goes up and answers with an ``init_ack``. It takes no other field of the
``init`` frame, so it sends no records until a later frame from the peer gives
it credit. When both sides send ``init`` together, each answers the other's and
both go up. An ``init`` lost in a truncated frame is recovered by the next retry.

An ``init_ack`` of the present period, received in INIT or DOWN, sets the next
expected record to the frame's ``seq``, takes the frame's credit and brings the
link up. The block answers it at once with an ``init_ack`` of its own. A data
frame that carries such an ``init_ack`` keeps its records. A frame that brings the
link up counts in ``FRAMES_ACCEPTED`` when it has no records or its records are
kept.

After a core reset the link is in INIT, with the next record to send and the
next expected record both 0. For a quiet period of one ``INIT_RETRY`` after the
core leaves reset, the block sends nothing and drops every received frame without
a count or an answer. It then sends its first ``init``. ``INIT_RETRY`` must
exceed the round trip of the link, so that every frame sent before the reset, and
every answer to one, has arrived by then.

A restart loses the records named above and nothing else. Copying a whole table
to a restarted peer is left to software, and so is bringing the two tables back
into agreement after any ``init`` exchange, because tombstones released while
the link was not up protect nothing once it is back.

Register port
-------------

Handshake
~~~~~~~~~

The register port is a four-phase handshake synchronous to ``clk_reg``.

1. The master drives ``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata``,
   and raises ``reg_req``. It must hold them up to the second ``clk_reg`` edge
   that samples ``reg_req`` at 1. The block takes them at that edge and keeps
   them until ``reg_ack`` falls, so a later change has no effect on the access,
   even on one that waits for the core.
2. The block raises ``reg_ack`` when the access is done. For a read,
   ``reg_rdata`` holds the word while ``reg_ack`` is 1. Otherwise it has no
   meaning.
3. The master lowers ``reg_req``. The block then lowers ``reg_ack``, and the
   master raises ``reg_req`` for the next access only after that.

Addresses are byte addresses of 32-bit words, decoded on all 16 bits, so an
address with ``reg_addr[1:0]`` not 0 is unmapped.
``ID``, ``RESET_STATUS`` and ``REVISION`` are answered in the ``clk_reg`` domain. Every other
address, mapped or not, is passed to the core. While the core is running and
not initializing, ``reg_ack`` of a core access is 1 no later than the 16th
``clk_reg`` edge after the first edge that samples ``reg_req`` at 1. While the
core is in reset or initializing, a core access waits
and completes once after the init. Unmapped addresses read 0 and ignore writes,
and writes to read-only registers are ignored.

Register map
~~~~~~~~~~~~

RW is read and write, RO read only, W1 write 1 to act (reads 0), W1C write 1 to
clear (reads 0). Bits not named read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x46535331
     - identification
   * - 0x004
     - ``RESET_STATUS``
     - RO
     - 0x1
     - [0] core in reset or initializing
   * - 0x008
     - ``REVISION``
     - RO
     - 0x00000301
     - [15:8] major release, [7:0] minor release, as built into the part.
       Releases up to 2.0 read 0 here
   * - 0x010
     - ``CONTROL``
     - RW, W1
     - 0x0
     - [0] ``LINK_HOLD`` (RW), [1] ``LINK_DOWN`` (W1), [2] ``LINK_RESTART`` (W1),
       [8] ``COUNTER_CLEAR`` (W1), which also restarts ``STASH_PEAK``
   * - 0x014
     - ``STATUS``
     - RO
     - none
     - [1:0] link state (0 DOWN, 1 INIT, 2 UP, 3 HELD), [4] ``OUT_OF_SYNC``,
       [5] ``INIT_DONE``, [6] ``STASH_FULL``, [7] ``LINK_LOST``,
       [13:8] ``STASH_USED``, [24:16] ``REPLAY_USED`` (0 to 256).
       [7:6] from release 2.2 on
   * - 0x018
     - ``STATUS_CLEAR``
     - W1C
     - 0x0
     - [4] clears ``OUT_OF_SYNC``, [6] clears ``STASH_FULL``, [7] clears
       ``LINK_LOST``
   * - 0x01C
     - ``STASH_PEAK``
     - RO
     - 0x0
     - [5:0] highest ``STASH_USED`` since the core reset or the last
       ``COUNTER_CLEAR``, 0 to ``STASH_DEPTH``. From release 1.2 on. Release
       1.1 reads 0 here
   * - 0x020
     - ``FRAME_TIMEOUT``
     - RW
     - 64
     - [15:0] cycles a waiting record may wait before a short frame is sent
   * - 0x024
     - ``ACK_TIMEOUT``
     - RW
     - 256
     - [15:0] cycles without a frame sent before a zero-record frame is sent
   * - 0x028
     - ``REPLAY_TIMEOUT``
     - RW
     - 2048
     - [15:0] cycles without acknowledge before a replay
   * - 0x02C
     - ``DOWN_RETRIES``
     - RW
     - 4
     - [7:0] timeouts in a row before the link goes down, 0 disables
   * - 0x030
     - ``INIT_RETRY``
     - RW
     - 512
     - [15:0] cycles between ``init`` frames in INIT, and the quiet period
       after a core reset. Must exceed the round trip of the link
   * - 0x034
     - ``DOWN_PROBE``
     - RW
     - 8192
     - [15:0] cycles between ``init`` frames in DOWN
   * - 0x038
     - ``MERGE_STALL_LIMIT``
     - RW
     - 4096
     - [15:0] cycles a peer record may stay blocked
   * - 0x040 to 0x070
     - counters
     - RO
     - 0
     - see below
   * - 0x080
     - ``TABLE_SELECT``
     - RW
     - 0x0
     - [31] 1 stash, 0 table, [11:10] way, [9:0] index (stash: [5:0])
   * - 0x084
     - ``TABLE_FLAGS``
     - RO
     - 0x0
     - table: [3:0] state. Stash: [0] live, [1] tombstone, [2] peer, [3] moving
   * - 0x088 to 0x094
     - ``TABLE_DATA0`` to ``TABLE_DATA3``
     - RO
     - 0x0
     - table: ``DATA1:DATA0`` is the entry, ``DATA2`` and ``DATA3`` are 0.
       Stash: ``DATA3:DATA0`` is the record

``RESET_STATUS`` reads 1 from reset until the init has ended, and is
synchronized into ``clk_reg``, so it falls two to three ``clk_reg`` edges after the
core's ready ports rise. A read returns its value at the edge that takes the
access. ``INIT_DONE`` always reads 1, because a core access waits for the init.
``OUT_OF_SYNC`` is sticky and is set only by a peer record dropped at
``MERGE_STALL_LIMIT``. A timer register written with 0 acts as 1. A zero-record
frame on a timer is offered three edges after the timer's count is reached. A
data frame or a replay on a timer starts at that edge and goes out once its
records have been read.

``STASH_FULL``, ``LINK_LOST`` and ``OUT_OF_SYNC`` are sticky: once set, each
reads 1 until software writes 1 to its bit of ``STATUS_CLEAR`` or a core reset
clears it. A register reset alone keeps them.

``STASH_FULL`` tells software that a record found its four buckets taken and
could not enter the stash because no entry was free. It is set on the
``clk_core`` edge after every cycle in which either of these holds:

* a local record for a new key has just been dropped for lack of room. This is
  the update unit's learn-dropped event, the one that ``LEARN_DROPPED`` counts
  one cycle later, so the bit reads 1 no later than the count.
* a peer record for a new key is blocked. From the edge after the decision that
  finds no room until the edge at which the record is applied or dropped at
  ``MERGE_STALL_LIMIT``, it waits to be retried and the merge unit stalls.

A ``STASH_PEAK`` of ``STASH_DEPTH`` with ``STASH_FULL`` at 0, both cleared
together (``COUNTER_CLEAR`` and ``STATUS_CLEAR[6]`` in one write sequence),
therefore means that the stash filled up after the clears but no record needed
an entry while it was full. Records
that are held on a tombstone of their own key, stale or placed in a way do not
set the bit.

``LINK_LOST`` tells software that the peer fell silent. It is set on the edge
on which the link goes from UP to DOWN because ``DOWN_RETRIES`` replay timeouts
in a row saw no beat received, and it stays 1 when the link comes back up. A
``LINK_DOWN`` write, ``LINK_HOLD``, ``LINK_RESTART``, a received ``init`` and
every other change of the link state leave it unchanged. The last timeout takes
the link DOWN even when a ``LINK_DOWN`` or ``LINK_RESTART`` write or a received
``init`` takes effect in the same cycle, and the bit is then set. Such an
``init`` is not answered, and the peer's next ``init`` brings the link up from
DOWN. Only ``LINK_HOLD`` set in that cycle wins: the link goes to HELD and the
bit is not set.

A write of ``STATUS_CLEAR`` clears ``STASH_FULL`` and ``LINK_LOST`` on the edge
at which the core decodes it, and ``OUT_OF_SYNC`` one edge later. A bit whose
set condition holds in the cycle in which its clear takes effect stays 1. While
a peer record is blocked, ``STASH_FULL`` is therefore set again in every cycle,
and a clear takes effect only once the record has been applied or dropped.

``STASH_PEAK`` holds the highest ``STASH_USED`` since the later of the last core
reset and the last ``COUNTER_CLEAR``. Software that sets ``MERGE_STALL_LIMIT``
and watches ``OUT_OF_SYNC`` can see from it how close the stash came to full
since it last cleared the counters. A read does not change it, and writes to it
are ignored.

The register follows ``STASH_USED`` one cycle later, taking its value in every
cycle in which it is higher. A core reset sets it to 0. ``COUNTER_CLEAR``
restarts it from the ``STASH_USED`` of the cycle in which the clear takes effect,
so it is never below the use of the cycle before. A read of ``STASH_PEAK``
therefore returns at least the ``STASH_USED`` of every read whose ``reg_ack``
rose after the clear and before this read's ``reg_req``, and at most the highest
use since the clear.

``STASH_USED`` counts live entries and tombstones, freeable ones included until
they are rewritten. A ``STASH_PEAK`` below ``STASH_DEPTH`` therefore means that
the stash had a free entry in every cycle since the clear. A value of
``STASH_DEPTH`` does not mean that a record found the stash full.

``ID`` is the same in every release. ``REVISION`` tells releases from 2.1 on:
it reads 0x00000201 in release 2.1, 0x00000202 in release 2.2, 0x00000203 in
release 2.3, 0x00000300 in release 3.0 and 0x00000301 in release 3.1. A later
release, on new base layers or by a fix in metal alone, changes its value.
Software that finds ``REVISION`` below 0x00000301 must not write 0 to a timer
register, and below 0x00000202 must not rely on ``STATUS[7:6]``. A part that
reads 0 there is release 2.0 or older, and
software that needs ``STASH_PEAK`` must then know the release from the system,
because 0 is also what release 1.1 returns there.

Writing ``TABLE_SELECT`` starts a read of the named entry, and that write's
``reg_ack`` comes only once ``TABLE_FLAGS`` and ``TABLE_DATA0`` to ``TABLE_DATA3``
hold it. Reading ``TABLE_SELECT`` returns the fields written. The read shows the
entry as stored in the update slot that it takes. A freeable tombstone shows as
a tombstone until it is rewritten, and an update decided within the previous
eight cycles may not be shown yet. A stash index of ``STASH_DEPTH`` or more reads
as all 0.

Counters
~~~~~~~~

Counters are 32 bits and wrap. They clear on a core reset and on
``COUNTER_CLEAR``, which also restarts ``STASH_PEAK``. An event within a cycle of ``COUNTER_CLEAR`` taking
effect may be counted or lost.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Address
     - Name
     - Counts
   * - 0x040
     - ``LEARN_APPLIED``
     - local records applied
   * - 0x044
     - ``LEARN_DROPPED``
     - local records dropped for lack of room
   * - 0x048
     - ``PEER_APPLIED``
     - peer records applied, including a delete of an absent key
   * - 0x04C
     - ``PEER_DROPPED``
     - peer records dropped at ``MERGE_STALL_LIMIT``
   * - 0x050
     - ``RECORDS_LOST``
     - records discarded unacknowledged, and local records applied while the
       link was not up
   * - 0x054
     - ``FRAMES_SENT``
     - frames sent, of every kind, counted when their header beat is offered
   * - 0x058
     - ``FRAMES_ACCEPTED``
     - well-formed frames accepted, zero-record frames included
   * - 0x05C
     - ``FRAMES_REJECTED``
     - received frames dropped for their shape, sequence or link state
   * - 0x060
     - ``NAKS_SENT``
     - ``nak`` frames sent, counted when their header beat is offered
   * - 0x064
     - ``REPLAYS``
     - replays started
   * - 0x068
     - ``LOOKUPS``
     - lookups accepted
   * - 0x06C
     - ``LOOKUP_HITS``
     - lookups that hit
   * - 0x070
     - ``STALE_DROPPED``
     - local and peer records that lost the version compare

Once the block is idle, every accepted learn is counted once in
``LEARN_APPLIED``, ``LEARN_DROPPED`` or ``STALE_DROPPED``, and every record
accepted from the peer once in ``PEER_APPLIED``, ``PEER_DROPPED`` or
``STALE_DROPPED``.

Resets
------

Both resets are active low. Each is taken through a two-flop synchronizer in its
own clock domain, for assertion and for release, and every flop behind it is
reset synchronously. The logic behind a reset port therefore enters reset two to
three edges of its clock after the port falls and leaves it two to three edges
after the port rises. In ``scan_mode`` the synchronizers are bypassed.

* The minimum length is 40 ns (four ``clk_reg`` cycles) on each reset port, alone
  or together. Both clocks must run during a reset.
* Ports keep working during the first edges after a reset port falls. Counting
  the first edge that samples the port low as the first, every ``valid``,
  ``ready`` and ``reg_ack`` output behind the reset is loaded with 0 at the third
  edge (``learn_ready`` falls on the third edge after ``rst_core_n`` falls). A
  transfer that completes at one of these three edges may be lost, and a lookup
  taken then may give no result.
* No port accepts a transfer while the logic behind it is in reset or, for the
  core, initializing.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Clears
     - Keeps
   * - ``rst_core_n`` alone
     - Table (by the init that follows), stash, learn and merge queues, replay
       buffer, link state, sequence numbers, the tombstone release point,
       ``CONTROL``, timers, counters, ``STASH_PEAK``, ``OUT_OF_SYNC``,
       ``STASH_FULL``, ``LINK_LOST``,
       ``TABLE_*``. Frames in
       progress are cut off.
     - The register bridge. ``ID``, ``RESET_STATUS`` and ``REVISION`` answer
       throughout, and ``RESET_STATUS`` reads 1. Core accesses wait.
   * - ``rst_reg_n`` alone
     - The bridge: ``reg_ack`` is 0 and an access in progress is abandoned.
     - Everything in the core, traffic included. A core access already passed
       to the core finishes there and its acknowledge is ignored.
   * - both
     - Everything above.
     - Nothing.

After the core leaves reset it initializes the table for 256 cycles. Counting the
first ``clk_core`` edge that samples ``rst_core_n`` high as the first,
``learn_ready``, ``lookup_ready`` and ``sync_rx_ready`` rise on the 259th edge,
so the first transfer on these ports can be taken at edge 260. Until then they
stay 0, and so do ``sync_tx_valid`` and ``result_valid``. The first ``init``
frame follows the quiet period of section Link states.

``reg_req`` must be 0 while ``rst_reg_n`` is low. A ``reg_req`` raised after
``rst_reg_n`` rises is served once the bridge leaves reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Lookup and update of one key
     - The lookup returns the entry from before or after the update, never a
       mix. From 24 edges after the learn's transfer, with no other update
       waiting, it returns the entry from after.
   * - Lookup during a migration of its key
     - A hit, from the table or the stash, with the same fields.
   * - Learns of one key in a row
     - Applied in order of transfer, each seeing the previous one's effect.
   * - Learn and peer record of one key
     - Order free. The entry ends as the newer of the two by the version rule.
       The learn is pushed to the peer only if it was applied, and a new key is
       stored once, in the table or in the stash.
   * - Two records of one key in one frame
     - Applied in sequence order, the second seeing the first's effect.
   * - Delete on one unit crossing a learn of the key on the other
     - When the learn is the newer, both units end with it live. Otherwise the
       tombstone makes the learn stale on the deleting unit and the other unit
       applies the delete, so both end with the key deleted. A learn applied
       only after the delete was merged is the known limit of section Update
       decisions.
   * - Re-learn of a key deleted locally
     - Held until the tombstone is freeable (section Tombstones), then inserted.
       Peer records go on meanwhile.
   * - Stash full, local record for a new key
     - Dropped and counted in ``LEARN_DROPPED``, with ``STASH_FULL`` set.
       ``learn_ready`` is unaffected.
   * - Stash full, peer record for a new key
     - Blocked, retried, then dropped at ``MERGE_STALL_LIMIT`` with
       ``OUT_OF_SYNC`` set. Credit stops meanwhile, and local learns go on.
       ``STASH_FULL`` is set from the first try on.
   * - Stash at ``STASH_DEPTH`` with no record for a new key
     - ``STASH_PEAK`` reads ``STASH_DEPTH``. ``STASH_FULL`` stays 0.
   * - ``STATUS_CLEAR[6]`` or ``[7]`` in a cycle that sets the bit
     - The bit stays 1. A clear of ``STASH_FULL`` while a peer record is
       blocked has no lasting effect.
   * - Last replay timeout with a ``LINK_DOWN`` or ``LINK_RESTART`` write, or a
       received ``init``, in the same cycle
     - DOWN, with ``LINK_LOST`` set. The ``init`` is not answered.
   * - Last replay timeout with ``LINK_HOLD`` set in the same cycle
     - HELD, and ``LINK_LOST`` unchanged.
   * - ``STATUS`` read while a sticky bit is set
     - The value of the cycle in which the core samples the read. A bit set
       after that shows in the next read.
   * - Frame during a link restart
     - A frame cut off by the peer's reset is not well-formed, by the place of
       ``last`` or by its ``check``, and is dropped with one ``nak``. An
       ``init`` inside it is lost and resent on retry. Data frames received in
       INIT or DOWN are dropped.
   * - Register access during a core reset or the init
     - ``ID``, ``RESET_STATUS`` and ``REVISION`` answer. A core access waits and completes
       once after the init. An access whose acknowledge was crossing when the
       core reset began may be performed again after it, and a write then has
       the effect of a write after the reset.
   * - Register reset during a core access
     - The bridge drops the access. The core may or may not have performed it.
       The next access is served normally.
   * - ``TABLE_SELECT`` read during traffic
     - A snapshot of one update slot. It may lag an update decided up to eight
       cycles before, and can show a stash entry as moving.
   * - Counter read during traffic
     - The value at some cycle within the access.
   * - ``COUNTER_CLEAR`` with an event in the same cycle
     - Order free: the event may be counted after the clear or lost.
   * - ``COUNTER_CLEAR`` while the stash changes
     - ``STASH_PEAK`` restarts from the use of one cycle within the write
       access. An insert is never lost. An entry freed in that cycle, by a
       migration, a scrub or a delete, may still be counted, so the register
       can read one above every later use.
   * - ``STASH_PEAK`` read during a burst of stash inserts
     - The highest use up to the cycle before the core samples the read. A
       ``STATUS`` read after it may show a higher use.
