Redbud-FSS specification
========================

Redbud-FSS is the flow-state sync unit of a load-balancing switch. The switch
has four of them, one per packet pipeline, and runs in redundant pairs for
direct server return. Each unit keeps its pipeline's connection table and
mirrors every change to the matching unit in the peer, so either switch can
take over without breaking connections.

We build it as one flat block, ``redbud_fss``, on ASAP7 with the metal stack cut
at M7, at 769 ps (1.30 GHz) on the core clock at SS, 0.63 V, 100 C, the speed
grade of release 2.0 (section Release 2.0 speed grade). Releases 1.0 to 1.2 ran
at 943 ps (1.06 GHz), the longest period that the requirements allow. Release 2.1
adds spare cells and a revision register, so that later fixes can be made in the
metal layers alone (section Release 2.1 metal-fix readiness), and release 2.2 was
the first such fix (section Release 2.2 metal ECO). Release 2.3 carries that fix
in its RTL and is laid out on new base layers (section Release 2.3), and release
3.0 gates each SRAM's clock by its chip enable to cut the power of the workload
(section Release 3.0 power). What is seen at the ports and registers is
specified in the Redbud-FSS interface specification. This note covers how the
block is built and where it sits.

Data flow
---------

* The pipeline sends new entries (128-bit records) to the learn port. They queue
  in flops and wait for an update slot of the table.
* The update unit hashes each record, reads its four buckets and searches the
  stash, decides by the version rule, and writes the table or the stash. Every
  applied local record is pushed to the framer.
* The framer packs records into sequence-numbered frames of up to 16 and keeps
  the last 256 in the replay buffer (two macros) until the peer acknowledges them.
* The merge unit parses the peer's frames, checks their shape and sequence, and
  queues their records in the merge queue (two macros). Queued records take
  update slots like local ones.
* Lookups enter on the west edge, read all four ways and search the stash, and
  return a 26-bit result six cycles later.

The table is 4,096 entries of 64 bits in four ways. Each way is four banks of
one ``fakeram_256x64``, so the block holds twenty macros: 16 for the table, two
for replay and two for the merge queue.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Clock
     - func
     - shift
     - Uncertainty setup / hold
     - Domain
   * - ``clk_core``
     - 769 ps (943 ps up to release 1.2)
     - 10 ns
     - 28 / 8 ps
     - everything but the register bridge
   * - ``clk_reg``
     - 10 ns
     - 10 ns
     - 300 / 8 ps
     - register bridge, ``ID``, ``RESET_STATUS``

The two clocks are asynchronous, and the register bridge is the only crossing.
We constrain two modes:

* ``func``: ``scan_mode`` and ``scan_en`` are 0 by case analysis.
* ``shift``: ``scan_mode`` and ``scan_en`` are 1 by case analysis, both clocks
  run at 100 MHz, and every clock gate is forced on through its test enable.

There is no capture mode. Setup is met at SS and hold at SS and FF in both modes.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low. Each passes through
``fss_reset_sync`` in its own domain, two plain flops without asynchronous clear,
so both assertion and release are synchronous to the clock. Every other flop
takes the synchronized reset as a synchronous input, because the ASAP7 scan flops
have no asynchronous reset. In ``scan_mode`` the synchronizer output is the port.

We synchronize the assertion too because an asynchronous assertion reaches
thousands of reset pins at different times. In one cycle ``sync_tx_valid`` and
``sync_tx_last`` could then survive while part of ``sync_tx_data`` is cleared, and
the peer would merge a corrupted record.

The minimum length is 40 ns (four ``clk_reg`` cycles) on each port, with both
clocks running. A synchronizer takes two or three edges to pass the assertion,
which is 30 ns on ``clk_reg`` and under 3 ns on ``clk_core``, and one edge with
the synchronized reset clears every flop behind it. The fourth ``clk_reg`` cycle
is margin for the sampling phase. The bridge's request and acknowledge levels are
both cleared inside that time, because the core sees the request fall within
three ``clk_core`` edges. What each reset clears and keeps is in the interface
specification, section Resets.

Units
-----

Every unit is one module in one file, named ``fss_*``. ``STASH_DEPTH`` sits in
``fss_pkg`` and is 40, the top of the 16 to 40 that the requirements allow. The
first synthesis gave about 36,000 cells at 32 entries, well short of the 50,000
instances that the requirements name, so we take the largest stash.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Contents
   * - ``fss_learn``
     - learn skid buffer and record queue in flops
   * - ``fss_hash``
     - four bucket indices and the signature, one instance on the lookup path and
       one on the update path
   * - ``fss_table``
     - 4 ways of 4 banks of ``fss_sram_256x64``, address, write and read-data
       registers and the signature compare for each macro block
   * - ``fss_lookup``
     - slot schedule, lookup port, result select between table and stash
   * - ``fss_update``
     - arbitration of learn, merge, migration, scrub, register reads and the init
       sweep, read-modify-write with forwarding, version compare, replay push
   * - ``fss_stash``
     - ``STASH_DEPTH`` entries of record and flags in flops, one search port
   * - ``fss_framer``
     - frame builder, replay buffer, acknowledge and credit handling, replay,
       link state
   * - ``fss_merge``
     - receive parser, sequence check, merge queue, acknowledge and credit to send
   * - ``fss_regs``
     - control, status, counters and indirect table access in the core domain
   * - ``fss_reg_bridge``
     - four-phase port in ``clk_reg`` and the request and acknowledge crossing
   * - wrappers
     - ``fss_sram_256x64``, ``fss_clock_gate``, ``fss_sync``, ``fss_reset_sync``

Table schedule
--------------

The table takes one access per cycle on a free-running frame of four cycles.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Slot
     - Use
   * - 0
     - lookup read
   * - 1
     - update read and stash search
   * - 2
     - lookup read
   * - 3
     - update write

The stash search port follows the same slots. A lookup can therefore start every
two cycles and an update every four, whatever the stash depth, and neither waits
for the other.

Lookup pipeline
~~~~~~~~~~~~~~~

Cycles count from the edge that accepts the key.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - Cycle
     - Stage
     - Place
   * - 0
     - key register
     - west edge
   * - 1
     - hash register, key copies for the stash
     - body
   * - 2
     - address register at each macro block, stash match vector
     - blocks, body
   * - 3
     - SRAM read
     - blocks
   * - 4
     - bank-selected read-data register beside the macros
     - blocks
   * - 5
     - signature compare of two ways: hit, payload and peer
     - blocks
   * - 6
     - select of four ways and the stash into the result register
     - west edge

The latency is 6 cycles, or 7 for a key that arrives off its slot and waits one
cycle. The requirements allow 8. Note that this path has no stage to give up:
every lookup reads all four ways, so 256 bits of read data from both arms of the
L meet at the result select. We compare next to each macro block, so only about
50 bits per block (hit, payload and peer of two ways) travel to the west edge.
The 104-bit key fans out to every stash entry from the copies made in cycle 1.

Update pipeline and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An update reads its bucket and searches the stash in slot 1 of one frame, is
decided at the end of slot 0 of the next, and writes in slot 3 of that frame, six
cycles after the read. The update pipeline model decides one cycle later, in
slot 1. The next update's read falls before that write, so the update in flight
is compared with the next one by bucket and by full key, and its decision (the
way or stash entry it takes, frees or changes) is forwarded into the next one's
table data and stash result. The stash is changed at decision time. Without the
full-key compare, a learn and a peer record for one new key in consecutive
updates would both land in the stash.

The update unit gives its slots, in order of priority, to a ``TABLE_SELECT``
read, to local and peer records round robin, and otherwise to migration and to
the tombstone scrub.

No held learn or blocked peer record is retried in the update slot that follows
a retry of either. That slot goes to the other queue or to migration, because a
blocked peer record retried in every slot starves the migration that would make
room for it (found by the update pipeline model).

Version rule
~~~~~~~~~~~~

Versions are 10 bits and compare by serial-number arithmetic. At a distance of
exactly 512, where that compare is undefined, the version with bit 9 set is
the newer, so the two units pick the same entry. On an equal version the larger
backend wins, so a delete (backend ``14'h3fff``) wins any tie. A tombstone
compares as backend ``14'h3fff``, not as the sequence number it stores. The rule
and its test values are in the interface specification, section Version rule.

Tombstones
~~~~~~~~~~

A local delete leaves a tombstone that keeps the signature and version, so a
record that crossed the delete cannot bring the key back. The tombstone holds
bits 13:0 of the delete's replay sequence number in its backend field.

* It stays until the peer has merged the delete. Every frame header carries
  ``merged``, the next peer record that its sender's update unit has not
  retired, and we move the release point to the ``merged`` value of a frame in
  sequence once every peer record received up to that frame has been retired
  here, because those records may cross the delete.
* The acknowledge is not enough. The peer acknowledges a delete that still waits
  in its merge queue, can apply a crossing local record before it merges the
  delete, and sends that record after the acknowledge (found by the sync link
  message model).
* Once freeable it counts as empty. An idle update slot rewrites it as empty, in
  the table or the stash, so migration finds empty ways again.
* A new key never takes a tombstone that is not freeable. A re-learn of the same
  key waits at the head of the learn queue until it is freeable, while peer
  records go on.
* While the link is not up every tombstone is freeable, but only once every
  peer record received has been retired. An ``init`` exchange leaves the release
  point where it was, because the peer may still hold the delete unmerged.
* A peer delete leaves no tombstone. It empties the entry when it wins.

We test the window from the release point to the next sequence number, not the
age of the sequence number, because a tombstone that the scrub has not reached
while 8,192 later records were released would otherwise look new again and hold
its re-learn for good.

Known limit: a local learn that is not newer than a peer delete merged before it
(older, or of the same version) finds no entry and is taken as a new key. The
connection returns on this unit, and on the peer only if its tombstone was
released before the learn arrived.

New keys, stash and migration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A new key takes the lowest empty way of its four buckets, counting a freeable
tombstone as empty, and else a stash entry. With neither, a local record is
dropped and counted, so the pipeline is never stalled by a full table, and a peer
record blocks the merge unit, which then withholds credit. A block that outlasts
``MERGE_STALL_LIMIT`` drops the record, counts it and sets ``OUT_OF_SYNC``, so
two full units cannot wait on each other for good.

An idle update slot moves one stash entry to an empty way of its key:

1. The stash entry is marked as moving, so an update that finds it acts on the
   table copy.
2. The table copy is written in slot 3.
3. The stash entry is freed in the cycle of that table write. A lookup searches
   the stash one cycle before it reads the table, so every lookup that read the
   table before the write has searched the stash by then. The clear must not land
   after the next slot 0, or the next decision still counts the entry as taken.
   A migration in flight is forwarded to the next update as freeing its stash
   entry, so a second migration of the same entry cannot write a second copy.

A lookup that hits both returns the table copy.

Init sweep
~~~~~~~~~~

After a core reset the update unit enables and writes all 16 table macros in every
cycle, with all-zero data at addresses 0 to 255, so the sweep takes 256 cycles. A
sweep of one write per way in slot 3 would take 4,096 cycles. The learn, lookup
and receive ports stay not ready until it ends.

Hash
~~~~

The function is given bit for bit in the interface specification, section Hash.
It is a fixed XOR network: each index bit is the XOR of up to 11 key bits and
a constant, and each signature bit the XOR of up to three and a constant. The network is four levels of
two-input XOR and fits in the hash stage with room for the wire to the stash key
copies. The update path has its own instance, so the two paths share no logic.

Sync link
---------

The frame format, the acceptance rules and the link states are in the interface
specification, section Sync link. The design choices behind them:

* A frame is committed only when ``last`` falls on the beat its count predicts
  and the ``check`` field of its header matches its records. A frame cut off by
  a peer reset is then dropped and answered with one ``nak``, and the ``init``
  that follows it cannot be read as records. The check is needed because a frame
  cut one beat short joins the next header, which can land exactly on the
  predicted beat.
* The acknowledge, credit and flags of every well-formed frame are applied,
  within the windows that the interface specification gives, whatever its
  sequence number. Otherwise two sides that lost one frame each would drop each
  other's replays, acknowledges included, for ever.
* Zero-record frames go out on ``nak``, after 64 records of new acknowledge or
  credit, and after every ``ACK_TIMEOUT`` cycles without a frame sent, whether or
  not anything changed. A side with no learns of its own still releases the
  peer's replay buffer and tombstones this way, and a ``merged`` value lost with
  a dropped frame is sent again.
* Credit is the expected number plus the free queue space, 256 records in all, so
  the receive port never holds ``ready`` low for a full queue, only for the
  queue's single port (section Merge queue port).
* After ``DOWN_RETRIES`` replay timeouts with nothing received, or on
  ``LINK_DOWN``, the link goes down. Unacknowledged records are discarded and
  counted, and learns no longer wait for the replay buffer, so a switch whose peer
  has failed keeps learning.
* A down link sends an ``init`` every ``DOWN_PROBE`` cycles unless software holds
  it with ``LINK_HOLD``, so two sides that both went down during a cable outage
  find each other again.
* Every change into INIT, DOWN or HELD skips one sequence number, and an
  ``init_ack`` brings the link up only when its acknowledge falls in the present
  period. A duplicated or late ``init_ack`` then cannot bring the link up a second
  time and have a record accepted twice.
* A record applied while the link is not up still takes a sequence number and is
  counted lost, so a tombstone written then never shares its number with a
  record sent later.
* A core reset restarts the link with an ``init`` exchange, resent until
  answered. For one ``INIT_RETRY`` after the reset the framer sends nothing and
  the parser drops every frame, so that answers to frames sent before the reset
  cannot match the new numbering. ``INIT_RETRY`` must therefore exceed the round
  trip of the link. After its own reset the parser also discards beats up to and
  including the first ``last``.

A restart loses the records that either side had not had acknowledged. Copying a
whole table to a restarted peer is left to software, and so is agreement after
any ``init`` exchange, because tombstones released while the link was not up
protect nothing once it is back.

The replay buffer holds 256 records of 128 bits, one record per address across
the two macros. At one local record per update frame (four cycles), 256 records
cover 1,024 cycles, about 0.79 us of round trip at 769 ps (0.97 us at 943 ps)
before learn waits for acknowledges. The merge queue is the same size, which sets the credit window.

The ordering and replay rules were model-checked before the framer and merge RTL
was written. The models and what they leave out are described in the note on the
protocol models.

Register bridge and crossings
-----------------------------

``fss_reg_bridge`` runs the four-phase port in ``clk_reg``. It answers ``ID`` and
``RESET_STATUS`` itself and passes every other access to the core:

* The bridge holds address, write data and direction and raises a request level.
* ``fss_sync`` brings the request into ``clk_core``. ``fss_regs`` performs the
  access, holds the read data and raises an acknowledge level.
* ``fss_sync`` brings the acknowledge back. The bridge captures the read data,
  which has been stable since before the acknowledge was raised.
* Both levels return to 0 in the same way before the next access.

The crossings are the request and acknowledge synchronizers, the data held under
them in both directions, the core's in-reset status synchronized into ``clk_reg``,
and the two reset synchronizers. ``fss_regs`` holds its acknowledge low while the
core is in reset or initializing, so an access waits. An access whose acknowledge
was crossing when the core reset began may be performed again afterwards.

Scan and clock gating
---------------------

We use full scan with 16 chains. Chain 15 holds the ``clk_reg`` domain and chains
0 to 14 the core, balanced to within one flop. No chain crosses a domain, and no
chain ends on the first stage of a synchronizer, so the metastable flop never
drives ``scan_out`` directly. The scan ports stand in the RTL with ``scan_out``
tied to 0, and the flow swaps and stitches the flops.

Register banks that load under one enable sit behind ``fss_clock_gate`` (each
stash entry, frame staging, queue staging and the counters, and from release 3.0
every core bank that section Release 3.0 names). The enable of a gate in front
of a bank with a reset includes the synchronized reset, so the bank takes its
reset. Without that a stash entry behind a closed gate would keep its valid bit
through a core reset. In ``shift`` the gates are forced on through their test
enable. SRAM enables are held off in ``scan_mode``. From release 3.0 on each SRAM's clock
also passes a gate of its own, which ``scan_mode`` holds open (section Release
3.0 power).

Technology
----------

The product drops M8, M9 and the vias to them. A script derives the seven-layer
technology at build time from the installed ASAP7 kit by removing those layers
and vias, and nothing else, so the kit's DRC and LVS decks apply unchanged.
Signals route on M2 to M7, and the power grid shares M5 to M7 with them.

Floorplan
---------

Outline
~~~~~~~

The outline is an L: a bounding box with W = 1.1 H, less the north-east notch of
0.35 W by 0.40 H, which is kept for the inter-switch MAC. The L's area is
(1 - 0.35 x 0.40) W H = 0.86 W H = 0.946 H^2. Nothing is placed or routed over
the notch, and no shape of the block lies outside the L on any layer.

The flow sized the box from the first synthesized netlist of the frozen RTL: the
L held the macros and the cells at 50% starting utilization, and H and W were
rounded up to the row height and the site width. The outline is frozen since and
its area is a limit (``die_area_um2``); the flow takes W and H as settings.

The RTL is frozen at commit 5181764. From then on an RTL change needs a reason
from a report, a review or a failing test. The frozen RTL, with a 40-entry stash,
gave this outline:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - ``fakeram_256x64``, 16.72 by 42.0 um
     - 20 macros, 14,044.8 um2
   * - bounding box, W by H
     - 228.150 by 207.360 um, 47,309.2 um2 (``die_area_um2``)
   * - notch, 0.35 W by 0.40 H
     - 79.866 by 82.890 um, inner corner at (148.284, 124.470) um
   * - area of the L
     - 40,689.1 um2

The first estimate of about 50,000 instances and 7,500 um2 of cells gave a box
of 235 by 213 um. The first synthesis at 32 entries gave 35,918 cells, so the
stash was set to 40 entries and the planned logic size corrected to the figures
above.

Core inset
~~~~~~~~~~

The core is the L drawn one row (0.270 um) inside each edge that runs along the
rows: the south edge, the north edge of the west arm and the notch's south edge.
The west edge, the east edge and the notch's west edge cut across the rows, and
there the core meets the outline.

Release 1.0 had the core flush with the south edge and with the north edge of the
west arm, and its GDS (run R08) put shapes on 17 layers outside the outline, up to
23 nm past those two edges. Each kind has its own cause:

* Row rails. The M1 and M2 follow-pins are 18 nm wide and centred on each row
  boundary, so the rail on the outline stood 9 nm past it, with its V1 cuts (4,815
  of them) and the pin shapes of the rails.
* Cells of the first and last rows. A cell's layout reaches past its own outline
  where it shares a rail with the next row: gate cuts 22 nm, local interconnect
  8 nm, V0 9 nm, gates 5.5 nm.
* Power straps. The power grid ends its straps at the rails' outer edge and adds
  line-end extension and via enclosure there: the M5 straps reached 23 nm past,
  the stacked vias from M2 to M5 on the edge rail 9 to 17 nm (M3, M4, V2 to V4),
  and the M7 straps and their pins 9 nm.

A core one row inside the edge moves every one of these inside: the outermost
rail then lies 0.261 um inside, the gate cuts of its cells 0.248 um, and the M5
straps end 0.247 um inside. One row is the smallest step that keeps the rows on
the row grid from the outline origin. The M2 tracks are laid out row by row on
that grid (seven a row, the same pattern in a flipped row), so a fraction of a
row would put the cells' pins off their tracks. Under the notch the core has
stopped one row low from the start, for the same reason.

The power grid keeps its places on the outline's grid (section Power grid): the
M5 and M6 straps are offset from the outline origin, not from the core's corner,
and the M7 straps are drawn on to the outline, so they run flush with the south
edge and with the north edge of the west arm, as the chip's grid expects. The
macros stay where release 1.0 has them, flush with the outline, since their own
layout ends on their outline. The pins stay in place.

A check of the GDS (``make check-outline``, part of the backend checks) holds every
shape on every layer inside the L. It fails on the GDS of run R08 with 12,115
shapes on 17 layers, and passes on the layout of release 1.1.

Starting utilization
~~~~~~~~~~~~~~~~~~~~

The starting utilization is the area of the macros and of the synthesized
netlist's cells over the area of the core. With the inset the core is

   40,689.1 - 228.150 x 0.270 - 148.284 x 0.270 - 79.866 x 0.270 = 40,565.9 um2,

the L less a row along the south edge, along the north edge of the west arm and
under the notch. (Release 1.0 stated 49.9% over the area of the L, which counted
the row under the notch that the core never had: 49.94% over its core.)

The floorplan check (``make check-floorplan``) sums the same areas from the
synthesized netlist's LEF masters over the core that the rows span and fails
above 53%, the bound of the faster grade on this floorplan, whose speed is to
come from structure rather than from larger cells.

The netlist of release 1.0, 6,265.2 um2 of cells, fills 20,310.0 um2 of this core,
50.07%, which rounds to 50.1%, above the specification's 50%. The outline stays as
it is, so the area came from synthesis: the netlist is now built at the highest
effort, whose longer search of the sized cells gave 37.1 um2 less cell area at the
same clock. Its estimate of the layout keeps 3 ps of the 33 ps that the default
effort left, which the timing margin of release 1.0 allows (routed setup slack of
107.5 ps at SS in run R08). No placement setting changes the starting figure,
which is taken before placement.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Release 1.1
   * - standard cells after synthesis
     - 36,795 cells (11,224 flops), 6,228.1 um2
   * - core area
     - 40,565.9 um2
   * - starting utilization over the core
     - (14,044.8 + 6,228.1) / 40,565.9 = 49.98%, 50.0%

Macros
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Group
     - Macros
     - Place
   * - ways 0 and 1
     - 2 rows of 4, 78.8 by 89.5 um with channels, halos outside
     - north-west corner, flush with the north and west edges
   * - ways 2 and 3
     - 2 rows of 4, 78.8 by 89.5 um
     - south-east corner, flush with the south and east edges
   * - replay pair
     - 2, about 40 by 46 um
     - body, below the notch's south edge, beside the inner corner
   * - merge-queue pair
     - 2, about 40 by 46 um
     - body, west of the notch's west edge, beside the inner corner

Four macros of 16.72 um side by side take 67 um, and two rows of 42 um take 84 um.
The pin channels bring a block to 78.8 um wide, and the row gap on the 2.16 um
grid to 89.5 um tall. In the first placed outline the east arm under the notch is
78.8 um wide and 122.9 um tall, so the south-east block spans the arm's width and
leaves about 33 um of rows above it. The north arm is 81.8 um tall, less than a
block, which is why the north-west block sits against the west edge, where the
body continues below it.

* Macros are R0 or MY only, in facing pairs that share a pin channel on M4, with
  halos and edges on the placement grid.
* Macro rows start on a 2.16 um grid, the common multiple of the 0.27 um row
  height and the 0.048 um M4 pitch, so that the M4 pins of every SRAM lie on
  routing tracks.
* Each block's address, read-data registers and compare sit in front of it.
* The body holds the hash, stash, update controller and lookup select, between
  the west pins and both blocks.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Interface
     - Pins
     - Edge
   * - learn, lookup, result
     - 263
     - west, below the north-west block (about 114 um), learn above lookup
   * - sync transmit
     - 259
     - notch, south edge (79 um)
   * - sync receive
     - 259
     - notch, west edge (82 um)
   * - register, clocks, resets, test
     - 121
     - south, west of the south-east block

The tightest edge is the notch's south edge, at a pitch of about 0.30 um, which
the M5 pins, on a track pitch of 0.048 um, carry with room to spare. The edge
lengths are those of the first placed outline.

Budgets
-------

The budgets below are those of releases 1.0 to 1.2 at 943 ps. Section Release
2.0 speed grade gives them again at 769 ps.

Stage
~~~~~

The LVT flop in the SS Liberty has a clock-to-output of about 80 ps and a setup of
about 20 ps at typical slews and loads.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - period
     - 943
   * - setup uncertainty
     - -28
   * - 5% OCV on about 800 ps of clock and data path
     - -40
   * - clock-to-output and setup
     - -100
   * - skew left to the clock tree
     - -25
   * - logic and wire per stage
     - about 750

An SRAM read costs 240 ps: the typical Liberty gives 218 ps, and we add a 10%
derate because there is no SS view. This figure is an estimate.

SRAM clock lead
~~~~~~~~~~~~~~~

The typical SRAM view asks 50 ps of input hold, 55 ps with the derate, and does
not scale with the corner. The SRAM clock pins therefore get their own branch of
the tree, ahead of the flops that drive them.

* At FF the flop's clock-to-output is about 30 ps, so hold needs a lead of 55 + 8
  - 30 = 33 ps. We ask at least 75 ps at FF for margin against OCV and wire.
* The lead roughly doubles at SS, to about 150 ps. SRAM input setup then has
  943 - 28 - 55 - 150 - 40 = 670 ps for clock-to-output, logic and wire, with the
  address register beside the macro.
* The lead also moves the read data earlier, which helps the read stage.

A lead of 60 ps at SS would halve at FF and fail hold on all 1,480 SRAM inputs.
Hold cells cover only what the lead leaves. These figures rest on the typical-only
SRAM model and are estimates.

Clock slew
~~~~~~~~~~

Every pin of both clock networks is held to 80 ps of transition, at every corner
and in both modes. The constraints set it with ``set_max_transition
-clock_path``, and the clock report judges it at SS, TT and FF.

* The flop tables are characterized at clock-pin slews of 5, 10, 20, 40, 80, 160
  and 320 ps. Up to 80 ps the clock-to-output, setup and hold figures come from
  closely spaced points. Above it the next point is 160 ps, and the timer
  interpolates over a step that doubles the slew.
* The SRAM view is characterized at clock slews of 9 and 227 ps only, so its
  figures are linear between those points at any slew we build, and estimates.
* In run R06 the routed tree had at most 51 ps at any register or SRAM clock pin
  at SS. The worst pin was the input of the root delay buffers at 107 ps, because
  the clock port drove 81 um of wire from its ``BUFx4`` driver. The gated branches
  reached 70 to 78 ps at the inputs of their leaf buffers, because the registers
  behind one stash entry's clock gate spread over about 80 by 90 um.
* The tree is therefore built to 45 ps at the register pins, each clock port
  gets a buffer at its pin with repeaters at most 40 um apart on the way to the
  root, and the roots of the gated branches are ``BUFx16f``. In run R08 the
  worst clock pin of ``clk_core`` had 68.3 ps at SS, 58.9 ps at TT and 55.0 ps
  at FF.

The same limit holds for ``clk_reg``, whose 77 registers sit beside the register
port and see about 20 ps.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Interface
     - External delay
     - Inside the block
   * - learn, lookup, result
     - 380 ps
     - 943 - 28 - 380 = 535 ps to or from the port flop
   * - sync link
     - 330 ps
     - 585 ps
   * - register port
     - 5 ns
     - 4.7 ns on ``clk_reg``
   * - scan in and out
     - 3 ns
     - 7 ns in ``shift``

Every port is driven by ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF. Port
registers must stay within 30 ps of the mean clock arrival, so the tree serves
them from one balanced group.

Vt
~~

LVT throughout. SLVT only where repair needs it, at most 32% of instances.

Power grid
----------

* M1 and M2 carry the follow-pins of the rows.
* M5 vertical and M6 horizontal straps tie the rows to M7.
* M7 vertical straps at a pitch of 12.8 um, VDD centred at x = 12.8 k + 3.2 um and
  VSS at x = 12.8 k + 9.6 um from the outline origin. They run flush with the
  outline's south edge and, in the west arm, with its north edge. Straps stop at
  the notch.
* The rails and the M5 and M6 straps end inside the core, one row inside the
  outline's south and north edges (section Core inset). The M5 and M6 straps
  keep the places of release 1.0: their pairs repeat every 5.4 um from offsets of
  0.3 um (M5, in x) and 0.513 um (M6, in y) from the outline origin.
* The chip feeds every M7 strap of both nets at y = 12.8 + 25.6 k um, so no strap
  end is more than 25.6 um from a feed.

The first placed box holds 18 VDD and 17 VSS straps, of which six of each lie
east of x = 146.3 um and stop at the notch's south edge at y = 122.9 um.

The static IR limit is 3% of 0.7 V nominal, 21 mV on each net. We split it as 6 mV
on M7, 6 mV on M6 and M5, and 9 mV below. Each SRAM counts at 2.5 mW, 50 mW for
all twenty, which is 71 mA from the 0.7 V supply before the cells. Each table
block draws about 29 mA through the six strap pairs over it. The IR run at the
typical corner, with the feed points as sources, sets the strap widths, and the M7
share they take is charged to the signal tracks around the inner corner. The SRAM
power figure rests on the typical model and is an estimate.

Release 1.2
-----------

Release 1.2 added the read-only register ``STASH_PEAK`` at 0x01C (interface
specification, section Register map) by a functional ECO on the routed database
of release 1.1. From release 2.0 on the register stands in the RTL of
``fss_regs`` (six flops ``stash_peak``, loaded with ``stash_used`` on
``counter_clear`` or when ``stash_used`` is greater, 0 after a core reset), and
the layout is built by the flow like every other register. Release 1.2 is
rebuilt from its own commit.

Release 2.0 speed grade
-----------------------

Release 2.0 is release 1.2's function with ``clk_core`` at 769 ps (1.30 GHz) at
SS in ``func``. Every port, register and cycle behaves as in release 1.2, and the
outline, pins, macros and power grid do not move. ``clk_reg`` and the scan shift
stay at 10 ns, and the port budgets stay in ps, since the neighbouring blocks'
budgets do not shrink with this block's period. The specification's 943 ps is the
longest period allowed, and the sign-off configuration holds the grade to its
own goal of 0.769 ns.

Stage
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - 943 ps
     - 769 ps
   * - period
     - 943
     - 769
   * - setup uncertainty
     - -28
     - -28
   * - 5% OCV on the data path
     - -40
     - -30
   * - clock: skew and the OCV of the unshared tree
     - -25
     - -50
   * - scan flop clock-to-output and setup
     - -100
     - -115
   * - logic and wire per stage, derated
     - about 750
     - about 575
   * - the same at nominal delay
     -
     - about 550

The launch clock is late and the capture clock early by the derate of every cell
and net below their common point, and the timer credits back only the shared
part. Flops that share no more than the clock root get 26 ps of credit, and the
unshared half of the tree then costs about as much as the credited half, 35 to
48 ps in run R23 with the skew included. The scan flop (``SDFHx1``) has 105 to
128 ps of clock-to-output and setup at SS. At 943 ps the first budget counted
25 ps for the clock and 100 ps for the flop, which the margin of release 1.2 hid.
Flop and clock overhead do not scale with the period, so the grade leaves about
27% less logic and wire per stage for 18% less period.

At 769 ps the release 1.2 layout, timed from its routed database and parasitics
(run R23), misses on 138 ``clk_core`` endpoints by up to 44 ps, and 1,240
endpoints lie within 100 ps of failing. The lookup datapath is not among them.
The misses are control and bookkeeping cones of 14 to 24 cells:

* carry chains synthesized as ripple adders at the old clock (statistics counters,
  the merge queue's free count and retire sequence, the framer's credit and
  room counts, the version compare of ``c_wins``, ``stash_used``);
* wide compares built as chains (the replay and acknowledge timers against their
  configuration registers, ``nak_behind``);
* enable cones into the stash entries' clock gates and into ``a_record``, whose
  last stage has a fanout of 23 to 29;
* the ``lookup_ready`` register, which drives about 130 internal loads as well as
  its port, so the port path waits for a buffer tree of four stages.

The lookup stages (key, hash, address, SRAM read, read data, compare, select)
each hold 300 to 500 ps of logic, inside the 550 ps budget.

SRAM clock lead
~~~~~~~~~~~~~~~

The lead is set by hold at FF, which does not depend on the period, so the 75 ps
asked at FF stays. At SS the tree of run R24 leads the SRAM drivers by 149 to
218 ps, measured from the earliest driver, and the latest driver of a pair sits up
to 23 ps later. The SRAM branches split from the register tree at the root, so the
clock OCV is that of an unshared tree, about 50 ps with the data path's.

* SRAM input setup has 769 - 28 - 55 - 241 - 50 = about 395 ps for clock-to-output,
  logic and wire.
* The 16 table macros take their address, write data and enables from registers
  beside them, which use under 150 ps of it.
* The replay and merge-queue pairs take theirs from logic: the address is an
  8-bit add and a mux (``frame_seq + issue_index`` or ``next_seq`` in the framer,
  ``write_base + record_index`` or ``read_pointer`` in the merge unit), the enable
  a cone of about seven levels, and the write data a mux of registers in the
  body. These cones take 330 to 370 ps at SS, so they keep only 25 to 65 ps of the
  budget. Run R24 measured 65 ps on ``addr_in`` of both pairs.
* The lead also moves the read data earlier, so the lead has an upper bound as
  well. The SRAM's shortest read is 218 x 0.90 = 196 ps, and a lead of 218 ps
  lets new read data reach the read data registers' input 22 ps before their own
  edge. The bank select and the wire must then give hold at SS, which the
  sign-off times at every corner. Run R24 had 12.9 ps of hold at SS there.

These figures rest on the typical-only SRAM view and are estimates.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Interface
     - External delay
     - Inside the block at 769 ps
   * - learn, lookup, result
     - 380 ps
     - 769 - 28 - 380 = 361 ps to or from the port flop
   * - sync link
     - 330 ps
     - 411 ps
   * - register port
     - 5 ns
     - 4.7 ns on ``clk_reg``, as before
   * - scan in and out
     - 3 ns
     - 7 ns in ``shift``, as before

The budget counts from the mean clock arrival at the registers, while the port
flop launches on its late clock and captures on its early one, and may sit up to
30 ps from the mean. An output therefore has about 335 ps from a flop at the mean
and 300 ps from one at the limit, and an input 280 to 310 ps after setup. The flop's
clock-to-output (about 90 ps), the port buffer and the wire to the pin take under
150 ps when the flop drives nothing but its port. A flop that also drives internal
loads waits for their buffer tree, which made ``lookup_ready`` miss by 9.6 ps in
run R23.

Clock gates
~~~~~~~~~~~

An ``ICGx1`` asks 54 ps of enable setup at SS, and it stands at the root of its
gated branch, so its clock arrives about 170 ps before the flops that launch its
enable. The enable therefore has 769 - 28 - 54 - 170 + 30 - 90 = about 460 ps of
logic from a flop's clock pin, where the 30 ps is the reconvergence credit of the
shared trunk and 90 ps the launching flop's clock-to-output. The stash entries'
enables need 300 to 400 ps, so their cones must not grow.

Closure
~~~~~~~

We close the grade in this order, and judge each step at placement:

* RTL restructuring that keeps every cycle at the ports and registers:
  precomputed compares and next-state terms, duplicated registers for fanout,
  and carries split only where no read can see it. A rewrite that keeps every
  register is proven equal to release 1.2's RTL by the equivalence checker
  (``make equivalence-release-rtl``). A new register carries an assertion of the
  invariant that makes it equal to the old logic. The one such register,
  ``key_open``, is also proven with the rest of release 2.0's netlist against
  release 1.2's RTL from a reset of both clock domains, since release 2.1.
* Synthesis at 769 ps.
* Placement guided by the data flow, and only then SLVT on cells of paths that
  still miss, under 32% of instances and with hold checked at FF.

The starting utilization over the same core may rise from 50.0% to at most 53%,
which the floorplan check holds on the synthesized netlist, so the speed comes
from structure and not from larger cells. The check also keeps the placed and
routed figures within 48% to 62%. No multicycle or false path is added inside
``clk_core``.

Run R25 closed the grade in the first two steps: the rewritten RTL, synthesized at
769 ps, met setup by 51.8 ps at SS and hold by 8.4 ps at FF in the sign-off, with
no region constraint and 1.1% of instances SLVT. Record R23 gives the paths
before and after.

Release 2.1 metal-fix readiness
-------------------------------

Release 2.1 is release 2.0 with the two things a block needs once its base layers
are frozen for a chip: spare cells already placed in the base layers, and a
revision register whose value a change in metal alone can set. Function, clocks,
outline, pins, macros and power grid stay those of release 2.0, and every target
of release 2.0 holds, ``clk_core`` at 769 ps included. The next fix after release
2.1 is to be made in metal on its routed database with these spares.

Revision register
~~~~~~~~~~~~~~~~~

``REVISION`` at 0x008 reads the release as major in [15:8] and minor in [7:0]
(0x00000201 for release 2.1) and is answered in the ``clk_reg`` domain beside
``ID``, so it reads while the core is in reset. Releases up to 2.0 left the
address unmapped and read 0 there.

* Each of the 16 bits comes from an ``fss_metal_bit``, a wrapper around one
  ``TIEHIx1`` and one ``TIELOx1``. Only the cell that gives the bit's release
  value drives the bit's net. The other one stands beside it with its output
  open. Bits [31:16] are plain zeros, because no release number needs them.
* Synthesis keeps both cells of every pair and the net from the connected one
  (both are dont_touch before mapping), so the value is never folded into the
  read multiplexer. The bit's net is the only thing that a fix changes.
* The spare stage places the 32 cells as 16 abutting pairs in rows beside the
  register bridge's flops at the south edge, each pair ``TIEHI`` then ``TIELO``
  from west to east, and locks them. The pairs and their nets are dont_touch, so
  no repair stage or the timing ECO moves, sizes or buffers them.
* A metal fix that sets bit k cuts the bit's net from the pin of one cell and
  joins it to the pin of its neighbour, 0.2 um away, on M1 and M2 with their
  vias. No cell is added or moved. A fix that made release 2.2 would move the
  nets of the bits in which 0x0201 and 0x0202 differ (bits 0 and 1).

Spare cells
~~~~~~~~~~~

Spare cells stand in clusters in the standard-cell area. The spare stage
(``flow/7_spare_cells.tcl``) runs after global placement and scan stitching, so
no spare joins a chain, and before detailed placement, which legalizes them round
their cluster's centre. Everything is found by query and derived from the
placement of the logic.

* Centres come from a greedy cover of the globally placed standard cells and of
  the port pins, where the port buffers will stand. Each step takes the
  candidate (the cell or pin nearest the middle of each 4 um square) that brings
  the most still uncovered cells within 21 um, until every cell is covered.
  Cells are counted in 2 um bins, which can add 1.4 um, and a legalized cluster
  spreads by about 2 um, so 21 um keeps the 25 um target. A centre is always a
  cell's place or a pin, so it lies on rows, out of the notch and out of the
  macros' halos, which have no rows.
* Every control register, and every control port (``reg_*`` and the
  ``valid``, ``ready`` and ``last`` of each handshake), must have at least two
  centres within 46 um, so that no one cluster carries a whole fix. Where one
  has fewer, the candidate within 46 um that lies farthest from the existing
  centres is added.
* A cluster serves the lookup path, and gets the smaller mix, when the lookup
  path's registers (``u_lookup``, ``u_table``) are at least a fifth of the
  registers within 25 um of its centre, or when no register is near (clusters
  beside the port pins). Everywhere else it is a control cluster. The stash, the
  update unit, the framer, the merge unit, the register block and the learn
  queue fill most of the body, so most clusters are control ones.

The base mix of each kind follows the cell types that synthesis used for the
control logic: the design's scan flop, NAND, NOR, inverter, buffer, AOI and OAI,
XOR and AO22 (ASAP7 has no two-input mux, and AO22 or AOI22 with an inverter
takes its place), all in LVT at drive 1 or 2:

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - Master
     - Control
     - Lookup path
     - Use in a fix
   * - ``SDFHx1``
     - 1
     - 1
     - register, with the design's scan
   * - ``INVx1``, ``BUFx2``
     - 1, 1
     - 1, 1
     - polarity, a weak net's drive
   * - ``NAND2x1``, ``NOR2x1``
     - 1, 1
     - 1, 1
     - any function, enables and resets
   * - ``AOI22x1``, ``OAI22x1``
     - 1, 1
     - 0, 0
     - decode and select terms, a load enable
   * - ``XOR2x1``
     - 1
     - 0
     - compares and parity
   * - ``AO22x1``
     - 1
     - 1
     - two-way select
   * - ``TIEHIx1``
     - 1
     - 1
     - a constant 1 for a fix
   * - ``TIELOx1``
     - one per 24 tied inputs
     - one per 24 tied inputs
     - ties every spare input low

The count is then set by the largest fix that we plan for: release 1.2's
``STASH_PEAK`` change, which took 6 ``SDFHx1`` and 46 gates (8 ``INVx1``,
7 ``AND2x2``, 7 ``NOR2x1``, 7 ``OR2x2``, 6 ``AOI22x1``, 5 ``MAJx2``, 5 ``AND4x1``
and 1 ``NOR3x1``). Every control register and control port must find that set,
type for type, among the spares within 50 um of it. Interior registers see seven
to ten clusters within 50 um, but those at the block's edges, by the notch and
beside the macro blocks see two, so a fixed mix large enough everywhere would put
about 1,500 spares in the block. The stage therefore tops up instead: for each
type of the change, while some control register or port finds too few of it
among the clusters whose centres lie within 46 um (4 um of legalization margin
under the 50 um), one cell of that type is added to the cluster within reach of
the most such anchors, the claim of a cluster halving with each cell of the type
that it already has, so that the top-up spreads. A cluster takes at most 40
cells. ``AND2x2``, ``OR2x2``, ``MAJx2``, ``AND4x1`` and ``NOR3x1`` come only from
this top-up.

The two rules set the count, not a share of the instances. The 25 um cover
needs about 45 clusters on this floorplan, and the 50 um rule at the edges adds
about 390 cells. Run R29 placed 45 clusters (26 control, 19 on the lookup path
or at the pins) with 741 spare gates and flops and 141 tie cells, 92.6 um2 of
cells without the ties, which is 1.6% of the placed instances, above the 1% that
was first expected. Within 25 um, a lookup-path register sees fewer spares than
a control register (floorplan check, item spare_mix). The spares count in the
starting utilization, which the floorplan check holds at 53% at most over the
same core: (14,044.8 + 6,419.2 + 98.8) / 40,565.9 = 50.7%.

Connections and keeping
~~~~~~~~~~~~~~~~~~~~~~~

* Every input of a spare (the flops' ``D``, ``SE`` and ``SI`` too) is tied low
  by a ``TIELOx1`` of its own cluster, at most 24 inputs a tie cell. Outputs are
  open. The gates, the tie cells and the tie nets are dont_touch from the spare
  stage on, so no repair stage or the timing ECO uses, sizes, buffers or removes
  them.
* A spare flop's clock pin is on ``clk_core``'s ungated root when the stage
  adds it, so the tree builder gives it a leaf like any other register and a
  later fix uses it without touching the tree. The flops are left free during
  the tree build, because the tree builder stops on a dont_touch sink, and the
  clock tree stage makes them dont_touch right after it. 68 more sinks on
  11,154 move the tree little. The clock-path slew must keep at least the
  2.5 ps margin of release 2.0 at SS. Run R29 had 67.9 ps at SS, 12.1 ps of
  margin, since the tree was rebuilt for the new netlist.
* Names are ``spare_cNN_MASTER_K`` for control cluster NN and
  ``spare_dNN_MASTER_K`` for a lookup-path cluster, tie cells
  ``spare_cNN_tie_low_K`` and ``spare_cNN_tie_high``, and the tie nets
  ``spare_cNN_low_K``. The floorplan check and a fix find them by these names.
* The cover is taken from the globally placed cells and the port pins. The
  clock tree's buffers and the repair buffers come later. The floorplan check
  judges the 25 um rule on every placed standard cell of the final layout,
  clock and repair buffers included, with taps, fill and decap cells left out.

Using a spare in a metal fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A gate is taken by cutting its inputs from the tie net and wiring them to the
  fix's nets, and its output to the loads. Every gate within 50 um can serve.
* A flop keeps its clock leaf. Its ``D`` comes from the fix's logic. Registers
  of this design reset synchronously, so a reset is a spare ``AND2`` (or a
  ``NOR2`` on inverted data) in front of ``D`` that takes the synchronized reset
  from the nearest buffered branch of its net, as the ``STASH_PEAK`` change did.
* A load enable uses the flop's ``QN`` directly: ``D`` = AOI22(``load``,
  ``~d``, ``~load``, ``QN``), which gives ``d`` when ``load`` is 1 and the held
  value otherwise. One inverter serves ``~load`` for a whole register, and
  ``~d`` is often available as another flop's ``QN``. The ``STASH_PEAK`` set
  holds the six ``AOI22x1`` and eight ``INVx1`` that this form needs for six
  bits.
* Scan: the flop joins the chain of two neighbouring flops on an ungated leaf of
  ``clk_core``. From release 2.3 on, chains 0 to 9 hold gated flops alone, so the
  flop goes into one of chains 10 to 14, which is then one flop longer. Its ``SI`` takes the previous flop's ``QN``, its ``QN`` feeds the
  next flop's ``SI``, and ``SE`` moves from the tie to ``scan_en``. The chain
  list grows by one flop and the scan shift check runs on it.
* A register of the ``clk_reg`` domain (the register bridge) moves the spare
  flop's clock pin from its ``clk_core`` leaf to ``clk_reg``'s leaf beside the
  bridge, which has 77 sinks at 10 ns, and joins chain 15.
* A fix larger than the spares within 50 um, or one that needs a cell type that
  no spare has, is a base-layer change.

Checks
~~~~~~

The floorplan check holds the placed and the routed layout to this plan, and each
item has a failing case:

* each cluster's mix: at least its kind's base, spare masters only, its tie
  cells, at most 40 cells, a kind that agrees with the registers round it, and
  fewer spares round a lookup-path register than round any other on average;
* no placed standard cell more than 25 um from the nearest spare, taps, fill and
  decap cells aside;
* the ``STASH_PEAK`` set within 50 um of every control register and control
  port;
* every spare input on a tie net of its own cluster, at most 24 a net, and each
  spare flop's clock on ``clk_core``'s network behind no clock gate;
* every spare output open;
* every spare gate, tie cell and tie net dont_touch, and the flops too once the
  tree is built. A DEF keeps no dont_touch, so the check reads the database;
* no spare in the notch or in a macro's halo;
* the 16 revision pairs abutting, high cell to the west, locked and dont_touch,
  with exactly one cell of each driving its bit, and the bits reading the
  ``REVISION`` of the RTL package (0x0201 for release 2.1, 0x0203 for release 2.3).

The starting utilization counts the spares. The scan shift check leaves the
spare flops out of its chains and reports their number.

A metal fix hands the check its list of used spares (``SPARE_USED_FILE``) and
its patched package (``REVISION_PACKAGE``). Then:

* each listed spare must be a spare of the listed master, with every input off
  the tie nets, its output loaded and its dont_touch kept (item ``spare_used``);
* the ties and outputs items judge the unlisted spares, so a spare that the fix
  uses without listing it still fails;
* the cover and the reach count the unused spares only. An anchor that the fix
  leaves short of the ``STASH_PEAK`` set is reported with the types it lacks,
  not failed, because the set is planned for one fix;
* a used spare flop must be on its chain, in the netlist and in the chain list,
  and the scan shift check shifts through it like any other scan flop.

The failing cases of a fix ran on release 2.2's database and stay with that
release (commit eb41ad6).

Release 2.2 metal ECO
---------------------

Release 2.2 adds the sticky bits ``STASH_FULL`` and ``LINK_LOST`` to ``STATUS``,
their clears to ``STATUS_CLEAR``, and sets ``REVISION`` to 0x00000202 (interface
specification, sections Register map and Where requests meet). It is the first fix
made with release 2.1's spares, in metal and vias alone, on release 2.1's routed
database as make rebuilds it. No cell of the base layers is added, removed, moved
or resized, and fill, taps and decaps stay. Release 2.1's RTL, bench and flow
scripts do not change, so release 2.1 is still rebuilt and signed off from them.
This section describes release 2.2 as it was built at commit eb41ad6. From
release 2.3 on the change stands in ``rtl/`` and ``tb/``, and the ECO stage, its
patches and its checks are no longer part of the build.

Logic
~~~~~

The RTL change is small and lives in ``eco/release_2_2_rtl.patch``. The bench and
reference model changes are a second patch beside it. Make copies ``rtl/`` and
``tb/`` to ``build/eco/src``, applies both, and synthesizes the copy with the
release's settings to learn the logic.

* ``fss_regs`` gains the flops ``stash_full`` and ``link_lost``, reset by the core
  reset, and puts them into ``STATUS[6]`` and ``STATUS[7]``.
* ``stash_full`` is set by ``ev_learn_dropped | peer_blocked``. The first is the
  update unit's registered learn-dropped event, which ``LEARN_DROPPED`` counts
  one cycle later. The second is ``source_retry[PEER]``, the update unit's
  register that holds a peer record blocked on a full stash for its retry and
  stalls the merge unit. A peer record never takes the hold outcome, so the
  register is set only by a record that found no room.
* ``link_lost`` is set by the framer's new output ``link_lost_now``, which is
  ``timeout_down & ~go_held``: the link leaves UP for DOWN on the timeouts, and
  no hold takes it to HELD instead.
* The clears are ``write_strobe & (access_addr == STATUS_CLEAR) &
  access_wdata[6]`` and ``[7]``, which act in the DECODE cycle. The next state is
  ``set | (q & ~clear)``, so a set wins.
* ``REVISION`` in ``fss_pkg`` becomes 16'h0202.

Mapping onto the spares
~~~~~~~~~~~~~~~~~~~~~~~

No tool computes a functional patch, so ``flow/metal_eco.tcl`` maps the change
by hand. It finds every net that it joins by query from named registers and the
gates next to them, checks each net's cone of registers, and stops when the
layout differs from what it expects. The signals that the RTL names do not all
exist as nets in the layout, where synthesis merged them into their loads.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Function
     - Layout nets used
     - Spares
   * - ``STATUS_CLEAR`` decode
     - the four terms of ``status_clear_oos``'s AND5 besides
       ``access_wdata[4]`` (write strobe, core reset, address terms)
     - ``AND4x1``, ``INVx1``, then one ``NOR2x1`` a bit with
       ``access_wdata[6]`` or ``[7]`` QN
   * - ``STASH_FULL`` register
     - QN of ``u_update.ev_learn_dropped`` and ``u_update.source_retry[1]``
     - ``SDFHx1``, ``NAND2x1`` (set), ``NOR2x1`` (hold), ``OR2x2``, ``AND2x2``
       (reset)
   * - ``LINK_LOST`` register
     - ``records_out``, the inverter after the framer's sequence compare; the
       OR4 of ``link_up``, ``replay_expired``, ``rx_seen`` and ``down_due``; and
       ``go_held``. The OR4 and ``go_held`` feed the link register's OA211
     - ``SDFHx1``, ``NOR2x1`` and ``AND2x2`` (set), ``NOR2x1`` (hold),
       ``OR2x2``, ``AND2x2`` (reset)
   * - Read of ``STATUS[7:6]``
     - ``core_rdata[6]`` and ``[7]`` take NOR2 of the read strobe's complement
       and of their value's complement. STATUS's select comes from bit 4's read
       logic next to ``OUT_OF_SYNC``
     - ``OR2x2`` (strobe or select, shared), then one ``NOR2x1`` and one
       ``OR2x2`` a bit in front of the flop's D

Each register's D is ``AND2(rst_n, OR2(set, NOR2(QN, clear)))``, the plan's
synchronous reset through a spare gate, with the load through the flop's QN. The
reset comes from a buffered branch of the core reset tree, of the polarity that
the AND5 of ``status_clear_oos`` shows, whose driver lies nearest to the flop.
The tree's first net also carries the ``scan_mode`` bypass and is not used.

The sequence compare (``next_seq`` equal to ``acked``) is a weak AND5 on the
framer's worst path, from ``acked`` to ``send_ptr``. A first mapping took it
straight into a ``NOR3x1`` 21 um away, and the layout's worst setup slack at SS
in the stage's own extraction fell from +69.3 ps to +57.2 ps. The compare's one
inverter, whose output ``records_out`` has a single load off that path, serves
instead, and the set becomes ``AND2(records_out, NOR2(OR4, go_held))``. The worst
slack then stays at +69.2 ps, and the cluster's only ``NOR3x1`` is kept.

The stage takes the free spare of each master nearest to the middle of the logic
that it joins, and stops if none lies within 50 um. The ECO stage of run R34 took
20 spares from five clusters, 18 gates and 2 flops, none farther than 20.9 um:

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Group (middle of its logic)
     - Spares
     - Farthest
   * - ``STATUS_CLEAR`` decode (102.2, 43.1)
     - ``spare_c04``: AND4, INV, 2 NOR2
     - 12.9 um
   * - ``STASH_FULL`` (96.9, 57.6)
     - ``spare_c00``: SDFH, NAND2, NOR2, OR2, AND2
     - 11.7 um
   * - ``LINK_LOST`` (140.8, 107.7)
     - ``spare_c05``: SDFH, 2 NOR2, OR2, 2 AND2
     - 17.7 um
   * - Read (104.1, 38.2)
     - ``spare_c04``: 3 OR2. ``spare_c16``: 2 NOR2
     - 20.9 um

Taking them leaves ``spare_c05`` without a ``NOR2x1`` or an ``AND2x2``, and
``spare_c00`` and ``spare_c04`` with fewer of the types used. The floorplan check
reports which control registers and ports are then short of a whole
``STASH_PEAK`` set within 50 um, and by which types (run record of release 2.2).

Clock, scan and revision
~~~~~~~~~~~~~~~~~~~~~~~~

* Each flop keeps the ``clk_core`` leaf that the tree gave it, and joins one of
  the shortest core chains, so that the chains stay within one flop of each
  other, between two neighbouring flops on its own leaf where such a hop exists
  and on another ungated leaf otherwise. A hop with a hold buffer is passed over, since the new flop's own hop to the next flop would lose the
  buffer. The new flop's ``SI`` takes the previous flop's ``QN``, its ``QN``
  feeds the next flop's ``SI``, and ``SE`` moves to the ``scan_en`` branch of the
  flop before it. In run R34 the ``STASH_FULL`` flop joined chain 6 (hops of 13.8
  and 13.4 um, on another ungated leaf, since no hop of a shortest chain lay on
  its own) and the ``LINK_LOST`` flop chain 13 (7.4 and 7.6 um). The stage
  writes the new chain list.
* ``REVISION`` bits 0 and 1 differ between 0x0201 and 0x0202. Each cell of a pair
  drives a net of its own, and only the bit's cell has loads on it, the other's
  net being a single pin. A moved bit's read-mux loads go from one net to the
  other, so each moved bit changes two nets. The stage takes the value from the
  patched package.

Nets and routing
~~~~~~~~~~~~~~~~

The edits change the pins of these nets:

* 20 new nets, on the outputs of the 20 spares taken;
* 21 old functional nets that gain or lose a pin: the two QN nets of the
  ``STASH_FULL`` set, the three framer nets, the four decode terms (one of them
  a core reset branch), ``access_wdata[6]`` and ``[7]``, the read strobe and
  STATUS select, the two old D nets of ``core_rdata[6]`` and ``[7]``, the two
  reset branches of the new registers, two scan hops and two ``scan_en``
  branches;
* 4 revision nets, two a bit;
* the tie nets of the spares taken, 9 in run R34.

That makes 54. The wires of the old ones are taken up, the global router routes
them incrementally, and the detailed router routes what is open. The router can
also move a neighbour's wire where a new wire needs its track. We allow one in
ten more for that, so the ECO's goal is 59 rerouted nets. Run R34 moved three
neighbours and no clock net, for 57.

Timing
~~~~~~

* The longest new path is the clear: from the ``access_*`` flops through the
  existing decode and six spare gates (AND4, INV, NOR2 at ``spare_c04``, then
  NOR2, OR2 and AND2 at the register) to the new flop's D. For ``LINK_LOST`` the
  clear runs about 100 um from ``spare_c04`` to ``spare_c05``, on a ``NOR2x1``.
* The ``LINK_LOST`` set starts at the framer's registers and passes the sequence
  compare, its inverter and four spare gates.
* The read of ``LINK_LOST`` runs about 100 um from the flop's QN, an
  ``SDFHx1``, to ``spare_c16``'s NOR2 beside the read data flops.
* Each of these has most of the 769 ps cycle. The stage's own timing gives
  +80.9 ps of setup at SS on the eight touched endpoints, and the layout's worst
  stays +69.2 ps. The sign-off of run R35 gives +80.3 ps for the layout, against
  +79.2 ps for release 2.1, with every slew, capacitance and fanout limit met.
* Hold at FF on the touched endpoints is +21.1 ps in the stage's view, where
  ``scan_en`` is free, so the scan hops are timed too. The worst hold path of the
  layout, the scan hop into a stash entry behind its clock gate, is not touched.
  The reset branches are buffered nets of the synchronized reset, not the
  ``scan_mode`` bypass.

Frozen items and goals
~~~~~~~~~~~~~~~~~~~~~~

The ECO's sign-off configuration keeps the locked limits and ``period_ns`` at
0.769 ns, starts ``[frozen]`` from the rebuilt ``final.def`` of release 2.1 with
``base_layers``, ``clock_tree``, ``pins``, ``pin_order`` and ``outline`` kept and
no exception, and sets ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` to 0 and ``nets_rerouted`` to at most 59. The final netlist is
proven against the patched copy's synthesis (``equiv``) and against the patched
RTL (``rtl``). The abstract stays release 2.1's, byte for byte. The clock tree's
cells, places and sinks are kept, and the run record lists every net whose
wires changed, so a clock wire moved by the router would show there.

Checks of the ECO's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The floorplan check reads the ECO's database with the stage's list of used
  spares. The used ones must have no input on a tie net, a loaded output, and
  dont_touch. The unused ones are held to the plan of release 2.1, and the cover
  is judged with them alone. Where the taken spares leave a control register or
  port short of a whole ``STASH_PEAK`` set within 50 um, the check reports what
  remains instead of failing.
* The revision item compares the bits with ``REVISION`` of the layout's RTL
  (0x0202 here, 0x0201 for release 2.1).
* The scan shift check runs through every chain of the new chain list, the two
  new flops included, and the check of unknowns after reset watches them.

Release 2.3
-----------

Release 2.3 is the next full spin after release 2.2. The fix that release 2.2 made
in metal stands in the RTL and the bench, and the block is laid out anew on new
base layers. Nothing that software sees changes except ``REVISION``, which reads
0x00000203. The clock (769 ps), the outline, the pins and their order, the macro
placement and the power grid are those of release 2.2, and the abstract stays
byte for byte that of releases 2.1 and 2.2. Releases 2.2 and 2.1 are rebuilt
from commits eb41ad6 and a74bc3d.

Logic
~~~~~

* ``rtl/`` and ``tb/`` hold release 2.2's patched RTL and bench, so
  ``STATUS[7:6]`` and ``STATUS_CLEAR[7:6]`` behave as in release 2.2 in every
  cycle (section Release 2.2 metal ECO, Logic).
* ``REVISION`` in ``fss_pkg`` is 16'h0203. The bits are still built from the
  metal-programmable tie pairs.
* The bench takes the release that it expects from the define
  ``EXPECTED_REVISION`` of the bench entry in ``design.json``. There is no
  default, so a bench built without it does not compile, and a later release
  changes the design description alone.
* A copy of the RTL with ``REVISION`` set back to 0x0202 is proven equal to
  release 2.2's patched RTL, taken from the history, from a reset of both clock
  domains (``make equivalence-release-2.2`` at commit 38c2237; release 3.0's
  RTL no longer builds that copy, and its own proof is against release 2.3).
  The same proof of the RTL as it stands must fail.
* Two edits of the sticky bits are reached by no bench run, because none lines
  up the two events in one cycle from the ports: a clear that wins over a set,
  and ``LINK_LOST`` set in spite of ``LINK_HOLD`` in the cycle of the last replay
  timeout. Properties of ``fss_regs`` and ``fss_framer`` are proven for each unit
  alone (``make formal``), with the framer's ``LINK_HOLD`` and register commands
  as free inputs, and both edits are caught by ``make bench-mutant-cases``.

Spare stage on legal places
~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the new placement the spare stage of release 2.1 left 13 cells of the routed
layout 26 to 29 um from the nearest spare, against the 25 um cover. The stage
chose its clusters on global placement. Legalization, the port buffers and
``improve_placement`` in the next stage then moved cells by up to 44 um, most of
them in the strip between the merge queue pair and the notch, where the 259
buffers of ``sync_rx`` sit and a cluster of 40 spares pushed the cells that it
was chosen to cover 20 um to the west.

The stage now buffers the ports, legalizes and improves the placement first, and
chooses the clusters on those places. It then legalizes the spares with every
other cell held, so that no cluster moves the logic round it. The next stage
repairs and legalizes once more, and cells move little there. The rules of
section Release 2.1 metal-fix readiness are unchanged, with the cover radius of
21 um, the reach of 46 um and a whole ``STASH_PEAK`` set within 50 um of every
control register and port.

The 4 um between the radius and the 25 um target must hold the 2 um bins, the
spread of a legalized cluster and every move after the stage, and the cells that
come later (port repair, the clock tree, hold buffers) are not seen by it. The
stage bounds none of these, so the floorplan check judges the cover on the routed
layout in ``make signoff``, with those cells included. On run R41's layout every
spare lies within 2.5 um of its centre and the farthest cell is 20.8 um from a
spare.

Scan chains by clock branch
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold at FF had 4.6 ps in releases 2.1 and 2.2, on the scan hop from
``u_stash.stored_freeable[13]`` into entry 13's ``backend[10]``. The stitch ordered
flops by location alone, so the chains wove between the free leaves of
``clk_core`` and the branches behind the clock gates. A gated branch receives its
clock about 20 to 35 ps after a free leaf at FF, so each hop from a free flop into
a gated one left the shift with little hold slack, and about a thousand such hops
were padded with hold buffers on their scan inputs.

The stitch now groups the flops by the net that clocks them, the clock gate's
output or the clock port, keeps each group in location order, and takes the
groups behind more gates first and the free group last. Groups of equal depth
follow a serpentine over their centres. A hop between groups then runs from a
later clock into an earlier one, or between gates of equal depth, and the
floorplan check fails on any hop from fewer gates into more. The chain count,
chain 15 for ``clk_reg``, the equal lengths and the synchronizer pairs are as
before.

The stitch runs before the tree is built, so the number of gates stands in for
the clock arrival. Two gated branches of equal depth can still arrive 15 ps
apart, and a hop between them is padded by the hold repair on its scan input,
which is no functional path. The chains are cut from one order, so chains 0 to 9
hold gated flops alone and start at a gated flop, whose clock arrives about 33 ps
after the scan input port's reference at FF. Hold at FF is then set by port paths
(record of runs R38 to R43).

Power by group
~~~~~~~~~~~~~~

``make power-groups`` splits the sign-off's power of the workload run into the
SRAMs' clock-pin energy, their other energy, the 2.5 mW that the sign-off adds
for each SRAM, the clock network, the registers, the combinational logic and
leakage, and gives the share of cycles in which each group of SRAMs has its chip
enable asserted. It is the basis of the next power plan.

Release 3.0 power
-----------------

Release 3.0 is release 2.3's function at 769 ps with less power. Each SRAM's
clock passes a clock gate of its own, enabled by the macro's chip enable, and the
standard cells' power is cut where it is spent without need. The outline, the
pins and their order, the macro placement and the power grid are those of
release 2.3, and the abstract stays byte for byte that of releases 2.1 to 2.3.
Nothing that software sees changes except ``REVISION``, which reads 0x00000300.
Release 2.3 is rebuilt from commit 38c2237.

Power target
~~~~~~~~~~~~

Run R41 gives 142.8 mW for the workload at TT, the sign-off's ``power_mw``
(section Release 2.3, Power by group). The SRAMs' typical-only view charges
1.345 pJ on every edge of ``clk``, rising and falling, whatever ``ce_in`` is.
That is 3.49 mW a macro at the workload's 770 ps and 69.9 mW for the twenty,
although each macro is enabled in only a tenth to a half of the cycles. Another
50 mW is the sign-off's 2.5 mW for each macro, which no design change moves.

Behind its gate a macro sees an edge only in a cycle in which it is enabled, so
its clock-pin energy falls to its enable share. The shares are run R41's, from
the sign-off's own activity of the whole run (22,133 ``clk_core`` cycles):

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 40

   * - SRAMs
     - Count
     - Enable share
     - Clock-pin energy when gated, mW
   * - table banks
     - 16
     - 19.4%
     - 16 x 0.194 x 3.49 = 10.83
   * - replay buffer
     - 2
     - 49.7%
     - 2 x 0.497 x 3.49 = 3.47
   * - merge queue
     - 2
     - 11.0%
     - 2 x 0.110 x 3.49 = 0.77
   * - all
     - 20
     -
     - 3.49 x 4.318 = 15.07

With the SRAM clocks gated alone the workload takes

   142.8 - 69.9 + 3.49 x (16 x 0.194 + 2 x 0.497 + 2 x 0.110) = 88.0 mW,

and the goal is ``power_mw`` at most 90.0 mW. The 2.0 mW between them rests on
four things:

* The gates' own cost. An SRAM's gate (section Gate cell) spends about 0.8 fJ
  in a cycle in which it stays closed and 5.6 to 6.6 fJ in one in which it
  opens, and its clock pin of about 6 fF takes 3.0 fJ a cycle from the branch.
  At the mean share of 21.6% that is about 5.1 fJ a cycle, or 0.13 mW for the
  twenty. The branches no longer charge the macros' 25 fF clock pins in idle
  cycles, which gives back about 0.25 mW, so the gates cost nothing net.
* The SRAM view. Every SRAM figure rests on the typical-only view and is an
  estimate. The goal is judged on the same view, so the view does not spend the
  margin, but neither figure says what the silicon draws.
* The shares. They cover the whole run, with the reset, the init sweep (256
  cycles with all 16 table macros enabled, 1.2 points of each bank's share or
  0.65 mW) and the run's tail, not the bench's workload window alone. Release 3.0
  enables every macro in the same cycles as release 2.3, since the function is
  the same cycle for cycle and the bench is locked. The sign-off takes the
  activity of every pin from that run, clock pins included, so a gated clock is
  charged by the edges that it passes in simulation.
* The standard cells. They took 19.7 mW in run R41 (clock network 4.45,
  registers 7.98, combinational logic 7.20 and leakage 0.09 mW), so the margin
  is a tenth of them. The new layout adds a root delay buffer and repair on the
  gates' enables. The items of section Standard cells below should lower the
  standard cells' power, and the 88.0 mW counts none of it.

``make power-groups`` compares release 3.0 with release 2.3 group by group, with
the SRAMs' clock-pin energy apart. The run record gives the enable shares and
the macros' clock-edge shares over the workload window from a simulator trace,
beside the whole-run figures of the sign-off's activity.

SRAM clock gates
~~~~~~~~~~~~~~~~

* Each ``fss_sram_256x64`` wrapper holds one ``fss_clock_gate`` between ``clk``
  and the macro's clock pin. Its enable is the macro's chip enable,
  ``enable & ~scan_mode``, the net that also drives ``ce_in``, and its test
  enable is ``scan_mode``.
* In the table each bank's ``enable`` is its bit of the ``bank_enable`` register
  at the macro block. The replay buffer and the merge queue drive one enable for
  both macros of a pair from logic (``push_take | read_issue`` in the framer,
  ``store_now | read_issue`` in the merge unit).
* In functional mode a macro therefore sees a clock edge only in a cycle in which
  it is accessed. A core reset clears the table's enable registers and the
  framer's and merge unit's state at its first edge. An access set up in the
  cycle before completes at that edge, as in release 2.3, and no macro sees
  another edge in reset.
* The init sweep enables all 16 table macros in each of its 256 cycles, so they
  are clocked throughout the sweep.
* A macro that is not enabled keeps its contents, and ``rd_out`` keeps the word
  of its last access (section What a read sees).
* Before the first core reset the enables are unknown in simulation and random
  in silicon, as were the SRAM inputs of release 2.3. The init sweep writes the
  table after the reset, and the replay buffer and the merge queue are read only
  where they were written since.

Gate cell
~~~~~~~~~

The gate drives the macro's clock pin, 25 fF in the SRAM view, and the wire to
it, which adds up to about 10 fF (section Place and wire). The ``ICGx1`` of the
other gates is far too weak for that load. Clock to ``GCLK`` rising, at 40 ps on
the gate's clock pin, from the kit's LVT Liberty:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Gate, load
     - Delay at SS, ps
     - Transition at SS, ps
     - Delay at FF, ps
     - Transition at FF, ps
   * - ``ICGx1``, 25 fF
     - 143.6
     - 290.6
     - 66.7
     - 133.2
   * - ``ICGx1``, 40 fF
     - 219.6
     - 462.8
     - 100.9
     - 211.8
   * - ``ICGx8DC``, 25 fF
     - 36.2
     - 40.9
     - 19.2
     - 19.4
   * - ``ICGx8DC``, 40 fF
     - 45.9
     - 62.1
     - 23.6
     - 29.2

``ICGx1`` would miss the 80 ps of section Budgets, Clock slew, by 3.6 to 5.8
times at SS and would miss it at FF as well, and its delay would come out of the
SRAM lead. Each SRAM's gate is therefore the kit's ``ICGx8DC`` (2.592 um, one
row), and the other gates stay ``ICGx1``. Of the weaker cells, ``ICGx6p67DC``
keeps 80 ps at 40 fF (73.4 ps at SS) and ``ICGx5`` does not (99.8 ps).
``ICGx8DC`` asks 92 ps of enable setup at SS where ``ICGx1`` asks 52 ps, which
section Enable timing counts.

``fss_clock_gate`` instantiates ``ICGx1`` for every gate, and synthesis and
repair never choose a clock gate, so the layout flow gives the SRAMs' gates the
stronger cell. The placement stage finds each SRAM's gate from the net on the
SRAM's clock pin and swaps its master to ``ICGx8DC`` before it places it. The
floorplan check fails where an SRAM's gate is any other cell (item
``sram_gates``). Run R44, the first layout, still had ``ICGx1`` and failed the
sign-off's electrical check on six gated nets of way 0, the worst at 387 ps
against the 320 ps limit of the pin.

Scan shift
~~~~~~~~~~

The macros' chip enables are held off in ``scan_mode`` (section Scan and clock
gating), so shifting never writes a macro. The gate's test enable is tied to
``scan_mode``. In scan mode the gate is therefore open, and each macro is clocked
on every shift edge with ``ce_in`` low, as in release 2.3.

A test enable held low would stop the macros' clocks in shift, since their
enables are already off. The macros would not mind, but the timer would then see
twenty SRAM clock pins unclocked in the shift mode, and their input checks would
drop out of that mode. Tied to ``scan_mode``, the shift mode's timing is release
2.3's with the gate in the branch. ``scan_mode`` is 1 by case analysis there, so
``SE`` holds the gate open, and ``ENA`` and ``ce_in`` are constant 0 with no
check. The address, write enable and write data of each macro toggle while the
chains shift, and their hold at SS and FF is checked against the gated clock with
the same lead as in ``func``. Their setup has the 10 ns shift period.

Enable timing
~~~~~~~~~~~~~

The gate's clock pin stands ahead of the gate's own delay in the SRAM branch, so
it leads the flops that launch the enable by the SRAM lead plus that delay. The
flow still measures the lead at the SRAM clock pins and holds it to at least
75 ps at FF (section Budgets, SRAM clock lead). Run R41's branches, which ended
on the SRAM pins, led by 82.0 to 127.6 ps at FF and by 151.0 to 211.6 ps at SS,
with four root delay buffers on the register tree. The ``ICGx8DC``'s 19 to
24 ps at FF takes part of that lead, and the flow's loop keeps the lead at 75 ps
or more with root delay buffers (``BUFx12``, about 21 ps at FF and 33 ps at SS).
The budget below allows one buffer more than release 2.3 had. The gate's clock
then leads the earliest driver of a pair by up to 211.6 + 33 = 245 ps at SS, and
the latest driver sits up to 23 ps later (run R24).

.. list-table::
   :header-rows: 1
   :widths: 70 20

   * - Enable path at SS, 769 ps
     - ps
   * - period
     - 769
   * - setup uncertainty
     - -28
   * - ``ICGx8DC`` enable setup, 40 ps on enable and clock
     - -92
   * - clock OCV of the unshared tree, with the data path's
     - -50
   * - lead of the gate's clock, 245 + 23
     - -268
   * - clock-to-output, logic and wire to ``ENA``
     - 331

Release 2.3 gave the same chip enable 769 - 28 - 55 - 50 - 235 = 401 ps at
``ce_in``, so the gate takes 70 ps of it, 37 ps by its larger setup and 33 ps by
the root delay.

* The table banks' enables come from ``bank_enable`` beside the macros through
  the AND with ``scan_mode``, well under 150 ps, and keep about 180 ps.
* The replay buffer's and the merge queue's enables are cones of about seven
  levels, which took 330 to 370 ps at SS in run R24 (section Release 2.0 speed
  grade, SRAM clock lead). Against the longest lead they keep between +1 and
  -39 ps, and against R41's shortest (151.0 ps) between +62 and +22 ps.

For these two pairs the gate's clock may lead the latest enable driver by at
most 769 - 28 - 92 - 50 - 370 = 229 ps at SS, which is 229 - 23 - 40 = 166 ps of
lead at the SRAM pins with the gate's 40 ps. Where a pair's enable came out
short, its lead at SS would be capped by delay buffers on its own trunk, while
its lead at FF stays at 75 ps or more, or its enable would come from a register
loaded one cycle ahead with the next-state terms of the same cone.

Neither was needed. With the gates beside the macros, placement draws the
pairs' enable logic to them, and the cones came out far shorter than in run
R24. Run R46 (the sign-off's timing of that layout) gives, at SS in ``func``:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Gate enable (``ENA``)
     - Setup slack, ps
     - Launched by
   * - replay buffer, both gates
     - +83.7
     - ``capture_index[2]``
   * - merge queue, both gates
     - +87.2
     - ``read_pointer[1]``
   * - table banks, worst of sixteen
     - +193.0
     - ``bank_enable``

The flow's loop added three root delay buffers in that run, one fewer than in
release 2.3, and the SRAM branches led their drivers by 85.5 ps at FF.

Hold at ``ENA`` needs no care. The gate's clock leads the launch by at least
75 + 19 ps at FF, and the Liberty asks at most -19 ps of hold there.

Place and wire
~~~~~~~~~~~~~~

* Before global placement the flow puts each SRAM's gate on the free site
  nearest the macro's clock pin, within 60 um, and fixes it there. The gated
  clock wire stays short, and global placement draws the enable's driver
  towards the gate.
* Macros on the die's north edge have their clock pin at the edge, where there
  is no row, so their gates stand on the four rows between the block's two macro
  rows, 44.0 um down the pin channel for way 0. The merge queue's gates stand
  20.3 and 25.5 um from their pins, and the other fourteen 2.8 um, across the
  halo (run R44 onwards). The placement blockages cover each macro row with its
  halo, not the gap between the rows.
* The gated clock wire is drawn at twice the width and spacing, as the last wire
  of the SRAM branch was in release 2.3. 45 um of it adds about 10 fF to the
  pin's 25 fF, and the ``ICGx8DC`` then gives about 55 ps at its output and
  about 60 ps at the far pin at SS.
* The SRAM branches now end on the gates' clock pins, about 6 fF each where the
  macros' pins had 25 fF, and the tree builder still builds them to 40 ps.
* The gates are placed before the spare stage, so its cover counts them like any
  other placed cell. A gate deep in a pin channel can need a cluster of its own,
  and the floorplan check judges the cover on the routed layout, gates included.

Clock slew
~~~~~~~~~~

The twenty gates add forty clock pins and twenty clock nets to ``clk_core``. On
25 to 40 fF the gated nets come to 41 to 62 ps at SS, 27 to 41 ps at TT and 19
to 29 ps at FF, plus the wire's share at the far pin, against the plan's 80 ps.
The gates' clock pins sit on branches built to 40 ps. Run R41's worst clock pin
had 67.1 ps at SS, on the register tree, and that tree does not change. The own
clock report reads every pin of the tree, the gates included, at each corner and
mode.

SRAM input hold
~~~~~~~~~~~~~~~

* SRAM input hold needs 33 ps of lead at FF, and we keep 75 ps (section Budgets,
  SRAM clock lead). The gate's delay from clock to ``GCLK`` now counts inside the
  lead, which the flow measures at the SRAM clock pins behind the gates. Where
  the lead falls under 75 ps at FF, the flow adds root delay buffers to the
  register tree. The 5% derate on the gate's 19 to 24 ps costs about 1 ps.
* The lead's upper bound at SS holds as well (section Release 2.0 speed grade,
  SRAM clock lead). At the SRAM pins the lead at SS moves by the root delay less
  the gate's delay, 33 - 40 = -7 ps with one root buffer, so the 11.9 ps of hold
  at SS that run R41 had on read data into ``read_data[44]`` does not shrink. A
  second root buffer would take about 26 ps of it. The window of the lead is
  therefore at least 75 ps at FF, at most R41's 211.6 ps at SS, and at most
  166 ps at SS for the replay and merge-queue pairs.

What a read sees
~~~~~~~~~~~~~~~~

The macro's model drives ``rd_out`` unknown on an edge with ``ce_in`` low. In
release 2.3 every macro is clocked in every cycle, so a read of a macro that was
not enabled shows as unknown in every simulation, and a bank select that picked
the wrong bank would spread unknowns that the bench sees. Behind its gate the
macro gets no such edge and holds the word of its last access instead, so the
same fault would read stale data that no simulation marks.

Assertions in the RTL, evaluated in every bench run (``make check-assertions``),
therefore hold each register that takes a macro's word to a read of that very
macro in the cycle before. They are held off in reset and in scan mode.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Assertion
     - Rule
   * - ``table_read_bank_enabled``
     - After a read of a way, the bank that the way's read multiplexer selects
       is the bank whose enable was high for that read.
   * - ``table_read_bank_word``
     - Two cycles after a read of a bank, the way's ``read_data`` holds the
       word that the bank gave.
   * - ``replay_beat_after_read``
     - The framer's beat staging captures a half only in the cycle after a read
       of the replay pair.
   * - ``replay_check_after_read``
     - The frame check folds the pair's word only in the cycle after such a read.
   * - ``queue_record_after_read``
     - A read-ahead record of the merge unit takes the queue's word only in the
       cycle after a read of the queue pair, with no store in that cycle.

The table's ``read_data`` loads in every cycle, and after an update write masked
to one way the other ways reload from banks that were not enabled, so the rule
is stated for the cycle after a read and not for every load. No stale word is
used, because lookups take ``read_data`` only two cycles after their own read.
Edits that put the read multiplexer or its select register on the neighbour
bank, take the replay read after a push or the queue read after a store each fail
the check (``make check-assertions-case``).

Equivalence with release 2.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A copy of the RTL with ``REVISION`` set back to 0x0203 is proven equal to release
2.3's RTL from commit 38c2237, from a reset of both clock domains, in the pattern
of release 2.3's proof against release 2.2 (``make equivalence-release-2.3``).

The equivalence checker compares each macro as a box at its pins, ``clk``
included, and a macro's ``clk`` is now a gate's output where release 2.3's is
``clk_core``. The proof therefore runs on a model of the synthesized netlist in
which each gate that clocks a macro is taken out, the macro's ``clk`` is joined
to the gate's clock net, and its ``ce_in`` becomes ``(ENA | SE) & ce_in``, from
the gate's own enable nets. An edge that the gate stops is then an edge on which
the macro is not enabled. The model is sound on three facts that the checker
does not see:

* The gate's latch is open while its clock is low, so it passes a rising edge
  exactly when ``ENA | SE`` is high before it, as a register samples an enable.
  The enable's setup to the gate is left to timing (section Enable timing).
* The macro does nothing on an edge with ``ce_in`` low. It writes nothing and
  keeps its words.
* The macro's outputs are free inputs paired by name, so the word that a gated
  macro holds, against the unknown that release 2.3's gives after an edge with
  ``ce_in`` low, is not compared. That no register uses such a word rests on the
  assertions of section What a read sees, in simulation.

The script that writes the model fails unless it models all twenty macros. The
proof fails on an edit that gates each table macro by its neighbour bank's
enable (``make equivalence-release-2.3-case``). A gate whose enable is held high
models as the plain ``ce_in`` and passes the proof, so that edit, which changes
only power, is left to the assertion of section Gate checks.

Gate checks
~~~~~~~~~~~

The assertion ``ram_clock_on_access`` in the wrapper holds every edge of the gated
clock to a chip enable that was high before it, in every bench run from the
first core reset on. A mutant of the gate that holds its enable high changes
only power. The macro is then clocked in every cycle with ``ce_in`` as before, as
in release 2.3, and no port sees it. The assertion fails on that edit, which stands
as a failing case of the check (``make check-assertions-case``), while every
bench run passes on it. The design and the draw are not
changed to remove the mutant.

Standard cells
~~~~~~~~~~~~~~

Each item is fixed at its cause, with its figures before and after in the run
record.

* Port paths into gated branches. Functional hold buffers rose from 4,018 in
  release 2.2 to 5,022 in release 2.3, with 340 more in front of the merge
  unit's receive skid ``g_skid[1].entry``, 110 on framer inputs and 40 on
  ``sync_tx_data``, and the same buffers set release 2.3's worst setup path
  (``sync_rx_data[4]``, +61.9 ps). The branches were not late. The skid's
  registers stood 4 to 6 ps ahead of the mean clock arrival already. An input's
  budget counts from a reference register at the mean arrival, and the sign-off
  gives the clock path that the reference shares with the capture register no
  credit: it takes the reference's early arrival and the capture register's late
  one, 5% each way on about 300 ps of insertion delay at FF, so a capture
  register at the mean sees its clock about 30 ps after the launch. After the
  tree the flow hangs each branch of registers that capture inputs (934 of them)
  one level higher, through a buffer sized so that they lead the mean by
  ``PORT_CAPTURE_LEAD``. The port register skew of 30 ps at SS bounds that lead.
  20 ps leaves 10 ps for the spread of the other port registers, and gives back
  about half of the 30 ps. A branch that leads already stays, and no register
  of a branch may come more than 25 ps ahead of the mean at SS, 5 ps under the
  bound for what routing adds. Hold repair covers the rest, and the repair on
  the global routes keeps 15 ps of hold, since the detailed route took up to
  5 ps of the 10 ps that it had kept before.
* The port reference. The flow's timer and the sign-off disagreed by up to
  4.2 ps of hold on port paths (``scan_in[5]``: 3.1 ps in the flow, 7.3 ps in
  the sign-off), and on release 3.0's first layout the other way (7.9 ps in the
  flow, 4.9 ps in the sign-off). The flow chose the reference register before
  any wire parasitics and over both corners at once, where the sign-off chooses
  it on its extraction in a session for each corner. About 1,900 registers lie
  within 0.5 ps of the mean at FF, and their early arrivals spread over 3 ps, so
  the choice moves a port's hold by up to 3 ps either way. The flow now reads the
  port budgets again once a stage has its parasitics, takes the reference of a
  ``-min`` delay at FF and of a ``-max`` delay at SS, and takes the worst of the
  registers within ``PORT_REFERENCE_BAND`` (0.5 ps) of the nearest, so that
  repair never reads a port better than the sign-off may.
* Registers that load under an enable and are not behind a gate. They are
  counted from the netlist, and each bank above the width that section Gated
  enable registers derives is gated.
* Recovery. A stage between routing and finishing takes back the cells that
  repair upsized or moved to SLVT where the routed layout no longer needs them.
  On the routed extraction at both corners it steps each logic cell with 20 ps
  to spare at its output one master down, the LVT twin of an SLVT cell or else
  the next smaller drive, in three rounds. It takes a step back on every path
  left under 15 ps of setup or under the hold margin, and at every pin over a
  slew or capacitance limit, with slews held to 290 ps while it runs. A flavour
  swap keeps its wires, and the nets of smaller cells are routed again. The run
  record gives the cells, area and power that it recovered.

Gated enable registers
~~~~~~~~~~~~~~~~~~~~~~

In release 2.3, 2,485 ``clk_core`` flops in 159 banks load under an enable
outside any clock gate. ``make enable-registers`` counts them from a netlist. A
flop loads under an enable when its next state, taken over the cells of its
fan-in cone, equals its own output for some values of the cone's other inputs,
which is the hold path of a mux or an AO cell. A bank is a register name without
its bit index. Each of these flops takes its clock-pin energy in every cycle,
whether it loads or not.

A gate pays where the clock-pin energy that its flops save in the cycles without
a load exceeds the gate's own. The energies at TT are:

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Item
     - Energy a cycle
     - Source
   * - Flop clock pin, ``SDFHx1`` holding its value
     - 1.25 fJ
     - Liberty at 20 ps clock slew. Release 2.3's sign-off gives an idle flop
       1.63 uW at 770 ps, 1.26 fJ.
   * - Gate clock pin, ``ICGx1`` with the enable low
     - 0.39 fJ
     - Liberty. The sign-off gives the register capture gate, open in 0.1% of
       the cycles, 0.37 fJ.
   * - Gate with the enable high
     - 1.51 fJ
     - Liberty, 0.89 fJ on the clock pin and 0.62 fJ on the gated clock at 8 fF
   * - Gate's share of the free clock tree
     - 2.9 fJ
     - 2.27 fF of clock pin at 1.28 fJ per fF

The tree's cost per fF comes from release 2.3's sign-off. The 231 buffers that no
gate stops spend 4.08 mW on 2.45 pF of clock pins (3,659 flops, 67 gates and 20
SRAMs), which is 1.28 fJ per fF and cycle with the wires included. A bank of N
flops that loads in a share e of the cycles therefore saves
1.25 N (1 - e) - 2.9 - 0.39 (1 - e) - 1.51 e fJ a cycle, and breaks even at
N = (3.3 + 1.1 e) / (1.25 (1 - e)): 2.7 flops at e = 0, 3.8 at 25%, 6.2 at 50% and
13 at 75%. We gate every ``clk_core`` bank of more than six flops that loads in
at most half the cycles. The flops' own share of the tree, 0.63 fJ for each idle
flop, is left out of the rule as margin.

These banks wider than six flops stay on the free clock:

* The port capture registers ``u_learn.skid_data[0]`` and ``[1]`` (128 flops
  each, loaded in 14% and 17% of the cycles) and ``u_lookup.key`` (104, 68%).
  Their clock stays at the port reference (section Ports). A gated branch
  arrives about 35 ps after that reference at FF, which in release 2.3 cost 340
  hold buffers in front of the merge unit's gated receive skid. Gates would have
  saved about 0.39 mW here.
* Banks that load in more than half the cycles: the framer's four timers and
  ``u_merge.stall_count`` (97% to 100%), the four table address registers
  (95%) and ``u_merge.read_pointer`` (60%). None of them would save 1 uW.

Each gate below is an ``fss_clock_gate`` with ``scan_en`` as its test enable. A
bank with a reset has ``~rst_n`` in its enable, and a bank without one (the
stage registers, the hash registers, the source entries and the lookup
signature) follows its load alone, as the learn queue does. Where the exact
load condition comes late, the gate opens on an earlier superset and the
register keeps its own conditions inside, so an extra edge loads the value that
it holds. The share is that of the workload run of the RTL (22,134 cycles), and
the saving is the one above at that share.

.. list-table::
   :header-rows: 1
   :widths: 30 32 20 8 10

   * - Gate
     - Registers
     - Enable
     - Share
     - Saving
   * - ``u_update.g_source[*].g_entry[*]``
     - ``source_data``, 4 x 128
     - ``push`` to the entry
     - 2.8%, 8.3%
     - 772 uW
   * - ``u_update.u_arbitrate_gate``
     - stage A, stage B, ``b_index``, ``b_forward``, ``forward_flags`` (372)
     - slot 2
     - 24.9%
     - 451 uW
   * - ``u_update.u_stage_c_gate``
     - stage C (120)
     - slot 3
     - 24.9%
     - 142 uW
   * - ``u_update.u_decide_gate``
     - ``d_table_*``, ``d_stash_index`` (84)
     - slot 0
     - 25.2%
     - 98 uW
   * - ``u_update.u_hash``, ``u_lookup.u_hash``
     - ``index``, ``signature`` (76 each)
     - hash load
     - 23.4%, 44.0%
     - 155 uW
   * - ``u_update.u_maintenance_gate``
     - ``scrub_row``, ``stash_pointer``, ``maintenance_phase`` (17)
     - slot 2, reset
     - 25.2%
     - 16 uW
   * - ``u_update.u_init_gate``
     - ``init_address`` (8)
     - sweep, reset
     - 1.5%
     - 9 uW
   * - ``u_table.g_block_data[*]``
     - ``block_write_data``, 2 x 64
     - block written, reset
     - 21.5%, 1.4%
     - 176 uW
   * - ``u_table.u_signature_gate``
     - ``signature_address`` (36)
     - lookup read
     - 44.0%
     - 28 uW
   * - ``u_merge.u_residual_gate``
     - ``check_residual`` (32)
     - header or record, reset
     - 10.6%
     - 42 uW
   * - ``u_merge.u_sequence_gate``
     - ``expected``, ``backlog``, ``write_base``, ``tomb_free_seq``, the
       pairs (105)
     - beat with last, retirement, pair ready, reset
     - 15.8%
     - 140 uW
   * - ``u_framer.u_frame_gate``
     - ``frame_seq``, ``frame_end_seq``, ``frame_count``, ``frame_init`` (38)
     - frame start, reset
     - 1.7%
     - 57 uW
   * - ``u_framer.u_check_gate``
     - ``frame_check`` (32)
     - read in SEND_SUM, nonzero in IDLE, reset
     - 18.2%
     - 38 uW
   * - ``u_framer.u_next_seq_gate``
     - ``next_seq`` (16)
     - push, link left, reset
     - 16.8%
     - 17 uW
   * - ``u_framer.u_pointer_gate``
     - ``acked``, ``send_ptr``, ``peer_credit``, ``replay_end``,
       ``first_init``, ``retries`` (88)
     - see below
     - 8.7%
     - 127 uW
   * - ``u_framer.u_advertised_gate``
     - ``sent_ack``, ``sent_credit``, ``adv_merged`` (48)
     - header sent, link up, reset
     - 1.7%
     - 73 uW
   * - ``u_regs.u_config_gate``
     - configuration and table select (118)
     - register write, reset
     - 0.3%
     - 188 uW

The pointer gate opens on an acknowledge, a frame or replay start, an init
answered or a link left, and in every cycle that the link is not up. The merge
unit's sequence state changes only on the last beat of a frame, a retirement or
a ready pair, so its gate opens on those three from flops, and the commit and
frame result stay in the data path. The maintenance gate opens in every slot 2,
which keeps ``take_maintenance`` off its enable.

Together the 22 gates take 1,906 flops off the free clock, which spent 3.25 mW
in release 2.3's sign-off, and save an estimated 2.5 mW at TT net of the gates'
own cost, with up to 1.3 mW more from the free tree's smaller load. Every
register keeps its name, and the hold muxes go, so the synthesized netlist has
1,993 fewer cells and 1.1% less area. Outside the gates 579 ``clk_core`` flops in
74 banks still load under an enable.

In the synthesized netlist at SS, with ideal clocks and no wires, the new
enables arrive at most 449 ps after the clock, at the framer's next-number gate
through the decision to leave the link. Section Clock gates allows about 550 ps
(460 ps of logic after a flop's 90 ps), and the merge queue's SRAM gates take
439 ps in the same netlist. ``make enable-registers`` fails on any ``clk_core``
bank of more than six flops that loads under an enable outside a gate and is not
one of the thirteen above.

Release 3.1
-----------

Release 3.1 corrects three rules of the interface specification that release 3.0
broke at the ports, and reads ``REVISION`` 0x0301. The clock, outline, pins, pin
order, macro placement and power grid are release 3.0's.

Stash steps and reads
~~~~~~~~~~~~~~~~~~~~~

A stash step (a migration or a scrub of a stash entry) and a ``TABLE_SELECT``
read of the stash take their key from the stash read port in the arbitration
slot, and the entry's flags, backend and version from the direct select three
cycles later. The decision of the update one slot ahead falls between the two. A
stash key changes only at a decision, or with a clear that empties the entry, so
the two parts come from different states of the entry exactly when that decision
wrote another key into it.

* The update unit registers that case in slot 1 (``entry_rewritten``: the
  decision before wrote the selected entry, and ``same_key`` is 0).
* A step on such an entry is dropped, as one that finds nothing to do. The
  pointer comes back to the entry within 2 x ``STASH_DEPTH`` idle slots.
* A read shows the key that the decision wrote, which stage B still holds,
  beside the fields of the select.

A select that returned its own key would need a second 104-bit select over 40
entries and a 104-bit compare. The check costs one register behind a 6-bit
compare and a 2:1 select on the read's key, and none of it reaches the table
address or the decision.

We read every other place where a key and an entry's fields meet for the same
cause. The update's stash search matches in slot 0 and selects in slot 1, and
``written_last`` and the select forward already cover the decision between. The
lookup's stash search has no decision edge between match and select, and a clear
there leaves the table copy. Table reads, the scrub, migration writes and the
free-entry search each take one word, as read or forwarded. None takes the two
parts from different states.

Merge queue port
~~~~~~~~~~~~~~~~

The merge queue's macros have one port, and a frame's records take it one a
cycle, ahead of reads. The update unit takes a peer record at
one fixed instant in every four cycles and frees its source entry only at the
decision, so the queue's output must hold a record at each such instant.

* A read issued in cycle c reaches the output in c + 2. A frame of N <= 16
  records is stored in N consecutive cycles, so the 18 cycles from the first
  store hold at most ceil(18 / 4) = 5 demands. Five records read ahead carry the
  update unit through any one frame, and the ring of five (640 flops behind five
  clock gates, in place of one 128-bit register) is the depth.
* Frames sent back to back, as by a sender catching up on credit, hold the port
  for longer. A registered flag, ``store_wait``, is set when a store leaves the
  ring with no record and no read in flight while the queue holds a committed
  record and the frame has another record to store. The next store then waits a
  cycle in the skid buffer and the port reads. The read must land and be taken
  before the flag can set again, so a store waits at most once in three cycles,
  and ``sync_rx_ready`` is low for at most two cycles in a row.
* With a frame of 16 every 64 cycles no store waits. A ring of four would lose no
  slot either, but makes one store of each frame wait in three of the four slot
  phases.

The framer's replay buffer has the same one-port, write-first macros, but it
takes at most one push in four cycles, so its reads are never held off. Local
learns come from a queue in flops that shows its head in every cycle, and take
every update slot while they wait.

Timer registers
~~~~~~~~~~~~~~~

A write of 0 to ``FRAME_TIMEOUT``, ``ACK_TIMEOUT``, ``REPLAY_TIMEOUT``,
``INIT_RETRY``, ``DOWN_PROBE`` or ``MERGE_STALL_LIMIT`` stores 1 in the
configuration flops that the framer's and the merge unit's compares take, and a
flag for each register makes it read back 0. The compares are unchanged, so 0
acts exactly as 1 from the write edge and no compare is deeper.
