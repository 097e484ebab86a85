=============
rss interface
=============

The rss block takes two descriptors a cycle from the packet parser on its west
edge and dispatches each, tagged with its bucket and core queue, to the queue
manager on its east edge. The queue manager retires every word it was sent
back to us by bucket tag, and software sees and steers the block through APB
registers on the south edge. The parser and queue manager links run on
``core_clk`` (1.120 ns). The registers are reached on ``apb_pclk`` (10 ns),
which is asynchronous to it. The structure behind these ports is described in
*rss specification*.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - Notes
   * - ``core_clk``
     - in
     - 1
     -
     - 1.120 ns
   * - ``core_rst_n``
     - in
     - 1
     - async
     - active low, synchronized on both edges
   * - ``parse_valid``
     - in
     - 2
     - core
     - one bit a lane, lane 0 the older of a pair
   * - ``parse_hash0``, ``parse_hash1``
     - in
     - 32
     - core
     - flow hash, of which only the bucket ``hash[10:0]`` is used
   * - ``parse_desc0``, ``parse_desc1``
     - in
     - 48
     - core
     - buffer descriptor, passed through unchanged
   * - ``parse_ready``
     - out
     - 1
     - core
     - shared by both lanes, gated by the core reset
   * - ``qm_disp_valid``
     - out
     - 2
     - core
     - one bit a lane, gated by the core reset
   * - ``qm_disp_word0``, ``qm_disp_word1``
     - out
     - 67
     - core
     - dispatch word (see below)
   * - ``qm_disp_credit``
     - in
     - 2
     - core
     - one dispatch credit a cycle per lane
   * - ``qm_retire_valid``
     - in
     - 2
     - core
     - one retire a cycle per lane
   * - ``qm_retire_tag0``, ``qm_retire_tag1``
     - in
     - 11
     - core
     - bucket tag of the retired word
   * - ``qm_retire_credit``
     - out
     - 2
     - core
     - one retire credit a cycle per lane, gated by the core reset
   * - ``qm_link_up``
     - out
     - 1
     - core
     - registered, gated by the core reset
   * - ``apb_pclk``
     - in
     - 1
     -
     - 10 ns, asynchronous to ``core_clk``
   * - ``apb_presetn``
     - in
     - 1
     - async
     - active low, synchronized on both edges
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb
     -
   * - ``apb_paddr``
     - in
     - 12
     - apb
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - apb
     -
   * - ``apb_prdata``
     - out
     - 32
     - apb
     -
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - apb
     - ``apb_pready`` is gated by the APB reset
   * - ``irq``
     - out
     - 1
     - apb
     - level, active high
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - chains 0 to 14 on ``core_clk``, chain 15 on ``apb_pclk``
   * - ``scan_out``
     - out
     - 16
     -
     - 0 in the RTL, driven once the chains are stitched in the layout

Every input is registered before it is used and every output comes from a
register. The port timing budgets are given in *rss specification*, section
Timing.


Dispatch word
=============

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Content
   * - 66:56
     - bucket
     - ``hash[10:0]`` of the descriptor
   * - 55:48
     - queue
     - core queue: the bucket's table entry, or a moving bucket's new queue
       for a replay
   * - 47:0
     - desc
     - the descriptor as accepted

The queue of bucket b is byte ``b[2:0]`` (bits ``8k+7:8k`` for k = ``b[2:0]``)
of table word ``b[10:3]``. After a core reset bucket b maps to queue
b mod 256, so bucket 0x2A5 goes to queue 0xA5.


Parser link
===========

A lane's word is transferred at a ``core_clk`` edge at which
``parse_valid[i]`` and ``parse_ready`` are both high. ``parse_ready`` does not
depend on ``parse_valid``, and the parser may change or withdraw a word while
``parse_ready`` is low. Descriptors of one cycle are older on lane 0, and a
cycle with only lane 1 valid carries one descriptor.

``parse_ready`` is low in any cycle in which the block cannot take a pair
(credits, bank queues, hold space, a table access, a probe bubble, or reset
and initialization), and from the start of a move's replay until its slot is
released. With dispatch and retire credits returned at full rate, buckets
spread evenly, no slot active, no epoch sweep running and no APB table
access, ``parse_ready`` stays high and the block takes two descriptors every
cycle. A move costs one acceptance cycle for its probe bubble and two or
three for the table write. The replay of a parked list of N descriptors
costs up to 8 + r + ceil(r/21) more, where r = ceil(N/2), 59 for a list of
95. That bound holds while no retire reaches the bucket's bank during the
replay. Retires into that bank, the replayed bucket's own included, go ahead
of replay reads and lengthen the hold (see *rss specification*, section Move
cost). A ``TBL_DATA`` access costs up to three acceptance cycles, and an
epoch sweep up to 768.

Two full-rate flows whose buckets fall in one bank (``bucket[4:1]``), one on
each lane, are accepted at about 1.47 descriptors a cycle, because each of
their descriptors takes a bank queue credit. This is above the line rate of
minimum-size frames (four descriptors every three cycles), also while an epoch
sweep runs (see *rss specification*, section Two full-rate flows in one bank).


Dispatch link
=============

``qm_disp_valid[i]`` high in a cycle presents ``qm_disp_word[i]`` for that
cycle. There is no ready. The block presents a word on lane i only against a
credit that the queue manager has returned on ``qm_disp_credit[i]``, so the
queue manager must take every word presented. Each lane has its own credit
counter, which holds at most 63. The queue manager returns at most one credit
a lane a cycle, and never more than 63 in total on a lane.

A lane needs about 12 credits plus the queue manager's own turnaround in
cycles to run at one word a cycle, because a credit returned at edge c is
reused by a word that the queue manager sees about ten cycles later. A credit
of 63 covers any turnaround up to 50 cycles.

A descriptor whose bucket no slot holds when it reaches stage Q leaves on its
own lane exactly five cycles after it was accepted: accepted at edge k, it is
presented in the cycle after edge k+5. The limit is 6. Replayed descriptors
leave up to two a cycle, the older on lane 0, and have no latency bound.


Retire link
===========

``qm_retire_valid[i]`` high in a cycle retires one word whose bucket is
``qm_retire_tag[i]``. There is no ready. Each lane has a 16-entry retire FIFO.
The queue manager holds 16 retire credits per lane after link-up, spends one
for each retire it sends on that lane, and gets one back for each pulse on
``qm_retire_credit[i]``. The block sends at most one pulse a lane a cycle.

Lane events go ahead of retires in a bank queue, and a FIFO head that waits
for its bank holds the retires behind it. A bank that takes line rate on four
or more of its buckets therefore takes retires more slowly than descriptors
are accepted, and it delays the retires of the other banks (see *rss
specification*, section Two full-rate flows in one bank).


Link-up rule
============

``qm_link_up`` is low from the cycle after a core reset takes effect until the
initialization sweep ends. While it is low the queue manager sends no credit
and no retire. When it rises, the
queue manager returns its whole dispatch credit, one per lane a cycle, and
starts again with 16 retire credits a lane. Our counters start from zero.
A retire is counted when it is sampled at an edge that ends a cycle in which
``qm_link_up`` was high, the first such cycle included, and ignored
otherwise. Dispatch credits are not filtered by the link state. They are
counted from the end of the core reset, so a credit sent early is kept and
the whole return must still fit in 63.

The queue manager must:

* take every dispatch word presented,
* enqueue dispatch words to each queue in dispatch-cycle order, lane 0 first,
* retire every dispatched word exactly once with its bucket tag, including a
  word it drops,
* withhold dispatch credit before it holds 4,095 words of any one bucket,
* send no credit and no retire while ``qm_link_up`` is low, and never retire a
  word that was dispatched before ``qm_link_up`` fell,
* send a retire only against a retire credit, and at most one retire and one
  dispatch credit a lane a cycle.


Ordering and migration
======================

These are the properties that a scoreboard checks at the ports:

* Every accepted descriptor is dispatched exactly once with its bucket and
  descriptor unchanged, unless a core reset takes effect first.
* Descriptors of one bucket are dispatched in the order they were accepted,
  lane 0 first within a pair.
* When a word of bucket b goes to a queue other than that of b's previous
  word, every earlier word of b has already been retired on the retire link.
* A bucket changes queue only through a move (``MOVE`` or the rebalancer) or a
  direct ``TBL_DATA`` write. A direct write takes effect at once without a
  drain, so the two properties above do not hold across it for that bucket.

A move of bucket b to queue q parks b's new arrivals, waits until b's
in-flight count has reached zero, rewrites b's table entry in both copies,
then replays the parked descriptors to q and goes back to idle.
``parse_ready`` is low from the start of the replay until the slot is idle
again. An aborted move replays to the old queue, leaves the table unchanged,
sets ``ERR.ABORT`` and counts in ``ABORT_CNT``. A move aborts when its probe
finds b's count saturated, or when the hold buffer falls to its reserve while
the move is still waiting for b's count to reach zero and has descriptors
parked. One such shortage aborts every move in that condition. Once a move has
asked for its table write it always completes.


Registers
=========

Access
------

The APB port follows the APB3 signalling of the *AMBA APB Protocol
Specification* (``PREADY`` and ``PSLVERR``, without ``PPROT`` and
``PSTRB``). Every write writes a whole word. An access is a setup phase
(``apb_psel`` high, ``apb_penable`` low) followed by an access phase that ends
at the first ``apb_pclk`` edge with ``apb_pready`` high, where
``apb_prdata`` and ``apb_pslverr`` are valid. ``apb_prdata`` is 0 for a write
and for an access that ends in error.

The bridge registers the access phase and passes the request to the
core-side register file by a four-phase request and acknowledge pair through
two-flop synchronizers. The core acts within a few ``core_clk`` cycles, and
the acknowledge takes two or three ``apb_pclk`` edges to come back. An access
that follows another closely also waits for the previous handshake to return
to zero. At the functional clocks the testbench runs, an access ends after
this many wait states:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Access
     - Wait states
     - Run
   * - register other than ``MOVE`` and ``TBL_DATA``
     - 5
     - all twelve bench runs
   * - ``MOVE`` write, granted or refused
     - 5
     - all twelve bench runs
   * - ``TBL_DATA`` read or write
     - 6, more while the table port is busy
     - all twelve bench runs
   * - any access while the core is in reset or initialization
     - 2, with ``apb_pslverr``
     - test=core_reset
   * - first access after an APB reset
     - up to 8
     - test=apb_reset

The bounds for verification are:

* An access to a register other than ``MOVE`` and ``TBL_DATA`` ends within 8
  ``apb_pclk`` cycles of the start of its access phase, except the first one
  after an APB reset (see Resets).
* ``MOVE`` and ``TBL_DATA`` can wait for the programming port or the table
  port, and end within 32 cycles.
* While the core is in reset or initialization, an access ends in the third
  access-phase cycle with ``apb_pslverr`` high and no effect. No request
  reaches the core.
* The first access after an APB reset while the core is in reset or
  initialization ends within 8 wait states with ``apb_pslverr`` and no
  effect.

An access to an unmapped address ends with ``apb_pslverr`` high and has no
effect. A write to a read-only register is ignored and ends without error.
Bits not listed read as 0 and ignore writes, and write-only bits read as 0.

Map
---

.. list-table::
   :header-rows: 1
   :widths: 10 17 8 14 51

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x0002_5253
     - [31:0] block identifier and release (0x0001_5253 in releases 1.0
       and 1.1)
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``REBAL_EN``, enables rebalancer moves
   * - 0x008
     - ``EPOCH_LEN``
     - RW
     - 0x7_FFFF
     - [18:0] epoch length in ``core_clk`` cycles, at least 16,384 (a
       smaller write stores 16,384)
   * - 0x00C
     - ``MOVE_LIMIT``
     - RW
     - 1
     - [3:0] most rebalancer moves an epoch (0 stops them)
   * - 0x010
     - ``STATUS``
     - RO
     - 0x0000_0001
     - [0] ``INIT_DONE``, [15:8] number of active slots, [31:16] epoch
       number (wraps)
   * - 0x014
     - ``ERR``
     - RW1C
     - 0
     - [0] ``UNDERFLOW``, [1] ``SATURATED``, [2] ``ABORT``
   * - 0x018
     - ``IRQ_EN``
     - RW
     - 0
     - [2:0] enables for the ``ERR`` bits
   * - 0x01C
     - ``UNDERFLOW_CNT``
     - RO
     - 0
     - [15:0] clamped retires, saturating
   * - 0x020
     - ``SAT_BUCKET``
     - RO
     - 0
     - [31] valid, [10:0] first saturated bucket
   * - 0x024
     - ``MOVE_CNT``
     - RO
     - 0
     - [15:0] completed moves (wraps)
   * - 0x028
     - ``ABORT_CNT``
     - RO
     - 0
     - [15:0] aborted moves (wraps)
   * - 0x02C
     - ``REBAL_LAST``
     - RO
     - 0
     - [31] valid, [26:16] bucket, [15:8] the hot queue that the bucket was
       picked from, [7:0] new queue of the last move the rebalancer
       programmed
   * - 0x030
     - ``MOVE``
     - WO
     - 0
     - [26:16] bucket, [7:0] new queue of a move request
   * - 0x034
     - ``MOVE_STATUS``
     - RO
     - 0
     - [0] last ``MOVE`` accepted, [1] last ``MOVE`` refused, [7:4] slot
       granted
   * - 0x040 + 4i
     - ``SLOT_i``, i < ``DRAIN_SLOTS``
     - RO
     - 0
     - [31] active, [30:28] state, [26:16] bucket, [7:0] new queue
   * - 0x0C0 + 4j
     - ``QUEUE_EN_j``, j = 0 to 7
     - RW
     - 0xFFFF_FFFF
     - bit k allows queue 32j+k as a cold queue
   * - 0x100
     - ``TBL_ADDR``
     - RW
     - 0
     - [10:0] bucket
   * - 0x104
     - ``TBL_DATA``
     - RW
     - 0
     - [7:0] queue of bucket ``TBL_ADDR``

All registers are in the core domain and take their reset values on a core
reset. An APB reset leaves them as they are. ``STATUS`` reads 0x0000_0001 when
it first becomes readable after a core reset.

``ERR`` bits are set by the hardware and cleared by writing 1. A set in the
same cycle as a clearing write wins. ``SATURATED`` is set by every count
that reaches 4,095, also after software has cleared it, and ``SAT_BUCKET``
keeps the first such bucket until the next core reset, whatever is written
to ``ERR``. ``UNDERFLOW`` is set, and ``UNDERFLOW_CNT`` counts, when a
retire would take a count below zero.

``irq`` is ``|(ERR & IRQ_EN)`` taken through a two-flop synchronizer and an
output register in the APB domain. It rises within four ``apb_pclk`` cycles
of the ``ERR`` bit, and may stay high for up to four cycles after the write
that clears the bit has ended. It is low while the APB domain is in reset.

A write to ``MOVE`` is a request to move the bucket to the new queue. It is
decided in the core cycle in which it reaches the programming port, and it
is refused when:

* an active slot, or the slot granted in the previous cycle, holds the bucket,
* no slot is free,
* the bucket is the one recorded in ``SAT_BUCKET``,
* the hold pool has no more free chunks (of eight entries) than the busy
  slots + 2.

A granted ``MOVE`` ends without error, and a refused one with
``apb_pslverr`` high. Either way ``MOVE_STATUS`` shows the outcome. ``[7:4]``
holds the slot of the last accepted request and keeps it through a refusal.
A move to the queue the bucket already has is accepted and goes through the
same steps. A ``MOVE`` is not refused when its bank already has a probe
outstanding. Its slot parks the bucket at once and sends its probe once the
bank can take it.

``MOVE_CNT`` counts moves that flipped the table and released, whoever
requested them, and ``ABORT_CNT`` counts aborted moves. ``MOVE_CNT`` changes
two ``core_clk`` cycles after the slot is released, and ``ABORT_CNT`` and
``ERR.ABORT`` two cycles after the slot leaves DRAIN. A read of ``MOVE``
returns 0.

``SLOT_i`` reads 0 while the slot is idle. The state field is coded as
follows:

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Code
     - State
     - Meaning
   * - 0
     - IDLE
     - free
   * - 1
     - DRAIN
     - waiting for the probe answer, then for the count to reach zero
   * - 2
     - FLIP
     - table write requested or in progress
   * - 3
     - REPLAY
     - replaying to the new queue
   * - 4
     - ABORT_REPLAY
     - replaying to the old queue after an abort

A read of ``TBL_DATA`` returns the queue of bucket ``TBL_ADDR`` from T0. A
write sets that bucket's queue in both table copies. It is refused, with
``apb_pslverr`` and no effect, when a slot that is active in the cycle in
which table maintenance reads the word holds the bucket. A slot granted in
that same cycle does not refuse it, and its flip later overwrites the
written queue. The epoch and the rebalancer use whatever the table holds at
the time of their read.

``EPOCH_LEN`` is compared with the running epoch in every cycle, so a value
below the time already elapsed ends the epoch as soon as the previous sweep
has finished. ``QUEUE_EN`` is read when the hot and cold queues are chosen
after a sweep. Clearing ``CTRL.REBAL_EN`` stops new rebalancer requests, and a
move already granted runs to its end.

Release 1.2 raised the floor of ``EPOCH_LEN`` from 8,192 to 16,384 cycles
and changed ``ID`` from 0x0001_5253 to 0x0002_5253. Software tells the
releases apart by ``ID``. Releases 1.0 and 1.1 store a write of 8,192 to
16,383 as written and a smaller one as 8,192, where 1.2 stores 16,384 for
any write below 16,384. Nothing else at the ports or in the registers
changed. Release 1.6 sets ``ERR.SATURATED`` on every saturation, where
earlier releases set it only on the first after a core reset, and keeps
``ID`` at 0x0002_5253, so ``ID`` does not tell it from 1.2.


Resets
======

Both resets are active low and synchronized on assertion and release by two
flops on their own clock. Each must be held low for at least three cycles of
its clock, with the clock running. In ``scan_mode`` the raw reset is used
directly.

``apb_pclk`` may stop low at any time. An access in progress then ends after
the clock runs again, under the rules of Core reset alone.

Core reset alone
----------------

The core reset takes effect at the second or third ``core_clk`` edge after
``core_rst_n`` falls (edge r). ``parse_ready``, ``qm_disp_valid``,
``qm_retire_credit`` and ``qm_link_up`` are low right after edge r. A transfer
completed at edge r or earlier happened before the reset, and none is granted
after it. Every descriptor not dispatched by edge r is discarded, as are
retires and credits sampled at edge r or later.

While the core is in reset, the pipelines, slots, hold buffer, credit
counters, retire FIFOs, error state and registers are cleared. When
``core_rst_n`` rises, the release takes two or three edges and an
initialization sweep of 256 cycles follows. It zeroes the counts, loads and
history and writes the default mapping into both table copies.
``qm_link_up`` rises and ``STATUS.INIT_DONE`` becomes 1 when the sweep ends,
no later than 300 ``core_clk`` cycles after ``core_rst_n`` rises.

A credit that the queue manager returns in the first cycle with
``qm_link_up`` high is counted. ``parse_ready`` rises once each lane holds one
credit, and one credit a lane is enough for progress. A pair offered in the
first cycle that ``parse_ready`` is high is accepted and dispatched five
cycles later with the default mapping.

The APB domain goes on running. The bridge sees the core's link state
through a synchronizer. An access while the core is in reset or
initialization ends after two wait states with ``apb_pslverr`` high and
``apb_prdata`` 0, and has no effect. An access in progress when the core
reset arrives ends either without error or with ``apb_pslverr``. It has no
effect, because the reset restores every register and the sweep rewrites the
table, unless its request first reaches the core after the initialization,
in which case it is served then. An access whose setup phase ends four or
more ``apb_pclk`` edges after ``qm_link_up`` rises is served normally, and an
earlier one is either served or refused with ``apb_pslverr`` and no effect.

The sweep lasts 287 ns and the bridge needs about 35 ns to see the core go
down, so it normally withdraws a pending request long before the core is
ready again. As a safeguard, the core side performs a request only after it
has seen the request line low while ready. A request that is already high
when the core becomes ready is a leftover from before the reset, and it is
answered with ``apb_pslverr`` and never performed.

APB reset alone
---------------

The APB reset takes effect at the second or third ``apb_pclk`` edge after
``apb_presetn`` falls. ``apb_pready`` is low right after that edge, and stays
low while the APB domain is in reset. ``irq`` is low meanwhile. Only the
bridge and the APB side of its synchronizers are reset. Core traffic, the
registers and any move in progress go on.

An access interrupted by the APB reset takes effect at most once, with the
address and data that were written, or not at all. The bridge's address,
write flag and write data registers are not reset, so a request that the core
side has already taken completes with the values it saw, and its
acknowledge is dropped. A request that the core side has not yet taken is
withdrawn and never happens. Its read data is lost either way.

After the release the bridge waits two cycles for its synchronizers to
settle and then for the core's acknowledge to be low before it starts another
access. An access whose setup phase starts in the first cycle after
``apb_presetn`` rises is held with ``apb_pready`` low until the bridge is out
of reset and the old handshake has ended, and is then served normally.


Scan
====

In functional mode ``scan_en`` and ``scan_mode`` are 0. In shift mode both are
1 and both clocks run at 10 ns. Chains 0 to 14 shift on ``core_clk`` and chain
15 on ``apb_pclk``, from ``scan_in[n]`` to ``scan_out[n]``. Synchronizer flops
are not in any chain.


Collisions
==========

Where two requests can meet on one address or resource, the outcome is as
follows. Where the order is free, either order is correct and a testbench
must accept both.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests that meet
     - Outcome
   * - Two lanes carry descriptors of one bucket in one cycle
     - Both read the same queue, both are counted, and lane 0 is the older.
       If a slot holds the bucket, both are parked, lane 0 first.
   * - Two retires of one bucket in one cycle
     - Both are applied.
   * - A dispatch and a retire on one counter word in one cycle
     - Both are applied, merged into one update, in free order. A zero that
       exists only between the two is not reported.
   * - A flip and a lane read of the same table word
     - They never share a cycle, because a table write holds acceptance for
       its read and write cycles. A read before the flip returns the old
       queue, and the descriptor is parked by the slot, which is still
       active. A read after it returns the new queue. The other seven buckets
       of the word keep their queues.
   * - Two table writes to one word (flips, a ``TBL_DATA`` write)
     - Done one after the other in free order. Both take effect.
   * - A flip and a ``TBL_DATA`` read or a sweep read of the same word
     - Done one after the other in free order. A sweep read before the flip
       adds the bucket's load to the old queue's history, after it to the new
       queue's.
   * - APB and rebalancer slot requests in one cycle
     - APB is served first. The rebalancer request is checked in the next
       cycle against the APB grant, and is refused if it names the same
       bucket. A refused rebalancer request is tried again 15 cycles later,
       until the epoch ends.
   * - APB ``TBL_DATA`` write to a bucket that a slot holds
     - Refused with ``apb_pslverr`` and no effect when the slot is active in
       the cycle the word is read. A slot granted in that same cycle does not
       refuse the write, and its flip later overwrites the written queue.
   * - APB ``MOVE`` for a bucket that a slot holds (active, or granted in the
       previous cycle)
     - Refused with ``apb_pslverr``. ``MOVE_STATUS[1]`` is set.
   * - APB ``MOVE`` for the bucket in ``SAT_BUCKET``
     - Refused with ``apb_pslverr``.
   * - APB ``MOVE`` for a bucket that saturated after the first
     - Accepted. The probe finds 4,095 and the move aborts (``ERR.ABORT``,
       ``ABORT_CNT``), leaving the table unchanged.
   * - APB ``MOVE`` with no free slot
     - Refused with ``apb_pslverr``.
   * - APB ``MOVE`` while the hold pool has no more free chunks than the
       busy slots + 2
     - Refused with ``apb_pslverr``. ``MOVE_STATUS[1]`` is set.
   * - Two probes to one bank
     - A bank has one probe entry, and only one probe is outstanding per
       bank. A rebalancer request whose bank has a probe outstanding is
       refused and tried again later. An APB ``MOVE`` in that case is checked
       as usual and ends at once. Its slot parks the bucket from its first
       active cycle and sends its probe on the first stage D lane without a
       dispatch after the entry is free.
   * - A sweep and an event on one counter word
     - Both are applied. Each dispatch adds to the load of one epoch only,
       and whether an event that meets the sweep falls in the old or the new
       epoch is free. The sweep does not change counts.
   * - A retire that would take a count below zero
     - The count stays at zero, ``ERR.UNDERFLOW`` is set and
       ``UNDERFLOW_CNT`` grows by at least one. Because events merge, the
       exact increment and the later count are not defined.
   * - An ``ERR`` clearing write and a new error in one cycle
     - The bit stays set.
   * - A replay and a new pair at acceptance
     - The replay goes first, and ``parse_ready`` is low until the slot is
       released.
   * - Pool shortage while several moves wait for their count
     - Every move that has descriptors parked and has not asked for its
       table write aborts. ``ABORT_CNT`` grows by the number of them.
   * - APB access during core reset or initialization
     - Ends after two wait states with ``apb_pslverr`` and no effect (see
       Resets).
   * - Retire while ``qm_link_up`` is low
     - Ignored.
   * - Dispatch credit while ``qm_link_up`` is low
     - Counted. The queue manager must keep to the link-up rule.
