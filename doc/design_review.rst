=================
rss design review
=================

Each row is a failing case of the architecture, worked through a concrete
example, with its fix and the run that covers it. Rows R1 to R18 come from a
first reading of the architecture against the requirements and rows C1 to C6
from a second reading. Rows F1 to F8 were found in the design's own runs.
Rows R19 to R23 come from a reading of the 1 GHz grade of release 1.3, and
rows R24 and R25 from a reading of the compact outline of release 1.4, and
rows R26 to R29 from a reading of the low-power derivative of release 1.5. The
fixes are part of *rss specification* and *rss interface*. ``test=`` names a
testbench run, ``make model`` a Murphi model (the broken variant that must
fail is given), and the queue model, trial synthesis and trial placement are
the runs of those names.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A core reset alone restarts our credit counters at zero. If the queue
       manager was idle it has no word left to free, so ``parse_ready``
       stays low for good. If it keeps running, retires of words sent before
       the reset take the new counts to zero early, and a draining slot
       flips too soon.
     - high
     - ``qm_link_up``, low from the reset to the end of initialization. The
       queue manager sends nothing while it is low, never retires a word sent
       before it fell, and returns its whole credit when it rises.
     - ``test=core_reset``, in mid-traffic and mid-migration, with a transfer
       in the first cycle after the reset on every core port (a credit on
       each lane and a retire in the first cycle with ``qm_link_up`` high, a
       pair in the first cycle with ``parse_ready`` high, all with a pool of
       two credits a lane)
   * - R2
     - ``core_rst_n`` falls 0.4 ns after an edge at which ``parse_ready`` is
       high and both lanes are valid. The parser sees the pair delivered at
       the next edge, and the reset of stage A drops it.
     - high
     - The outputs that grant a transfer are gated after their register by
       the reset, in the synchronized form of C4.
     - ``test=core_reset``, with an assertion that no transfer is granted
       after the reset takes effect
   * - R3
     - A slot replays its last entry while another descriptor of its bucket
       is being parked at Q. The list reads empty, the slot releases, and the
       park lands in an idle slot, where it is lost or later replayed to the
       wrong queue.
     - high
     - A park reserves its entry at Q, release waits for a list that is
       empty with reserved entries counted, and replay reads only entries
       whose write has landed.
     - ``make model`` rss_pipeline variant 3, ``test=release``
   * - R4
     - An old queue that drains slowly fills its slot's share of the hold
       buffer to the acceptance reserve. Acceptance stops, so the slot never
       aborts, and the whole port waits for one core.
     - high
     - One shared pool of 32 chunks of eight entries. A slot that has not
       yet asked for its flip aborts when a park would take the pool below
       the reserve, and the bucket is not picked again for two epochs.
     - queue model (reserve), ``test=migration`` with a stalled old queue,
       the abort-bar part of ``test=rebal_skew`` (an aborted bucket is first picked again by the
       third sweep after the abort)
   * - R5
     - A count saturates at 4,095 while 5,400 descriptors of its bucket wait.
       After 4,095 retires it reads zero, the slot flips, and 1,305 older
       descriptors are overtaken.
     - high
     - Saturation is sticky and never reports zero, a probe that finds 4,095
       aborts the move, and a move of the recorded saturated bucket is
       refused. The queue manager holds at most 4,095 words of a bucket and
       retires every word once, drops included.
     - ``test=saturate``
   * - R6
     - Bank queues of depth 8 with a threshold cannot cover the events
       already between acceptance and the bank, and nothing holds back
       retires. A retire burst to one bank overflows it and loses updates,
       which breaks the zero report.
     - high
     - Queue entries are credits, taken at acceptance and at the retire
       FIFO's exit, with the reserve of C3. The depth comes from the queue
       model.
     - queue model (depth), ``test=credits`` with retire bursts to one bank
       and an overflow assertion
   * - R7
     - The rebalancer and an APB write program the same bucket into two free
       slots in one cycle. Both checks pass, and the flow is reordered or
       dispatched twice.
     - high
     - One programming port, one request a cycle, APB first, checked against
       the active slots and the previous grant. A rebalancer request that
       meets an APB one waits a cycle.
     - ``make model`` rss_messages variant 1, ``test=rebal_skew``,
       the collision sweep of ``test=migration`` (an APB ``MOVE`` of the rebalancer's bucket
       started one core cycle later in each round across its request cycle,
       with a count of the rounds whose grant falls in that cycle, one slot
       holding the bucket and one winner in every round)
   * - R8
     - One flow at two descriptors a cycle for a 2^20-cycle epoch puts 2^21
       into a 20-bit load.
     - medium
     - The epoch length is at most, and by default, 2^19-1 cycles.
     - ``test=full_epoch``, one bucket at full rate for a whole epoch
   * - R9
     - At eight slots the west band lands at 64 to 69% utilization and at
       sixteen it does not fit. The unit estimate also adds up to 50,500
       cells, not 48,000.
     - medium
     - Outline derived again from the unit estimate, band widths from each
       band's cells at 50% plus its macros, and a band of its own for the
       rebalancer and R.
     - trial placement, utilization by band
   * - R10
     - Feeding the grid at single points on a 40 um alternating bump pitch
       gives an estimated drop of 3.7 to 6.2% over the bank band.
     - high
     - Each rail has its own bumps on a 40 um pitch, offset by half a pitch
       and fed over a 16 um footprint. M8 and M9 are densest over the banks.
     - IR estimate in the trial placement, then the sign-off drop check
   * - R11
     - The strip was drawn 13 um deep, deeper than the 55% rule gives, which
       hands the queue manager more than it asked for.
     - medium
     - The depth is computed from the frozen cell area as
       W - (C/0.55 + M)/H.
     - strip computed in the trial placement (19.44 um), reshape run to come
   * - R12
     - Two half-rate flows in one bank keep its queue busy in every cycle. A
       sweep that waits for an idle cycle never reads that bank, the epoch
       never ends and the loads saturate.
     - medium
     - A sweep is an event with a queue entry of its own, like a probe.
     - ``test=rebal_pair``, two full-rate flows in one bank across epoch
       ends, and the bank-queue part of ``test=rebal_pair``, where retires keep each bank's queue
       from running empty for 4,600 cycles of a sweep and the next epoch
       must still start at ``EPOCH_LEN``
   * - R13
     - One epoch's bucket load was compared with half a four-epoch gap. With
       the hot queue at 1,000 an epoch and the cold one at 200, both of the
       hot queue's buckets moved within two epochs and then swapped back. An
       idle port moved zero-load buckets from a queue to itself.
     - medium
     - The gap is in one-epoch loads, and a move needs a nonzero load and two
       different queues.
     - ``test=rebal_skew``
   * - R14
     - With release waiting for no descriptor of the bucket between A and Q,
       a bucket with 80 to 90% of the traffic parks again between replay
       bursts, and one slot was held for up to 150,000 cycles.
     - medium
     - Replay has priority over acceptance until the list is injected, and
       release needs an empty list, the last replay past Q and a flip three
       cycles old.
     - ``make model`` rss_pipeline variant 4, ``test=migration`` with a
       bucket carrying most of the traffic
   * - R15
     - Cycles with only lane 1 valid leave the queue manager's two lane
       inputs at different depths. If it drains them separately, a later
       descriptor of a bucket overtakes an earlier one.
     - medium
     - The queue manager must enqueue to each queue in dispatch-cycle order,
       lane 0 first.
     - every run, with a queue-manager model that enqueues in that order and
       a per-bucket order check, ``test=workload``
   * - R16
     - The history was only added to, so epoch 4 added onto epoch 0 and the
       scores grew without bound.
     - medium
     - The first add to a queue in a sweep replaces the field.
     - ``test=rebal_history``, more than four epochs
   * - R17
     - A queue whose core is offline scores zero and becomes the cold queue,
       and hot buckets are moved onto it.
     - medium
     - The cold queue is chosen among those that ``QUEUE_EN`` allows.
     - ``test=rebal_skew``, with a masked queue
   * - R18
     - The 256 table reads of a sweep, as one burst, hold ``parse_ready`` low
       for 256 cycles.
     - low
     - The reads are spaced at least 16 cycles apart and their cost is
       stated. The throughput figure is counted outside sweeps.
     - ``test=workload``
   * - C1
     - Release is decided in a cycle in which a new descriptor of the bucket
       is at T and has matched the still-active slot. At Q it parks into a
       slot that has gone idle and is lost.
     - high
     - Release also needs no descriptor at T matching the bucket.
     - ``make model`` rss_pipeline variant 1, ``test=release`` (arrival
       offsets swept, not proven)
   * - C2
     - A slot that has already flipped reaches the pool reserve while late
       arrivals are appended during its replay. Aborting then sends the rest
       to the old queue, while the table and the earlier replays point at
       the new one.
     - high
     - A slot may abort only before it asks for its flip. After that, parks
       go into the reserve, acceptance is held, and the replay to the new
       queue finishes.
     - ``make model`` rss_pipeline variant 2, ``test=migration``
   * - C3
     - Acceptance checked the bank credits of the pair being accepted, whose
       banks are known only at stage A, and the decision is registered. Two
       pairs can land in a bank with fewer credits than that, and retires
       can take the last ones meanwhile, so the bank queue overflows.
     - high
     - ``parse_ready`` is low while any bank has fewer than four free
       credits (two pairs in one bank), and retires and replays never take
       those four.
     - ``test=credits``
   * - C4
     - Gating the grant outputs with the raw reset makes them fall at any
       point in a cycle. Near an edge the parser or queue manager samples a
       changing signal and the two sides disagree on whether a transfer
       happened. The path from the reset pin to those outputs also escapes
       the port budgets.
     - high
     - Reset assertion is synchronized as well as release, and the outputs
       are gated by the synchronized reset register, so they change only
       after a ``core_clk`` edge.
     - ``test=core_reset``
   * - C5
     - A queue that receives no load in a sweep keeps the field written four
       epochs earlier, so a queue that went idle keeps a stale score.
     - medium
     - At the end of each sweep, every queue with no add gets zero in that
       field.
     - ``test=rebal_history`` and its score part (a queue that received
       loads keeps them, so the hot queue is chosen by the four-epoch sum)
   * - C6
     - The hot and cold queues were picked during the sweep that fills their
       history, and the epoch after a move still counts the moved bucket
       partly on the hot queue. The rebalancer moves a second bucket off the
       same queue and overshoots.
     - medium
     - Hot and cold come from the previous sweep's scan. After a move nothing
       is picked until a whole epoch that began after its release has been
       swept and scanned.
     - ``test=rebal_pair``
   * - F1
     - The mutation check reads the RTL through Yosys, which wrote the
       variable part-select writes of the table merge, the queue enables and
       the history fields differently from the simulator. The unmutated bench
       failed in ten of twelve runs on that reading.
     - high
     - Every variable part-select write is replaced by a packed array indexed
       by the variable, which every tool reads the same way.
     - mutation check
   * - F2
     - Two full-rate flows in one bank, one on each lane, take a bank credit
       for every descriptor. Each lane group holds its credit about 6
       cycles, and only 10 of 16 credits are above the reserve, so the bank
       takes such a pair at 1.3037 descriptors a cycle. That covers the
       line rate of four descriptors every three cycles with nothing to
       spare, and an epoch sweep leaves a backlog that is never made up.
     - medium
     - ``BANK_QUEUE_DEPTH`` is 18, so 12 credits are above the reserve and
       the pair is taken at 1.4756 descriptors a cycle, for 3.6% more cells.
     - ``test=credits``, line-rate offer with epoch sweeps at the minimum
       ``EPOCH_LEN``, at most 6 waiting (586 at a depth of 16)
   * - F3
     - A hold reserve counted in entries cannot cover descriptors of several
       slots that each need a fresh chunk, so the pool overflows although
       eight entries are free.
     - high
     - The reserve is kept in chunks. Acceptance needs free chunks of at
       least busy slots + 2, and a ``MOVE`` is refused below that + 1.
     - ``test=migration``
   * - F4
     - The first crossbar matched an event against every entry of its
       queue and was 3.4 times its cell estimate.
     - medium
     - A merge window of the newest two entries and two write columns per
       queue, which brings the crossbar with its banks to about 40,700 cells.
     - trial synthesis
   * - F5
     - Several slots can abort on one pool shortage, and only the lowest
       slot's bucket reached the rebalancer. When the rebalancer's own move
       was not the lowest, it waited for that move for good and made no
       further move until a core reset.
     - high
     - Aborts are held per slot and reported one a cycle.
     - ``test=migration``, ``test=rebal_history``
   * - F6
     - After the scan stitch, the tie net that had carried ``scan_out[0]``
       kept the port's name, and the sign-off command joined the two by name
       in the written netlist (a driver conflict, and a macro input that
       differed from the synthesized netlist).
     - medium
     - The stitch renames such a net and stops if any internal net is named
       like a port.
     - sign-off ``structure`` and ``equiv``, run layout_c
   * - F7
     - With M1 open to signals, the router laid M1 jogs over cell pins whose
       shape no longer matched the V0 width (rule V0.M1.AUX.3), which stock
       blocks never break.
     - medium
     - Signals are routed from M2, as in the stock flow.
     - sign-off ``drc``, run layout_d
   * - F8
     - At the frozen outline the static drop read 3.26% on VSS, almost all
       of it in the few vias between each bank register file's M4 rails and
       the core's M5 straps.
     - medium
     - The macro grid lays its own M5 straps at 1.08 um over every SRAM.
     - sign-off ``ir``, run layout_d
   * - R19
     - ``qm_link_up``, ``qm_disp_valid`` and ``qm_retire_credit`` are gated
       by the synchronized core reset, whose register lies far from the
       east pins. At 893 MHz placement ``qm_link_up`` used 494 ps of its
       525 ps, so at 1 GHz the same path would be about 90 ps over its
       405 ps. A register on a port path can sit only about 30 ps from the
       mean clock arrival in ASAP7, so clock scheduling cannot recover it.
     - high
     - Judged at the first placement. If placing the synchronizer and the
       gates cannot close it, the gates take a copy of the synchronized
       reset from a register beside the east pins, asserted with the reset
       and released one cycle later, with a review row of its own. The
       first placement of the fast grade gave ``qm_link_up`` +98.4 ps,
       ``qm_disp_valid`` +118.3 ps, ``qm_retire_credit`` +100.7 ps and
       ``parse_ready`` +218.2 ps of setup slack against their 405 and
       515 ps budgets, and the first routed sign-off timing gave +103.4,
       +124.6, +116.8 and +84.7 ps. The register was therefore not added,
       and the RTL is that of release 1.2. It was never built, so it has no
       crossing entry. The signed-off layouts (run fast_e) keep at least
       +88.9 ps on these outputs, ``qm_link_up`` on the reshape. The
       494 ps of the failing case is that of the 893 MHz base at placement
       (+30.9 ps, *rss specification*, Floorplan), where synthesis and
       placement still aimed at 1,120 ps.
     - the first placed slack report of the fast grade by path class
       (``make place-slack``, run fast_a), sign-off ``slack`` of
       ``rss_fast``
   * - R20
     - The limits held only the die area, so a die of 246.0 x 117.9 um
       (29,003 um2), or the right die with one east pin a track off, passed
       while it did not fit the DPU's place for the block.
     - medium
     - Goals on die width and height in both fast limits. Pins, sides,
       layers and order are held against the 893 MHz outline of the same
       shape.
     - sign-off goals, the ``[frozen]`` table of ``rss_fast`` (starting
       from the 893 MHz base's final DEF, keeping ``ports``, ``pins``,
       ``pin_order`` and ``outline``) and ``make check-pins`` for
       ``rss_fast_reshape`` against the 893 MHz reshape's final DEF, each
       with a planted fault that moves ``qm_link_up`` one M4 track
       (0.048 um)
   * - R21
     - The fast grade fitted only the DPU floorplan without the queue
       manager's strip. Once the strip is approved, the 240.84 um die
       overlaps the queue manager by 11.502 um.
     - medium
     - A reshaped fast outline, ``rss_fast_reshape``, cut from the routed
       fast base by the rules of the 893 MHz reshape.
     - its own sign-off run, ``make check-reshape``, the moved share goal
   * - R22
     - ``cells = 96000`` was read as a ceiling, but the size check allows
       1.5 times the setting, which is 144,000 cells.
     - low
     - The fast limits set ``cells = 64000``, the synthesized count, so
       the ceiling is 96,000. The 893 MHz limits are released and stay as
       they are.
     - sign-off ``size``
   * - R23
     - An earlier count in the plan put the power rise at 3 mW, the logic's
       share alone. The 39
       SRAM clock pins scale with the clock as well (about 94 mW at
       893 MHz, 105 mW at 1 GHz), so the workload draws about 169 mW at
       typical instead of 154 mW, and the drop rises to about 2.2%.
     - low
     - The figures are corrected in the plan, and the drop is estimated on
       the placed design.
     - sign-off ``power`` and ``ir`` of the fast grade
   * - R24
     - R stays 84 um tall, so all 6.48 um of lost core height comes out of
       the open span beside it (34.26 to 27.78 um). Over R's column the
       horizontal supply on M4 and M6 falls by 9% (12% with M2), and the
       bank channel narrows by 10%, where the base's seam already ran at 8
       tracks on 7. The frozen netlist keeps the demand, so the hot edge
       comes to about 1.26 times capacity, and density, layer adjustment
       and padding only move it. The plan's "5% fewer M6 tracks"
       understated this.
     - high
     - The seam is settled by the floorplan before the first placement:
       the base's routed demand across R's column is set against the
       compact supply (the seam table of the plan), R goes against the
       north edge so that its one open span of 27.77 um lies on the south
       side, where the base's traffic ran, and the clock trunk and H-tree
       root stay out of that span. The table shows the column at 29% of
       its supply (786 of 2,696 tracks on M2, M4 and M6): the base's
       overflow was a local one, at the first bank pair, and the compact
       outline's last overflow in global routing stood at the corner of R
       and bank 0 before the router's own iterations cleared it.
     - run ``compact_a``: the seam table, the RUDY map at placement, the
       global route's overflow by iteration and by layer, 0 overflow
       before detailed routing; sign-off ``routing`` and ``drc``
   * - R25
     - The plan scaled the drop by the mean density (2.25%), but the bank
       band's density rises by about 1.24 and the smaller die sits over
       fewer bumps: about 2.5% as built and 2.6% at the worst bump
       alignment.
     - low
     - The figures are corrected in the plan (still within 3%, with less
       margin), the drop is estimated on the placed design, and sign-off
       ``ir`` and the four bump alignments judge it. Sign-off read 1.83%
       VSS as built and 1.57 to 1.83% over the four alignments, below both
       the expectation and the base's 2.01%: the die's top row of VSS feed
       points comes 3.4 um lower with the die, which shortens the span over
       the north bank row more than the density lengthens it (run
       ``compact_b``). The estimate on the placed design read 0.54%, a
       relative figure only.
     - ``make GRADE=compact place-ir`` in run ``compact_a``, sign-off
       ``ir`` and ``make GRADE=compact ir-alignments`` on run ``compact_b``
   * - R26
     - The macro gates were put behind the base's BUFx12f for each macro.
       That buffer took 59 ps at SS to drive a bank's two pins; with a gate
       after it a bank branch grows by 23 ps (ICGx8DC), 49 ps (ICGx4) or
       167 ps (ICGx1), and R's by about 61 ps. The base's macro pins reach
       324 ps, so with ICGx4 every gated pin above 301 ps passes 350 ps.
     - high
     - Each macro gate takes the buffer's place, one a pin, fed from the
       net that feeds the nearest register leaf, at the ICGx8DC's strength,
       which the wrapper names. At SS the derivative's sinks reach
       323.9 ps, the base's 323.7 ps, and skew is 48.9 ps at SS and
       31.5 ps at FF. The planted fault ``low_power_macro_gates_small``
       (the bank gates as ICGx1) reads 448.2 ps and fails the check.
     - ``make check-clock GRADE=low_power`` on runs ``low_power_b`` and
       ``low_power_d`` and in the own checks of its sign-off
   * - R27
     - The rule that a gate enable comes from a register or one small level
       of logic excludes the bank queue entries, whose enable is an OR over
       the events of the cycle with the window compare and the allocation.
       The real budget at SS is 840 to 965 ps.
     - low
     - The rule is replaced by that budget, and the placed slack has
       classes into the macro and the register gate enables. At placement
       they read +212.8 and +202.8 ps at SS, against +45.3 ps register to
       register.
     - ``make GRADE=low_power place-slack``, run ``low_power_d``
   * - R28
     - The limits state no insertion, skew or fast-corner hold margin,
       though gating moves all three.
     - low
     - None in the limits. The project's checks count every sink behind a
       gate: the clock check takes every register clock pin that a clock
       reaches, gates passed through, and the hold check splits register
       paths by a gated capture. Run ``low_power_c`` shows what the checks
       caught: 130.6 ps of skew with a tree below every gate.
     - ``make check-clock``, ``make hold-paths`` on runs ``low_power_c``
       and ``low_power_d``
   * - R29
     - The 78 mW assumes that sign-off's power charges a gated macro pin at
       its enable duty. If it charged every clock pin at the full clock
       rate, the figure would stay near 147 mW whatever the gating does.
     - medium
     - Settled on the first gated layout before the register gating was
       built: sign-off's activity of each gated macro clock is its port's
       enable duty (bank 0 ``rclk`` 0.2380 for ``ren_in`` 0.2379), and its
       power read 83.8 mW with the SRAM clock pins at 23.8 mW. No fault of
       the command is listed.
     - sign-off ``power`` of run ``low_power_b`` against ``make
       enable-duty`` of that run
