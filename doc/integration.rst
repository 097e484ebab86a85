===============
rss integration
===============

rss is delivered to the DPU top as a flat hard block with 21 SRAM macros,
closed in ASAP7 at 893 MHz (1.120 ns) and, from release 1.3, in a 1 GHz
grade with the same footprint and pins (1 GHz grade). Release 1.4 adds a
compact outline at 893 MHz for a smaller slot (Compact outline). The parser sits against our west edge,
the queue manager against our east edge, and the APB, interrupt and scan
pins come out on the south edge in the west band. Port behaviour is in
*rss interface* and the structure behind it in *rss specification*.

Figures name the run that produced them. "sign-off" is the whole sign-off
run on an outline (*Sign-off run*). Release 1.1's base layout is run
``layout_g`` and its reshaped layout is run ``reshape_g``. The pins, macros
and supply grid are those of release 1.0 (runs ``layout_e`` and
``reshape_f``), unchanged. "hand-off" is
``make handoff-base`` on the base layout, whose corner reports lie beside
the views.


Outlines
========

The block comes in two outlines. The reshaped one gives the queue manager a
strip of our east edge, as deep as it takes to bring the base's routed cells
to 55% utilization (*rss specification*, section Reshape). The base routes
10,863.3 um2 of standard cells with taps at 51.5% (release 1.0, run
``layout_e``), so the strip is 11.502 um deep. Release 1.1 keeps that strip:
with its spare cells the base routes 11,108.1 um2 (run ``layout_g``), and
the rule now requires only that the cut leave at least 55%. The reshape is an ECO on the routed base database. It moves
the east pins with the edge and keeps their order, layer and pitch, and
west and south pins and every macro stay where they are.

The top uses the base outline until the queue manager's tenant contexts are
approved, and the reshaped outline after that. Both come with the same set
of views, built from the same frozen netlist and constraints, and both are
signed off to the same limits. The reshape adds the list of cells that its
ECO moved.

.. list-table:: Outlines
   :header-rows: 1
   :widths: 12 22 14 22 30

   * - Outline
     - Die (um)
     - East edge x (um)
     - Utilization
     - Status
   * - base (``layout_g``)
     - 240.84 x 120.42
     - 240.84
     - 52.6% routed
     - signed off, SIGNOFF PASS in the release run (runs/signoff.rst)
   * - reshape (``reshape_g``)
     - 229.338 x 120.42
     - 229.338
     - 56.24% after the cut, 56.21% as built
     - signed off, SIGNOFF PASS in the release run (runs/signoff.rst)

The reshaped netlist is proved equal to the frozen one (sign-off, ``equiv``
and ``frozen``). Its ECO made the changes below.

.. list-table:: Reshape ECO against the base (run reshape_g, ``make check-reshape``)
   :header-rows: 1
   :widths: 44 56

   * - Figure
     - Reshape
   * - standard cells moved
     - 3,986 of 72,274 (5.5%, limit 20%)
   * - cells added, resized
     - 330, 4,554
   * - registers cloned
     - none
   * - east pins
     - 165, moved 11.502 um west with the edge
   * - west and south pins
     - 165 and 118, unchanged
   * - macros
     - 21, unchanged, the nearest 16.59 um from the new core edge
   * - spare cells
     - 1,812, none moved (none in the strip)


Pins
====

All 448 signal pins lie on the west, east and south edges, none on the
north (run ``layout_g``, the same as in ``layout_e``). West and east pins
are on M4 at a 0.528 um pitch (11 M4 tracks), and south pins on M5 at
0.480 um (ten M5 tracks). The east
row is centred on the core in y, so it keeps its y range when the edge
moves. Positions are the pin centres along the edge, in um from the die's
south-west corner (y for west and east pins, x for south pins). The table
below is printed by ``scripts/pin_map.py`` from the base DEF of run
``layout_g``, and is the same row for row as release 1.0's (run
``layout_e``).

.. list-table:: Signal pins of the base outline (run layout_g)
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

For the reshaped outline only the east edge moves, to x = 229.338 um.
``scripts/pin_map.py`` on the reshape DEF (run ``reshape_g``) prints the
same table row for row. The 165 east pins stay on M4 at the 0.528 um pitch,
in the same order and at the same y, and the 165 west and 118 south pins are
unchanged.

The supply pins are the block's M8 and M9 straps. M9 straps are 1.6 um wide
at a 5.4 um pitch and run north to south, with the two rails 2.7 um apart,
and 22 M8 straps per rail run across them. Each rail has 44 M9 straps on the
base (runs ``layout_e`` and ``layout_g``) and 42 on the reshape, whose cut
took the two easternmost of each rail (runs ``reshape_f`` and
``reshape_g``). The top connects to M9.
Signals use M2 to M7 only.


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
clocks run at 10 ns, with ``scan_mode`` and both resets held at 1 on their
ports and ``scan_en`` held at 1 on the SE pins of the scan flops. The
``scan_en`` port and the clock gates' test enables are left free, because
the timer passes no clock edge through a gate whose test enable is held at
1, and with them free the registers behind every gate are timed in shift.
A top that reads ``rss_shift.sdc`` into its own shift constraints should
hold ``scan_en`` the same way, at the scan flops' SE pins and not at the
port.

Both outlines close with these budgets in place. The worst slacks are below.

.. list-table:: Worst slack (sign-off, ``slack``)
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Base
     - Reshape
   * - setup, SS
     - +61.8 ps
     - +52.5 ps
   * - setup, FF
     - +337.6 ps
     - +318.0 ps
   * - hold, SS
     - +34.0 ps
     - +25.8 ps
   * - hold, FF
     - +10.9 ps
     - +4.7 ps

Flat chip timing can read hold inside a block 4 to 6 ps worse than the
block alone, so hold is repaired with a margin of 14 ps, and every
register-to-register path keeps at least 6 ps at the fast corner beyond the
8 ps of uncertainty. ``make hold-paths`` splits the fast-corner hold of each
sign-off run by where the path starts and ends (functional mode; the shift
mode reads within 0.2 ps of these):

.. list-table:: Worst hold at FF by path class (``make hold-paths``)
   :header-rows: 1
   :widths: 28 36 36

   * - Paths
     - Base
     - Reshape
   * - register to register
     - +11.9 ps, bank 12's probe slot to a scan input of bank 10's queue
     - +12.0 ps, the same path
   * - from an input
     - +10.9 ps, ``scan_in[9]`` to a scan input of bank 4's write data
     - +4.7 ps, ``scan_in[11]`` to a scan input of bank 6's write data
   * - to an output
     - +48.9 ps, ``irq``
     - +48.8 ps, ``irq``

Input paths count from a minimum input delay of 0, at our mean clock
arrival. The top must therefore not change any input before our mean clock
edge at the fast corner. ``scan_in`` needs 2 ps more on the reshaped
outline, whose worst scan-in path has 4.7 ps, less than the 6 ps that flat
timing may take from it: the top must give ``scan_in`` a minimum delay of
at least 2 ps after our mean clock arrival there. Every other input, and
``scan_in`` on the base, keeps more than 6 ps from a minimum delay of 0.


Clock
=====

``core_clk`` enters at the west edge near the south-west corner and
``apb_pclk`` at the south edge. Our tree has its own trunk and an H-tree to
four quadrant taps. The top balances its tree against our mean arrival,
because the port budgets count from it. A neighbour's register that talks
to ours should see its clock edge about as late as our mean arrival after
the edge at our ``core_clk`` pin.

The clock check (``make check-clock`` on each routed layout) measures the
insertion delay at 14,040 flops (13,889 functional and 151 spare) and 39
macro clock pins of ``core_clk`` and 91 flops of ``apb_clk``, without
derate. The limits are 350 ps of insertion
and 80 ps of skew.

.. list-table:: Clock insertion delay (``make check-clock`` in the release run, on layout_g and reshape_g)
   :header-rows: 1
   :widths: 14 14 10 26 16 20

   * - Clock
     - Outline
     - Corner
     - Insertion
     - Mean
     - Skew
   * - ``core_clk``
     - base
     - SS
     - 281.5 to 323.7 ps
     - 290.6 ps
     - 42.2 ps
   * - ``core_clk``
     - base
     - FF
     - 171.7 to 192.2 ps
     - 178.9 ps
     - 20.4 ps
   * - ``core_clk``
     - reshape
     - SS
     - 282.7 to 324.7 ps
     - 293.3 ps
     - 42.0 ps
   * - ``core_clk``
     - reshape
     - FF
     - 172.4 to 193.6 ps
     - 180.4 ps
     - 21.2 ps
   * - ``apb_clk``
     - base
     - SS
     - 79.0 to 80.2 ps
     - 79.6 ps
     - 1.2 ps
   * - ``apb_clk``
     - base
     - FF
     - 42.2 to 43.8 ps
     - 43.0 ps
     - 1.6 ps
   * - ``apb_clk``
     - reshape
     - SS
     - 79.3 to 80.6 ps
     - 79.9 ps
     - 1.3 ps
   * - ``apb_clk``
     - reshape
     - FF
     - 42.3 to 44.0 ps
     - 43.1 ps
     - 1.7 ps

The port budgets count from the mean arrival as the timer computes it, with
the constraints loaded. The sign-off ``clocks`` group reports that mean, and
the reshape moves it by about 3 ps.

.. list-table:: Clock tree at sign-off (``clocks``, release run of 1.1)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - Reshape
   * - ``core_clk`` mean latency, SS
     - 284.4 ps
     - 287.1 ps
   * - ``core_clk`` skew
     - 44.8 ps
     - 45.1 ps
   * - port-register skew, SS
     - 8.6 ps
     - 12.0 ps
   * - worst clock slew, TT
     - 26.7 ps
     - 40.5 ps

The hand-off corner reports take every register clock pin that the timer
lists, 14,061 pins: the 14,040 flops and one clock pin of each of the 21
macros. They give ``core_clk`` 267.2 to 323.7 ps (mean 290.5 ps) at SS and
164.4 to 192.2 ps (mean 178.9 ps) at FF on the base, and 268.3 to 324.6 ps
(mean 293.2 ps) at SS and 165.2 to 193.6 ps (mean 180.4 ps) at FF on the
reshape (hand-off of the release run).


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
progress running. The top may stop ``apb_pclk`` low at any time, and an
access in progress then ends after the clock runs again (*rss interface*,
section Resets).


Throughput
==========

The block takes two descriptors a cycle. Each bank queue holds 18 entries,
which lets two line-rate flows whose buckets fall in one bank, one on each
lane, keep up with minimum-size 800 GbE. Line rate is kept when it falls on
up to three buckets of one bank, and not when it falls on four. The bank
then takes retires more slowly than descriptors are accepted, and the queue
manager must withhold dispatch credit before it holds 4,095 words of one
bucket (*rss interface*, Link-up rule). Both outlines have the same netlist,
so the figures below hold for both.

.. list-table:: Throughput and latency
   :header-rows: 1
   :widths: 44 32 24

   * - Traffic
     - Figure
     - Run
   * - uniform, both lanes
     - 2.0 descriptors a cycle
     - ``test=workload``
   * - dispatch latency
     - 5 cycles
     - ``test=workload``
   * - two line-rate flows in one bank, with and without epoch sweeps
     - 1.3333 descriptors a cycle, the offered rate
     - ``test=credits``
   * - the same pair, saturated
     - 1.4756 descriptors a cycle
     - ``test=credits``
   * - line rate over three buckets of one bank, retires 64 cycles after
       dispatch
     - 1.333 descriptors a cycle, at most 14 waiting
     - no bench run
   * - line rate over four buckets of one bank, retires 64 cycles after
       dispatch
     - 1.23 descriptors and 1.0 retires a cycle, with 1,224 waiting and
       2,759 words in the queue manager after 12,000 cycles, both growing
     - no bench run
   * - the same with four, six and eight buckets, and a queue manager that
       stops returning credit once it holds 3,000 words
     - about 1.07, 0.82 and 0.69 descriptors a cycle
     - no bench run


Power
=====

.. list-table:: Power and drop
   :header-rows: 1
   :widths: 36 24 24 16

   * - Figure
     - Base
     - Reshape
     - Run
   * - power at the workload, TT
     - 153.8 mW, of which 128.1 mW in the SRAMs
     - 154.2 mW, of which 128.1 mW in the SRAMs
     - sign-off, ``power``
   * - static drop on VSS, each SRAM at 1.5 mW
     - 2.01% (14.1 mV)
     - 2.02% (14.1 mV)
     - sign-off, ``ir``
   * - static drop on VDD, each SRAM at 1.5 mW
     - 1.28%
     - 1.28%
     - sign-off, ``ir``

The limit is 3% (21 mV at 0.7 V) per rail. The worst node is bank 12's
register file on both outlines.

The drop figures rest on a bump model, since the block has no bumps of its
own. Each rail has bumps on a 40 um square pitch, VDD at x and y of 20 um
plus multiples of 40 um from the die's south-west corner, and VSS half a
pitch off (at 0 um plus multiples of 40 um). Each bump feeds the M9 straps
of its rail under a 16 um pad, as source points every 4 um along the strap
centre lines. ``scripts/bump_sources.py`` writes the points from each
outline's final DEF into its sign-off configuration (``make
power-sources``). The chip's bump grid does not move with our east edge, so
the four VSS bumps of the base's east column fall in the reshape's strip.

.. list-table:: Bump model
   :header-rows: 1
   :widths: 30 35 35

   * - Rail
     - Base (``layout_g``)
     - Reshape (``reshape_g``)
   * - VDD
     - 18 bumps, 240 points
     - 18 bumps, 240 points
   * - VSS
     - 28 bumps, 190 points
     - 24 bumps, 170 points

Where the block lands in the chip's bump array is not known, so ``make
ir-alignments`` repeated the sign-off drop check on both outlines of
release 1.1 (runs ``layout_g`` and ``reshape_g``) with the grid moved by
half a pitch (20 um) in x, in y and in both (*Static drop at four bump
alignments*). The grid as built gave the worst drop, on VSS, on both.

.. list-table:: Worst VSS drop by bump alignment (``make ir-alignments``)
   :header-rows: 1
   :widths: 40 30 30

   * - Alignment
     - Base (``layout_g``)
     - Reshape (``reshape_g``)
   * - as built
     - 2.012%
     - 2.021%
   * - x + 20 um
     - 1.988%
     - 1.994%
   * - y + 20 um
     - 1.476%
     - 1.482%
   * - x and y + 20 um
     - 1.450%
     - 1.451%

The worst VDD drop is 1.42%, with the grid moved in y, on both outlines.

The figures hold for this bump model only. A top whose bumps land
elsewhere on the block must write the points again from its own bump map
and rerun the drop. The specification gives the whole 3% to the block (*rss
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


Spare cells
===========

Both outlines carry 1,812 spare cells in 151 clusters for a metal-only
change after the base layers are fixed: two inverters, a buffer, NAND2,
NOR2, AO21, OA21, AO22 (the 2-to-1 mux, with an inverter on its select),
XOR2 and a scan flop each, with every input tied low through the cluster's
two tie cells and every output open. 127 clusters fill two rows each, and
24 stand as columns of single cells against the reshape line. Every point
of the standard-cell rows has a spare of each type within 15 um of wire,
and the area beside the register file, APB logic, dispatch and credit
counters has twice the density (*rss specification*, Spare cells). None
lies in the reshape strip, and the reshape moved none of them, so both
outlines have the same spares in the same places.

A fix takes a spare's inputs off its tie net and onto the logic it needs,
and its output onto the net it drives, in the metal and via layers only. The
spare flops are already clocked by the core clock tree (a leaf of their
quadrant), so a new state bit needs no clock wiring. Their D, SI and SE are
tied low and they are on no scan chain, so a flop that a fix brings into use
must also be stitched into a chain, or listed as unscanned. The tie cells
can feed a constant to a changed gate.

``spare_cells.txt`` in each outline's hand-off folder lists every spare:
instance, type, master, the lower-left corner in um and the orientation.

Releases 1.2 and 1.6
====================

Release 1.2 changes two things that software sees, and nothing at the
ports. EPOCH_LEN keeps its width and reset value (0x7_FFFF), but a write
below 16,384 now stores 16,384, where 1.0 and 1.1 stored 8,192 for a write
below 8,192. The ID register reads 0x0002_5253, against 0x0001_5253 in 1.0
and 1.1, so a driver can tell the revisions apart and apply the floor that
its block has (*rss interface*, Registers).

The change was made as a metal-only ECO on both routed 1.1 databases
(``make functional``, ``runs/functional_d.rst``). No cell was added,
removed, moved or resized, so the cell placement, the fill, the pins, the
outline and the power grid are those of 1.1, and the LEF abstract has the
same pins. Three spare gates and one spare tie cell of the clusters c108
and c115, beside the register file, now serve the patch, and five gates of
the register logic had a pin moved. The top sees these differences:

* The masks M1 to M6 and the vias V1 to V5 changed. V6 and everything above
  it, the M7 straps, M8, M9 and their vias, are as in 1.1 on both
  outlines.
* Twenty nets were routed again on each outline, three of them nets that
  the router moved aside, one a clock leaf net
  (``clknet_leaf_14_clk_tap_southwest_out``). The timing views and SPEF are
  therefore new, and the top must read those of 1.2.
* ``spare_cells.txt`` marks the spares that the patch used and names what
  they serve, and ``functional_changes.txt`` lists every pin that the patch
  moved.

The views of the patched outlines are in ``build/handoff/eco/`` (base) and
``build/handoff/reshape_eco/`` (reshape), beside those of 1.1, with the
same file names.

Release 1.6 adds one change that software sees to the same metal-only
patch: ``ERR.SATURATED`` is set by every saturation, not only by the first
after a core reset, while ``SAT_BUCKET`` keeps the first bucket and ``ID``
stays 0x0002_5253 (*rss interface*, Registers). A spare inverter on its
cluster's tie-low now gives a logic 1 to the report gate's input that read
the first-saturation flag. The flag's flop stays in place and on its scan
chain, and no output sees it. The patch also puts a spare buffer between
the ``scan_en`` port and the scan enable tree, and would put one in front
of any scan input whose shift-mode hold is short of zero; neither outline
has such an input (*rss specification*, Timing). For the top this changes
three things against 1.2:

* The masks M1 to M7 and the vias V1 to V6 differ from 1.1. The port net of
  ``scan_en`` ran partly on M7 in 1.1 and was routed again. V7, M8, M9 and
  their vias, the power grid's, are as in 1.1.
* The shift constraints hold ``scan_en`` at the scan flops' SE pins, so
  the top's shift-mode timing must read the block's ``rss_shift.sdc`` of
  1.6 (Hand-off files).
* The views of 1.6 take the place of 1.2's in the same folders, and the
  top must read those.

1 GHz grade
===========

Release 1.3 adds a grade of the block that runs ``core_clk`` at 1.000 GHz
(1.000 ns), with the function of release 1.6. Its two outlines have exactly
the footprint and pins of the 893 MHz grade's: the base of 240.84 x 120.42 um
and the reshape of 229.338 x 120.42 um, with every pin on the same track,
side and layer and in the same order (sign-off ``frozen`` against the
893 MHz base, ``make check-pins`` against the 893 MHz reshape). The 21
macros sit where they sit in the 893 MHz grade, and the supply grid and the
bump model are the same. The top can place either grade in either
floorplan without touching its pins, grid or bump map, and its choice
between the outlines is the same as at 893 MHz (Outlines). ``make handoff``
writes the grade's views into ``build/fast/handoff/base/`` and
``build/fast/handoff/reshape/``, with the file names of the 893 MHz views
(Hand-off files). Figures below are those of run ``fix_b``, the layouts of
release 1.6, and their sign-off runs, unless another run is named.

What changes for the top is the clock, the time left inside at the ports,
the power and the hold needs:

.. list-table:: The 1 GHz grade against the 893 MHz grade
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 893 MHz grade
     - 1 GHz grade
   * - ``core_clk`` period
     - 1.120 ns
     - 1.000 ns
   * - ``apb_pclk``, scan shift
     - 100 MHz
     - 100 MHz
   * - outside delays the top may use
     - parser 450 ps, queue manager 560 ps, APB and scan 4,000 ps
     - the same
   * - left inside, parser and queue manager ports
     - 635 ps and 525 ps
     - 515 ps and 405 ps
   * - crossings and resets, bound
     - 1,120 ps
     - 1,000 ps
   * - clock insertion at SS (base)
     - 281.5 to 323.7 ps
     - 275.9 to 312.1 ps (reshape 275.5 to 315.4 ps)
   * - clock insertion at FF (base)
     - 171.7 to 192.2 ps
     - 170.0 to 195.4 ps (reshape 169.7 to 197.6 ps)
   * - power at the workload, TT (base)
     - 154.1 mW
     - 168.5 mW (reshape 168.8 mW), 139.3 mW of it in the SRAMs
   * - leakage at SS (base)
     - 2.879 mW, 0.172 mW of it in standard cells
     - 2.890 mW, 0.184 mW of it in standard cells
   * - static drop, worst rail (base, as built)
     - 2.01% VSS
     - 2.19% VSS (reshape 2.21%), and 1.58 to 2.20% over the four bump
       alignments in run ``fast_e`` (not measured again)
   * - descriptors a second
     - 1.786 G
     - 2.0 G

Port timing holds the same budgets at the new period. The tightest port
path is a dispatch word output on the reshape, ``qm_disp_word0[36]``, which
keeps 76.9 ps of its 405 ps. The outputs that the synchronized core reset
gates keep at least 98.3 ps (``qm_disp_valid[1]`` on the reshape) of their
405 ps, and ``parse_ready`` at least 113.7 ps (on the base) of its 515 ps
(sign-off, ``slack``). Setup slack at SS is +32.6 ps on the base and
+18.6 ps on the reshape.

Every register-to-register path keeps at least 12.6 ps of hold at the fast
corner beyond the 8 ps of uncertainty, and every path from an input at
least 11.3 ps (``scan_in[15]`` on the reshape), in both modes. Flat chip
timing therefore has the 6 ps that it may take, and the top needs to give
no input of either outline a minimum delay. A top that takes both grades
gives ``scan_in`` the 2 ps that the 893 MHz reshape asks (Port budgets).

.. list-table:: Worst hold at FF by path class (base by ``make GRADE=fast hold-paths``, reshape from sign-off's ``slack``)
   :header-rows: 1
   :widths: 28 36 36

   * - Paths
     - 1 GHz base
     - 1 GHz reshape
   * - register to register
     - +12.7 ps, one ring entry of bank 1's queue to a scan input of the
       next
     - +12.6 ps, the same path
   * - from an input
     - +11.6 ps, ``scan_in[15]`` to a scan input of the APB bridge's write
       data
     - +11.3 ps, the same path
   * - to an output
     - +48.3 ps, ``scan_out[0]``
     - +47.3 ps, ``scan_out[0]``

The grade has no SLVT cells, so its leakage at SS is close to the 893 MHz
grade's. The leakage of the SRAMs is that of their typical view at every
corner, and is an estimate (SRAM views).


Compact outline
===============

Release 1.4 adds the block in a compact outline for a floorplan that has
less room for it: die 227.88 x 113.94 um (25,964.6 um2), 10.5% less than the
base, with the function of release 1.6 (the patched RTL) at 893 MHz, all 21
macros and the limits of the 893 MHz grade (``make GRADE=compact``, sign-off
configuration ``rss_compact``). Figures below are those of run ``fix_b``,
the layout of release 1.6, and its sign-off run, unless another run is
named.
``make handoff`` writes its views into ``build/compact/handoff/compact/``,
with the file names of the other outlines (Hand-off files).

The slot. The die is exact, with the core 1.08 um inside it on every side,
as in the base. The pins keep the base's interfaces, sides, layers, order
and pitches: ``core_clk`` and ``core_rst_n`` at the southwest corner, the
parser's pins on the west edge and the queue manager's on the east edge on
M4 at 0.528 um, APB, ``irq`` and scan on the south edge on M5 at 0.480 um up
to x = 60.7 um, nothing on the north edge. The west and south rows stand
where they stand in the base, counted from the die's southwest corner; the
east row is centred on the core as in the base, so it sits 3.216 um lower
(``make GRADE=compact check-pins``). The supply pins are the M8 and M9
straps at the base's pitches, and the bumps stay on the 40 um pitch.

.. list-table:: The compact outline against the base
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Base (893 MHz)
     - Compact
   * - die
     - 240.84 x 120.42 um
     - 227.88 x 113.94 um
   * - utilization, routed
     - 52.6%
     - 60.7%
   * - history RAM (R)
     - centred in height, x = 69.9 um
     - against the north edge, x = 63.9 um
   * - east pins
     - centred on the core
     - centred on the core, 3.216 um lower
   * - clock insertion at SS
     - 281.5 to 323.7 ps
     - 271.4 to 311.6 ps
   * - clock insertion at FF
     - 171.7 to 192.2 ps
     - 166.8 to 186.1 ps
   * - power at the workload, TT
     - 154.1 mW
     - 153.9 mW, 128.1 mW of it in the SRAMs
   * - leakage at SS
     - 2.879 mW
     - 2.878 mW, 0.171 mW of it in standard cells
   * - static drop, worst rail
     - 2.01% VSS as built
     - 1.83% VSS as built, and 1.57 to 1.83% over the four bump alignments
       in run ``compact_b`` (not measured again)
   * - minimum input delay asked of the top
     - none
     - none
   * - spare cells
     - 1,812 in 151 clusters
     - 1,536 in 128 clusters, the same types and reach rule
   * - step after routing
     - none
     - a hold ECO for paths from the inputs (``flow/hold_eco.tcl``), then
       the shift-mode ECO (``flow/shift_eco.tcl``)

Hold. Every register-to-register path keeps at least 12.9 ps of hold at
the fast corner beyond the 8 ps of uncertainty, every path from an input at
least 14.0 ps and every path to an output 48.0 ps (``make GRADE=compact
hold-paths``), so flat chip timing has the 6 ps that it may take and the
top needs to give no input a minimum delay. Setup at SS is +43.6 ps, and
the outputs that the synchronized core reset gates keep at least 131.2 ps
(``qm_link_up``) of their 525 ps.

What else differs. The netlist is the patched RTL's synthesized at
1.120 ns, as in the patched outlines, laid out afresh, so instance names
and places differ from the base's; equivalence with the patched RTL
is proved (sign-off ``equiv``). There is no reshape of this outline and no
moved-cell list. Its design repair saw the scan test trees with the test
ports free, so their slew is repaired in the layout itself.


Hand-off files
==============

``make handoff`` writes the views of all seven outlines: the two of 1.1,
their patched versions (releases 1.2 and 1.6), the two of the 1 GHz grade
and the compact outline. ``make handoff-base``, ``make handoff-reshape``,
``make handoff-eco`` and ``make handoff-reshape_eco`` build one each, ``make
handoff-fast`` the 1 GHz pair and ``make handoff-compact-grade`` the compact
outline. Each outline has its own folder, ``build/handoff/base/``,
``build/handoff/reshape/``, ``build/handoff/eco/``,
``build/handoff/reshape_eco/``, ``build/fast/handoff/base/``,
``build/fast/handoff/reshape/`` and ``build/compact/handoff/compact/``, with
the same file names.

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
     - constraints of each mode as read on the routed block. The shift
       constraints hold ``scan_en`` at 1 on the scan flops' SE pins, not on
       the port (Port budgets).
   * - ``rss_slow.rpt``, ``rss_fast.rpt``
     - worst slack, clock insertion and leakage at each corner
   * - ``moved_instances.txt``
     - reshape only, the standard cells that its ECO moved, written by
       ``scripts/moved_instances.py`` from the base and reshaped DEFs
   * - ``spare_cells.txt``
     - every spare cell with its type, master, place and orientation,
       written by ``scripts/spare_report.py`` from the outline's DEF. On the
       patched outlines the last column says whether the spare is free or
       used, and what a used one serves.
   * - ``functional_changes.txt``
     - patched outlines only, every spare that the patch used and every pin
       that it moved, with the nets before and after, as
       ``eco/functional.tcl`` wrote them


Known limitations
=================

* The SRAM views are typical-only fakes, so every figure through an SRAM is
  an estimate, and the slow and fast corners share one set of RC rules (see
  SRAM views and Hand-off files).
* Hold at the fast corner of the reshaped outline has 4.7 ps on
  ``scan_in[11]``, so the top must give ``scan_in`` a minimum delay of
  2 ps there (Port budgets). The 1 GHz grade and the compact outline need
  none (1 GHz grade, Compact outline).
* The compact outline's input paths keep their hold margin through a hold
  ECO after routing (run ``compact_b``); its first layout had 2.6 ps on
  ``scan_in[9]``.
* One mutant survives, within the bars. It inverts the write clock of hold
  file H1, which no port can see (*Surviving mutants*).
* The kit's DRC deck ran on 65 of the die's 325 windows, as the sign-off
  command samples them.
* The project's own equivalence job finds a one-gate change at an output
  within its budget, but not one deep in the logic (*Own checks and their
  failing inputs*).

Low-power derivative
====================

Release 1.5 adds a low-power derivative of the 893 MHz block for the same
slot: the base's die (240.84 x 120.42 um), pins on the base's tracks and
macros at the base's places, with the function of release 1.6 and clock
gating on the SRAM ports and on 374 register groups (``make
GRADE=low_power``, sign-off configuration ``rss_low_power``). It is a drop-in
replacement for the base at the top: the LEF abstract has the same
outline, pins and blockage layers, and the ports, registers and software
view of the interface specification do not change. Figures below are those
of run ``fix_b``, the layout of release 1.6, and its sign-off run. ``make
handoff`` writes its views into ``build/low_power/handoff/low_power/``, with
the file names of the other outlines (Hand-off files), and
``power_parts.txt`` with the power by part at the workload.

.. list-table:: The low-power derivative against the base
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Base (893 MHz)
     - Low-power derivative
   * - die, pins, macros
     - 240.84 x 120.42 um
     - the same (``make GRADE=low_power check-pins``, ``check-macros``)
   * - power at the workload, TT
     - 154.1 mW
     - 76.3 mW, an estimate (see below)
   * - leakage at SS
     - 2.879 mW
     - 2.904 mW, 0.197 mW of it in standard cells
   * - static drop, worst rail
     - 2.01% as built
     - 0.89% as built
   * - clock insertion at SS, registers and macro pins
     - 281.5 to 323.7 ps
     - 275.5 to 325.5 ps
   * - clock insertion at FF
     - 171.7 to 192.2 ps
     - 169.7 to 203.4 ps
   * - setup at SS
     - +61.8 ps (1.6 patch)
     - +56.6 ps
   * - minimum input delay asked of the top
     - none
     - none
   * - cells, synthesized
     - 64,382 (1.6 RTL)
     - 52,427
   * - utilization, routed
     - 52.6%
     - 49.5%
   * - spare cells
     - 1,812 in 151 clusters
     - the same lattice and types
   * - step after routing
     - none
     - a hold ECO for paths from the inputs (``flow/hold_eco.tcl``), then
       the shift-mode ECO (``flow/shift_eco.tcl``)

Power. The figure is sign-off's power at typical on the workload's activity
with each SRAM at the limits' 1.5 mW, which sign-off counts on top of the
views. The SRAM clock pins draw 23.8 mW against 93.8 mW in the base, as the
fake views count it: they charge each clock edge whether or not the port is
enabled. A compiled macro with an internal enable already draws less in
an idle cycle, so on real views the base would draw less than 154 mW and the
saving would be smaller. Power planning at the top should take 76 mW as an
estimate and use the register part (sequential 8.6, clock tree and gates
6.0, combinational 3.6 mW) as the firmer figure.

The clock gates as the top's timing sees them. There are 413 gates inside
the block. Each macro clock pin has its own ICGx8DC, enabled by that port's
enable, and the register gates sit below the four quadrant taps of the
block's own tree. All of them lie behind ``core_clk``, so the top sees one
clock pin, as before: the Liberty views carry the block's insertion at each
corner and no generated clock. In scan shift ``scan_en`` opens every gate,
so the chains shift as in the base. A gate's functional enable comes from
registers inside the block, and its test enable from ``scan_en``, which
the functional mode holds at 0, so the top has no path of its own to a
gate. The shift constraints hold ``scan_en`` at the scan flops' SE pins
and leave the gates' test enable free, so that the clock passes every gate
and the 7,270 registers behind the gates are timed in shift too (Port
budgets). The corner reports' clock lines count the gates' own clock pins
too, and so read 261.0 ps as the earliest at SS, before the registers.

Hold. At the fast corner every register-to-register path keeps at least
9.1 ps beyond the 8 ps of uncertainty, every path from an input 13.8 ps and
every path to an output 47.0 ps, in both modes (sign-off, ``slack``), so
flat chip timing has the 6 ps that it may take and the top gives no input a
minimum delay. The worst register path is a scan hop into a gated ring
entry of bank 11. ``make GRADE=low_power hold-paths``, which splits the
gated registers from the others, was not run again on this layout.

What else differs. The netlist is the low-power RTL's synthesized at
1.120 ns, laid out afresh, so instance and register names differ from the
base's (the gated ring entries are ``g_column[c].g_row[r].entry`` in each
bank queue). Equivalence of the netlist with the low-power RTL is proved
(sign-off ``equiv``); equivalence with the patched RTL without gating is
not (*rss specification*, Low-power derivative). Its design repair ran with
the test ports free, as in the compact outline, so no slew step follows
routing.
