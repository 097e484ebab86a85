=================
rss specification
=================

The rss block is the receive flow-spreading and bucket-migration unit of the
800 GbE DPU. It spreads received packet descriptors over 256 core queues by
flow hash, and it moves hot buckets to cold queues without reordering a flow.
The DPU has one rss per port, two in all.

Every cycle the block accepts two descriptors from the packet parser, looks up
the queue of each descriptor's bucket in an indirection table and dispatches
both to the queue manager. It counts the descriptors of every bucket that are
in flight in the queue manager, and the load of every bucket in the current
epoch. When a bucket is moved to another queue, its new arrivals are parked
until the old queue has retired everything it was sent. Then both table copies
are flipped and the parked descriptors are replayed in order.

The block is closed flat in ASAP7 at 893 MHz (1.120 ns), with 21 SRAM macros
and, at eight drain slots, about 50,000 cells. Two descriptors a cycle is
1.786 G/s. A minimum-size 800 GbE frame with its preamble and gap takes 84
bytes, which is 1.19 G frames/s, so the block runs at 1.5 times line rate.

What the ports and registers show, with every handshake, reset outcome and
collision rule, is given in the interface document (*rss interface*). This
document covers the structure behind it.


Data flow
=========

A descriptor arrives as an 80-bit word, a 32-bit flow hash and a 48-bit buffer
descriptor. Its bucket is ``hash[10:0]``, one of 2,048. The bucket's queue is
byte ``hash[2:0]`` of word ``hash[10:3]`` of the indirection table, a 256x64
RAM that holds eight 8-bit queue numbers a word. Each dispatch lane has its
own copy (T0 for lane 0, T1 for lane 1), so both lanes look up in the same
cycle. The descriptor leaves as a 67-bit dispatch word that carries the
bucket, the queue and the descriptor.

Beside the lanes sit the units that count, migrate and rebalance:

* The event crossbar takes four event sources (the two lanes at stage D and
  the heads of the two retire FIFOs) to sixteen counter banks. Each bank holds
  the in-flight count and the epoch load of 128 buckets.
* The drain slots each hold one migrating bucket, and park its arrivals in a
  shared hold buffer of 256 entries until its old queue has drained.
* The table maintenance unit performs every table write as a
  read-modify-write of the 64-bit word in both copies.
* The epoch rebalancer folds the bucket loads into a four-epoch history per
  queue and picks hot-to-cold moves.
* The APB bridge and register file give software its view.

Data flows west to east. The parser sits beside our west edge and the queue
manager beside our east edge, so the lanes, tables and slots are placed in the
west, and the banks, crossbar and output registers in the east.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 48 12 18

   * - Module
     - Function
     - Macros
     - Estimate (cells)
   * - ``rss_ingress``
     - input registers, acceptance, credit and resource reservation
     -
     - 2,000
   * - ``rss_lane`` (2)
     - table lookup, queue select, slot match, dispatch or park
     - T0, T1
     - 3,000
   * - ``rss_table_maint``
     - table reads and read-modify-write table writes
     -
     - 1,000
   * - ``rss_slots``, ``rss_drain_slot``
     - programming port and ``DRAIN_SLOTS`` slots
     -
     - 1,500 a slot, 12,000 at 8
   * - ``rss_hold``
     - chunk pool, free list, park write, replay read
     - H0, H1
     - 3,000
   * - ``rss_dispatch``
     - live and replay merge, transit and output registers
     -
     - 2,500
   * - ``rss_xbar``
     - retire FIFOs, credits, sixteen coalescing queues
     -
     - 16,000
   * - ``rss_count_bank`` (16)
     - read, add and write back, zero reports, load sweep
     - B0 to B15
     - 5,000
   * - ``rss_rebalancer``
     - history, scores, picks
     - R
     - 4,000
   * - ``rss_apb_bridge``, ``rss_regs``
     - APB bridge and register file
     -
     - 2,000

The estimates add up to 50,500 cells. SRAMs,
clock gates and synchronizers sit behind wrappers (``rss_sram_table``,
``rss_sram_bank``, ``rss_sram_hold``, ``rss_sram_history``,
``rss_clock_gate``, ``rss_sync``, ``rss_reset_sync``). Shared widths and
constants live in ``rss_pkg``.


Lane pipeline
=============

Each lane has six stages, each one register deep. Once a descriptor is
accepted it never stalls.

.. list-table:: Lane stages
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - A
     - input register, loaded on ``parse_valid[i]`` and ``parse_ready``
   * - T
     - address ``hash[10:3]`` to the lane's table RAM, and the bucket compared
       with every active slot
   * - Q
     - queue taken from byte ``hash[2:0]`` of the RAM word. The descriptor is
       parked if a slot active in this cycle holds its bucket, and dispatched
       otherwise.
   * - D
     - dispatch event into the crossbar, or the parked descriptor to the hold
       buffer's park queue
   * - X
     - transit register at mid-die
   * - O
     - output register at the east edge, driving ``qm_disp_*``

A descriptor accepted at edge k is valid on ``qm_disp_valid`` after edge k+5,
so the latency is 5 cycles against the limit of 6. Stage X is there because D
sits in the west band and O at the east edge, about 115 um apart, and we want
each hop to be half the die rather than all of it.

The table RAM is a single-port macro, so a lane read, a table write and a
rebalancer read all compete for it. Table maintenance gets the port by
holding acceptance for the cycles it needs (two for a write, one for a read).
No lane read therefore meets a table write in the same cycle.


Acceptance and credits
======================

Acceptance is the only stall point. Both parser lanes share ``parse_ready``,
so a pair is accepted together and lane 0 is the older. ``parse_ready`` comes
from a register, so each reserve below must also cover the pair accepted in
the cycle in which ready falls. ``parse_ready`` is low when any of these
holds:

* a dispatch lane has fewer than two unreserved credits,
* any bank has fewer than four free queue credits,
* the hold pool is down to its acceptance reserve,
* a replay or an abort replay needs the pipeline slot,
* table maintenance needs the RAM ports,
* a slot forces its probe bubble,
* the core is in reset or in its initialization sweep.

Dispatch credits are counted per lane (0 to 63). A credit is reserved at
acceptance for the descriptor's lane, so the queue manager never has to refuse
a word. A parked descriptor gives its reservation back, and a replayed one
reserves a credit on the lane it is injected on.

Bank queue credits work the same way. Acceptance takes one for each
descriptor's bank (``bucket[4:1]``), a parked descriptor gives it back and a
replay injection takes one. The four credits that acceptance keeps cover two
pairs that may both fall in one bank, the pair accepted in the next cycle
(already approved) and the pair accepted as ready falls. A retire FIFO pops its head only when the
head's bank has more than those four free, so retires never eat into the
acceptance reserve. Replaying n descriptors of bank k needs n credits of bank
k above the reserve.

Between the acceptance decision and stage Q there can be four pairs that may
still park: those at A, T and Q, and the pair accepted as ready falls. That is
where the acceptance reserve of the hold pool comes from (see Migration).

In ordinary traffic with uniformly spread buckets, each bank sees about one
event in four cycles, so neither credit check fires. With both links returning
credit at full rate, no active slot and no sweep, the block accepts two
descriptors every cycle.


Counting
========

Bucket b lives in bank ``b[4:1]``, at address ``b[10:5]``, in half ``b[0]``.
Bucket 0x2A5, for example, is in bank 2 at address 21, upper half, and its
queue is byte 5 of table word 84 (0xA5 after reset). Each bank is a two-port
64x64 register file whose word is
``{count1[11:0], load1[19:0], count0[11:0], load0[19:0]}``.

A bank sees four kinds of event: a dispatch (count and load up by one), a
retire (count down by one), a probe and a sweep. Events reach the bank through
a coalescing queue that merges an event into a waiting entry of the same
word, adding the deltas and returning the merged event's credit at once. A
probe and a sweep each have one entry of their own per bank, so a bank that is
busy in every cycle still serves them. Every crossbar source reaches its bank
queue in the same number of cycles, so a bank applies events in the order they
were injected.

The bank reads a word, adds the merged deltas and writes it back in the next
cycle. An update of the same word in the following cycle takes the forwarded
sum instead of the stale RAM data. This add-and-forward loop is a single
cycle, which is what lets a bank take one word on consecutive cycles.

Counts saturate at 4,095. A saturated count is sticky through dispatches and
retires, never reports zero, and records the first saturated bucket until the
next core reset. A retire that would take a count below zero leaves it at
zero and is counted as an underflow. Loads saturate at 2^20-1. Every
write-back that leaves an unsaturated half at zero is reported on the bank's
report bus, and each slot watches the bank of its own bucket.

The depth of the bank queues is set by the queue model, which checks that the
workload sees no credit stall. The starting value is 16. See the table below.

.. list-table:: Bank queue sizing (from the queue model)
   :header-rows: 1
   :widths: 30 20 50

   * - Parameter
     - Value
     - Basis
   * - ``BANK_QUEUE_DEPTH``
     -
     -

Retires arrive in two 16-entry FIFOs, one per lane. Each entry that leaves a
FIFO returns one ``qm_retire_credit`` pulse.


Migration
=========

A slot is programmed through one programming port in the core domain, which
takes one request a cycle, APB first and the rebalancer second. A request is
refused when an active slot, or the slot granted in the previous cycle, holds
the bucket, when no slot is free, or when the bucket is the recorded saturated
bucket. A rebalancer request in the same cycle as an APB request waits one
cycle and is then checked against the APB grant. A rebalancer request whose
bank has a probe outstanding is refused and retried. An APB request in that
case is held at the port until the probe has been answered.

A slot goes through these states:

.. list-table:: Slot states
   :header-rows: 1
   :widths: 18 82

   * - State
     - Meaning
   * - IDLE
     - free
   * - DRAIN
     - probe sent, waiting for its answer and then for the zero report
   * - FLIP
     - table maintenance writes the new queue into both copies
   * - REPLAY
     - parked descriptors injected with the new queue
   * - ABORT_REPLAY
     - parked descriptors injected with the old queue, tables untouched

Drain
-----

From the cycle a slot becomes active, every descriptor of its bucket b that
reaches Q is parked in arrival order, and its hold entry is reserved at Q so
that the slot's list counts it from then on. The slot forces one empty
acceptance cycle, and its probe rides that bubble into the crossbar at stage
D. The probe is therefore behind the dispatch event of every descriptor that
passed the slot check before activation, including the one that was at Q as
the slot activated. From the probe on, b's count can only fall.

The bank answers the probe with b's count. The slot ignores zero reports until
the probe has been answered, and then waits for an answer of zero or a report
that b's count reached zero. An answer of 4,095 (saturated) aborts the slot at
once, because a saturated count can never be trusted to reach zero.

Flip
----

Table maintenance writes the new queue into b's byte of both copies, as a
read-modify-write of the word, with one write cycle for both copies. Table
writes are done one at a time, so a second write to the same word reads the
result of the first.

Replay
------

Parked descriptors are injected at stage T, up to two a cycle with the older
on lane 0, carrying the new queue. They do not read the table. Replay has
priority over acceptance, so ``parse_ready`` stays low until the whole list
has been injected. An entry is read only after its write has landed.
Descriptors of b accepted before the replay began that reach Q meanwhile are
appended to the list. Each replayed descriptor sends its dispatch event as
usual.

Release
-------

The slot returns to IDLE when all of these hold in one cycle:

* its list is empty, reserved entries included,
* its last replay has passed Q,
* the flip is at least three cycles old,
* no descriptor at stage T matches b.

Any descriptor that read the old table entry reaches Q within three cycles of
the flip, while the slot is still active, and is parked. The check at T is
needed because the slot match is computed at T and used at Q. Without it, a
descriptor matched at T in the release cycle would try to park in an idle
slot. A descriptor that reaches Q after release has read the new entry and
follows the last replay.

As an example, say bucket 0x2A5 has 40 descriptors in flight on queue 0xA5
when a move to queue 0x10 is granted. The slot is active in the next cycle and
forces its bubble. The probe reaches bank 2 and answers about 40 (a descriptor
that was at Q may add to it, and retires may already have landed). Arrivals of 0x2A5 are parked meanwhile. When
the last of the 40 retires, bank 2 reports zero for address 21, upper half.
Table maintenance takes two acceptance cycles to flip byte 5 of word 84 in T0
and T1. The parked list is replayed to 0x10 at two a cycle while acceptance is
held, and the slot is released at least three cycles after the flip.

Hold buffer and abort
---------------------

The hold buffer is one pool of 32 chunks of eight entries. Entry e of a chunk
is in H0 when e is even and in H1 when e is odd, so two parks or two replays
of one slot in a cycle use different files. A slot takes chunks from a free
list as its list grows and returns them as replay empties them, so one active
slot can use all 256 entries.

Acceptance keeps a reserve in the pool for the descriptors that may still
park between the acceptance decision and Q (eight of them, see Acceptance and
credits). When a park would take the pool below that reserve, the slot aborts,
but only if it has not yet requested its flip. An aborting slot replays its
list to the old queue, leaves the tables unchanged and counts the abort. The
old queue already holds b's earlier descriptors, so order is kept. Acceptance
is held only until the abort's replay has freed entries, and the rebalancer
does not pick an aborted bucket again for two epochs.

After the flip request the slot can no longer abort, because the tables
already point at the new queue. Its parks then go into the reserve, acceptance
is held, and the replay to the new queue finishes. The reserve is enough for
this because no new descriptor is accepted while acceptance is held.

Note that the pool is allocated in chunks. When the eight descriptors in
flight belong to different slots whose last chunks are full, each needs a
chunk of its own, so a reserve counted in entries does not cover them. The
reserve is set by the queue model, with 8 entries as the starting value. See
the table below.

.. list-table:: Hold reserve (from the queue model)
   :header-rows: 1
   :widths: 30 20 50

   * - Parameter
     - Value
     - Basis
   * - ``HOLD_RESERVE``
     -
     -

Protocol models
---------------

The message protocol (slot, bank, table maintenance, queue manager) and the
lane pipeline are model-checked in Murphi before the slot and hold RTL is
written, at the smallest size at which requests collide. The models use only
the stalls and bypasses stated in this document. Their findings, the
decisions they forced, and what each model leaves out are recorded in the
table below, and each counterexample becomes a testbench run.

.. list-table:: Protocol model results
   :header-rows: 1
   :widths: 16 16 22 24 22

   * - Model
     - Size checked
     - Finding
     - Decision
     - Test
   * -
     -
     -
     -
     -


Epochs and rebalancing
======================

An epoch ends when it has lasted ``EPOCH_LEN`` cycles and the previous sweep
has finished. ``EPOCH_LEN`` is at most, and by default, 2^19-1 cycles, so one
bucket taking both lanes for a whole epoch adds at most 2^20-2 to its load and
cannot saturate it. Its minimum is 8,192 cycles.

At the end of an epoch the rebalancer sweeps all 256 table words. For each
word w it reads the eight queues through table maintenance and sends a sweep
event to the four bank words that hold those eight buckets (banks
``{w[1:0], 0}`` to ``{w[1:0], 3}``, address ``w[7:2]``). The sweep reads and
clears the loads. Each bucket load is added into ``history[queue][epoch mod
4]`` in R, a 256x128 RAM with four saturating 32-bit fields per queue. The
first add to a queue in a sweep replaces the field, and at the end of the
sweep every queue that received no add gets zero in that field. Without that
last step an idle queue would keep a load from four epochs ago.

The table reads are spaced at most one every 16 cycles. R is single-port and
has no write mask, so each of the eight loads of a word costs a read and a
write of R, which is the sixteen cycles. Each table read costs the lanes one
acceptance cycle, so a sweep takes at least 4,096 cycles and costs 256
acceptance cycles, 0.05% of a full-length epoch.

A queue's score is the sum of its four fields. After a sweep, a scan of R
picks the hot queue (highest score) and the cold queue (lowest score among
the queues that ``QUEUE_EN`` allows). These two and their last-epoch loads are
used in the next sweep, during which the rebalancer looks for the hot queue's
bucket with the largest nonzero load not above half the gap between the two
last-epoch loads. After that sweep it programs a free slot to move the bucket
to the cold queue. The comparison is in one-epoch units on both sides, which
keeps a move from overshooting.

The rebalancer makes no move when the hot and cold queue are the same or no
bucket qualifies, and at most ``MOVE_LIMIT`` moves an epoch. After a move is
programmed, nothing is picked until a whole epoch that began after the move's
release has been swept and scanned, so the next pick sees the new mapping. In
practice this allows one move at a time, so ``MOVE_LIMIT`` values above 1
behave as 1. Rebalancing is off after reset (``CTRL.REBAL_EN`` = 0), but
sweeps and the history always run.


Resets and modes
================

Each domain has its own active-low reset, ``core_rst_n`` for the core and
``apb_presetn`` for the APB bridge. Each goes through an ``rss_reset_sync`` of
two flops on its domain's clock, and both assertion and release are
synchronized. No flop uses an asynchronous reset pin (ASAP7's scan flops have
none), so every flop outside the synchronizers resets synchronously from the
synchronized reset of its domain. In ``scan_mode`` the synchronizer output is
the raw reset.

The handshake outputs ``parse_ready``, ``qm_disp_valid``,
``qm_retire_credit`` and ``qm_link_up`` are ANDed after their output register
with the synchronized core reset. They fall right after the first
``core_clk`` edge at which the synchronized reset is low, and they only change
after a clock edge. A transfer completed at or before that edge belongs to
the time before the reset. ``apb_pready`` is gated the same way by the
synchronized APB reset.

The synchronized core reset drives the synchronous reset of nearly every core
flop across a 195 um die in one cycle. We budget it as an ordinary timed net.
If it fails to close, it may be distributed through equal-depth register
stages, because the handshake outputs are gated by the first register and the
initialization sweep starts only after every stage has released.

A core reset alone clears the pipelines, slots, hold pool, credit counters,
retire FIFOs, error registers and the core-side register file. It then runs an
initialization sweep that zeroes the sixteen banks and the history table and
writes the default mapping (bucket b to queue b mod 256) into both table
copies. All three run in parallel and take 256 cycles. ``parse_ready`` and
``qm_link_up`` stay low until the sweep ends. The queue manager keeps to the
link-up rule of the interface, so no retire of a word dispatched before the
reset reaches the new counts.

An APB reset alone resets only the bridge and the APB side of its
synchronizers. Core traffic goes on. The bridge's address, write flag and
write data registers are not reset, so an access that the core side has
already seen completes once with the right data, and one it has not seen
never happens.

The block has two modes:

.. list-table:: Modes
   :header-rows: 1
   :widths: 15 85

   * - Mode
     - Setting
   * - ``func``
     - ``core_clk`` at 1.120 ns, ``apb_clk`` at 10 ns and asynchronous to it,
       ``scan_en`` and ``scan_mode`` at 0
   * - ``shift``
     - both clocks at 10 ns, ``scan_en`` and ``scan_mode`` at 1, each chain
       shifted by its own domain's clock


Clocks
======

``core_clk`` (port ``core_clk``) and ``apb_clk`` (port ``apb_pclk``) are
asynchronous. The register file lives in the core domain and the APB bridge in
the APB domain. An access crosses by a four-phase request and acknowledge pair
through two-flop synchronizers, with address and data held stable while the
request is up. The interrupt and the core's initialization status cross back
through two-flop synchronizers.

The core clock enters at the southwest corner, where the DPU's clock spine
ends beside the parser. The banks and crossbar that carry most of the sinks
lie to the east, so we do not let the tree builder start from the pin. A trunk
of large LVT buffers on M6 and M7 runs from the pin to the core centre, about
146 um of Manhattan distance, and splits there into an H-tree that reaches
four quadrant taps at the quadrant centres (arms of about 49 um east-west and
24 um north-south). The tree builder works below the taps. Insertion delay must
stay within 350 ps and skew within 80 ps at every corner, measured to every
register and macro clock pin. We budget about 200 ps to the taps and 150 ps
below them. The insertion cap keeps us balanced with the parser and the queue
manager on either side.

The SRAM clock pins (``clk`` of T0, T1 and R, ``rclk`` and ``wclk`` of the
banks and hold files, 39 pins in all) hang on the register tree, so macros and
registers are balanced together. Clock gates are ``rss_clock_gate`` instances
(an ICG cell) below the taps, with their scan enable on ``scan_en`` so that
every gated clock runs during shift.

The APB clock enters on the south edge of the west band and drives a small
local tree near the bridge, with the same insertion and skew limits.

Every crossing and asynchronous input is bounded by
``set_max_delay -ignore_clock_latency`` of one core period (1.12 ns) and cut
for hold.


Memories
========

All 21 macros are from the ASAP7 fake memory set. Their views are fake and
typical-only, so every figure that rests on them (access time, area, power,
drop) is an estimate, and timing carries a 10% derate on them. The kit has no
simulation models with the register files' real pins, so we write our own,
with correct write behaviour, and the testbench does not rely on the
fakeram models' OR-ing writes.

.. list-table:: Macros
   :header-rows: 1
   :widths: 22 10 10 30 16 12

   * - Macro
     - Count
     - Name
     - Use
     - Size (um)
     - Area (um2)
   * - ``fakeram_256x64``
     - 2
     - T0, T1
     - table copies, eight 8-bit queues a word, single port
     - 16.72 x 42.0
     - 702.2
   * - ``fakeregfile_64x64``
     - 16
     - B0 to B15
     - counter banks, two buckets a word, 1R1W
     - 8.36 x 28.0
     - 234.1
   * - ``fakeregfile_128x64``
     - 2
     - H0, H1
     - hold buffer, one descriptor an entry, 1R1W
     - 8.36 x 33.6
     - 280.9
   * - ``fakeram_256x128``
     - 1
     - R
     - four-epoch history, four 32-bit fields per queue, single port
     - 16.72 x 84.0
     - 1,404.5

The macro area is 7,116 um2. From the typical views a read takes 218 ps after
the clock and the input setup is 50 ps, or 240 ps and 55 ps with the derate.
The macros block M1 to M4 only, and their pins are on M4 on the west side in
R0 (on the east side when mirrored).


Floorplan
=========

Utilization is the standard-cell area (logic, buffers, clock tree and taps,
without fill or decap) over the core area less the macros. The outline is a
rectangle twice as wide as it is tall, at 50% utilization at freeze.

The unit estimate is 50,500 cells, about 5,900 um2 at 0.117 um2 a cell, an
average that includes the scan flops and repair buffers. At 50% that needs
11,800 um2 of free area, so the core is 11,800 + 7,116 = 18,900 um2. At 2:1 that is about 195 x 97 um. The die
is the core plus the floorplan's edge margin. The outline is set again from
the routed cell area at RTL freeze.

The core is cut into three bands from west to east. Each band's width is its
own cells at 50% plus its macros, divided by the core height. With x measured
from the west edge of the core, at eight slots:

.. list-table:: Bands
   :header-rows: 1
   :widths: 12 68 20

   * - x (um)
     - Contents
     - Cells
   * - 0 to 76
     - Parser pins and input registers at the edge. T0 (south) and T1
       (north) at about x = 8, mirrored so that their pins face east. Lanes,
       table maintenance, slots, hold control and registers. H0 on the south
       edge and H1 on the north edge. APB and scan pins on the south edge.
     - 23,000
   * - 76 to 100
     - The rebalancer, with R against the band's east side and its pins
       facing west. R is a wall that traffic crosses on M6.
     - 4,000
   * - 100 to 195
     - Banks in a north row and a south row of eight, as four pairs per row
       whose pins face a shared channel. Crossbar and bank queues between the
       rows. Retire FIFOs, credit returns and dispatch output registers at
       the east end, and the reshape strip along the east edge.
     - 23,500

As a check on the west band, 23,000 cells are 2,691 um2, or 5,382 um2 at 50%,
and T0, T1, H0 and H1 add 1,966 um2, which is 76 um at 97 um of height. Each
slot adds about 1,500 cells, or 3.6 um of the west band, so four slots narrow
it by 14 um and sixteen widen it by 29 um.

The number of slots sets how many buckets move at once, not the descriptor
rate. ``DRAIN_SLOTS`` may be 4 to 16 and is planned at 8. It is fixed after
trial synthesis, as the table below records, and the band widths are set
again from it.

.. list-table:: Drain slot count (from trial synthesis)
   :header-rows: 1
   :widths: 20 25 25 30

   * - ``DRAIN_SLOTS``
     - Cells a slot
     - West band (um)
     - Core (um)
   * -
     -
     -
     -

Every macro is placed in R0 or MY, and none lies within 5 um of the reshape
line, so none moves in the reshape. With the strip of about 11 um derived
below, the bank rows must end by about x = 179. The eight banks of a row take
67 um of the 79 um from x = 100 to there, which leaves about 12 um for the
four channels and the gaps. That is tight, but the macros block only M1 to M4,
so bank pins escape on M5 and cross over the macros toward the crossbar. The
trial placement confirms it.

.. list-table:: Pins
   :header-rows: 1
   :widths: 22 58 20

   * - Edge
     - Ports
     - Count
   * - west, southwest corner
     - ``core_clk``, ``core_rst_n``
     - 2
   * - west
     - parser
     - 163
   * - east
     - dispatch, dispatch credit, retire, retire credit, ``qm_link_up``
     - 165
   * - south, west band
     - APB, ``irq``, scan
     - 118
   * - north
     - none
     - 0

Pins on the west and east edges use the horizontal layers M4 and M6, and pins
on the south edge use M5.


Power grid
==========

The grid has M1 and M2 followpins, M5 and M6 straps, M7 straps, and M8 and M9
straps that carry power only and form the block's supply pins. Signals use M1
to M7. The macros' supply pins are M4 rails, which the M5 straps pick up.

The grid is fed where the DPU's bumps land. We assume that each rail has its
own bumps on a 40 um square pitch, the two rails offset by half a pitch, and
that each bump feeds the M9 straps over a 16 um pad footprint. About twelve
bumps of each rail land on the block, and no point is more than about 28 um
from a bump of each rail. The M9 straps are placed so that every footprint of
their rail covers at least one of them.

Static IR drop must stay within 3% of the supply on each rail (21 mV at
0.7 V), judged with each SRAM at 1.5 mW. The sixteen banks alone draw about
2.9 W/mm2 over their band, so M8 and M9 are densest over the bank rows. The
drop is estimated on the placed trial design before the grid is frozen.


Timing
======

Setup is checked at SS, 0.63 V, 100 C, and hold there and at FF, with
extracted parasitics and 5% OCV derates on cells and nets (10% on the
typical-only macros). Clock uncertainty is 35 ps for setup and 8 ps for hold.
Synthesis uses LVT and RVT cells, and repair may use SLVT for up to 32% of
the cells.

Port delays count from the mean clock arrival at the registers, so the
insertion delay does not eat into the port budgets. What is left for our side
of each port is the period less the outside delay and the setup uncertainty:

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 22 16 18 44

   * - Interface
     - Edge
     - Outside delay
     - Left inside
   * - parser
     - west
     - 450 ps
     - 635 ps from pin to stage A, and from clock to ``parse_ready``
   * - queue manager
     - east
     - 560 ps
     - 525 ps each way
   * - APB, ``irq``, scan
     - south
     - 4 ns
     - 5.97 ns
   * - crossings, resets
     -
     -
     - 1.12 ns bound, no hold check

Port drivers are ``BUFx4_ASAP7_75t_R`` and loads 4 fF. Every input is
registered before use and every output comes from a register, so each port
path is one register and a buffer, and the port registers sit at their edge.
The input minimum delay is 0, so each input path needs more delay than the
hold time plus 8 ps plus its register's clock arrival above the mean. The
port registers are kept near the mean arrival to keep that small.

Inside the core a cycle leaves 1,085 ps after the setup uncertainty. The
tightest paths are these:

* The bank add-and-forward loop starts at the RAM output (240 ps derated),
  then goes through the forward mux and a 20-bit saturating add to the
  write-back register, all in one cycle.
* Stage Q takes the table RAM output (240 ps), selects a byte, applies the
  slot match registered at T and loads D.
* The D to X and X to O hops each cover about 60 um of wire.


Scan
====

The design is full scan. Chains 0 to 14 hold the core domain's flops and
chain 15 the APB domain's, so no chain crosses a clock, and each is shifted by
its own domain's clock at 100 MHz. The core chains are balanced to within one
flop. ``scan_mode`` bypasses the reset synchronizers. Synchronizer flops (of
``rss_sync`` and ``rss_reset_sync``) stay out of the chains and are listed,
and no chain ends on the first stage of a synchronizer. ``scan_out`` is tied
to 0 in the RTL, and the chains are stitched in the layout.


Reshape
=======

After base sign-off the queue manager takes a strip of our east edge, and we
deliver both outlines. The strip is as deep as it takes to raise utilization
from 50% to 55%. For the frozen cell area C, macro area M, core width W and
core height H, the new width is (C/0.55 + M)/H, so the strip depth is
W - (C/0.55 + M)/H. With C at 50% of the free area, the free area shrinks by
the factor 50/55, which removes 1/11 of it. For the estimate above that is
11,800/11 = 1,073 um2, or a strip of 11.1 um at 97 um height (5.7% of the
width). The figure is computed again from the frozen cell area.

The east pins move with the edge and keep their order, layer and pitch. West
and south pins and every macro stay where they are. The strip holds no macro.
At 50% density it holds about 4,600 cells, 9% of the design, so its
placement density is chosen at freeze to keep the moved share well under the
20% limit.

The RTL, constraints and synthesized netlist are frozen, and repair may only
resize, buffer and clone. The reshaped database is proved equivalent to the
frozen netlist and signed off to the same limits, and the share of moved
standard cells (at most 20%) is reported. A register cloned by repair breaks
flop-matched equivalence, so clones are either avoided or mapped back to
their source register in the equivalence set-up.


Hierarchy
=========

The design is closed flat, as one partition, so there is no timing across a
hierarchy to check and no flat-timing script is needed. The whole IR budget of
3% is ours.
