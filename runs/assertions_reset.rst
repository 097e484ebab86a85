Assertions from the first reset
===============================

The assertions of six more RTL files now judge only after the
synchronized reset has acted once. Before that edge the registers hold
whatever the simulator started from, and the specification defines none of
it. Release 1.1 qualified the hold buffer's assertions with a ``reset_seen``
flag. This run gives the same flag to the assertion blocks of the other six
files that have them: ``rss_bank_queue.sv``, ``rss_xbar.sv``,
``rss_ingress.sv`` (one flag per lane for the credit checks and one for the
module), ``rss_lane.sv``, ``rss_slots.sv`` and ``rss_drain_slot.sv``.

The flag is declared with a start value of 0, set by the first cycle in
reset, and ANDed into the condition of each block. It lives under ```ifndef
SYNTHESIS`` beside the assertions. Its start value is waived for lint in the
file itself, between ``lint_off`` and ``lint_on`` pragmas for
``PROCASSINIT``, so the lint configuration is unchanged and ``make lint``
passes.

Netlist
-------

``make synth`` ran on a clean export of the branch point 98fbd57 (in a
scratch folder with its own build) and on the change. The two
``build/synth/rss.v`` are equal under ``cmp``, and so are the synthesis
stages that the equivalence check reads:

==========  ================================================================
Tree        sha256 of ``build/synth/rss.v``
==========  ================================================================
98fbd57     ``4bdeed104b7fb4891974e49f85dd268cff216f4c8e97fd9fbec503e1079c2445``
change      ``4bdeed104b7fb4891974e49f85dd268cff216f4c8e97fd9fbec503e1079c2445``
==========  ================================================================

The same hash is that of the netlist in both 1.1 release builds, so the
layout flow gets the netlist that it had in 1.1.

Starts that no reset defines
----------------------------

We ran the start states that 1.1 used for the hold buffer. The bench ran in
Verilator from all ones (``+verilator+rand+reset+1``) in each of its 12
tests, and from random values (``+verilator+rand+reset+2``) in each test at
seed 7 and in ``test=core_reset`` at seeds 1 to 24. The four-state bench of
``make check-xprop`` ran in the simulator with the whole ``rss`` module in
two states, all ones and random (seed 7). Each run went on past the first
failed assertion so that all of them were counted.

.. list-table:: Failed assertions before the change
   :header-rows: 1
   :widths: 22 16 22 20 20

   * - File
     - Verilator, all ones, each test
     - Verilator, random, 24 seeds of ``core_reset``
     - Simulator, all ones
     - Simulator, random
   * - ``rss_bank_queue.sv``
     - 90
     - 335 in 13 seeds
     - 90
     - 24
   * - ``rss_xbar.sv``
     - 17
     - 153 in 13 seeds
     - 16
     - 21
   * - ``rss_ingress.sv``
     - 2
     - 5 in 5 seeds
     - 2
     - 1
   * - ``rss_lane.sv``
     - 2
     - 10 in 7 seeds
     - 4
     - 5
   * - ``rss_slots.sv``
     - 6
     - 83 in 13 seeds
     - 6
     - 0
   * - ``rss_drain_slot.sv``
     - 0
     - 3 in 3 seeds
     - 4
     - 1

All of them fired at the first two core edges (1 and 2 ns in the bench,
0.56 and 1.68 ns in the four-state bench). The random start at seed 7 gave
52 in every test. After the change every one of these
runs has no failed assertion, and every bench test prints ``BENCH PASS``
from both starts. ``make check-xprop`` passes as before (637 core and 68 APB
samples, 0 unknown).

Eleven of the 24 random seeds fired nothing even before the change, most
likely because the reset synchronizer started low there and so left no
cycle before reset. The drain slot's check never fired from all ones in
Verilator, whose state register then holds 7, a code that is not IDLE. It
fired from random starts (seeds 13, 14 and 19) and from all ones in the
simulator.

Planted faults
--------------

Each file has one patch in ``tests/cases/faults/`` that breaks the rule its
assertion guards. Each was applied to an export of the committed tree and
run with ``tests/cases/faults/bench_run.sh``. Every run stopped at the
assertion, no bench check had failed before it, and the script exited 1.

.. list-table::
   :header-rows: 1
   :widths: 20 32 12 36

   * - Fault
     - Change
     - Test
     - First failure
   * - ``bank_queue_older_merge``
     - a merge into the older window entry no longer needs the other group
       of the cycle to merge too
     - ``workload``
     - 23,176 ns, "rss_bank_queue 10: merge and new entry in one column"
   * - ``xbar_join_credit``
     - lane 1's credit comes back for every pair of dispatches, joined or
       not
     - ``workload``
     - 339 ns, "rss_xbar: bank 5 credits out of range"
   * - ``ingress_replay_credit``
     - a replay takes no dispatch credit
     - ``release``
     - 572 ns, "rss_ingress: lane 1 dispatch credit above 63"
   * - ``lane_match_idle_slot``
     - the slot match at T leaves out the slot's active bit
     - ``workload``
     - 478 ns, "rss_lane: bucket held by two slots"
   * - ``slots_grant_held``
     - the programming port grants a bucket that an active slot holds
     - ``registers``
     - 35,173 ns, "rss_slots: slots 0 and 1 hold one bucket"
   * - ``drain_release_in_flight``
     - a slot may release with a replayed descriptor still in flight
     - ``release``
     - 571 ns, "rss_drain_slot 0: park or replay into an idle slot"

On the clean tree the same script passes all three tests used:
``test=workload`` (76,732 descriptors in 41,448 cycles), ``test=release``
(11,742 in 55,895) and ``test=registers`` (80,242 in 62,297). Each fault
stands in ``signoff/rss.toml`` as a release ``[[fault]]`` beside the hold
buffer's, with a fragment of its message as the text to find.

The sign-off run of the faults group was not used here. Its faults all run
only with ``--release``, and that plants every fault of the configuration,
the layout ones among them. Each fault above was therefore run by hand as
described, and the first release run will be the first to plant them
through the sign-off command.

``lane_match_idle_slot`` relies on the idle slots' bucket registers, which
no reset clears, starting at 0 as the bench's Verilator build gives them.
A bucket-0 descriptor then matches every idle slot. From another start the
same fault is found only once two idle slots hold one bucket, which this
test does not ensure.

Bench
-----

The frozen bench of the sign-off command (``--only bench``) passed 16 of 16
items on the change, with the figures of the 1.1 release run: 2.0
descriptors a cycle, a dispatch latency of 5, 1.3333 for the line-rate pair
(1.4756 saturated) and 1.3542 with 82 waiting in the moves part. It noted
that the runs took 44 s against its 40 s guide, as the release runs did
(43 and 46 s).

Still open
----------

Three other RTL files have assertions without the flag: ``rss_fifo.sv`` and
``rss_table_maint.sv`` check under ``rst_n`` alone, and ``rss_dispatch.sv``
checks its credit count in the branch after reset and skips unknown values.
None of them fired in any run above, so they were left as they are.

Release 1.4: the lane fault from three starts
---------------------------------------------

The note above, that ``lane_match_idle_slot`` relies on the idle slots'
bucket registers starting at 0, was a reading of the fault, not a run. It
was run for release 1.4 with ``tests/cases/faults/bench_starts.sh``, which
builds the bench once in Verilator with ``--x-initial unique`` and runs
one test from three start states of every register that no reset sets:
all zeros (``+verilator+rand+reset+0``), all ones (``+1``) and random
(``+2`` with seed 7). A small module with one unreset 11-bit register,
built the same way, started at ``000``, ``7ff`` and ``0c2``, so the three
starts do reach such registers. On an export of the release 1.3 tree with
the fault applied, ``test=workload``:

.. code-block:: text

   bench start zeros: FAIL, first failure: [478000] %Error: rss_lane.sv:155: Assertion failed in rss_tb.dut.g_lane[0].u_lane: rss_lane: bucket held by two slots
   bench start ones: FAIL, first failure: [478000] %Error: rss_lane.sv:155: Assertion failed in rss_tb.dut.g_lane[0].u_lane: rss_lane: bucket held by two slots
   bench start random: FAIL, first failure: [478000] %Error: rss_lane.sv:155: Assertion failed in rss_tb.dut.g_lane[0].u_lane: rss_lane: bucket held by two slots
   bench starts: 3 of 3 starts failed, 3 of them first at an assertion

and on the same tree without the fault:

.. code-block:: text

   bench start zeros: pass
   bench start ones: pass
   bench start random: pass
   bench starts: 0 of 3 starts failed, 0 of them first at an assertion

The assertion fires at the same instant from every start, so what trips
it is a state that the run itself makes, not the start values: most
likely an idle slot that still holds the bucket of a migration it has
finished, met by a descriptor of that bucket while another slot holds or
is granted it. Which two slots match was not traced. The netlist is
untouched (the assertion and the fault are simulation-only and the RTL
files unchanged).

The fault's ``[[fault]]`` entry in ``signoff/rss.toml`` now runs
``bench_starts.sh +test=workload`` and must print "3 of 3 starts failed,
3 of them first at an assertion", so every release run plants it from all
three starts. A second fault was tried as well, the slot match at T
without the bucket comparison: it failed the bench's own checks (89
errors) without reaching the assertion first, so it was not kept.

Release 1.5: which slots match
------------------------------

We traced ``lane_match_idle_slot`` on an export of 365f436 with the patch
applied. The bench was built as ``tests/cases/faults/bench_starts.sh``
builds it, with temporary ``$display`` lines in the export at the lane's
assertions, at the grants and releases of ``rss_slots`` and in the drain
slot, and run with ``+test=workload`` from the three starts. The unit has
four drain slots. At the failing edge (478 ns, ``g_lane[0]``) the three
starts printed the same values:

.. list-table:: Lane 0 at 478 ns, slot 3 first in each vector
   :header-rows: 1
   :widths: 12 10 12 12 12 20 12 12

   * - Start
     - ``t_valid``
     - ``t_bucket``
     - ``grant_hit``
     - ``slot_active``
     - ``slot_bucket``
     - ``grant``
     - ``t_match``
   * - zeros
     - 1
     - ``000``
     - 1
     - ``0000``
     - ``000 000 000 000``
     - ``0000``
     - ``1111``
   * - ones
     - 1
     - ``000``
     - 1
     - ``0000``
     - ``000 000 000 000``
     - ``0000``
     - ``1111``
   * - random
     - 1
     - ``000``
     - 1
     - ``0000``
     - ``000 000 000 000``
     - ``0000``
     - ``1111``

``grant_hit`` is 1 only because ``grant_bucket`` is also ``000``. No slot
is granted at that edge, and none was granted between reset and the stop.
The descriptor at T is the first one of bucket 0 in the workload. With the
active bit left out it matches all four slots, which are idle and have
never been programmed. The stop has nothing to do with released slots or
the grant path.

Cause
~~~~~

A slot's bucket register is loaded only when the slot is granted, and no
reset clears it. In the Verilator build it does not take the start value
of ``+verilator+rand+reset`` either. The slot's ``bucket`` output drives
a slice of the packed ``slot_bucket`` array in ``rss_slots``, and Verilator
keeps that register in a variable of its own, which the generated model
sets to 0:

.. code-block:: text

   vlSelf->rss_tb__DOT__dut__DOT__u_slots__DOT____Vcellout__g_slot__BRA__0__KET____DOT__u_slot__bucket = 0;

The slot's state register beside it does follow the start. At the first
edge (1 ns) the trace showed the states at 7 from all ones and at 5, 6, 7
and 1 from random, while all four bucket registers read ``000`` in all
three starts. The three starts of ``bench_starts.sh`` therefore do not
reach these registers. The guess in the section "Planted faults" above,
that the fault relies on idle slots starting at bucket 0, is right for this
build, and the reading in the section "Release 1.4: the lane fault from
three starts", that a state made by the run trips the check, is not.

The catch is accidental. The fault makes a descriptor match an idle slot.
The one-hot check sees that only when two or more idle slots hold the
descriptor's bucket, which here comes from the four unused slots sharing 0.
To check this we gave the four bucket registers distinct start values
(``0aa``, ``1ff``, ``354`` and ``4a9``) with an ``initial`` line in the
drain slot, in an export only. With the fault and the assertions of
365f436 the lane's check did not fire, and the first failure came one
cycle later from another module:

.. code-block:: text

   bench start zeros: FAIL, first failure: [491000] %Error: rss_hold.sv:538: Assertion failed in rss_tb.dut.u_hold: rss_hold: park into an idle slot
   bench start ones: FAIL, first failure: [491000] %Error: rss_hold.sv:538: Assertion failed in rss_tb.dut.u_hold: rss_hold: park into an idle slot
   bench start random: FAIL, first failure: [491000] %Error: rss_hold.sv:538: Assertion failed in rss_tb.dut.u_hold: rss_hold: park into an idle slot
   bench starts: 3 of 3 starts failed, 3 of them first at an assertion

Change
~~~~~~

``rss_lane.sv`` has one more assertion under ```ifndef SYNTHESIS``, ahead
of the one-hot check, which is kept:

.. code-block:: systemverilog

   assert (!(|(t_match & ~slot_active & ~grant))) else $error("rss_lane: bucket matched in an idle slot");

In the RTL a match at T comes either from an active slot or from the slot
granted in the same cycle, so the check holds on the correct design
whatever the idle slots hold. The fault's ``says`` text in
``signoff/rss.toml`` is unchanged and is still printed.

``make synth`` ran in scratch exports of 365f436 and of the change, each
with its own build folder. The netlists are equal under ``cmp``, and the
25 files of ``build/synth/stages`` are equal under ``diff -r``:

==========  ================================================================
Tree        sha256 of ``build/synth/rss.v``
==========  ================================================================
365f436     ``4bdeed104b7fb4891974e49f85dd268cff216f4c8e97fd9fbec503e1079c2445``
change      ``4bdeed104b7fb4891974e49f85dd268cff216f4c8e97fd9fbec503e1079c2445``
==========  ================================================================

Runs
~~~~

With the change and the fault, ``+test=workload``:

.. code-block:: text

   bench start zeros: FAIL, first failure: [478000] %Error: rss_lane.sv:158: Assertion failed in rss_tb.dut.g_lane[0].u_lane: rss_lane: bucket matched in an idle slot
   bench start ones: FAIL, first failure: [478000] %Error: rss_lane.sv:158: Assertion failed in rss_tb.dut.g_lane[0].u_lane: rss_lane: bucket matched in an idle slot
   bench start random: FAIL, first failure: [478000] %Error: rss_lane.sv:158: Assertion failed in rss_tb.dut.g_lane[0].u_lane: rss_lane: bucket matched in an idle slot
   bench starts: 3 of 3 starts failed, 3 of them first at an assertion

With the change, the fault and the distinct start values, the new check
fired at 490 ns in all three starts, one cycle before the hold buffer's.
There slot 0 alone matched (``t_bucket`` ``0aa``, slot 0 idle with
``0aa``, slots 1 to 3 idle with other buckets). The same export without
the fault passed ``+test=workload`` from all three starts.

On the clean tree with the change, ``+test=workload``, ``+test=release``
and ``+test=registers`` each printed ``BENCH PASS`` from all three starts
and the line below. The clean export of 365f436 printed the same line for
the three tests.

.. code-block:: text

   bench starts: 0 of 3 starts failed, 0 of them first at an assertion

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run, first failure
     - Before
     - After
   * - Fault, bucket registers at 0
     - 478 ns, "bucket held by two slots"
     - 478 ns, "bucket matched in an idle slot"
   * - Fault, distinct bucket start values
     - 491 ns, "rss_hold: park into an idle slot"
     - 490 ns, "bucket matched in an idle slot"
   * - Clean tree, three tests
     - pass from all three starts
     - pass from all three starts

``make lint`` passes on the change, and ``make check-xprop`` passes (637
core and 68 APB samples, 0 unknown). The sign-off command, the frozen
bench and the other planted faults were not run. We did not look for other
registers that the Verilator build starts at 0 in the same way.
