Own checks and their failing inputs
===================================

Each check that the project writes was run once on a bad input and failed
there. The passing figures on the signed-off layout are in
``runs/signoff.rst`` and the README.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Check
     - Bad input
     - Result
   * - ``make check-scan``
     - a copy of the placed netlist with the SI nets of two flops swapped
       (chain 2 flop 500, chain 9 flop 300)
     - FAIL: 442 wrong bits on chain 2 and 554 (X) on chain 9
   * - ``make check-xprop``
     - a copy of ``rss_ingress.sv`` with the reset of its credit counters
       removed (``XPROP_REPLACE``)
     - FAIL: ``parse_ready`` unknown from link-up, 400 unknown samples
   * - ``make check-clock``
     - the stock tree builder over the same placement, without the trunk and
       H-tree
     - FAIL at the slow corner: 491.8 ps insertion, 112.2 ps skew (exit 2)
   * - ``make check-vt``
     - a copy of the netlist with RVT cells A* to N* renamed to SLVT
     - FAIL: SLVT share 50.6%
   * - ``make check-floorplan``
     - a DEF with ``qm_link_up`` moved to the north edge; a flow setting that
       routes up to M8
     - FAIL: "qm_link_up on north, expected east", a pin on the north edge, a
       broken east pitch; "signal routing layers M2 to M8". Before the spare
       flops were counted apart, the placed design of 1.1 itself failed
       "scan flops on chains 13972 of 14123" (CI and the first release run
       on f5acd3a); the check now reports "13972 of 13972" and the 151 spare
       flops on a line of their own
   * - ``make check-spares``
     - 13 broken copies of the placed DEF written by
       ``tests/spares/check_bad_inputs.py`` (``make check-spares-inputs``):
       a spare in the strip, one type removed, one cluster removed, a loaded
       output, an untied input, a flop clock left open or tied, a master of
       another family, a spare not FIXED, the area over 2%, no spares, and a
       reshape copy with one spare moved or missing
     - FAIL on each with its own line (13 of 13), the good DEF and a copy
       cut at the strip line pass
   * - ``make check-reshape``
     - 16 broken cuts of the base DEF (``make check-reshape-inputs``), among
       them strips one site short and deep against the released strip
     - FAIL on each with its own lines (16 of 16), the clean cut passes
   * - ``make check-placed``
     - a DEF with one bank register file moved onto its neighbour
     - FAIL: "macros inside, apart: 0 outside the die, 1 overlaps" (exit 1)
   * - ``make equiv``
     - a netlist with one XOR turned into XNOR
     - FAIL: not equivalent on an early small netlist, no answer within the
       budget on the full netlist (exit 2, which fails)
   * - ``make model``
     - six broken variants of the two Murphi models (release without the
       stage T condition, abort after the flip, release on landed entries
       only, early ``parse_ready``, the port without the previous grant, a
       zero report before the probe answer) and the queue model with a bank
       reserve of 2
     - each fails on the rule it breaks; the target fails if one passes
   * - ``make ir-alignments``
     - a DEF that does not exist; copies of a drop report with the VSS item
       reworded, and with VSS at 3.409% and the check failed
     - FAIL: no run for the alignment (exit 2); "no result (unread item
       drop/VSS ...)"; "FAIL, worst rail VSS 3.409 % (limit 3)"
   * - ``make hold-paths``, a class with no paths
     - the shift constraints of release 1.5, with ``scan_en`` held on its
       port, over the sign-off database of ``rss_eco`` (run ``fix_a``)
     - "hold: shift FF gated no paths", exit 1; with the constraints of
       1.6 the same database gives 812 gated end points, worst +14.6 ps
   * - ``make check-reshape``
     - sixteen broken copies of a hand cut of the base DEF
       (``make check-reshape-inputs``: pins moved, swapped, on M6, off
       pitch or left behind, a missing port, a flipped macro or one in the
       strip, strips one and 90 sites off the rule, a lower north edge,
       every cell moved, a wrong strip record)
     - each copy fails on exactly the items it breaks, and the clean cut
       passes every item
   * - ``make check-clone``
     - a clone that loads another value (``tests/cases/clone``)
     - the paired comparison fails on it, as the name-matched one fails on
       the good clone
   * - ``make equiv-reshape``
     - the reshaped DEF with the buffer that drives ``qm_link_up`` turned
       into an inverter
     - ``Verdict: NOT-EQUIVALENT`` after 366 to 431 s, so its fault runs
       with a budget of 1,200 s
   * - the check of one entry read and written in one cycle, in the model
       of ``fakeregfile_128x64`` and so in every bench run
     - ``rss_hold.sv`` with the landed condition of the replay read removed
       (a patch)
     - ``test=release`` fails: "entry 2 read and written in one cycle"
   * - the write-queue assertion of ``rss_hold.sv``, which now judges from
       the first reset on
     - ``rss_hold.sv`` with lane 1's park written to the hold file of lane 0's
       entry (a patch)
     - ``test=rebal_skew`` fails: "rss_hold: write queue 0 overflow"
   * - the coverage point of the collision sweep of ``test=migration``
       (``COVER R7``)
     - the sweep stepping two cycles at a time from three cycles before the
       collision, so that no round lands on it (a patch)
     - "COVER R7 collision cycle hit 0 times" and "R7: no APB MOVE reached
       the programming port in the rebalancer's request cycle"
   * - the moves part of ``test=credits``: order at a change of queue
     - a slot that flips on the probe answer whatever the count (scratch
       copy, the moves part run alone)
     - "bucket 17 went from queue 17 to 150 with 25 earlier words not
       retired", then the queue manager's order check
   * - the moves part of ``test=credits``: descriptors waiting
     - bank queues of 16 entries (scratch copy)
     - "1850 descriptors waited for acceptance, limit 32"
   * - the moves part of ``test=credits``: every move seen
     - a rebalancer whose candidate search is never enabled (scratch copy)
     - "expected the rebalancer to move bucket 337 from 81 to 200, saw 0
       moves", "MOVE_CNT 0 -> 2", "bucket 337 never changed queue"
   * - the bank-queue part of ``test=rebal_pair``, the underflow part of ``test=saturate``,
       the score part of ``test=rebal_history``, the abort-bar part of ``test=rebal_skew``, the collision sweep of ``test=migration`` and
       the first-cycle checks of ``test=core_reset`` and ``test=apb_reset``
     - a scratch copy of the RTL with one fault each, switched on by a
       plusarg (listed in *Surviving mutants*)
     - each run fails on its fault

To repeat the scan failure, copy ``build/flow/rss_placed.v`` into
``build/checks/broken/``, swap the ``.SI(...)`` nets of one flop in each of two
chains (the order is in ``scan_chains.txt``), and run ``make check-scan
SCAN_NETLIST=<copy> SCAN_DIR=build/checks/scan_swap``. The clock check's
bad input as a fault is the routed DEF with the east branch of the H-tree
shrunk to BUFx2 (below).

The bad inputs as faults
------------------------

Each of these checks now has a bad input that a sign-off configuration plants
as a fault at every release: those of the base's flow and of the frozen 1.1
base in ``signoff/rss_eco.toml``, since a release run gives its bars to the
patched outlines and not to the frozen 1.1 outlines. The sign-off command
copies the project with its build, applies the patch or damages the built
file, and requires the check to fail there with the text below and to pass on
an unchanged copy.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Fault
     - Bad input
     - Text it must print
   * - ``scan_swapped_si``
     - the placed netlist with the SI nets of chain 2 flop 500 and chain 9
       flop 300 swapped
     - ``after edge``
   * - ``xprop_credit_reset``
     - ``rss_ingress.sv`` with the reset of its dispatch credit counters
       removed (a patch)
     - ``core outputs parse_ready x``
   * - ``clock_east_branch_small``
     - the final DEF with ``clk_h_east`` and both east taps as BUFx2
     - ``clock: FAIL at the slow corner``
   * - ``vt_slvt_rename``
     - the placed DEF with RVT cells A* to N* renamed to SLVT
     - ``vt: FAIL, SLVT share``
   * - ``floorplan_pin_north``
     - the placed DEF with ``qm_link_up`` on M5 at the north edge
     - ``qm_link_up on north, expected east``
   * - ``placed_bank_overlap``
     - the placed DEF with bank 1's register file on top of bank 0's
     - ``1 overlaps``
   * - ``equiv_link_up_gate``
     - the synthesized netlist with the NOR2 that drives ``qm_link_up`` turned
       into an OR2
     - ``Verdict: NOT-EQUIVALENT``
   * - ``model_release_stage_t``
     - the pipeline model releasing the slot while the moving bucket is still
       in stage T (a patch)
     - ``error(s) found``
   * - ``cover_r7_sweep_gap``
     - the collision sweep stepping over the collision cycle (a patch)
     - ``R7: no APB MOVE reached the programming port in the rebalancer's
       request cycle``
   * - ``hold_write_queue_file``
     - lane 1's park written to the hold file of lane 0's entry (a patch)
     - ``rss_hold: write queue 0 overflow``
   * - ``hold_read_unlanded``
     - a replay read that does not wait for its entries to land (a patch)
     - ``read and written in one cycle``
   * - ``spare_in_strip``
     - the placed DEF with the first spare moved into the strip
     - ``in the strip (1)``

Each of the last three makes one bench run, of ``test=migration``,
``test=rebal_skew`` or ``test=release``, through
``tests/cases/faults/bench_run.sh``. The script builds the bench in Verilator
and fails unless the run ends in BENCH PASS, because a failing run still
exits with 0. It builds at ``-O0``, which takes about 40 s against five
minutes at ``-O1``, and a run then takes about six times as long.

The configuration of the patched reshape, ``signoff/rss_reshape_eco.toml``,
plants six more on the frozen 1.1 reshape: a swapped SI pair in the reshape's netlist, the east branch of
its H-tree downsized, its cells renamed to SLVT, two of its east pins
swapped, the driver of ``qm_link_up`` inverted in its DEF, and one spare
moved from its base place (``moved from the base (1)``). Each fails
``check-scan``, ``check-clock``, ``check-vt``, ``check-reshape``,
``equiv-reshape`` or ``check-spares`` on the reshape and passes on an
unchanged copy.

Four inputs differ from the table above. The clock fault downsizes the east
branch of the H-tree, because a rebuilt tree takes a whole layout run. The
floorplan fault moves the pin only, and the flow setting up to M8 is not
planted. The
equivalence fault changes the gate at an output, because the XNOR deep in the
logic got no answer within the budget. The model fault breaks the design
variant once, since ``make model`` already runs the six broken variants and
fails if one of them passes.

The clock fault runs the slow corner only, where the figures are closest to
the limits, and it still takes about two minutes a copy. The floorplan and
placement targets are given the DEF by its relative path with ``-o``. Without
that, the copy's ``inputs.txt``, which names the folders of the original,
would start a new placement.

A release run refuses ``--only``. To run the faults alone, we drop the
``release = true`` lines from a copy of the configuration outside the
repository and run ``signoff run COPY --only faults -j 4``. On the layout of
``runs/signoff.rst`` this gave the following.

.. code-block:: text

   PASS  faults       8 of 8 items passed, 562 s

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fault
     - What the check printed
   * - ``scan_swapped_si``
     - 444 wrong bits on chain 2, 557 on chain 9
   * - ``xprop_credit_reset``
     - 400 unknown samples, no word dispatched
   * - ``clock_east_branch_small``
     - 433.0 ps insertion and 163.3 ps skew at the slow corner
   * - ``vt_slvt_rename``
     - SLVT share 49.3 %
   * - ``floorplan_pin_north``
     - a pin on the north edge and a broken east pitch
   * - ``placed_bank_overlap``
     - 0 outside the die, 1 overlap
   * - ``equiv_link_up_gate``
     - not equivalent at ``qm_link_up``, the OR2 named as the suspect
   * - ``model_release_stage_t``
     - "descriptor parked without an active slot" in the design variant

Note that ``check_placement`` passed the stacked register file, so only the
macro overlap count in ``check-placed`` catches it.
