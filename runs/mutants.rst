Surviving mutants
=================

The mutation check of the sign-off command draws mutants from the RTL as
synthesis reads it and runs the bench on each. Its last draw, on the twelve
runs of that time, left five mutants that no run caught:

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - Mutant
     - Change
     - Outcome now
   * - 19
     - write clock of hold file H1 inverted (``rss_sram_hold.sv``, pin
       ``wclk``)
     - survives, equivalent at the ports, and every bench run checks the
       condition that it rests on (see below)
   * - 21
     - chip enable of the history RAM stuck at 1 (``rss_sram_history.sv``,
       pin ``ce_in``)
     - killed by the score part of ``test=rebal_history``
   * - 24
     - ``probe_half`` of bank queue 4 cleared in every cycle without a
       probe group (``rss_bank_queue.sv``, line 344)
     - killed by the bank-queue part of ``test=rebal_pair``
   * - 25
     - ``sweep_wait - 1'b1`` becomes ``sweep_wait - 0`` in bank queue 13
       (line 333)
     - killed by the bank-queue part of ``test=rebal_pair``
   * - 104
     - the older window entry of bank queue 2 keeps its old deltas when a
       merge lands in a cycle without a new entry (line 279)
     - killed by the bank-queue part of ``test=rebal_pair``

Each kill was checked on a scratch copy of the RTL, outside ``rtl/``, in
which the mutation is switched on by a plusarg in the same instance as the
draw. The copy was simulated with the bench in Verilator.

Causes and new runs
-------------------

Mutant 24 only loses the half when the probe waits in its bank queue for a
cycle or more. The existing probe check of ``test=credits`` sends every probe
into an empty queue, where the register is read in the cycle after it was
written. The bank-queue part of ``test=rebal_pair`` now keeps six other words of the bank flowing at
full rate while a bucket with three words held is moved, in every bank and
both halves. With the mutant, bank 4's probe of the upper half answered the
lower half's zero and the slot released at once:

.. code-block:: text

   ERROR cycle 12689: bucket 969 (bank 4, half 1) with 3 words held: slot 0 reads 00000000, expected DRAIN

Mutant 25 makes a sweep marker wait for an empty queue, which is the R12
failure in one bank. ``test=rebal_pair`` should have caught it, but its two
flows merge in the window, so the queue still runs empty and the sweep is
only a little late. A first version of the new run, with six words of one
bank on both lanes at full rate, did not catch it either (three epochs ended
in 30,786 cycles with and without the mutant). We take it that the bank
credits held between acceptance and the queue leave too few entries for the
ring to stay filled. The bank-queue part of ``test=rebal_pair`` therefore sends
clamped retires of idle buckets over 64 words of one bank, about 4,600 cycles
from the start of a sweep, one bank in each epoch, and requires the next epoch
to start within ``EPOCH_LEN`` + 400 cycles:

.. code-block:: text

   ERROR cycle 157787: R12: with bank 13 busy the next epoch began 10643 cycles after the sweep, expected about 8192

Mutant 104 needs two merges into the older window entry in cycles without a
new entry, with at least three entries queued, which random traffic never
lined up. The bank-queue part of ``test=rebal_pair`` fills a queue with six words, puts words a and b
into the window, and sends four more of a alone. Two of a's dispatches were
lost in bank 2 and its retires underflowed:

.. code-block:: text

   ERROR cycle 1100: bank 2: UNDERFLOW_CNT 0 -> 1 after the retires of bucket 228, so merges into the older window entry were lost

Mutant 21 is not harmless. In the write step of the scan the history RAM is
disabled for a queue that received a load in the sweep, and with the enable
stuck the zero fill is written to those queues too. Every score is then the
last epoch's load alone. The runs so far kept the same loads in every epoch,
where both give the same pick. The score part of ``test=rebal_history`` loads queue 10 with 400 an
epoch for three epochs and 100 in the fourth, and queue 20 with 200 and then
300. By the four-epoch sum queue 10 is hot and bucket 266 moves. With the
mutant:

.. code-block:: text

   ERROR cycle 55885: REBAL_LAST reads valid 1 bucket 276 from 20 to 0, expected bucket 266 from 10 to 0

Mutant 19
---------

Mutant 19 survives and we take it as equivalent. The write port of H1 is
driven from registers only (the D-stage park registers and the head of the
file's write queue), so address, data and enable are steady over the whole
cycle. With the clock inverted the word is written at the falling edge in the
middle of the cycle instead of the rising edge that ends it. The file returns
the old word when a read and a write of one address meet at an edge, so the
two differ only when a read of the same address is sampled at that rising
edge, that is, a read and a write of one entry in one cycle.

That never happens. A replay read of a slot needs both write queues empty and
no park of that slot at stage D, so an entry is read at least one edge after
its write. A chunk goes back to the free list after the read of its last
entry, and a park can take it only after that, at stage Q, and writes it two
edges later. The same address is therefore never read and written in one
cycle, and no port can see the earlier write. On the scratch copy, with both
hold files on the inverted clock and a monitor for a read and a write of one
address in one cycle, all twelve runs passed and the monitor never fired.

The monitor does fire when the condition occurs. With the landed condition of
the replay read removed from the copy, ``test=release`` saw 15 reads of an
entry in the cycle of its write and failed on stale descriptors ("lane 1 word
0c7d3a44900000429: expected bucket 190 desc a44900000429"). With the inverted
write clock added as well, it saw 41 such reads and passed, because the word
was already written. Only that cycle tells the two clocks apart.

The monitor is now a check in the model of ``fakeregfile_128x64``, which
only the hold files use, so it runs in every bench run, also on the mutated
RTL and on the netlists. From the first core reset on, a read and a write of
one entry in one cycle fail the run. The check samples on the read clock, so
an inverted write clock cannot hide it. It cannot be a checker bound into the
design or a block in the bench top, because the sign-off command refuses a
bench that reaches inside the design. All twelve runs pass with it. On a
scratch copy with both hold files on the inverted write clock they pass as
well, with 10,670 writes and 10,458 reads checked and no collision. Without
the landed condition (fault ``hold_read_unlanded``) ``test=release`` fails
at once:

.. code-block:: text

   %Error: fakeregfile_128x64.v:45: Assertion failed in rss_tb.dut.u_hold.g_ram[0].u_ram.u_ram: rss_tb.dut.u_hold.g_ram[0].u_ram.u_ram: entry 2 read and written in one cycle

Other new runs
--------------

These runs were added at the same time for rows of *rss design review*, and
each was seen to fail once on a scratch change of the RTL:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Run
     - Checks
     - Bad input and result
   * - the collision sweep of ``test=migration``
     - R7: an APB ``MOVE`` of the rebalancer's bucket, started one core
       cycle later in each round, with the APB clock restarted on a core
       edge. One probe bubble, one slot holding the bucket and one winner
       per round, and the round whose grant falls in the rebalancer's own
       grant cycle is counted (``COVER R7``). The run fails if none is.
     - rebalancer served in the same cycle as APB: "R7 offset 508: 1 slots
       hold bucket 326, APB MOVE taken 1, rebalancer move taken 1"
   * - the abort-bar part of ``test=rebal_skew``
     - R4: an APB move of the rebalancer's candidate aborts in epoch n, and
       the first rebalancer move must come from the sweep that starts epoch
       n+3
     - bar of one sweep: "expected ... in epoch 6, saw ... in epoch 5"
   * - the underflow part of ``test=saturate``
     - ``UNDERFLOW_CNT`` after 40,000, 80,000 and 82,000 clamped retires:
       below 0xFFFF, then 0xFFFF twice
     - a counter that wraps: "UNDERFLOW_CNT 14464 after 80000 clamped
       retires, expected 65535"
   * - ``test=core_reset``
     - R1: a credit on each lane and a retire in the first cycle with
       ``qm_link_up`` high, a pair in the first cycle with ``parse_ready``
       high, with a pool of two credits a lane
     - retires dropped in the first link-up cycle: "UNDERFLOW_CNT 0 after a
       retire in the first link-up cycle, expected 1"
   * - ``test=apb_reset``
     - a write as the first access after an APB reset, read back
     - bridge out of DRAIN before its synchronizers settle: "first write
       after APB reset to 00c: completed 1 pslverr 1"

In the collision sweep of ``test=migration`` the rebalancer alone was granted 537 cycles after
the last table read of its sweep. APB starts at 506 to 508 were taken, the
one at 508 with its grant in cycle 537, and the starts at 509 and 510 were
refused while the rebalancer's request was taken.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Mutation check
     - Last draw
     - This run
   * - all mutants caught
     - 86.7% (26 of 30)
     - 96.7% (29 of 30)
   * - control mutants caught
     - 95.0% (19 of 20)
     - 100% (20 of 20)
   * - survivors
     - 19, 21, 24, 25, 104
     - 19

The new run drew the same 56 mutants, 6 of them proved equivalent, and
mutants 21, 24, 25 and 104 are now caught by the runs named above:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 680 s
           note: survivor 19 (all): rtl/rss_sram_hold.sv:14: ... inverted at pin wclk of u_hold.g_ram[1].u_ram.u_ram

The new checks were first written as five runs of their own, and the bench
passed all seventeen in Verilator, with the new ones, ``test=core_reset``
and ``test=apb_reset`` also under bench seeds 2 and 3. The sign-off command
takes at most twelve runs, so each new check now follows an existing run
after a fresh reset of both domains: the bank-queue part in
``test=rebal_pair``, the underflow part in ``test=saturate``, the score
part in ``test=rebal_history``, the abort-bar part in ``test=rebal_skew`` and
the collision sweep in ``test=migration``. The collision sweep rests on
``parse_ready`` being low only for table reads and probe bubbles, so that it
keeps the parser idle, and the collision is located from the ports in each
round rather than by an internal probe. The R12 check of the bank-queue part
uses retires of buckets with nothing out,
which clamp, because lane traffic alone cannot keep a bank queue busy.

Weaknesses
----------

Three weaknesses of release 1.0 are closed:

* The collision sweep's coverage point (``COVER R7``) is now seen to fail.
  With a sweep that steps two cycles at a time from three cycles before the
  collision, the APB starts 505 and 507 are taken with grants in cycles 534
  and 536 and the start at 509 is refused, so no round lands on cycle 537 and
  the run fails (fault ``cover_r7_sweep_gap``).
* The line-rate check now also runs with moves. The moves part of
  ``test=credits`` offers the pair for 24,576 cycles while two APB moves and
  a rebalancer move of bank 8 run beside the epoch sweeps (*rss
  specification*, section Two full-rate flows in one bank).
* The assertions of ``rss_hold.sv`` judge from the first reset on, so they
  no longer fire from an all-ones or a random start, in Verilator
  (``+verilator+rand+reset+1`` and ``+2``) or in the simulator. The
  write-queue assertion still fires on a real overflow after reset (fault
  ``hold_write_queue_file``). The synthesized netlist is the same byte for
  byte before and after the change.

At 1.1 one remained: the same start tripped assertions in six other RTL
files at the first two core edges, before the synchronized reset had acted
(``rss_bank_queue.sv``, ``rss_xbar.sv``, ``rss_ingress.sv``,
``rss_lane.sv``, ``rss_slots.sv`` and ``rss_drain_slot.sv``). Release 1.2
gave them the same qualifier, with a planted fault in each file that its
assertions still catch and a byte-identical synthesized netlist
(``runs/assertions_reset.rst``).

Release 1.2's mutants run on the patched RTL with the patched bench
(sign-off configurations ``rss_eco`` and ``rss_reshape_eco``, group
``mutants``); their figures are in ``runs/signoff.rst``.
