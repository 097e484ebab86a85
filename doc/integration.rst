===============
rss integration
===============

rss is delivered to the DPU top as a flat hard block with 21 SRAM macros,
closed in ASAP7 at 893 MHz (1.120 ns). The parser sits against our west edge,
the queue manager against our east edge, and the APB, interrupt and scan
pins come out on the south edge in the west band. Port behaviour is in
*rss interface* and the structure behind it in *rss specification*.

Figures name the run that produced them. "sign-off" is the whole sign-off
run on the base outline (*Sign-off run*), whose layout is run ``layout_d``.
"hand-off" is ``make handoff-base`` on that layout, whose corner reports lie
beside the views.


Outlines
========

The block comes in two outlines. The reshaped one gives the queue manager a
strip of our east edge, as deep as it takes to raise utilization from 50% to
55% (*rss specification*, section Reshape). Its ECO moves the east pins with
the edge and keeps their order, layer and pitch. West and south pins and
every macro stay where they are.

The top uses the base outline until the queue manager's tenant contexts are
approved, and the reshaped outline after that. Both come with the same set
of views, built from the same frozen netlist and constraints, and the
reshape adds the list of cells that its ECO moved.

.. list-table:: Outlines
   :header-rows: 1
   :widths: 14 26 22 38

   * - Outline
     - Die (um)
     - East edge x (um)
     - Status
   * - base
     - 240.84 x 120.42
     - 240.84
     - signed off (sign-off)
   * - reshape
     - 229.338 x 120.42, a strip of 11.502 um (run reshape_f)
     - 229.338
     - RESHAPE_STATUS


Pins
====

All 448 signal pins lie on the west, east and south edges, none on the
north (run ``layout_d``). West and east pins are on M4 at a 0.528 um pitch
(11 M4 tracks), and south pins on M5 at 0.480 um (ten M5 tracks). The east
row is centred on the core in y, so it keeps its y range when the edge
moves. Positions are the
pin centres along the edge, in um from the die's south-west corner (y for
west and east pins, x for south pins). The table below is printed by
``scripts/pin_map.py`` from the base DEF of run ``layout_d``. With the
reshape DEF it gives the reshape's table in the same form.

.. list-table:: Signal pins of the base outline (run layout_d)
   :header-rows: 1
   :widths: 10 34 8 8 8 12 20

   * - Edge
     - Ports
     - Dir
     - Layer
     - Pins
     - Pitch (um)
     - Range (um)
   * - west
     - ``core_clk``
     - input
     - M4
     - 1
     -
     - 1.596
   * - west
     - ``core_rst_n``
     - input
     - M4
     - 1
     -
     - 2.124
   * - west
     - ``parse_valid[1:0]``
     - input
     - M4
     - 2
     - 43.296
     - 4.092 to 47.388
   * - west
     - ``parse_hash0[31:0]``
     - input
     - M4
     - 32
     - 0.528
     - 4.620 to 20.988
   * - west
     - ``parse_desc0[47:0]``
     - input
     - M4
     - 48
     - 0.528
     - 21.516 to 46.332
   * - west
     - ``parse_ready``
     - output
     - M4
     - 1
     -
     - 46.860
   * - west
     - ``parse_hash1[31:0]``
     - input
     - M4
     - 32
     - 0.528
     - 47.916 to 64.284
   * - west
     - ``parse_desc1[47:0]``
     - input
     - M4
     - 48
     - 0.528
     - 64.812 to 89.628
   * - east
     - ``qm_disp_valid[1:0]``
     - output
     - M4
     - 2
     - 43.824
     - 16.908 to 60.732
   * - east
     - ``qm_disp_credit[1:0]``
     - input
     - M4
     - 2
     - 43.824
     - 17.436 to 61.260
   * - east
     - ``qm_disp_word0[66:0]``
     - output
     - M4
     - 67
     - 0.528
     - 17.964 to 52.812
   * - east
     - ``qm_retire_valid[1:0]``
     - input
     - M4
     - 2
     - 43.824
     - 53.340 to 97.164
   * - east
     - ``qm_retire_tag0[10:0]``
     - input
     - M4
     - 11
     - 0.528
     - 53.868 to 59.148
   * - east
     - ``qm_retire_credit[1:0]``
     - output
     - M4
     - 2
     - 43.824
     - 59.676 to 103.500
   * - east
     - ``qm_link_up``
     - output
     - M4
     - 1
     -
     - 60.204
   * - east
     - ``qm_disp_word1[66:0]``
     - output
     - M4
     - 67
     - 0.528
     - 61.788 to 96.636
   * - east
     - ``qm_retire_tag1[10:0]``
     - input
     - M4
     - 11
     - 0.528
     - 97.692 to 102.972
   * - south
     - ``apb_pclk``
     - input
     - M5
     - 1
     -
     - 4.092
   * - south
     - ``apb_presetn``
     - input
     - M5
     - 1
     -
     - 4.572
   * - south
     - ``apb_psel``
     - input
     - M5
     - 1
     -
     - 5.052
   * - south
     - ``apb_penable``
     - input
     - M5
     - 1
     -
     - 5.532
   * - south
     - ``apb_pwrite``
     - input
     - M5
     - 1
     -
     - 6.012
   * - south
     - ``apb_paddr[11:0]``
     - input
     - M5
     - 12
     - 0.480
     - 6.492 to 11.772
   * - south
     - ``apb_pwdata[31:0]``
     - input
     - M5
     - 32
     - 0.480
     - 12.252 to 27.132
   * - south
     - ``apb_prdata[31:0]``
     - output
     - M5
     - 32
     - 0.480
     - 27.612 to 42.492
   * - south
     - ``apb_pready``
     - output
     - M5
     - 1
     -
     - 42.972
   * - south
     - ``apb_pslverr``
     - output
     - M5
     - 1
     -
     - 43.452
   * - south
     - ``irq``
     - output
     - M5
     - 1
     -
     - 43.932
   * - south
     - ``scan_en``
     - input
     - M5
     - 1
     -
     - 44.412
   * - south
     - ``scan_mode``
     - input
     - M5
     - 1
     -
     - 44.892
   * - south
     - ``scan_in[15:0]``
     - input
     - M5
     - 16
     - 0.960
     - 45.372 to 59.772
   * - south
     - ``scan_out[15:0]``
     - output
     - M5
     - 16
     - 0.960
     - 45.852 to 60.252

For the reshaped outline only the east edge moves. ``scripts/pin_map.py`` on
the reshape DEF (run reshape_f) prints the same table as above, row for row,
with the east edge at x = 229.338 um instead of 240.84 um: the 165 east pins
stay on M4 at the 0.528 um pitch, in the same order and at the same y, and
the west and south pins are unchanged.

The supply pins are the block's M8 and M9 straps. Each rail has 44 M9
straps, 1.6 um wide at a 5.4 um pitch and running north to south, with the
two rails 2.7 um apart, and 22 M8 straps across them (run ``layout_d``). The
top connects to M9. Signals use M2 to M7 only.


Port budgets
============

Each port path inside the block is one register and a buffer, and every
input is registered before use. The outside delays below are what the top
may use. They count from the mean clock arrival at our registers, not from
the clock pin, so our insertion delay does not eat into them. Uncertainty is
35 ps for setup and 8 ps for hold, and every input has a minimum delay of 0.
Each port is constrained with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF
load. The sign-off ``sdc`` group held the SDC to these budgets (sign-off).

.. list-table:: Port budgets (sign-off)
   :header-rows: 1
   :widths: 24 14 14 16 32

   * - Ports
     - Edge
     - Clock
     - Outside delay
     - Left inside
   * - ``parse_*``
     - west
     - ``core_clk``
     - 450 ps
     - 635 ps, pin to register and register to pin
   * - ``qm_*``
     - east
     - ``core_clk``
     - 560 ps
     - 525 ps each way
   * - ``apb_*``, ``irq``
     - south
     - ``apb_clk``
     - 4,000 ps
     - 5,965 ps
   * - ``scan_*``
     - south
     - ``core_clk`` (chain 15 on ``apb_clk``)
     - 4,000 ps
     - 5,965 ps in the shift mode
   * - ``core_rst_n``, ``apb_presetn``
     - west, south
     - asynchronous
     -
     - 1,120 ps bound, no hold check

The two clocks are asynchronous to each other. Every crossing goes through a
two-flop synchronizer or a held handshake word, and is bounded to one core
period without a hold check. In the shift mode (``rss_shift.sdc``) both
clocks run at 10 ns with ``scan_en``, ``scan_mode`` and both resets held
at 1.


Clock
=====

``core_clk`` enters at the west edge near the south-west corner and
``apb_pclk`` at the south edge. Our tree has its own trunk and an H-tree to
four quadrant taps. The top balances its tree against our mean arrival,
because the port budgets count from it. A neighbour's register that talks
to ours should see its clock edge about as late as our mean arrival after
the edge at our ``core_clk`` pin.

.. list-table:: Clock insertion delay (limit 350 ps, skew limit 80 ps)
   :header-rows: 1
   :widths: 36 20 20 24

   * - Figure
     - SS
     - FF
     - Run
   * - ``core_clk`` insertion at the registers
     - 270 to 312 ps
     - 168 to 192 ps
     - sign-off (``make check-clock``)
   * - ``core_clk`` mean arrival
     - 284.9 ps
     - 177.9 ps
     - sign-off
   * - ``core_clk`` skew
     - 41.6 ps
     - 24.1 ps
     - sign-off (``make check-clock``)
   * - ``apb_clk`` insertion at the registers
     - 71.5 to 77.9 ps
     - 38.9 to 43.0 ps
     - hand-off

The hand-off corner reports take every register clock pin that the timer
lists (13,270 pins), which is a wider set than the clock check's flops and
macros. They give ``core_clk`` 256.4 to 312.0 ps (mean 290.9 ps) at SS and
159.9 to 191.9 ps (mean 180.2 ps) at FF (hand-off).


Resets
======

Both resets are active low and enter through a two-flop synchronizer on
their own clock, on assertion and on release. In ``scan_mode`` the raw reset
is used directly. The timing of each is given in *rss interface*, section
Resets.

.. list-table:: Resets
   :header-rows: 1
   :widths: 16 14 34 36

   * - Reset
     - Clock
     - Takes effect
     - Done
   * - ``core_rst_n``
     - ``core_clk``
     - at the second or third ``core_clk`` edge after it falls. Hold it low
       for at least three cycles with the clock running.
     - ``qm_link_up`` and ``STATUS.INIT_DONE`` rise at the end of a 256-cycle
       initialization, within 300 ``core_clk`` cycles of the release
   * - ``apb_presetn``
     - ``apb_pclk``
     - at the second or third ``apb_pclk`` edge after it falls. Hold it low
       for at least three cycles with the clock running. Only the bridge is
       reset.
     - the first access after the release waits up to 8 cycles

Each reset works alone, so the top may release them in either order. At
power-up it asserts both with both clocks running. Software then waits for ``STATUS.INIT_DONE``, because an
access while the core is in reset or initialization ends after two wait
states with ``apb_pslverr`` and no effect. The queue manager sends no credit
and no retire until ``qm_link_up`` rises, and then returns its whole dispatch
credit and starts again with 16 retire credits a lane. The same rule holds
after a core reset alone, in mid-traffic (*rss interface*, section Link-up
rule). An APB reset alone leaves the core, the registers and any move in
progress running.


Power
=====

.. list-table:: Power and drop
   :header-rows: 1
   :widths: 40 36 24

   * - Figure
     - Value
     - Run
   * - Power at the workload, TT
     - 152.7 mW, of which 128.1 mW in the SRAMs
     - sign-off, ``power``
   * - Static IR drop, worst rail, each SRAM at 1.5 mW
     - 2.01% (14.1 mV), limit 3% (21 mV at 0.7 V)
     - sign-off, ``ir``

The drop figure rests on a bump model, since the block has no bumps of its
own. Each rail has bumps on a 40 um square pitch, VDD at x and y of 20 um
plus multiples of 40 um from the die's south-west corner, and VSS half a
pitch off (at 0 um plus multiples of 40 um). Each bump feeds the M9 straps
of its rail under a 16 um pad, as source points every 4 um along the strap
centre lines. On the base outline this gives VDD 18 bumps and 240 points,
and VSS 28 bumps and 190 points. ``scripts/bump_sources.py`` writes the
points from the final DEF into the sign-off configuration (``make
power-sources``).

The figure holds for that bump grid only. A top whose bumps land elsewhere
on the block must write the points again from its own bump map and rerun
the drop. The specification gives the whole 3% to the block (*rss
specification*, section Hierarchy), so any drop in the top's grid above our
M9 comes on top of it.


SRAM views
==========

The 21 macros are the kit's ``fakeram_256x64`` (T0, T1), ``fakeram_256x128``
(R), ``fakeregfile_64x64`` (B0 to B15) and ``fakeregfile_128x64`` (H0, H1).
Their Liberty views are typical only, and every corner reads the same ones
with a 10% derate where the cells get 5%. They are fakes, with no real
bitcell behind them. The register files ship no layout, so their cells in
our GDS are empty, and a top's GDS merge must allow that. Their simulation
models are our own, because the kit's register-file models have the wrong
ports.

Every figure that goes through an SRAM is therefore an estimate. This covers
the timing of every path into or out of a macro, the macro share of the
power and the drop at the macros.


Hand-off files
==============

``make handoff`` writes the views of both outlines, ``make handoff-base``
and ``make handoff-reshape`` one each. Each outline has its own folder,
``build/handoff/base/`` and ``build/handoff/reshape/``, with the same file
names.

.. list-table:: Hand-off files
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``rss.odb``
     - routed database
   * - ``rss.gds``
     - merged GDS (register files empty)
   * - ``rss.lef``
     - abstract, with the occupied layers bloated into obstructions
   * - ``rss.v``
     - netlist without fill, decap and tap cells
   * - ``rss_slow.lib``, ``rss_fast.lib``
     - timing models at SS and FF. Each is written in a session with only
       its own corner loaded, so that no view takes another corner's
       delays, and from the functional constraints without the port
       drivers, which the model would otherwise count into every arc.
   * - ``rss_slow.spef``, ``rss_fast.spef``
     - parasitics, extracted in each corner's session. ASAP7 has one set of
       extraction rules, so both carry the same RC.
   * - ``rss_func.sdc``, ``rss_shift.sdc``
     - constraints of each mode as read on the routed block
   * - ``rss_slow.rpt``, ``rss_fast.rpt``
     - worst slack and clock insertion at each corner
   * - ``moved_instances.txt``
     - reshape only, the cells that its ECO moved, copied from the reshape's
       results (``build/flow/results/asap7/rss/reshape/moved_instances.txt``)


Known limitations
=================

* The reshaped outline is not yet built. Its pins, equivalence proof,
  moved-instance report and sign-off are still to come.
* Two full-rate flows whose buckets fall in one bank, one on each lane, are
  accepted at about 0.65 pairs a cycle, because their bank credits in flight
  need about 18 entries against 16. Uniform traffic runs at 2.0
  (``test=workload``).
* The testbench cannot force a rebalancer request and an APB request into
  the same cycle from the ports, and has no test of the two-epoch bar after
  an abort or of the underflow counter's saturation.
* Five mutants survive, within the bars: a hold-file clock inversion and a
  history chip-enable that change no port, and three bank-queue details
  that the testbench does not reach.
* The SRAM views are typical-only fakes, and the slow and fast corners share
  their parasitics (see SRAM views and Hand-off files).
