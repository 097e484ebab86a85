Compact a: the first and only floorplan of the compact outline
==============================================================

Run ``compact_a`` is the first layout of the compact outline (release 1.4,
flow variant ``compact``, settings in ``flow/compact.mk``): the release 1.2
RTL at 893 MHz in a die of 227.88 x 113.94 um. It was built with ``make
GRADE=compact finish THREADS=4`` in ``build/compact``, after the seam
table below had settled where the history RAM (R) goes. Its global route
closed without overflow and its detailed route without a violation, and
every sign-off group passed but the record, which had no figures yet. Its
floorplan is the one that was signed off, with one step more after routing
(run ``compact_b``, hold from the inputs); no second floorplan was needed.

Seam table (review row R24)
---------------------------

The base's routed demand was read from the final DEF of the 893 MHz base
(the release 1.2 layout, ``2c072e94``) by ``scripts/seam_table.py``:
signal wire segments that cross a vertical line on the horizontal layers
M2, M4 and M6, counted by span of y. The supply is the tracks of each layer
in each span, less the tracks that a power strap crossing the line blocks,
less those over a macro that blocks the layer (the SRAMs block M1 to M4).
The compact supply was read the same way from the placed DEF of this run.
The line through R's column is x = 78.236 um in the base (R at 69.876 to
86.596 um, y 18.192 to 102.192 um, open spans of 17.1 um south and north)
and x = 72.242 um in the compact outline (R at 63.882 to 80.602 um against
the north edge, y 28.848 to 112.848 um, one open span of 27.77 um on the
south side).

.. code-block:: text

   python3 scripts/seam_table.py build/flow/results/asap7/rss/base/6_final.def \
     --cut 78.236 --span south:1.08:18.192 --span overR:18.192:102.192 --span north:102.192:119.34
   python3 scripts/seam_table.py build/compact/flow/rss_placed.def \
     --cut 72.242 --span south:1.08:28.848 --span overR:28.848:112.86

.. list-table:: Horizontal demand across R's column against supply (tracks)
   :header-rows: 1
   :widths: 14 20 20 20 26

   * - Layer
     - Base demand (routed)
     - Base supply
     - Compact supply, R north
     - Demand over compact supply
   * - M2
     - 90 (51 south, 39 north)
     - 771 (385 + 386)
     - 623 (south span)
     - 14%
   * - M4
     - 193 (106 south, 87 north)
     - 713 (356 + 357)
     - 578 (south span)
     - 33%
   * - M6
     - 503 (24 south, 457 over R, 22 north)
     - 1,584 (222 + 1,130 + 232)
     - 1,495 (367 + 1,128 over R)
     - 34%
   * - all three
     - 786
     - 3,068
     - 2,696
     - 29%

The compact outline loses 19% of the M2 and M4 supply across R's column
and 6% of M6, and the frozen netlist keeps the demand, which then takes 29%
of the supply on the average, against 26% in the base. The column itself is
therefore not short of tracks in any arrangement: R centred would give two
spans of 13.9 um with the same M2 and M4 tracks between them. What decides
is the first bank pair east of it. The base's M6 over the south bank row at
the first pair (x = 91.3 um) carried 297 of 367 tracks (81%), against 100
of 378 over the north row and 209 of 839 in the channel between the rows
(M2 231 of 1,392, M4 301 of 1,295); the compact channel has 1,248, 1,160 and
749 tracks on M2, M4 and M6, 10% less, and the rows' M6 the same 367 and
379. The south span of the base also carried more of the crossing than the
north (181 against 148 segments). R was therefore put against the north
edge, so that its one open span of 27.77 um lies on the south side, where
the base's traffic ran. Moving R into the west band was not taken: at 84 um
tall it would block M1 to M4 over most of the lanes' band between the
parser pins and the tables, where the table shows no shortage to cure. The
clock trunk and the H-tree root stay out of the span: the root is at the
core's centre (113.94, 56.97) um in the bank channel, and the trunk crosses
R's column above y = 28.85 um, over R on M6 and M7.

Floorplan
---------

Bands were sized from each band's cells in the routed base at the
outline's density: 10,943 um2 of standard cells over 18,115 um2 of free
core is 60.4%. The west band (lanes, tables, slots, hold buffer, registers
and rebalancer logic) holds 3,049 um2 of cells and 1,966 um2 of macros,
which at 60.4% take 62.8 um of the core's width; R's column holds 228 um2
of cells, which fit in the open span beside it; the bank band and the east
band hold 5,980 and 1,686 um2, which take 147 um, of which the east band
25 um. These are the settings ``REBALANCER_BAND_X = 60``, ``BANK_BAND_X =
80`` (R's east edge at 79.5 um from the core's west edge), ``EAST_BAND_WIDTH
= 25``, ``TABLE_X = 8.0``, ``HOLD_X = 38.0`` and ``HISTORY_EDGE = north``.
The macro script places by query from them:

.. code-block:: text

   outline: die 227.880 x 113.940 um, core 225.720 x 111.780 um (414 rows, 4180 sites), 25231.0 um2
   pins: west 165, east 165, south 118 up to x 60.7 um
   macro: u_rebalancer.u_history.u_ram             fakeram_256x128        63.882   28.848 R0
   macro: reshape strip 0.00 um, bank channel 13.230 um, bank rows end at x 201.824 um
   spares: 128 clusters, 162.4 um2, worst distance from a sampled point to a cluster centre 13.48 um
   output registers: 268 cells moved beside the east pins, west of x 226.692 um

Tables T0 and T1 stand at x = 9.072 um (MY), the hold files at 39.096 um
(R0), and the bank pairs at 81.054, 111.240, 141.426 and 171.612 um (MY,
with their R0 partners 21.6 um east), 30.186 um apart, in rows at y = 1.104
and 84.816 um; the channel between the rows is 55.7 um. Every macro is on
the site grid in x and on an M4 track in y (``make GRADE=compact
check-floorplan``). The pins keep the base's pitches (0.528 um west and
east on M4, 0.480 um south on M5), which fit the lower edges.

Placement
---------

Synthesis of the patched RTL at 1.120 ns gave 64,025 cells (13,980
registers). At placement, with scan flops (13,972 on 16 chains), the two
clock gates, the OCV derates and the uncertainty of the SDC and an ideal
clock (``make GRADE=compact place-slack``, SS):

.. code-block:: text

   place: reset-gated qm_retire_credit       worst +67.2 ps
   place: reset-gated qm_disp_valid          worst +101.5 ps
   place: reset-gated qm_link_up             worst +120.3 ps
   place: reset-gated parse_ready            worst +194.2 ps
   place: from the memories                  worst +94.1 ps
   place: to qm_disp_word                    worst +365.8 ps
   place: from the parser inputs             worst +455.3 ps
   place: register to register               worst +93.3 ps
   place: all                                worst +67.2 ps
   place: total negative slack 0.0 ps

``make GRADE=compact check-floorplan`` on the placed design: utilization
59.7% (10,816 um2 of cells, 18,115 um2 free), west band 59.4%, rebalancer
band 47.5%, bank band 60.6%; 21 macros in R0 or MY on sites and tracks;
pins on their edges, none north; 13,972 of 13,972 scan flops on chains.

The drop estimate on the placed design (``make GRADE=compact place-ir``)
read 0.54% on the worst rail. The same estimate read 0.71% on the 893 MHz
base, whose sign-off drop is 2.01%, so the estimate is a relative figure
only: it put the compact outline below the base, not above it as review
row R25 expects. The sign-off drop is in section Sign-off.

The RUDY map of the placed design (``make GRADE=compact rudy-picture
RUDY_PICTURE=runs/compact_a_rudy.png``) shows the bank channel mostly at
40 to 70%, with a few spots near 80% in its middle, and no hot spot in the
open span beside R; the macros themselves read high because they block the
lower layers:

.. figure:: compact_a_rudy.png
   :width: 720

   RUDY congestion of the placed compact outline. North is up; R is the
   tall macro against the north edge.

Global route
------------

The design repair after placement ran with ``scan_en`` and ``scan_mode``
free (``flow/free_test_ports.tcl``): 14 slew violations before, 0 after.
After the clock tree the worst setup slack was +38.6 ps and hold +14.0 ps
(all corners, the flow's report). The first global routes overflowed by
10,108 tracks on 5,655 edges (the base: 6,499 on 3,776), and the router's
own extra iterations brought that to 0 in 12 iterations (the base needed
5). At iteration 5 the last overflow stood at four edges, two of them at
the corner where R's south-east corner meets the first bank of the south
row:

.. code-block:: text

   comment: capacity:21 usage:25 congestion:4
   bbox = (80.3700, 28.5000) - (80.9400, 29.0700) on Layer -
   comment: capacity:6 usage:6 congestion:1
   bbox = (80.3700, 27.9300) - (80.9400, 28.5000) on Layer -
   comment: capacity:21 usage:19 congestion:1
   bbox = (71.2500, 24.5100) - (71.8200, 25.0800) on Layer -
   comment: capacity:19 usage:18 congestion:1
   bbox = (119.7000, 33.0600) - (120.2700, 33.6300) on Layer -

That corner is the one the seam table pointed at: the span's M2 and M4
traffic that turns north into the bank channel has only the 0.45 um between
R and bank 0. The repairs after global routing (design repair with the test
ports free: 133 slew violations on the global-route parasitics, 3 nets and
4 cells repaired, 0 left; timing repair: worst setup +22.6 ps, 229 hold
buffers) each routed again without overflow, so no congestion report was
written after them. Usage by layer, against the base:

.. list-table:: Global route, final usage by layer
   :header-rows: 1
   :widths: 20 40 40

   * - Layer
     - Base (release 1.2 build)
     - Compact
   * - M2
     - 21.9%
     - 26.4%
   * - M3
     - 27.3%
     - 31.7%
   * - M4
     - 36.3%
     - 41.2%
   * - M5
     - 18.5%
     - 21.0%
   * - M6
     - 26.8%
     - 28.7%
   * - M7
     - 17.0%
     - 18.9%
   * - overflow
     - 0
     - 0

With no overflow and timing met at global route, detailed routing was
started. It ended with 0 violations after the router's own iterations, and
the final report gave a worst setup slack of +20.7 ps.

The test trees are repaired before routing
------------------------------------------

The routed layout was read at SS with the flow's extraction, once with the
functional case analysis and once with ``scan_en`` and ``scan_mode`` free:
0 pins over their slew limit either way. No slew step after routing was
needed, and sign-off's ``electrical`` group passed (section Sign-off).

.. figure:: layout_units_compact.png
   :width: 720

   The compact outline as signed off (run ``compact_b``, this floorplan
   with its hold ECO), drawn by ``make GRADE=compact unit-picture
   OUTLINE=compact`` in the colours of the README's picture.

Sign-off
--------

``make signoff-compact SIGNOFF_CORES=4 THREADS=4`` (no ``--record``) on this
layout gave 28 groups passed and failed ``record`` alone, because
``runs/signoff.csv`` had no ``rss_compact`` rows yet:

.. code-block:: text

   SIGNOFF FAIL rss_compact (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Sign-off figures of compact_a
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - compact_a
   * - setup, func, SS / TT / FF
     - +40.6 / +238.7 / +311.9 ps
   * - hold, func, SS / TT / FF
     - +25.2 / +12.3 / +2.6 ps (FF: ``scan_in[9]``)
   * - static drop, worst rail
     - 1.83% VSS, at bank 14's file in the north row
   * - power at the workload, TT
     - 154.1 mW, 128.1 mW of it in the SRAMs
   * - cells
     - 64,004 synthesized, 71,178 placed
   * - ``electrical`` (slew, capacitance, fanout in every mode)
     - passed, with no slew step after routing

Of the own checks, six passed (scan, xprop, clock, vt, floorplan, spares).
The pin check failed on the supply pins, whose M8 and M9 straps follow the
outline and so cannot match the base's; ``scripts/check_pins.py
--shifted`` now leaves supply pins to the floorplan check, which holds
their layers, and still fails on a signal pin moved by one track (the
planted fault ``compact_pin_one_track``). The hold of +2.6 ps from
``scan_in[9]`` would have asked the top for a minimum input delay, which
the targets forbid; run ``compact_b`` mends it.
