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
and four drain slots. Synthesis gives 64,250 cells with bank queues of 18
entries (61,924 at trial synthesis, with 16). Two descriptors a cycle is
1.786 G/s. A minimum-size 800 GbE frame with its preamble and gap takes 84
bytes, which is 1.19 G frames/s, so the block runs at 1.5 times line rate.
Release 1.3 adds a second grade of the same block at 1 GHz (1.000 ns),
described in 1 GHz grade, and release 1.4 a compact outline at 893 MHz,
described in Compact outline.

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
   :widths: 20 38 10 14 18

   * - Module
     - Function
     - Macros
     - Estimate (cells)
     - Trial synthesis, 8 slots (cells)
   * - ``rss_ingress``
     - input registers, acceptance, credit and resource reservation
     -
     - 2,000
     - 441
   * - ``rss_lane`` (2)
     - table lookup, queue select, slot match, dispatch or park
     - T0, T1
     - 3,000
     - 591 + 590
   * - ``rss_table_maint``
     - table reads and read-modify-write table writes
     -
     - 1,000
     - 805
   * - ``rss_slots``, ``rss_drain_slot``
     - programming port and ``DRAIN_SLOTS`` slots
     -
     - 1,500 a slot, 12,000 at 8
     - port 932, slots 3,459 (about 430 each)
   * - ``rss_hold``
     - chunk pool, free list, park write, replay read
     - H0, H1
     - 3,000
     - 5,357
   * - ``rss_dispatch``
     - live and replay merge, transit and output registers
     -
     - 2,500
     - 1,164
   * - ``rss_xbar``
     - retire FIFOs, credits, sixteen coalescing queues
     -
     - 16,000
     - about 40,700 with the banks, of which about 1,580 a queue
   * - ``rss_count_bank`` (16)
     - read, add and write back, zero reports, load sweep
     - B0 to B15
     - 5,000
     - about 742 a bank
   * - ``rss_rebalancer``
     - history, scores, picks
     - R
     - 4,000
     - about 4,500
   * - ``rss_apb_bridge``, ``rss_regs``
     - APB bridge and register file
     -
     - 2,000
     - 1,919 (register file)

The estimates add up to 50,500 cells, and the design as built is well above
that. Trial synthesis (slow corner, LVT and RVT cells, 1.120 ns) gives 61,924
cells at four slots, 13,292 of them registers, in 15,689.7 um2 including 6,971
um2 of macros by the Liberty areas. The crossbar with its sixteen queues and
sixteen banks accounts for about 40,700 of these cells, against 21,000 in the
estimate. Each queue was then a 16-entry ring of 18-bit entries with two
write columns, and it merges an event only into its newest two entries. With
a merge against every entry of the queue, the crossbar and banks came to
81,500 cells, and with a window of two and four write columns to 48,700.
Deepening every queue to 18 entries (see Two full-rate flows in one bank)
adds 2,250 cells and 640 registers, for 64,271 cells in 16,102.2 um2 (64,250
in the sign-off run's synthesis of layout_e). The
design therefore cannot get down to the planned 48,000 cells while it keeps
every function, and the outline is derived from the routed cell area instead
of the estimate (see Floorplan).

The number of slots sets how many buckets move at once, not the descriptor
rate. ``DRAIN_SLOTS`` may be 4 to 16 and was fixed after trial synthesis:

.. list-table:: Drain slot count (trial synthesis)
   :header-rows: 1
   :widths: 20 25 55

   * - ``DRAIN_SLOTS``
     - Cells
     - Note
   * - 4
     - 61,924
     - chosen, 13,292 registers
   * - 8
     - 64,591
     - about 670 cells a slot above 4
   * - 16
     - 71,501
     - about 860 cells a slot above 8

``DRAIN_SLOTS`` is 4, the count nearest the planned 48,000 cells. Four
buckets can drain at once, and with one rebalancer move at a time the other
three are left for software.

SRAMs, clock gates and synchronizers sit behind wrappers (``rss_sram_table``,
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
sits in the west band and O at the east edge, about 190 um apart on the trial
outline, and we want
each hop to be half the die rather than all of it.

The table RAM is a single-port macro, so a lane read, a table write and a
rebalancer read all compete for it. Table maintenance gets the port by
holding acceptance for the cycles it needs. With stage A empty that is two
for a write and one for a read, and while pairs are being accepted it is up
to three for either. No lane read therefore meets a table write in the same
cycle.


Acceptance and credits
======================

Acceptance is the only stall point. Both parser lanes share ``parse_ready``,
so a pair is accepted together and lane 0 is the older. ``parse_ready`` is a
register, so each reserve below must also cover the pair accepted in the
cycle in which ready falls. Its next value is high only when all of these
hold:

* initialization is done,
* both lanes have enough dispatch credit,
* every bank has at least six free queue credits (``banks_open``),
* the hold pool is above its reserve (``pool_ok``),
* no slot is in REPLAY or ABORT_REPLAY,
* table maintenance is not waiting for a T slot,
* no slot is in its first active cycle (the probe bubble).

Dispatch credits are counted per lane in a 6-bit counter. It gains one for
each registered ``qm_disp_credit`` pulse and for each descriptor parked at D,
and loses one for each valid descriptor at A and for each replay take.
Acceptance needs, on each lane, a count of at least 1 + ``a_valid`` +
``parse_ready``, which covers stage A (not yet taken from the counter) and the
pair that the current ``parse_ready`` may accept. With stage A empty and
``parse_ready`` low that is one credit, so a queue manager that gives one
credit a lane still raises ``parse_ready`` and makes progress. A replay take
needs at least 1 + ``parse_ready``. The queue manager therefore never has to
refuse a word.

Each bank has a free-credit counter for its queue, reset to
``BANK_QUEUE_DEPTH`` (18). The rules are:

* Acceptance takes one credit for each descriptor's bank (``bucket[4:1]``) at
  stage A, and a parked descriptor gives it back at D.
* ``banks_open`` is registered and needs every bank to keep at least
  ``BANK_RESERVE`` + 2 = 6 free. An acceptance take in cycle c was allowed by
  ``banks_open`` of cycle c-2, so three pairs can still land after one level
  check.
* ``bank_spare[k]`` needs at least 8 free in bank k, enough for a replay of
  two on top of two retire pops. Replay of a bucket of bank k waits for it.
* A charged retire pop needs at least 7 free (8 if both retire lanes pop into
  the bank), so it leaves 6 behind the takes of its own cycle. A retire whose
  word already has a charged event in that cycle joins it and pops without a
  credit.
* A bank queue takes at most two new entries a cycle. Lane events are never
  held back, so a retire head pops only where the lane groups bound for its
  bank in that cycle leave room.

Events reach the bank queues 3 cycles after stage D on either lane. A retire
pop reaches its queue 2 cycles after the pop, so it joins the lane events of
the previous D cycle, and every queue sees its events in the order they left
stage D and the retire FIFOs.

In ordinary traffic with uniformly spread buckets, each bank sees about one
event in four cycles and neither credit check fires. With both links returning
credit at full rate, no active slot and no sweep, the block accepts two
descriptors every cycle (bench run test=workload measures 2.0000 descriptors
a cycle and a dispatch latency of 5).

Two full-rate flows in one bank
-------------------------------

Minimum-size frames at 800 Gb/s (84 bytes with preamble and gap) arrive at
1.19 G a second, which is exactly four descriptors every three cycles at
892.9 MHz. Two such flows whose buckets share a bank, one on each lane, are
a hard case for the bank credits, because every descriptor opens a group of
its own and takes a credit. Each lane group holds its credit for about 6
cycles, from the take at A until its group merges in the queue or its entry
issues, and ``banks_open`` keeps ``BANK_RESERVE`` + 2 = 6 credits in reserve.

With 16 credits only 10 are above the reserve. The pair is then taken at 1.3037
descriptors a cycle when both lanes offer every cycle, and at a line rate offer
it just keeps up, as long as no acceptance cycle is lost. An epoch sweep takes
up to 768 acceptance cycles (see Epochs and rebalancing), and over two sweeps
the descriptors waiting in the parser grew to 586 and were never made up. We
therefore made the queues 18 deep, which leaves 12 credits above the reserve.
The pair is now taken at 1.4756 descriptors a cycle, 11% above line rate, and a
line-rate offer is taken in full while sweeps run (table below). The ring holds
two columns, so a depth of 17 builds the same 18-entry ring with one credit
less. It takes the pair at only 1.4536, with the same 13,980 registers and
14 um2 less area. A depth of 20 takes the pair at 2.0 but costs 7.3% more
cells, against 3.6% for 18.

Bench run test=credits checks this case. It offers buckets 17 and 81 (words 0
and 2 of bank 8, on queues 17 and 81) at four descriptors every three cycles
for 16,386 cycles, once with both lanes in the same two cycles (lag 0) and
once with lane 1 a cycle behind lane 0 (lag 1). Credits and retires are
returned at full rate. It then makes the same two offers with ``EPOCH_LEN``
at its minimum, each for two epochs and two cycles (32,770 cycles at the
floor of 16,384, 16,386 at release 1.1's 8,192) and each starting just after
an epoch ends, so that the window holds the rest of that sweep, a whole sweep
and the start of a third. The run fails if more than 16 descriptors wait, if the accepted count
differs from the offer by more than 16, or if fewer than two epochs end
during an offer with sweeps. Between the offers without and with sweeps,
both lanes offer every cycle for 4,096 cycles.

.. list-table:: Two flows of bank 8 (bench run test=credits, descriptors a cycle and most waiting)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Offer
     - Depth 16
     - Depth 18
     - Release 1.2
   * - Line rate, lag 0
     - 1.3333, 2
     - 1.3333, 2
     - 1.3333, 2
   * - Line rate, lag 1
     - 1.3333, 2
     - 1.3333, 2
     - 1.3333, 2
   * - Line rate with sweeps, lag 0
     - 1.2992, 586 (fails)
     - 1.3333, 6
     - 1.3332, 6
   * - Line rate with sweeps, lag 1
     - 1.2990, 589 (fails)
     - 1.3333, 6
     - 1.3333, 6
   * - Both lanes every cycle
     - 1.3037
     - 1.4756
     - 1.4771

The release 1.2 column is the run of the release 1.2 bench (the frozen bench
with ``eco/bench.patch``) on the release 1.2 RTL, at a floor of 16,384. No
sweep falls in the saturated window. Its figure still moved, because the
queue manager model picks the queue that retires at random, and the earlier
parts of the run, which follow epochs, leave its draws elsewhere.

A single hot word runs at full rate, because the second event of the word
joins the first without a credit, and uniform traffic is not affected.

Line rate is kept when it falls on up to three buckets of one bank, and not
when it falls on four. Take a line-rate offer spread at random over buckets
0x010, 0x131, 0x250 and 0x371 (four words of bank 8), with every word retired
64 cycles after its dispatch. The block accepts 1.23 descriptors and takes
1.0 retires a cycle, and after 12,000 cycles 1,224 descriptors wait at the
parser and the queue manager holds 2,759 words, both still growing. Spread
over three of these buckets, the same offer is taken in full (1.333 a cycle,
at most 14 waiting). The retires fall behind because lane events go ahead of
retires in a bank queue. A retire FIFO whose head waits for the busy bank
also holds every other bank's retires behind it, which delays the drains of
unrelated moves. The queue manager must withhold dispatch credit before it
holds 4,095 words of one bucket (*rss interface*, Link-up rule). One that
stops returning credit once it holds 3,000 words settles at about 1.07
descriptors a cycle with four buckets, 0.82 with six and 0.69 with eight.
The bench has no run of these cases.

After a fresh reset the same run makes the offer at lag 0 once more, for
three epochs at the floor, while three buckets of bank 8 move beside it.
Bucket 49 (word 1) is moved by APB early in the first epoch, the flow bucket
17 by APB in the middle of the first sweep, and the rebalancer moves bucket
337 (word 10) from queue 81 to the cold queue 200 on its own pick after the
second sweep. Buckets 49 and 337 add one descriptor every 48 cycles on lane 0,
in the cycles that the pair leaves empty. The queue manager model retires at
full rate, each lane taking a word from a random queue that holds one, so
every word is retired within a few cycles of its dispatch unless its queue
is held. For each APB move the queue manager
holds the old queue's words from the ``MOVE`` write until ``MOVE_STATUS`` has
been read, about 120 cycles, so the slot has to wait for its old queue, and
bucket 17 parks 95 descriptors.

While a move runs, more descriptors may wait, because the pair brings four
descriptors every three cycles while acceptance is held. The limit is 16 plus
4/3 of a first count of the move's cost for the longest list (one cycle of
probe bubble, two of flip and half the list plus one of replay), which for a
list of 95 is 52 cycles and a limit of 86. The run also fails if the longest
run of ``parse_ready`` low exceeds the replay bound of Migration (Move cost)
for the longest list that it saw parked, if the accepted count differs from
the offer by more than 16 over the window, if a word of a bucket goes to a
new queue before every earlier word of that bucket has been retired, or if a
move is missing from ``MOVE_CNT``, from ``REBAL_LAST`` or from the dispatch
stream, where each moved bucket must change queue exactly once.

.. list-table:: Two flows of bank 8 with three moves (bench run test=credits)
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.1, 8,192-cycle epochs
     - Release 1.2, 16,384-cycle epochs
   * - offered and accepted in three epochs
     - 33,280 and 33,280 in 24,576 cycles (1.3542 a cycle)
     - 66,560 and 66,560 in 49,152 cycles (1.3542 a cycle)
   * - most waiting
     - 82, limit 86
     - 83, limit 86
   * - longest parked list
     - 95, bucket 17
     - 95, bucket 17
   * - longest run of ``parse_ready`` low
     - 58 cycles, the replay of bucket 17 (bound 59)
     - 59 cycles, the replay of bucket 17 (bound 59)
   * - moves completed
     - 3 (two by APB, one by the rebalancer), none aborted
     - 3 (two by APB, one by the rebalancer), none aborted

The replay of bucket 17 holds acceptance for 58 cycles: 4 of start wait, 48
reads, 2 sweep table reads and 4 of release. Its bound is 59, which a third
sweep read during the replay would reach. The replay's hold is longer than
the first count in the limit on waiting descriptors, and the waiting
descriptors stay within that limit only because the sweep uses 6 of the 16
that it starts from. The bound was seen to fail once on a scratch copy of the
RTL whose first replay read waits one cycle more (60 cycles at ``+seed=9``).

.. list-table:: Replay hold of bucket 17 by seed (bench run test=credits, +seed=1 to +seed=9)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Seed
     - Longest list
     - Longest stall
     - Bound
     - Most waiting, limit 86
   * - 1
     - 95
     - 58
     - 59
     - 82
   * - 2
     - 94
     - 57
     - 58
     - 82
   * - 3
     - 94
     - 58
     - 58
     - 82
   * - 4
     - 94
     - 58
     - 58
     - 82
   * - 5
     - 96
     - 58
     - 59
     - 82
   * - 6
     - 93
     - 57
     - 58
     - 80
   * - 7
     - 94
     - 57
     - 58
     - 82
   * - 8
     - 94
     - 58
     - 58
     - 82
   * - 9
     - 95
     - 59
     - 59
     - 84

The stall reaches its bound in four of the nine runs, each time with three
sweep table reads during the replay.

These figures rest on the short retire latency of the model and are those of
its draws. The replayed bucket's own retires reach bank 8 during its replay
here too, so with a queue manager that retires every word a cycle after its
dispatch the run's limits are not kept, and no bound is stated for that case
(Move cost). Take the run's schedule at 1.120 ns with each dispatch credit
returned two cycles after its word and each lane retiring, in every cycle,
the oldest word of a random queue among those that hold a word dispatched at
least one cycle earlier. In 100 draws bucket 17 parked 85 to 113
descriptors. More descriptors waited than the limit in 38, by up to four
(100 against 96 for a list of 112, 96 against 92 for 106), and the longest
stall was one cycle over the bound in 14. In all 100 the accepted count was
within 16 of the offer, ``MOVE_CNT`` read 3, ``REBAL_LAST`` read 0x8151_51C8
and each moved bucket changed queue once. The block meets Move cost as
written; the run's limits hold for the draws of the bench's own model, not
for every queue manager that retires quickly.

With every word retired 64 cycles after its dispatch, the latency of the
queue model in Counting, the retires of the pair reach bank 8 during each
replay and go ahead of its reads (see Move cost). In 100 draws the same
schedule had 108 to 132 descriptors waiting, for lists of 104 to 133, and
its replays held ``parse_ready`` low for 76 to 93 cycles against bounds of
63 to 79. These are the figures of those draws, not bounds. The moves,
``MOVE_CNT`` and ``REBAL_LAST`` are still right, and the accepted count stays
within 16 of the offer. The bench has no run of either case.

Counting
========

Bucket b lives in bank ``b[4:1]``, at address ``b[10:5]``, in half ``b[0]``.
Bucket 0x2A5, for example, is in bank 2 at address 21, upper half, and its
queue is byte 5 of table word 84 (0xA5 after reset). Each bank is a two-port
64x64 register file whose word is
``{count1[11:0], load1[19:0], count0[11:0], load0[19:0]}``.

A bank sees four kinds of event: a dispatch (count and load up by one), a
retire (count down by one), a probe and a sweep. In the crossbar, the events
of one cycle that fall in one word are merged into a group first, and only
the first event of a word is charged a credit. Each bank queue is a ring of
18 entries in two columns of nine, read only at its head, that takes up to
two groups a cycle. A copy
of the newest two entries forms a merge window, where an incoming group of the
same word adds its 3-bit deltas and gives its credit back at once. A group
that finds no entry of its word in the window, or would overflow a delta,
takes a new entry. A probe and a sweep each have one entry of their own per
bank, which waits as a marker behind the entries queued ahead of it, so a bank
that is busy in every cycle still serves them.

The bank reads a word, adds the merged deltas to the RAM output and writes the
sum back. An update of the same word in the next cycle takes the forwarded sum
instead of the stale RAM data. This add-and-forward loop is a single cycle,
which is what lets a bank take one word on consecutive cycles. Zero reports
and probe answers come from the bank's write-back register. For an event at
stage D in cycle t, the entry issues in cycle t+3 at the earliest, the word is
read in t+4 and added in t+5, and the report or answer appears in t+7. A
probe answer may include later events of its word that merged ahead of it,
which only makes the slot wait longer.

Counts saturate at 4,095. A saturated count is sticky through dispatches and
retires and never reports zero. Every count that reaches 4,095 sets
``ERR.SATURATED``, also after software has cleared it, while ``SAT_BUCKET``
keeps the first saturated bucket until the next core reset. A retire that
would take a count below zero leaves it at zero and is counted as an
underflow. Loads saturate at 2^20-1. A write-back that leaves either half
at zero is reported on the bank's report bus, with a flag for each half, and
each slot watches the bank of its own bucket.

The queue model (``model/bank_queue.py``) gives the depth that uniform
traffic needs. It runs the acceptance path, the crossbar and the bank queues
cycle by cycle for 1,000,000 cycles at full rate with uniform buckets,
retiring each word 64 cycles after its dispatch, with a crossbar latency of 3
cycles. It reports the share of cycles in which a bank credit holds
acceptance:

.. list-table:: Acceptance stall rate by bank queue depth (queue model, seed 1)
   :header-rows: 1
   :widths: 30 70

   * - ``BANK_QUEUE_DEPTH``
     - Stall rate
   * - 8
     - 0.0949
   * - 9
     - 0.0247
   * - 10
     - 0.0046
   * - 11
     - 0.00078
   * - 12
     - 0.000073
   * - 13
     - 0.00001
   * - 14
     - 0.000002
   * - 15
     - 0
   * - 16 to 20
     - 0

Depth 15 is the smallest without a stall at seed 1. With seed 2, depth 14 also
runs without a stall, but depth 15 still holds retire heads now and then.
Uniform traffic is therefore served from depth 16, the first depth with
neither a stall nor a held retire under both seeds. ``BANK_QUEUE_DEPTH`` is
18, because two line-rate flows in one bank need more credits than that (see
Two full-rate flows in one bank).

Retires arrive in two 16-entry FIFOs, one per lane. Each entry that leaves a
FIFO returns one ``qm_retire_credit`` pulse.


Migration
=========

A slot is programmed through one programming port in the core domain, which
takes one request a cycle, APB first and the rebalancer second, and grants the
lowest idle slot. A request is refused when an active slot, or the slot
granted in the previous cycle, holds the bucket, when no slot is free, when
the bucket is the recorded saturated bucket, or when the hold pool has no
chunk to spare for one more slot (free chunks not above busy slots + 2). A
rebalancer request in the same cycle as an APB request waits one cycle and is
then checked against the APB grant. A rebalancer request is also refused
while its bank's probe entry is busy, and it tries again 15 cycles later. An
APB request is not refused for a busy probe entry. Its slot starts to park
at once and sends the probe when the entry is free.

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

A descriptor accepted at edge k is at A in cycle k, T in k+1, Q in k+2, D in
k+3, X in k+4 and O in k+5. The timing below is counted in those stages.

Drain
-----

A slot granted in cycle g is active from g+1. From then on every descriptor
of its bucket b that reaches Q is parked in arrival order, and its hold entry
is reserved at Q so that the slot's list counts it from then on. The T match
is registered into Q, and Q adds a compare against a slot that became active
in that cycle, so the descriptor that was at T in cycle g is parked as well.

The slot's first active cycle forces one empty acceptance cycle, which later
leaves stage D empty. The probe waits out that first cycle and any cycle in
which its bank's probe entry is busy, and then goes out on the first D lane
that carries no dispatch (lane 0 first). It is therefore behind the dispatch
event of every descriptor of b that passed the slot check before activation,
including the one that was at Q in cycle g. From the probe on, b's count can
only fall.

The bank answers the probe with b's count. An answer of 4,095 (saturated)
aborts the slot at once, because a saturated count can never be trusted to
reach zero. An answer of 0 sends the slot to FLIP. Otherwise the slot waits for
the first zero report of b after the cycle of the answer. A report in the
cycle of the answer is not used, because the answer already includes that
cycle's events.

Flip
----

Table maintenance takes a free T slot (stage A empty) and holds acceptance for
it. A read-modify-write reads the word from both copies in one cycle, writes
the merged word into both in the next, and reports the flip done in the cycle
after that. A flip costs two or three acceptance cycles (see Move cost).
Table writes are done one at a time, flips first, so a second write to the
same word reads the result of the first.

Replay
------

Parked descriptors are injected at stage T, up to two a cycle with the older
on lane 0, carrying the new queue. They do not read the table. ``parse_ready``
is held low from the cycle a slot enters REPLAY or ABORT_REPLAY until it is
released, which is stricter than holding it until the list is injected and
removes the re-park loop of a bucket that carries most of the traffic. A
replay read happens only when no park write of the slot is pending, so every
entry read has landed. Each hold file has a 4-deep write queue for the case
that two parks of different slots land on one file in a cycle, and replay
waits while either queue holds an entry. Descriptors of b that were accepted
before the hold and reach Q meanwhile are appended to the list. Each replayed
descriptor sends its dispatch event as usual.

Release
-------

Release is decided in cycle e-1, and the slot is idle from cycle e. It needs
all of these in cycle e-1:

* the list count is zero, reserved entries and writes in flight included,
* no live descriptor of b is at T or Q,
* no replay of this slot is at T or Q,
* in REPLAY, at least three cycles have passed since the flip write,
* in ABORT_REPLAY, the probe has been answered, so that a late answer cannot
  reach the next bucket of the slot.

Any descriptor that read the old table entry reaches Q within three cycles of
the flip, while the slot is still active, and is parked. The check at T is
needed because the slot match is computed at T and used at Q. Without it, a
descriptor matched at T in the release cycle would try to park in an idle
slot. A descriptor that reaches Q after release has read the new entry and
follows the last replay.

As an example, say bucket 0x2A5 has 40 descriptors in flight on queue 0xA5
when a move to queue 0x10 is granted. The slot is active in the next cycle and
forces its bubble. The probe reaches bank 2 and answers about 40 (a
descriptor that was at Q may add to it, and retires may already have landed).
Arrivals of 0x2A5 are parked meanwhile. When the last of the 40 retires, bank
2 reports zero for address 21, upper half. Table maintenance holds
acceptance for two or three cycles to flip byte 5 of word 84 in T0 and T1.
The parked list is replayed to 0x10 at two a cycle while acceptance is held,
and the slot is released at least three cycles after the flip write.

Move cost
---------

A move holds acceptance three times: for its probe bubble, its flip and its
replay. The bubble is one cycle. The flip holds ``parse_ready`` low from the
cycle after table maintenance starts to wait for its T slot until the cycle
after the grant. That is two cycles, or three when a pair was accepted as the
wait began, because a read-modify-write needs stage A empty and
``parse_ready`` low. ``parse_ready`` is then high again for three cycles, the
last of them cycle R, the slot's first cycle in REPLAY.

The replay holds ``parse_ready`` low from cycle R+1 through the slot's first
idle cycle. For a list of N descriptors, replayed in r = ceil(N/2) reads,
the hold is made up of these parts:

.. list-table:: Replay hold for a list of N descriptors, r = ceil(N/2)
   :header-rows: 1
   :widths: 20 16 64

   * - Part
     - Cycles
     - Cause
   * - start wait
     - 4
     - The pair accepted at the edge that ends cycle R is at Q in R+3 and
       writes its entries at D in R+4. A read needs every entry of the slot
       landed, so the first read comes in R+5 at the earliest.
   * - reads
     - r
     - Two entries a cycle, one for the last entry of an odd list.
   * - sweep table reads
     - at most ceil(r/21)
     - Each takes the T slot for one cycle, in which no replay read can go.
       A sweep reads a table word at most once in 22 cycles (five of fetch,
       because the bank loads come back in the sixth, and 16 of fold).
   * - release wait
     - 4
     - The last pair is at T in the next cycle and at Q in the one after,
       release is decided in the third and the slot is idle in the fourth,
       in which ``parse_ready`` is still low.

The replay therefore holds acceptance for at most 8 + r + ceil(r/21) cycles,
59 for a list of 95 (8 + 48 + 3), and a whole move costs at most 12 + r +
ceil(r/21) acceptance cycles, 63 for a list of 95. An earlier count of half
the list plus one (49 cycles for 95) left out the start wait, the sweep reads
and most of the release.

The bound holds for one slot replaying alone, with dispatch credit on both
lanes, while no retire reaches the bucket's bank during the replay. Retires
into that bank, the replayed bucket's own included, go ahead of replay reads
and lengthen the hold. A replay read waits for eight free entries in the
bank queue (``bank_spare``), and a retire pops with seven, so a steady stream
of retires into the bank takes the entries first. Any other table access
during the replay takes the T slot as well, an APB table read for one cycle
and an APB table write or another slot's flip for two. Parks of other slots
that wait in a hold write queue delay the first read by up to four cycles,
and an aborting slot may also wait for its probe answer before release.

Two line-rate flows show how far retires stretch the hold. Buckets 17 and 81
(bank 8) are offered at four descriptors every three cycles on both lanes in
the same two cycles, credits come back two cycles after each word and every
word is retired 64 cycles after its dispatch. After 2,000 cycles bucket 17
is moved to queue 0x91, with queue 0x11 held from the ``MOVE`` write until
the ``MOVE_STATUS`` read. In 100 draws 101 to 127 descriptors parked, the
replay held ``parse_ready`` low for 72 to 87 cycles against bounds of 62 to
76, and up to 120 descriptors waited at the parser. No bound is stated for
the hold while retires reach the bank, and these figures are those of the
draws, not bounds. In one replay of 75 cycles, 13 were lost to the pair's
retire pops. With uniform traffic and retires a few cycles
after dispatch, the same cause stretches the replay of a list of 156 to 92
cycles against a bound of 90. The bench has no run of these cases.

Hold buffer and abort
---------------------

The hold buffer is one pool of 32 chunks of eight entries. Entry e of a chunk
is in H0 when e is even and in H1 when e is odd, so two parks or two replays
of one slot in a cycle use different files. A slot takes chunks from a free
list as its list grows and returns them as replay empties them, so one active
slot can use all 256 entries.

Acceptance keeps a reserve in the pool for the descriptors that may still
park between the acceptance decision and Q. The queue model puts it at 8
entries. With 7 the pool overflows by one entry and with 6 by two, in a case
where the zero report comes 126 cycles after activation. Counted in entries,
though, the reserve does not cover descriptors of several slots that each need
a fresh chunk, and up to 10 descriptors can be between acceptance and Q for
different slots. The RTL therefore keeps the reserve in chunks. The hold unit
raises a registered pool-low flag when the free chunks fall below the busy
slots + 2, and acceptance needs the flag low. Each busy slot may need one
fresh chunk for its share of the descriptors in flight, and the two spare
chunks cover a share that crosses a chunk boundary.

.. list-table:: Hold reserve
   :header-rows: 1
   :widths: 30 24 46

   * - Quantity
     - Value
     - Run
   * - smallest reserve without overflow
     - 8 entries
     - queue model, seed 1
   * - reserve as implemented
     - busy slots + 2 chunks
     - bench run test=migration
   * - acceptance stall from the reserve, uniform buckets
     - 0 (9,691 moves in 1,000,000 cycles, at most 3 entries in use)
     - queue model, seed 1

When the pool-low flag is set, every slot in DRAIN with a non-empty list
aborts, so one pool-low can abort more than one slot. An aborting slot replays
its list to the queue each entry was parked with, which is the old queue,
leaves the tables unchanged and is counted in ``ABORT_CNT``. The old queue
already holds b's earlier descriptors, so order is kept. The rebalancer does
not pick an aborted bucket again for two epochs.

From FLIP on the slot can no longer abort, because the tables point, or are
about to point, at the new queue. Its parks then go into the reserve while
acceptance is held, and the replay to the new queue finishes. The reserve is
enough for this because no new descriptor is accepted while the flag is set.

Protocol models
---------------

The lane pipeline and the message protocol (slot, bank, table maintenance,
queue manager) are model-checked in Murphi with rumur 2025.02.02 (``make
model``, outside CI, which installs the Debian package rumur where it is
missing), at the smallest size at which requests collide. Each
model has a design variant that must pass and broken variants that must fail
with a named property, so the check is seen to catch each fault.

.. list-table:: Protocol model results (make model)
   :header-rows: 1
   :widths: 36 13 9 42

   * - Run
     - States
     - Time
     - Result
   * - ``rss_pipeline``, design: 5 descriptors, 2 moves, pool 8, reserve 5
     - 262,998
     - 32 s
     - pass
   * - ``rss_pipeline`` variant 1: release ignores stage T (C1)
     - 102,299
     - 8 s
     - fails, parked without an active slot
   * - ``rss_pipeline`` variant 2: abort after the flip (C2)
     - 135,552
     - 10 s
     - fails, dispatched to a queue not in force
   * - ``rss_pipeline`` variant 3: release counts landed entries only (R3)
     - 19,086
     - 1 s
     - fails, ownership invariant
   * - ``rss_pipeline`` variant 4: ``parse_ready`` rises with the last replay
       read (R14)
     - 313,124
     - 24 s
     - fails, release bound
   * - ``rss_messages``, design: 2 slots, 2 buckets in one word, 2 queues, 3
       descriptors, 2 requests, saturation at 2
     - 973,792
     - 21 s
     - pass
   * - ``rss_messages`` variant 1: the port ignores the slot granted in the
       previous cycle (R7)
     - 711
     - 0 s
     - fails, two slots hold one bucket
   * - ``rss_messages`` variant 2: zero report taken before the probe answer
     - 345,119
     - 4 s
     - fails, processing order

Both models check ownership (a bucket is held by one slot at most and nothing
parks outside an active slot), data (every descriptor is dispatched once, to
the queue in force), order (per bucket, at the queue manager's processing) and
deadlock (a quiescent state is reachable from every state). Cover properties
show that aborts, replays after a flip, a full list, two slots draining, a
probe waiting for its entry and saturated aborts are all reached. The pipeline
model also bounds release to 11 cycles after the flip write or the abort,
with a check limit of 12.

Each model leaves things out:

* The pipeline model has one slot and one moving bucket, a pool and reserve
  scaled down, and an abstract bank that may report zero at any time after
  the probe. Credits are always available, and stages X and O, the other
  users of the table ports, the saturated-probe abort and contention with a
  second slot are not modelled.
* The message model has no cycles (a lane step is atomic), one bank, a
  crossbar that is one FIFO and no merging. Retire credits, sweeps, core reset
  and link-up, the two-epoch bar, ``MOVE_LIMIT`` and ``TBL_DATA`` writes are
  not modelled.

Writing the models forced these decisions:

#. A slot keeps a probe-pending flag and releases only after its answer. An
   answer that arrives in ABORT_REPLAY is discarded.
#. APB requests are not refused for a busy probe entry, so a slot forces its
   probe bubble only when that entry is free and parks its bucket meanwhile.
   The RTL differs here. It forces the bubble in the slot's first active cycle
   whatever the entry, and a probe that misses it takes the first D lane
   without a dispatch later on.
#. The T match is registered into Q, and Q adds only a compare against a slot
   that became active in that cycle. This is what makes C1 necessary.
#. Replayed descriptors never park. "Last replay past Q" means that it has
   left Q, and the age of the flip counts from its write cycle.
#. Replay holds acceptance while the list has entries and in the cycle of the
   last read. Without that, R14 fails. The RTL holds it until release.
#. A zero report and a park that would cross the reserve in one cycle count
   as a flip request.
#. Merges go only into entries written in earlier cycles, never into the
   entry being served.
#. A dispatch event reaches its bank before the queue manager can retire the
   word.

Every counterexample became a testbench run. Bench run test=release sweeps
the arrival offsets of C1 and R3, test=migration covers C2 and R14, and R7 is
exercised in test=rebal_skew and swept cycle by cycle in the collision sweep of test=migration.


Epochs and rebalancing
======================

An epoch ends when it has lasted ``EPOCH_LEN`` cycles and the previous sweep
has finished. ``EPOCH_LEN`` is at most, and by default, 2^19-1 cycles, so one
bucket taking both lanes for a whole epoch adds at most 2^20-2 to its load and
cannot saturate it. Its minimum is 16,384 cycles (see below).

At the end of an epoch the rebalancer sweeps all 256 table words. For each
word w it reads the eight queues through table maintenance and sends a sweep
event to the four bank words that hold those eight buckets (banks
``{w[1:0], 0}`` to ``{w[1:0], 3}``, address ``w[7:2]``). The sweep reads and
clears the loads. Each bucket load is added into ``history[queue][epoch mod
4]`` in R, a 256x128 RAM with four saturating 32-bit fields per queue. The
first add to a queue in a sweep replaces the field, and at the end of the
sweep every queue that received no add gets zero in that field. Without that
last step an idle queue would keep a load from four epochs ago.

A word takes at least 22 cycles, five to fetch, because the bank loads come
back in the sixth, and sixteen to fold. R is single-port and has no write
mask, so each of the eight loads of a word costs a read and a write of R,
which is the sixteen cycles. With the scan of R below (512 cycles), a sweep
takes at least about 6,150 cycles, and longer when its markers wait in busy
bank queues. Each table read holds acceptance for one cycle with stage A
empty and for up to three while pairs are being accepted, so a sweep costs at
most 768 acceptance cycles, 0.15% of a full-length epoch.

The sweep sets the floor of ``EPOCH_LEN``. Releases 1.0 and 1.1 allowed 8,192
cycles, at which a sweep filled three quarters of the shortest epoch and,
held up in busy bank queues, could run back to back with the next. Release
1.2 raised the floor to 16,384 cycles as a metal-only change on the routed
1.1 layouts, so that a sweep that is not held up takes three eighths of the
shortest epoch. A write below the floor stores the floor. The release also
changed ``ID`` from 0x0001_5253 to 0x0002_5253, by which software tells the
releases apart (*rss interface*, Registers). Release 1.6 added the
saturation change of Counting to the same metal-only patch, where a spare
inverter on its cluster's tie-low gives a logic 1 to the report gate's input
that read the first-saturation flag, and left ``ID`` at 0x0002_5253.

A queue's score is the sum of its four fields. After a sweep, a scan of R
picks the hot queue (highest score) and the cold queue (lowest score among
the queues that ``QUEUE_EN`` allows). These two and their last-epoch loads are
used in the next sweep, during which the rebalancer looks for the hot queue's
bucket with the largest nonzero load not above half the gap between the two
last-epoch loads. After that sweep it programs a free slot to move the bucket
to the cold queue. The comparison is in one-epoch units on both sides, which
keeps a move from overshooting. Ties go to the lowest queue or bucket number.

The rebalancer makes no move when the hot and cold queue are the same, when
``QUEUE_EN`` allows no queue or when no bucket qualifies, and at most
``MOVE_LIMIT`` moves an epoch. After a move is programmed, nothing is picked
until a whole epoch that began after the move's release has been swept and
scanned, so the next pick sees the new mapping. In practice this allows one
move at a time, so ``MOVE_LIMIT`` values above 1 behave as 1. Rebalancing is
off after reset (``CTRL.REBAL_EN`` = 0), but sweeps and the history always run.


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
flop across a 241 um die in one cycle. We budget it as an ordinary timed net.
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
       ``scan_en`` and ``scan_mode`` at 0 on their ports
   * - ``shift``
     - both clocks at 10 ns, ``scan_mode`` and both resets at 1 on their
       ports, ``scan_en`` at 1 on the SE pins of the scan flops, each chain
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
lie to the east, so we do not let the tree builder start from the pin.
Insertion delay must stay within 350 ps and skew within 80 ps at every
corner, measured to every register and macro clock pin. We budget about
200 ps to the taps and 150 ps below them. The insertion cap keeps us
balanced with the parser and the queue manager on either side.

We place the trunk, the H-tree and the taps ourselves before the tree
builder runs. Every clock buffer is LVT:

.. list-table:: Core clock tree
   :header-rows: 1
   :widths: 18 26 56

   * - Level
     - Cells
     - Placement
   * - trunk
     - two ``BUFx16f``
     - one at the pin and one halfway along a staircase to the core centre,
       wired on M6 and M7
   * - root
     - one ``BUFx24``
     - core centre
   * - arms
     - two ``BUFx16f``
     - on the centre line, a quarter of the core width west and east of the
       root
   * - taps
     - four ``BUFx16f``
     - one at each quadrant centre, fed by the arm of its side
   * - below the taps
     - ``BUFx4`` to ``BUFx12f``
     - built by the tree builder, one tree for each tap net
   * - clock gates
     - one ``BUFx4`` ahead of each gate
     - on the arm of the gate's side, with a tree from the tree builder
       below each gate output
   * - SRAMs
     - one ``BUFx12f`` for each macro
     - just outside the macro edge that holds its clock pins

Clock gates are ``rss_clock_gate`` instances (an ICG cell) with their scan
enable on ``scan_en``, so that every gated clock runs during shift. The two
rebalancer gates first hung on the tap of their quadrant, which made the
gated registers a whole quadrant tree late (run cts_a). On the root they
came about 45 ps early (run cts_b). On the arm of their side a gate and the
tree below it take about as long as a tap and a quadrant tree (run cts_d),
but after routing the gated registers were still about 20 ps early (run
layout_a). The
small buffer ahead of each gate closes that gap. Together with a different
route of the northeast tree and the SRAM buffers, it took the slow-corner
skew from 75.7 ps (run layout_a) to 48.1 ps (run layout_b).

The SRAM clock pins (``clk`` of T0, T1 and R, ``rclk`` and ``wclk`` of the
banks and hold files, 39 pins in all) are taken off the clock while the tree
is built and put back afterwards. Each pin loads 25 fF, as much as about
fifty flops, so a pin put straight on the nearest register leaf slowed that
leaf and left the macro late. Each SRAM therefore has a buffer of its own,
fed from the net that feeds the nearest register leaf. The buffer is a
sibling of that leaf, so the macro is clocked together with the registers
around it. This took the latest core clock pin at the slow corner, with
derates, from 414.8 ps (run cts_b) to 369.1 ps (run cts_c).

The APB clock enters on the south edge of the west band and has a tree of
its own from the tree builder, near the bridge, with the same limits.

The routed trees, without derates, measured over every register and macro
clock pin by ``make check-clock``, are:

.. list-table:: Clock insertion and skew (routed)
   :header-rows: 1
   :widths: 16 14 26 16 28

   * - Clock
     - Corner
     - Insertion (ps)
     - Skew (ps)
     - Run
   * - ``core_clk``
     - slow
     - 273.1 to 309.9
     - 36.8
     - layout_e
   * - ``core_clk``
     - fast
     - 168.1 to 188.6
     - 20.5
     - layout_e
   * - ``core_clk``
     - slow
     - 273.4 to 310.4
     - 37.0
     - reshape_f
   * - ``core_clk``
     - fast
     - 168.4 to 188.5
     - 20.2
     - reshape_f
   * - ``apb_clk``
     - slow
     - 76.5 to 77.9
     - 1.5
     - layout_e
   * - ``apb_clk``
     - fast
     - 40.6 to 42.6
     - 2.0
     - layout_e

The tree builder balances each tap net on its own, so nothing evens out the
quadrants. In run layout_a the northeast quadrant came out about 25 ps
slower than the others.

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

The macro area is 7,116 um2 (6,971 um2 by the Liberty areas that synthesis
reports). From the typical views a read takes 218 ps after
the clock and the input setup is 50 ps, or 240 ps and 55 ps with the derate.
The macros block M1 to M4 only, and their pins are on M4 on the west side in
R0 (on the east side when mirrored).


Floorplan
=========

Utilization is the standard-cell area (logic, buffers, clock tree and taps,
without fill or decap) over the core area less the macros. The outline is a
rectangle twice as wide as it is tall, with an even number of 0.27 um rows
and a margin of four rows on every side, at 50% utilization at freeze.

The RTL was frozen once run layout_b had routed, and the outline is derived
from that run's routed standard-cell area of 10,454 um2 (``CORE_CELL_AREA``).
At 50% this needs 20,908 um2 of free core, and with 7,116 um2 of macros the
core must hold 28,024 um2. The smallest outline that holds it is:

.. list-table:: Outline
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - die
     - 240.84 x 120.42 um
   * - core
     - 238.68 x 118.26 um (438 rows, 4,420 sites), 28,226 um2
   * - margin
     - 1.08 um on every side
   * - utilization at 10,454 um2 of cells
     - 49.5%

With the freeze, the routed standard-cell area of 10,454 um2 and the die
and core above join the block's limits. After the freeze an RTL change needs
a reason that comes from a report, a review or a failing test.

The outline was found in two steps. It was first drawn from the unit
estimate of 50,500 cells (about 5,900 um2), but the first full netlist
filled the rows of that core to 114%. The trial placement then used an
outline of 254.88 x 127.44 um, derived from that netlist's placed cell area
of 12,160 um2. The netlist shrank afterwards, and run layout_b filled only
42.6% of that core, so the outline was derived again at freeze. Both trial
runs are recorded in *Trial synthesis and placement*.

The core is cut into three bands from west to east. With x measured from the
west edge of the core:

.. list-table:: Bands
   :header-rows: 1
   :widths: 14 66 20

   * - x (um)
     - Contents
     - Utilization (layout_c)
   * - 0 to 62
     - Parser pins and input registers at the edge. T0 (south) and T1
       (north) at x = 8, mirrored so that their pins face east. Lanes,
       table maintenance, the four drain slots, hold control and registers.
       H0 on the south edge and H1 on the north edge at x = 42. APB and scan
       pins on the south edge.
     - 46.0%
   * - 62 to 86
     - The rebalancer, with R against the band's east edge and its pins
       facing west. R is a wall that traffic crosses on M6.
     - 41.2%
   * - 86 to 238.68
     - Banks in a north row and a south row of eight, as four pairs per row
       whose pins face a shared channel. Crossbar and bank queues between the
       rows. Retire FIFOs, credit returns and dispatch output registers at
       the east end, and the reshape strip along the east edge.
     - 51.5%

The bands fix the macros. The standard cells are placed by the timing-driven
placer without fences, and in the routed layout (run layout_d, and the same
in layout_e, picture
``runs/layout_units_base.png``) two units settle away from the band that the
plan gave them. The rebalancer's logic lies mostly in the west band (mean x
44.5 um), between the hold files and the lanes whose counts it reads, and
only R stays in the middle band. That placement meets the port budgets and
the sign-off timing, so it stands.

The dispatch output registers also settled in the west band (mean x 82 um in
layout_e), next to the drain slots and stage X that feed them, so the
wire that the queue manager's budget counts as ours ran 150 um across the
bank band. Since release 1.1 they stand beside their pins
(``flow/output_registers.tcl``), with the inverters between them and the
pins, and the cross-die wire lies on their input side, inside one core
cycle. They stand just west of the reshape line and its end caps, so both
outlines keep them beside the pins. They are placed before global placement
and held there until it ends, so that the placer and its timing-driven
buffering see them where they stay. Moved only after global placement
(layout_f), they kept scan-enable buffers in the west band that drove them
across 200 um, and sign-off failed their slew. At placement (slow corner,
ideal clocks, ``make place-slack``) the three placements compare as
follows, and the last one is kept:

.. list-table:: Dispatch output registers at placement (slow corner)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Worst setup slack
     - west band
     - moved after placement
     - held through placement
   * - paths to ``qm_disp_word*``
     - +216.2 ps
     - +241.6 ps
     - +346.6 ps
   * - paths into the output registers
     - +434.7 ps
     - +355.2 ps
     - +563.6 ps
   * - worst register-to-register path
     - +28.9 ps
     - +29.5 ps
     - +70.3 ps
   * - worst path of all
     - +28.9 ps
     - +29.5 ps
     - +30.9 ps (``qm_link_up``)

The worst paths to ``qm_disp_valid`` and the retire outputs start at the
core reset synchronizer, which gates those outputs, and stay within 4 ps
(+166.8 and +150.0 ps in the west band, +163.1 and +150.5 ps held through
placement). The two valid registers drive their pins through that gate, so
they are left to the placer, which puts them at the east edge anyway.

The whole core is at 49.4% with 10,423 um2 of routed cells (run layout_c).
The bank band carries most of the cells, because the crossbar came out at
about twice its estimate. The west band holds four drain slots, so it is
62 um wide instead of the 76 um of the trial outline.

Every macro is placed on the site grid in x and on the M4 tracks in y, so
that its pins land on tracks. The lower-left corners, in die coordinates,
are:

.. list-table:: Macro placement (run layout_c)
   :header-rows: 1
   :widths: 34 18 24 24

   * - Macro
     - Orientation
     - x (um)
     - y (um), south and north
   * - tables T0, T1
     - MY
     - 9.072
     - 1.104, 77.328
   * - hold files H0, H1
     - R0
     - 43.092
     - 1.104, 85.728
   * - history RAM R
     - R0
     - 69.876
     - 18.192
   * - banks, first pair
     - MY, R0
     - 87.102, 109.674
     - 1.104, 91.296
   * - banks, last pair
     - MY, R0
     - 180.738, 203.310
     - 1.104, 91.296

The bank pairs of a row stand back to back with four sites (0.216 um)
between them, which leaves a channel of 14.26 um between the two banks of a
pair. Every macro is in R0 or MY, and none lies within 5 um of the reshape
line, so none moves in the reshape. The bank rows stop 10 um short of the
line. A check of the placed DEF takes the line from the placed cell area,
which lacks the clock tree and hold buffers, and puts it about 3.5 um
further west. In run layout_c the macros kept 6.50 um to the line as that
check computes it on the placed DEF, and 9.83 um on the routed DEF.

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

Pins on the west and east edges use the horizontal layer M4, and pins on the
south edge use M5. The south pins step ten M5 tracks (0.48 um), so
that all of them fit within the west band.


Spare cells
===========

A late functional change after the base layers are fixed must be made in
metal alone, so both outlines carry spare cells from release 1.1 on. They
are placed in clusters of twelve cells by ``flow/spares.tcl``, in the
floorplan stage after the taps, and are fixed before global placement, so
the placer works around them. A cluster fills two abutting rows, except
at the reshape line (see below), and holds:

.. list-table:: Spare cluster
   :header-rows: 1
   :widths: 20 14 66

   * - Cell
     - Count
     - Use
   * - ``INVx1``
     - 2
     - inversion, and the select of the mux
   * - ``BUFx2``
     - 1
     - a buffer or a delay on a hold fix
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - gating and decoding
   * - ``AO21x1``, ``OA21x2``
     - 1 each
     - AND-OR and OR-AND terms
   * - ``AO22x1``
     - 1
     - the 2-to-1 mux, with one inverter on its select (the kit has no
       mux cell)
   * - ``XOR2x2``
     - 1
     - parity and compare
   * - ``SDFHx1``
     - 1
     - a scan flop for a new state bit
   * - ``TIELOx1``
     - 2
     - one tie for every input of its row

All are RVT cells. Every input is tied low through its row's tie cell and
every output is left open. Gates and ties are dont_touch, so repair leaves
them alone. Names are ``spare_cNNN_KIND_I`` (``spare_c012_nand2_0``), and
the hand-off lists every spare with its type and place.

The spare flop's clock pin is on the core clock tree, as a sink of the
nearest quadrant tree like any other register. A metal-only change can then
use the flop without new clock wiring, and the tree builder balances it with
the rest. The cost is 151 more sinks among the 14,079 clock pins of ``core_clk``
(1.1%; 14,040 flops and 39 macro pins, ``make check-clock``), each a clock pin
that toggles every cycle. D, SI and SE are tied low, so the flop has no
timing path, and it is not on a scan chain. The figures that this costs
(skew, clock power and the sign-off checks) are given in the run records of
both outlines (*Release 1.1 layouts*).

The clusters stand on a diamond lattice, whose points (m s, n s) with m + n
even leave no point of the plane further than s from one of them along the
wires. Every point of the rows must have a spare of each type within 15 um
of wire. A cell can lie up to half the cluster's width and half its height
from the cluster's centre, 1.24 + 0.27 um, so the lattice spacing s is
15 - 1.51 = 13.49 um, and the lattice holds one cluster per 364 um2. Beside
the register file and APB logic, and beside dispatch and the credit
counters, where software-visible and link behaviour lives, the lattice is
twice as dense, with a spacing of s / sqrt(2) = 9.54 um. Both windows lie in
the west band, west of R. The first reaches from the core's south edge to
10 um above the top of H0, where the register file and APB bridge were
placed in layout_e, and the second from there to the bottom of H1, around
stage D and the dispatch credit counters. A lattice point that falls on a
macro, a tap or the reshape strip moves to the nearest free spot, and any
point of the rows that is then left further than s from every cluster gets
a cluster of its own.

Spares stay west of the reshape line and of the end caps that the cut puts
there, so the reshape moves none of them. In the base outline the strip's
rows still need the reach, and a point at the east core edge can only be
served from the line. Columns of single cells, one a row and flush against
the line, stand there. The widest of them (the flop) has its centre 12.34 um
from the east core edge, which leaves 2.66 um of the reach along the line,
so the columns repeat at most 2 x 2.66 um apart, rounded down to whole rows
(5.13 um). 24 columns spread evenly from the south edge to the north edge,
and they are placed before the lattice so that they stand flush.

The set is sized at about 1% of the standard-cell area, the area of the
rows, and must stay under 2%.

.. list-table:: Spare cells (runs layout_f and layout_g, the same cells; ``make check-spares`` in the release run of 1.1)
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - clusters on the lattice, in columns at the line, filling gaps
     - 107, 24 and 20 (151)
   * - cells
     - 1,812
   * - area
     - 191.5 um2
   * - share of the rows (19,269.7 um2)
     - 0.99%
   * - share of the routed standard-cell area (11,108.1 um2, layout_g)
     - 1.72%
   * - worst reach (NOR2, in the channel between banks 8 and 9)
     - 14.85 um
   * - worst reach at the base's east core edge (the flop)
     - 14.77 um
   * - spares in the strip
     - 0

``scripts/spare_report.py`` reports the spares of each outline by type,
with their area and share, the worst reach of each type and the spares left
in the strip. CI runs it on the placed design.

Power grid
==========

The grid has M1 and M2 followpins, M5 and M6 straps at a 5.4 um pitch, M7
straps at 10.8 um, and M8 and M9 straps that carry power only and form the
block's supply pins. Signals use M2 to M7, within the M1 to M7 that the
specification allows. The macros' supply pins are M4 rails. Over each macro
the macro grid lays its own M5 straps at a 1.08 um pitch, tied to the M4
rails below and to M6 above, because a register file feeds its 1.5 mW
through those vias alone. With only the core straps, which cross a macro once
or twice, sign-off read 3.26% on VSS in run layout_c, 22.8 mV at a north-row
bank file against 7 to 9 mV in the cells beside it, and 2.01% with the macro
straps in.

The grid is fed where the DPU's bumps land. We assume that each rail has its
own bumps on a 40 um square pitch, the two rails offset by half a pitch, and
that each bump feeds the M9 straps over a 16 um pad footprint. No point of the
block is more than about 28 um from a bump of each rail, and the M9 straps are
placed so that every footprint of their rail covers at least one of them.

Where the block sits in the chip's bump array is not known yet. As built,
the VSS rows fall on the north and south edges of the die, so the bumps
there feed through half a footprint only. The sign-off drop check was
therefore run at four alignments of the bump grid (``make ir-alignments``):
as built, and moved by half a pitch in x, in y and in both, on both
outlines of release 1.1 (runs layout_g and reshape_g, *Static drop at four
bump alignments*). The worst rail and alignment is VSS as built: 2.01%
(14.1 mV) on the base and 2.02% (14.1 mV) on the reshape, at the bank 12
file in the north row (run ir_built of each). A move in y brings the VSS rows next to the bank rows and trades
some VSS drop for VDD drop, and a move in x changes little. Every alignment
stays within the 3% limit, so the grid is kept as it is.

Static IR drop must stay within 3% of the supply on each rail (21 mV at
0.7 V), judged with each SRAM at 1.5 mW. The sixteen banks alone draw about
2.9 W/mm2 over their band, so the upper straps need their full density there.
We intended M8 and M9 to be densest over the bank rows only, but the OpenROAD
grid generator keeps one strap set per layer of a grid and dropped the second
set without a message. M8 and M9 are therefore laid uniformly over the whole
block at the bank-row density, 1.6 um straps at a 5.4 um pitch. Signals do
not use M8 and M9, so the denser mesh costs no routing tracks. The IR estimate on the trial placement, at 20%
toggle and 60.5 mW, gives a worst drop of 1.07% of VDD and 0.96% on VSS.


Routing
=======

Signals use M2 to M7, and clock nets M4 to M7. Cell pins are still reached
on M1, through their own vias. With M1 open to signals the router laid short
M1 jogs over cell pins, and the M1 shape then no longer matched the V0 width
(rule V0.M1.AUX.3, two markers in run layout_c and three in layout_b, none
in stock blocks). From M2 up the deck found none in its windows. The global
router keeps back part of each layer's capacity for the detailed router:

.. list-table:: Global-route capacity adjustment
   :header-rows: 1
   :widths: 16 16 68

   * - Layer
     - Adjustment
     - Reason
   * - M1
     - 0.6
     - cell pins and followpins
   * - M2
     - 0.35
     - followpins
   * - M3
     - 0.25
     -
   * - M4, M5
     - 0.2
     -
   * - M6
     - 0
     - only horizontal layer over the macro wall
   * - M7
     - 0.2
     -

R stands in the middle of the die and the bank rows start 0.5 um east of it.
All of them block M1 to M4, so every wire from the west band to the east
runs over them, and its horizontal part can only use M6. The routing
estimate of the trial placement already showed this wall, at 108% at the
south-west corner of R against 72.5% at the 95th percentile. With 0.2 on
M6 the first global route left eight edges one track over, most of them on
the seam between R and the bank rows. M6 is only about a quarter used over
the whole die, so we give it its full capacity.

.. list-table:: M6 adjustment
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - grt_a
     - grt_b
     - grt_c
   * - M6 adjustment
     - 0.2
     - 0.1
     - 0
   * - overflow, first route
     - 8
     - 0
     - 0
   * - overflow after repair
     - 8
     - 8
     - 0
   * - worst setup slack (ps)
     - +40.6
     - +40.7
     - +54.7

The M4 supply rails of the hold files (``fakeregfile_128x64``) start 48 nm
inside the macro edge, only 24 nm behind the signal pins (96 nm in the bank
register files). A via dropped on such a pin reaches with its enclosure into
the end-of-line keep-out of the rail beside it. The first detailed route
(run route_a) stopped with 678 violations, 653 of them along the pin edges
of H0 and H1. Before global routing we therefore put a V4 routing obstruction
over the pin column of every macro whose rails start less than one M4 pitch
(48 nm) behind its pins, and those pins are reached on M4 from outside the
macro. The rule also covers the three fakeram macros, which routed cleanly
either way. The obstruction is removed before the final DEF is written.

With the obstruction alone, 18 violations were left, M1 to M3 spacing
between bank pairs that stood only 10 nm apart. The four sites between the
pairs (see Floorplan) removed them, and run route_b routed without a
violation. Run layout_c routed with no global-route overflow and no
detailed-route violation.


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
* The D to X and X to O hops each cover about 95 um of wire on the trial
  outline.

After detailed placement at ideal clocks the worst setup slack was +45.4 ps,
on the path from ``u_table_maint.state[1]`` to ``u_xbar.free_credits[22]``
(trial placement). On the frozen outline the routed design has +45.1 ps of
setup slack at the slow corner and +0.5 ps of hold slack at the fast corner
(run layout_c). The worst hold endpoints are scan
hops into the write-data registers of the south bank row, and that hold
slack is not yet repaired.

Flat chip timing can read hold inside a block 4 to 6 ps worse than the
block alone, so from release 1.1 on every register-to-register path must
keep at least 6 ps of hold slack at the fast corner beyond the 8 ps
uncertainty. At release 1.0 sign-off read such paths at +10.9 ps with a
repair margin of 10 ps, and a port path 7.6 ps below that margin. Hold is
now repaired with ``HOLD_SLACK_MARGIN`` = 6 + 8 = 14 ps, so that port paths
also clear 6 ps where repair reaches them. Sign-off reads +11.9 ps (base)
and +12.0 ps (reshape) on register-to-register paths, and +10.9 and
+4.7 ps from an input (runs layout_g and reshape_g, ``make hold-paths``).
The reshape's worst input path, ``scan_in[11]``, lost its margin in the
ECO's detailed routing, and the top covers it with a minimum scan-in delay
of 2 ps (*rss integration*, Port budgets).

That repair runs in the functional mode, where ``scan_en`` is 0 and every
scan-input path is off, so the scan hops get none. From release 1.6 on,
shift-mode hold is timed at SS and FF on every routed database but the two
frozen 1.1 outlines, and each scan input (SI pin) that is short of zero gets
a buffer in front of it (``SHIFT_HOLD_MARGIN`` = 0 in ``flow/config.mk``).
Only shift uses those pins, so the functional paths keep their timing. The
layouts built from the patched RTL get a ``BUFx2`` in a step after routing
(``flow/shift_eco.tcl``) that also routes it. The step follows the
grade's route ECO, and in the 1 GHz reshape the reshape's route. The
893 MHz base and reshape take a spare buffer in their metal-only functional
patch (``eco/functional.tcl``), which checks the hold again after routing
(``eco/functional_route.tcl``).

The routed wires read scan-input hold 2 to 5 ps under sign-off (run
``fix_a``), beside the 8 ps of uncertainty in the SDC, so the repair aims
at zero and the 6 ps of flat chip timing is judged on sign-off's
parasitics by ``make hold-paths``.


Scan
====

The design is full scan. Chains 0 to 14 hold the core domain's flops and
chain 15 the APB domain's, so no chain crosses a clock, and each is shifted by
its own domain's clock at 100 MHz. The core chains are balanced to within one
flop. ``scan_mode`` bypasses the reset synchronizers. Synchronizer flops (of
``rss_sync`` and ``rss_reset_sync``) stay out of the chains and are listed,
and no chain ends on the first stage of a synchronizer. ``scan_out`` is tied
to 0 in the RTL, and the chains are stitched in the layout.

The shift constraints (``constraints/rss_shift.sdc``) hold ``scan_en`` at 1
on the SE pins of the scan flops, not on its port. Every clock gate
(``rss_clock_gate``, an ICG) has its SE on ``scan_en``, and OpenSTA passes
no clock edge through an ICG whose SE is held at 1. With the port held, the
registers behind the gates had no timing in shift (406 behind the
rebalancer's two gates in every outline, 7,270 behind the 374 register
gates and 37 macro gates of the low-power derivative). With the port and
the gates' SE left free, the clock passes every gate and those hops are
timed. The spare flops are left out, because their SE is tied low.
``scan_mode`` and both resets stay held at 1 on their ports. ``make
hold-paths`` fails when a class of gated captures has no paths in either
mode.

With its port free in shift, ``scan_en`` is a port that switches, as it does
on the tester between shift and capture, so it gets a buffer of its own in
front of the scan enable tree. The layouts built from the patched RTL get a
``BUFx4`` in the same step after routing as the shift-mode hold, and the
893 MHz base and reshape a spare buffer in their functional patch. The
frozen 1.1 layouts have none, which is why they are the start of the patch.
``make signoff`` runs the sign-off command on them as on the rest; their
``port_buffers`` miss stands in ``signoff/pending``, so their verdict is
SIGNOFF OPEN, and a release run gives its bars to the patched outlines
alone.


Reshape
=======

After base sign-off the queue manager takes a strip of our east edge, and we
deliver both outlines. The strip is as deep as it takes to raise utilization
from 50% to 55%. For the frozen cell area C, macro area M, core width W and
core height H, the new width is (C/0.55 + M)/H, so the strip depth is
W - (C/0.55 + M)/H. C is the routed standard-cell area of the frozen base
database, taps included and fill left out, as the utilization rule of
*Floorplan* counts it. The new core width is rounded down to whole sites, so
that the reshaped core holds C at 55% or just above.

The outline was sized at RTL freeze for 10,454 um2 of cells, which would
have given a strip of 17.78 um. The bank queues grew from 16 to 18 entries
after the freeze (section *Two full-rate flows in one bank*), and at release
1.0 the base routed 10,863.3 um2 of cells in the same outline, 51.5% of the
free core (run layout_e). With M = 7,116.0 um2, W = 238.68 um and H = 118.26
um the exact new width was 227.191 um, rounded down to 4,207 sites
(227.178 um). The strip is 11.502 um deep, the reshaped die is
229.338 x 120.42 um (27,617 um2), and the reshape line is at x = 227.178 um
from the core's west edge (run reshape_f).

Chip integration plans on that outline, so from release 1.1 on the cut keeps
the released core of 4,207 sites (``RESHAPE_CORE_SITES``) instead of
deriving it again. The spare cells and the larger hold margin added cell
area, and the rule now only has to hold as a floor: the cut must leave
utilization at 55% or more. In run layout_f the base routes 11,077.9 um2,
52.5% of its free core, and 56.09% after the cut. The rule alone would now
keep 4,268 sites.

The east pins move with the edge and keep their order, layer and pitch. West
and south pins and every macro stay where they are. The strip holds no
macro, and the nearest macro keeps 16.6 um to the new core edge.

The RTL, constraints and synthesized netlist are frozen, and repair may only
resize, buffer and clone. The reshaped database is proved equivalent to the
frozen netlist and signed off to the same limits, and the share of moved
standard cells (at most 20%) is reported.

The ECO
-------

``make reshape`` runs the reshape as an ECO on the routed base database,
which it only reads, and writes the flow variant ``reshape`` beside
``base``. Each step saves its database and a key=value record, so a change
restarts from the step that it touches.

.. list-table:: Reshape steps
   :header-rows: 1
   :widths: 12 26 62

   * - Step
     - Script
     - Work
   * - 1 cut
     - ``eco/reshape.tcl``
     - the released strip, checked against the base's cell area, new die
       and core, rows cut at
       the edge with a tap as each row's end cap, supply grid cut at the
       edge, east pins moved west by the strip, routing tracks
   * - 2 place
     - ``eco/legalize.tcl``
     - the strip's cells placed west of the edge with every other cell
       locked, then detailed placement
   * - 3 repair
     - ``eco/repair.tcl``
     - moved clock buffers put back among their sinks, clock nets, slew and
       timing repair at both corners
   * - 4 grt
     - ``eco/global_route.tcl``
     - incremental global route of every net whose pins moved or changed,
       or whose wires crossed the new edge, and a second repair on the routes
   * - 5 route
     - ``eco/detail_route.tcl``
     - detailed route, fill, the grid and register checks, written as the
       variant's ``6_1_fill.odb``
   * - 6 final
     - the flow's final stages, ``eco/final_slack.tcl``
     - final report, extraction, GDS merge, slack and limits at each corner

The supply grid is cut, not drawn again: shapes and vias past the new core
edge are removed and the rails and straps that cross it end there, so every
strap west of the line stays where it was. The chip's bump grid does not
move with our edge, so the bump sources are generated again for the
reshaped DEF (``scripts/bump_sources.py --toml signoff/rss_reshape.toml``):
the sources that fell in the strip are gone and the others stay where they
were.

Moved cells
-----------

``scripts/moved_instances.py`` compares the base and reshaped DEFs by
instance name. A standard cell has moved when its place or orientation
differs, and the share is the moved cells over all placed standard cells of
the reshaped DEF. Resized cells (same name,
another master), added and removed cells are counted apart. A resized cell
that also moved counts as moved, while added and removed cells do not count.
Fill, decap and taps are left out, because they carry no logic and are
redrawn for the new rows after every change to the placement. Every new
register is listed with the original it was cloned from, found by its name
or by the source of its D input.

Clones
------

A register cloned by repair breaks flop-matched equivalence. A clone is a
register whose next-state function and reset value equal those of its
original, as functions of the inputs and the other registers. Combinational
equivalence pairs the flip-flops of both designs by name and cuts each pair
into a free input (*LEC: Combinational Equivalence*, section "Key Points: One
Cone per Matched Flop"), so a clone without a partner leaves every cone that
it feeds unproved, and a change to the flip-flops themselves is out of its
reach (same document, section "A Failure That Is Real"). The sign-off
command's equiv check handles cloned registers itself. Our own equivalence
job (``make equiv-reshape``) leaves the registers unpaired and compares the
designs from the reset, so it takes a clone as it stands. Where registers
are paired, a clone is mapped back to its original: the two are paired as
one more key point, both are assumed equal at the start of a cycle, and
their next states are proved equal. With equal reset values the two hold equal values
in every cycle by induction. This is the sequential form of merging nodes
that are proved equal (*SAT sweeping*, sections "The algorithm" and
"Variants and improvements"). A clone with another next state or reset
fails the step, so the mapping cannot hide a change. Merging the clone into
its original before the comparison, or renaming it to the original's name,
is sound only after that proof. ``make check-clone`` shows all of this on
``tests/cases/clone``, a register with its clone and a few gates.

Checks
------

``make check-reshape`` compares the reshaped DEF with the base DEF and the
strip record and fails on any of these items:

.. list-table:: Reshape checks
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Rule
   * - outline, east edge only
     - die and core lose the strip on the east and keep their other edges
   * - strip depth by the rule
     - the cut equals the rule's depth on the site grid, from the base's
       routed cell area
   * - utilization by the rule
     - the base's cell area fills the reshaped core to 55% or more, and to
       less than 55% with one site column more
   * - strip record
     - depth, die and core as in the reshaped DEF
   * - signal pins, same ports
     - the same ports, every one placed
   * - west pins unchanged, south pins unchanged
     - same layer, shape and place
   * - east pins in order, layer and shape, pitch
     - as in the base
   * - east pins moved with the edge
     - each moved west by exactly the strip depth, to the new die edge
   * - pins on the north edge
     - none
   * - macros, place and orientation
     - all 21 as in the base
   * - macros outside the strip
     - none east of the reshape line
   * - utilization as built
     - between 54% and 56%, counted on the reshaped DEF, whose taps in the
       strip are gone and whose repair added and resized cells
   * - moved standard cells
     - at most 20%

``make check-reshape-inputs`` cuts the base DEF by hand at the rule's
depth, which it works out from the base the same way as the check, and runs
the check on the cut and on sixteen broken copies of it (a west pin one
track off, a south pin on the north edge, two east pins swapped, an east pin
on M6 or off its pitch, east pins left behind, a missing port, a flipped
macro, a macro across the reshape line, a strip one site too shallow or too
deep, a strip 90 sites too shallow or too deep, a lower north edge, every
cell moved by a site and a wrong strip record). The cut must pass every
item, and each copy must fail on the items it breaks and on no others. A
hand cut drops the taps and fill in the strip but adds no repair cells, so
its cells as built sit at 54.91% and pass. One site changes that figure by
about 0.02%, so a strip one site off fails the depth item and the
utilization by the rule (the base's cells over the reshaped core), while 90
sites off also takes the cells as built outside 54% to 56%.

The sign-off configuration ``signoff/rss_reshape.toml`` reads the reshape
results and the frozen netlist. Its ``[frozen]`` table starts from the base's
routed DEF and keeps ``ports``, ``logic`` and ``pin_order``: the same ports,
a netlist that differs only by sizes, buffers, inverter pairs and cloned
gates, and each pin on its edge in its order. Placement, pin shapes and the
outline are not kept, because the cut moves cells and the east pins and
shrinks the die. Nothing is excepted. Two goals bound the die area to the
rule's outline (27,610 to 27,620 um2) and the moved share
(``cells_moved / placed_cells``) to 0.20. The supply sources are generated
again for the reshaped DEF with ``scripts/bump_sources.py --toml
signoff/rss_reshape.toml``.


1 GHz grade
===========

Release 1.3 adds a second speed grade of the block, with ``core_clk`` at
1.000 GHz (1.000 ns). It has the function of release 1.6 (the frozen RTL
with ``eco/rtl.patch`` and ``eco/saturation.patch``), all 21 macros and the
spare cells of release 1.1. It comes in the same two outlines, the base of
240.84 x 120.42 um and the reshape of 229.338 x 120.42 um, with every pin on
the same track, side and layer and in the same order, so either grade fits
the same place in the DPU. Two descriptors a cycle are 2.0 G
descriptors a second at 1 GHz, against 1.786 G/s at 893 MHz, which is 1.68
times the line rate of 1.19 G frames/s.

The grade is built with ``make GRADE=fast ...`` into ``build/fast``, as the
flow variants ``fast`` and ``fast_reshape``, and signed off with
``signoff/rss_fast.toml`` and ``signoff/rss_fast_reshape.toml``. The period
comes from the variable ``CORE_PERIOD`` (1000 ps), read once in
``constraints/rss_grade.tcl``, which keeps 1,120 ps when the variable is not
set. Both modes source it, because the crossing bound is one core period in
the shift mode too. The grade changes nothing in the two 893 MHz
outlines or in the two patched outlines of release 1.2, and all four
rebuild byte-identical.

Limits
------

APB and scan shift stay at 100 MHz. Every other limit is the 893 MHz
grade's, as given in Timing, Clocks, Power grid and Reshape. That includes
the uncertainty and derates, the port delays, the clock insertion and skew,
the static drop with each SRAM at 1.5 mW, the SLVT share, the hold margin at
the fast corner and the moved share of the reshape. What differs is this:

.. list-table:: Limits of the 1 GHz grade that differ from the 893 MHz grade
   :header-rows: 1
   :widths: 34 66

   * - Item
     - 1 GHz grade
   * - ``core_clk`` in ``func``
     - 1.000 ns
   * - crossings and asynchronous inputs
     - bounded by one core period, 1.000 ns, no hold check
   * - size
     - ``cells = 64000``, the synthesized count, so the size check's
       ceiling of 1.5 times the setting is 96,000 cells
   * - die
     - width and height as well as area, each held to the 893 MHz outline
       of the same shape
   * - pins
     - held against the final DEF of the 893 MHz outline of the same shape
   * - equivalence of the reshape
     - with the fast grade's own synthesized netlist

The pins of the base are held by the ``[frozen]`` table of ``rss_fast``,
which starts from the 893 MHz base's final DEF and keeps ``ports``,
``pins``, ``pin_order`` and ``outline``. The fast grade is synthesized and
laid out afresh, so its logic and placement are not kept. The pins of the
reshape are compared with the 893 MHz reshape's final DEF by ``make
check-pins``. Each of the two checks has a planted fault that moves
``qm_link_up`` one M4 track (0.048 um) and must fail.

The reshaped outline ``fast_reshape`` is cut from the routed ``fast`` base
by the rules of Reshape. It keeps the released core of 4,207 sites, so the
fast base's routed cell area must fill it to 55% or more, and ``make
check-reshape`` and the moved share goal apply as they do at 893 MHz.

Timing budgets
--------------

We derive the budgets the same way as at 893 MHz (Timing), with the derated
macro figures of Memories (a read 240 ps after the clock, 55 ps of input
setup). At the slow corner a cycle leaves 1,000 - 35 = 965 ps after the
setup uncertainty. A path from an SRAM to a register starts 240 ps into the
cycle and needs about 25 ps of setup at the register (an LVT scan flop at
the slow corner), which leaves about 700 ps for logic and wire. A path from
a register into an SRAM must arrive 55 ps before the edge and loses about
60 ps to the register's clock-to-output, which leaves about 850 ps.

The 893 MHz base signed off with 61.8 ps of setup slack, so its worst
register path used 1,120 - 61.8 = 1,058 ps with the uncertainty. At
1,000 ps that path is 58 ps short, so about 60 ps must come out of the
worst register paths. The reshaped outline signed off with 52.5 ps, so its
worst path used 1,067.5 ps and about 70 ps must come out there.

Port delays count from the mean clock arrival, as at 893 MHz, and what is
left inside is the period less the outside delay and the setup uncertainty:

.. list-table:: Port budgets at 1 GHz
   :header-rows: 1
   :widths: 22 16 18 44

   * - Interface
     - Edge
     - Outside delay
     - Left inside
   * - parser
     - west
     - 450 ps
     - 515 ps from pin to stage A, and from clock to ``parse_ready``
   * - queue manager
     - east
     - 560 ps
     - 405 ps each way
   * - APB, ``irq``, scan
     - south
     - 4 ns
     - 5.97 ns
   * - crossings, resets
     -
     -
     - 1.00 ns bound, no hold check

The dispatch output registers beside the east pins therefore have 405 ps for
their clock-to-output, the inverters and the wire to the pin. The first
registers behind the queue manager's inputs have the same 405 ps, and those
behind the parser's inputs 515 ps.

The tighter class is that of the outputs gated by the synchronized core
reset (Resets and modes). ``qm_disp_valid``, ``qm_retire_credit`` and
``qm_link_up`` are ANDed with it after their register, and the reset
register sits far from the east edge. ``parse_ready`` in the west is gated
the same way. At 893 MHz placement the worst of them, ``qm_link_up``, used
494 ps of its 525 ps (+30.9 ps in the table of dispatch output registers
at placement, Floorplan). The same path would be about 90 ps over its 405 ps
at 1 GHz. A register on a port path can sit only about 30 ps from the mean
clock arrival, because the port paths must meet hold as well, and clock
scheduling cannot make up the rest.

This path class is judged at the first placement of the grade. If placing
the synchronizer and the gates cannot close it, the three east outputs take
a copy of the synchronized reset from a register beside the east pins. The
copy is asserted at the same edge as the synchronized reset and released one
cycle after it. The later release costs nothing, because nothing is
dispatched, retired or linked up during the 256 cycles of the
initialization sweep. That register would be an RTL change with a review
row of its own. The outcome is recorded in *rss design review*, R19.

The worst register paths are closed with these levers, in this order:

#. synthesis against the 1.000 ns clock,
#. SLVT cells only where placed slack needs them, counted against the 32%,
#. flop and clock-buffer Vt where clock-to-output paths need it,
#. macro and band placement along the limiting path classes,
#. clock arrival scheduled within the skew limit,
#. repair.

Repair includes one step that the 893 MHz flow does not have. The
functional constraints hold ``scan_en`` and ``scan_mode`` at 0, so the
flow's slew repair never sees their trees, while sign-off judges their
slew. After detailed routing the grade extracts the routed wires, frees the
two ports and repairs slew once more, with only the new and resized cells
placed and their nets routed again (``flow/slew_eco.tcl``).

That step treats the symptom. Its cause is the functional case analysis
during the flow's design repair, and the compact outline of release 1.4
removes the cause: its design repair runs with ``scan_en`` and
``scan_mode`` free (Compact outline). The 1 GHz grade keeps its step all
the same, because its two layouts are released and signed off as they
stand, and the top has their views. The fix at the cause would change those
layouts from placement on. A trial build of the 1 GHz base with it (run
``fast_free``) routed with no pin over its slew limit and needed no step
after routing, but only 15,252 of 76,097 instances kept their master and
place, and the flow's final setup slack came out +20.0 ps against
+28.1 ps. Adopting it means two new layouts of the grade, with their own
sign-off runs, hand-off views and release. The new layouts of release 1.6
are built from the patched RTL with the same scripts, so they keep the slew
step, and the fix at the cause is left for a later layout.

Any other RTL change needs a placed report that shows a path class these
levers cannot reach. It must keep the dispatch latency within 6 cycles and
the rate at 2.0 descriptors a cycle, and it gets a review row of its own.

Power and drop
--------------

The workload runs the core clock at the SDC's period, so every dynamic part
of the power scales by 1,120 / 1,000 = 1.12. Two parts do not scale. These
are the leakage (about 3 mW at typical, nearly all of it in the SRAMs) and
the 1.5 mW that the limits give each SRAM for the drop, which sign-off also
counts in the power (31.5 mW for the 21 macros). At 893 MHz the 39 SRAM
clock pins draw about 94 mW of the 154 mW and the logic with its clock tree
about 26 mW. At 1 GHz the clock pins draw about 105 mW
and the logic about 29 mW, so the workload is expected at about 169 mW at
typical. Most of the rise of 15 mW is in the SRAMs, and the logic adds
about 3 mW.

SLVT cells leak about 6.5 times more at the slow corner than at typical,
and the typical figure does not show that. It is one more reason to keep
SLVT to the paths that need it.

The static drop follows the current. The worst rail read 2.01% at 893 MHz,
so it is expected at about 2.01% x 169 / 154 = 2.2% at 1 GHz, within the
3%. The drop is estimated on the placed design before routing, so that a
grid change can still be made in time.

.. list-table:: Derived budgets of the 1 GHz grade
   :header-rows: 1
   :widths: 52 24 24

   * - Quantity
     - 893 MHz
     - 1 GHz
   * - cycle after the setup uncertainty
     - 1,085 ps
     - 965 ps
   * - SRAM to register, logic and wire
     - about 820 ps
     - about 700 ps
   * - register into SRAM, logic and wire
     - about 970 ps
     - about 850 ps
   * - to come out of the worst register paths
     -
     - about 60 ps (base), about 70 ps (reshape)
   * - queue manager ports, inside
     - 525 ps
     - 405 ps
   * - parser ports, inside
     - 635 ps
     - 515 ps
   * - power at the workload, typical
     - 154 mW
     - about 169 mW
   * - static drop, worst rail
     - 2.01%
     - about 2.2%
   * - descriptors a second
     - 1.786 G
     - 2.0 G


Compact outline
===============

Release 1.4 adds a derivative of the block in an outline 10.5% smaller, for
a floorplan that has less room for it. It has the function of release 1.6
(the frozen RTL with ``eco/rtl.patch`` and ``eco/saturation.patch``,
synthesized at 1.120 ns), all 21 macros, the 893 MHz clock and every limit
of the 893 MHz grade: 35 ps of
setup and 8 ps of hold uncertainty, 5% OCV (10% on the SRAMs), the same
port delays, insertion delay at most 350 ps and skew at most 80 ps, static
drop at most 3% per rail with each SRAM at 1.5 mW, SLVT at most 32%, signals
on M1 to M7 and power on M8 and M9, 6 ps of hold margin register to
register at FF, and no minimum input delay asked of the top. It is built
with ``make GRADE=compact ...`` into ``build/compact`` as the flow variant
``compact`` (settings in ``flow/compact.mk``, read by ``flow/config.mk`` for
that variant alone) and signed off with ``signoff/rss_compact.toml``. The
six released configurations rebuild byte-identical.

Outline
-------

The outline is a slot in the top's floorplan and is exact: die
227.88 x 113.94 um (25,964.6 um2), core 225.72 x 111.78 um, 414 rows of
0.27 um and 4,180 sites of 0.054 um, with the base's margin of four rows
(1.08 um) on every side. The floorplan step takes the rows and sites as the
variant's settings (``OUTLINE_ROWS``, ``OUTLINE_SITES``) in place of the
base's rule from the planned cell area. Less the 7,116 um2 of macros the
core leaves 18,115 um2. The base routes 10,943 um2 of standard cells in the
release 1.2 build (spares included), so the compact core runs at about
60.4%, against 52.6% in the base. There is no reshape strip: the spare
lattice and the dispatch output registers reach the core's east edge.

The seam
--------

The macros block M1 to M4, so traffic over them runs on M5 to M7, and
horizontal traffic over them on M6 alone. R (the history RAM,
16.72 x 84 um) stays 84 um tall, so the whole 6.48 um that the core loses
in height comes out of the open span beside it: 34.26 um in the base
(17.1 um south and north of R, centred), 27.77 um in the compact outline.
The seam was settled before the first placement by setting the base's
routed demand across R's column against the compact supply, both read by
``scripts/seam_table.py`` (run ``compact_a`` has the commands):

.. list-table:: Horizontal tracks across R's column
   :header-rows: 1
   :widths: 14 24 20 20 22

   * - Layer
     - Base demand, routed
     - Base supply
     - Compact supply, R north
     - Demand over supply
   * - M2
     - 90
     - 771
     - 623
     - 14%
   * - M4
     - 193
     - 713
     - 578
     - 33%
   * - M6
     - 503 (457 over R)
     - 1,584
     - 1,495
     - 34%
   * - all
     - 786
     - 3,068
     - 2,696
     - 29%

Supply is the layer's tracks less those that a crossing strap blocks and
less those over a macro that blocks the layer. The column loses 19% of its
M2 and M4 tracks and 6% of its M6 tracks, and still has three times the
base's demand, in any place of R along it. The limit is one step east, at
the first bank pair: the base's M6 over the south bank row there carried
297 of its 367 tracks, and the south span carried more of the crossing
than the north (181 against 148 segments). R therefore stands against the
north edge, so that its one open span of 27.77 um lies on the south side,
where the base's traffic ran, and meets the south bank row and, round the
corner of bank 0, the channel between the rows. R is not moved into the
west band: 84 um tall, it would block M1 to M4 over most of the lanes'
band between the parser pins and the tables, for no shortage that the
table shows. The clock trunk and the H-tree root keep out of the span: the
root is at the core's centre, in the bank channel, and the trunk crosses
R's column over R.

Bands and macros
----------------

Each band is sized from its own cells in the routed base at the outline's
density of 60.4%, plus its macros:

.. list-table:: Bands (x from the core's west edge)
   :header-rows: 1
   :widths: 28 18 18 36

   * - Band
     - Cells in the base
     - Width
     - Settings and macros
   * - west: lanes, tables, slots, hold buffer, registers, rebalancer
     - 3,049 um2
     - 0 to 62.8 um
     - ``TABLE_X = 8.0``: T0 and T1 at the south and north edges, MY;
       ``HOLD_X = 38.0``: H0 and H1 at the edges, R0
   * - R's column
     - 228 um2
     - 62.8 to 79.5 um
     - ``BANK_BAND_X = 80``: R's east edge 0.5 um west of it,
       ``HISTORY_EDGE = north``, R0
   * - bank band
     - 5,980 um2
     - 80.0 to 200.7 um
     - four bank pairs a row, MY and R0, pins facing a shared channel
       of 13.23 um, pairs 30.186 um apart, rows at the south and north
       edges
   * - east band: queues, retire FIFOs, dispatch, output registers
     - 1,686 um2
     - 200.7 to 225.7 um
     - ``EAST_BAND_WIDTH = 25``; the dispatch output registers beside the
       east pins before global placement

Every macro is on the site grid in x and on an M4 track in y, in R0 or MY.
The channel between the bank rows narrows from 62.2 um to 55.7 um, and the
gap between T0 and T1 from 34.2 um to 27.7 um.

Pins, grid and clock
--------------------

The pins follow the base by interface, side, layer and order: ``core_clk``
and ``core_rst_n`` at the southwest corner, the parser's 163 pins on the
west edge and the queue manager's 165 on the east edge on M4, APB,
``irq`` and scan on the south edge on M5 up to x = 60.7 um, inside the
west band; nothing on the north edge. The edges are 6.48 um shorter, and
the base's pitches still fit (0.528 um west and east, 0.480 um south), so
each side's row of pins keeps its steps and moves as a whole. ``make
GRADE=compact check-pins`` holds sides, layers, shapes, order and steps to
the 893 MHz base's final DEF.

The power grid keeps the base's strap pitches and widths and the bumps
their 40 um pitch. The clock tree keeps the base's structure: the trunk
from the southwest corner on M6 and M7, the H-tree from the core's centre
to four quadrant taps, and the tree builder below them. The die's
half-diagonal falls from about 134 um to about 127 um, so insertion delay
should come out a few picoseconds shorter than the base's.

Spare cells follow release 1.1: the same lattice rule, about 1% of the
rows, every type within 15 um of every point of the core.

Repair
------

The design repair of this variant runs with ``scan_en`` and ``scan_mode``
free of their case analysis (``flow/free_test_ports.tcl``, before design
repair at placement and after global routing), so that slew, capacitance
and fanout of the test trees are repaired before routing, in every mode.
Timing repair keeps the functional case analysis. No slew step runs after
routing.

Expected figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base (893 MHz)
     - Compact, expected
   * - utilization, routed
     - 52.6%
     - about 61%
   * - bank band density
     - 51.5% at 49.4% overall
     - about 64%
   * - power at the workload, TT
     - 154.1 mW
     - about 154 mW
   * - mean current density
     - 1
     - 29,002 / 25,965 = 1.117
   * - static drop, worst rail, as built
     - 2.01%
     - about 2.5%
   * - static drop, worst bump alignment
     - 2.01%
     - about 2.6%
   * - clock insertion at SS
     - 282 to 324 ps
     - a few ps less

The drop follows the densest band, whose density rises by about 1.24, and
the smaller die sits over fewer bumps of each rail (*rss design review*,
R25). It is estimated on the placed design and judged by sign-off's ``ir``
and ``make GRADE=compact ir-alignments``.

The levers, in the order in which they are tried: macro and band placement
from the congestion map and the placed paths; the placement density and the
router's layer adjustments, each with a reason from the map; cell padding
at the hot spots that the map shows; then repair. If three different,
well-founded floorplans cannot route at this outline, the best of them stays
open with its overflow or violations and their cause. The first floorplan
(run ``compact_a``) routed without overflow, so no lever beyond the
floorplan was used. Its worst hold path from an input lost the repair's
margin in detailed routing (+2.6 ps at FF in sign-off), so the compact
outline has a hold ECO after routing that puts a buffer in front of each
endpoint of an input path under the margin (``flow/hold_eco.tcl``, run
``compact_b``, 12 buffers). From release 1.6 the shift-mode hold step of
Timing follows it.

As built (run ``fix_b``, the layout of release 1.6) the outline routes at
60.7%. The drop reads 1.83% on VSS as built, below the expected 2.5%,
because the die's top row of VSS feed points comes lower with the die and
shortens the span over the north bank row (*rss design review*, R25).
Insertion delay is 271.4 to 311.6 ps at SS and the power at the workload
153.9 mW. The bank band's routed share and the drop at the four bump
alignments were not measured again; on the layout of run ``compact_b`` they
were 61.7% and 1.57 to 1.83%.


Hierarchy
=========

The design is closed flat, as one partition, so there is no timing across a
hierarchy to check and no flat-timing script is needed. The whole IR budget of
3% is ours.

Low-power derivative
====================

Release 1.5 adds a derivative of the 893 MHz block that draws at most 90 mW
at the workload at typical, against the 154.1 mW of the released base, and
gets there by clock gating. It has the function of release 1.6, all 21
macros and the base's exact outline (240.84 x 120.42 um), pins (sides,
layers, order and tracks) and macro places and orientations, so it drops
into the base's slot. Every limit of the 893 MHz grade holds, as listed for
the compact outline above. The change is ``eco/low_power.patch``, which
make applies to the patched copy after ``eco/rtl.patch`` and before
``eco/saturation.patch``, so the frozen RTL and both release patches stay
as they are. It is built with ``make GRADE=low_power ...`` into
``build/low_power`` as the flow variant ``low_power`` (``flow/low_power.mk``)
and signed off with ``signoff/rss_low_power.toml``. The seven released
configurations rebuild byte-identical.

Where the power goes
--------------------

The sign-off power of the released base, split by ``scripts/power_parts.py``
from the run's per-instance table (run ``low_power_a``, on the release 1.4
run's ``rss_eco``, which is the 1.2 function in the base outline), at
typical with the workload's activity:

.. list-table:: Power by part, mW
   :header-rows: 1
   :widths: 34 14 14 38

   * - Part
     - Base (1.2)
     - Derivative
     - Note
   * - SRAM clock pins
     - 93.79
     - 23.84
     - the fake views charge 1.345 pJ on every clock edge
   * - SRAM fixed, 21 x 1.5 mW
     - 31.50
     - 31.50
     - the limits' figure for the drop, counted in the power
   * - SRAM leakage
     - 2.71
     - 2.71
     -
   * - SRAM outputs
     - 0.07
     - 0.07
     -
   * - Sequential
     - 15.41
     - 8.64
     - flops, clock pin and output
   * - Clock tree
     - 6.88
     - 5.50
     - buffers and inverters on clock nets
   * - Clock gates
     - 0.00
     - 0.45
     - 2 gates in the base, 413 in the derivative
   * - Combinational
     - 3.75
     - 3.63
     -
   * - Cell leakage
     - 0.02
     - 0.02
     -
   * - Total
     - 154.12
     - 76.35
     - sign-off ``power_mw``

The derivative's column is the sign-off of run ``fix_b``. The SRAM clock pins are 61%
of the base. Each pin takes 2.40 mW at 893 MHz whatever its port does,
because the fake views charge each edge whether or not the port is
enabled. The SRAM part of the saving is therefore an estimate as the fake
views count it: a compiled macro with an internal enable already draws less
in an idle cycle than in an access, so on real views part of the 70 mW
would be there without the gates.

Enable duty
-----------

``scripts/enable_duty.py`` reads the duty of every SRAM port enable, and of
every register group that shares a write enable, from the workload's
activity as sign-off records it. A group in the base is a set of flops
whose feedback mux shares one select net. It found the select of 9,575 of
the 9,669 flops that synthesis wrote with an enable.

.. list-table:: SRAM ports in the workload (run low_power_a)
   :header-rows: 1
   :widths: 30 22 22 26

   * - Macro
     - Port
     - Enable duty
     - Gated
   * - B0 to B15 (banks)
     - read, write
     - 0.230 to 0.246
     - yes, each port
   * - H0, H1 (hold files)
     - read, write
     - 0.000
     - yes, each port
   * - R (history)
     - one port
     - 0.219
     - yes
   * - T0, T1 (tables)
     - one port
     - 0.964
     - no

Both lanes read their table copy in nearly every cycle at line rate, so T0
and T1 stay on the free-running clock. Gating them would save about 0.17
mW (2 pins x 2.40 mW x 0.036) for two more gates in the lanes' read path.

Width threshold
---------------

A gate replaces one feedback mux a bit. In the typical view an ICGx1 is
0.262 um2 and the AO32 that synthesis uses for most feedback muxes is 0.117
um2, so a gate saves area from three bits on. For power, a scan flop takes
1.205 fJ a cycle on its clock pin when its data holds (measured over the
6,980 quiet SDFHx1 of the base), and a small gate takes 0.343 + 2.27 d fJ a
cycle at enable duty d (measured on the base's two gates). Gating N bits
saves power when 0.343 + 2.27 d < N (1 - d) 1.205 fJ. We gate a group when
it has at least three bits and passes that test, which for d up to 0.5
is three bits and for the line-rate words (d = 0.943) is 37 bits.

Gated groups
------------

.. list-table:: Register groups on gated clocks (duty from run low_power_d)
   :header-rows: 1
   :widths: 34 10 10 30 16

   * - Group
     - Gates
     - Bits
     - Enable
     - Duty
   * - Bank queue ring entries
     - 288
     - 5,184
     - a new entry or a merge into this entry
     - 0.0131
   * - Hold buffer write queue entries
     - 8
     - 504
     - a push at this entry
     - 0.0000
   * - Retire FIFO entries
     - 32
     - 352
     - a push at the write pointer
     - 0.0589
   * - Queue enable words
     - 8
     - 256
     - an APB write of the word, or the reset
     - 0.0008
   * - Bank queue probe fields
     - 16
     - 176
     - a probe group arrives
     - 0.0000
   * - Sweep loads
     - 4
     - 160
     - a sweep answer of the pair's four banks
     - 0.0125
   * - Bank queue sweep addresses
     - 16
     - 96
     - a sweep arrives
     - 0.0031
   * - Table maintenance answer
     - 1
     - 72
     - the capture state
     - 0.0132
   * - Rebalancer table word
     - 1
     - 64
     - a fetch is acknowledged
     - 0.0125

With the rebalancer's two gates of release 1.0 (406 bits) and the 37 macro
gates the derivative has 413 gates. The queue enable words are the only
gated group with a reset value, and their enable holds the reset, so they
are clocked while the synchronized reset is asserted. The other groups have
no reset in the RTL without gating either. Left on the free-running clock
are the line-rate words of ingress, the lanes and dispatch (63 to 134 bits
at duty 0.94 to 0.95, which the test above passes only just, so the gate and
its enable path would buy less than a tenth of a milliwatt), the banks'
write data (duty 0.999), and groups of up to six bits and the counters whose
enable the tool could not separate from their adders. The bank queue window
copies (317 bits, duty 0.13) pass the test and are not gated in this
release.

Each gate's test enable is ``scan_en``, so every gated clock runs in shift
and every chain shifts. The shift constraints leave that test enable free,
so that the gated registers are timed in shift too (Scan). A gated group has
no enable mux, so the patched RTL checks each gate against the write it
stands for: a port clock or entry clock must have an edge exactly where its
write (or the port's enable) is set, or the chains shift. These checks are
in the SRAM wrappers, the ring entries, the retire FIFO entries and the hold
write queue entries, and each was seen to fire on a planted fault
(``tests/cases/faults/low_power_*``).

Macro gates and the clock tree
------------------------------

Each macro clock pin gets its own gate of the ICGx8DC's strength in the
SRAM wrapper, enabled by the port's own enable, which still goes to the
macro's pin too. In layout the gate takes the place of the base's
BUFx12f for that macro: it comes off the clock net with the macro pins,
and after the tree is built it is fed from the net that feeds the nearest
register leaf and placed just outside the macro edge beside its pin, in
the tree's LVT cells. The macro branches keep about the base's delay: at SS
the derivative's sinks reach 325.5 ps (run ``fix_b``) and the base's
323.7 ps.

The register gates hang on four gate taps, one a quadrant, placed on the
arm 4 um north of the register tap, and the tree builder gives each tap a
tree to its gates. A gate of up to 40 registers drives them without a tree
of its own, at a drive chosen by their count (ICGx2 up to 12, ICGx3 up to
20, ICGx4 up to 32, ICGx8DC up to 40), because a tree below a gate adds two
or three levels to a branch that already has the gate's. Run
``low_power_c`` shows why: with a tree below every gate the gated
registers came 130 ps after the earliest flops. The twelve larger gates
(the rebalancer's two, the hold write queue entries, the table word and
the answer) keep a buffer on the arm and a tree below, as the rebalancer's
gates have in the base. Above 40 registers a gate alone gave the clock
more than the 60 ps slew limit at typical (run ``low_power_d``). The
design repair later upsizes most register gates for their enable timing.
At SS the sinks run from 275.5 to 325.5 ps (50.0 ps of skew), at FF from
169.7 to 203.4 ps (33.8 ps), in run ``fix_b``. The base keeps its clock
tree, because the gate taps are a setting of the variant (``GATE_TAPS``).

Enable timing
-------------

A gate's enable must meet setup at the gate's clock pin, which leads the
register pins by the gate, and the gate's enable setup is 65 to 115 ps at
SS. The worst enable paths are an OR over the events of the cycle with the
window compare and the allocation, into the ring entries' gates. The
placed slack gets two classes of its own (``make place-slack``): into the
macro gate enables +212.8 ps and into the register gate enables +202.8 ps
at SS in run ``low_power_d``, against +45.3 ps register to register. These
placed slacks were not measured again on the layout of run ``fix_b``.

Equivalence
-----------

The netlist is proved equal to the low-power RTL by ``make equiv
GRADE=low_power``. The low-power RTL against the patched RTL without gating
cannot be matched flop for flop, because a gated register's next state
depends on its clock. The equivalence tool can read a register gate as an
enable, and ``make equiv-low-power-rtl GRADE=low_power`` asks it to prove
the patched RTL (releases 1.2 and 1.6, without gating) against the
low-power netlist that way. It does not prove it: the macros are black
boxes compared at their pins, and a gated macro clock pin differs from a
free-running one whatever the enable (the first difference is
``u_hold.g_ram[0].u_ram.u_ram.rclk``). With the 37 macro gates made
buffers in a copy of the netlist (``LOW_POWER_EQUIV_MACRO_GATES=buffered``),
so that only the register gates stay, it gives no answer within 900 s
(run ``low_power_equiv``), so the register gating is not proved against
the patched RTL either. Both steps stay in as listed misses.
What stands instead is the released bench on the patched RTL and the
netlists (16 items, throughput 2.0, latency 5), the gate checks above, and
the four-state check after reset.
