Reshape e: the reshaped outline, routed clean
=============================================

The queue manager takes a strip of our east edge. ``make reshape`` cuts it
off the routed base database as an ECO and writes the result as the flow
variant ``reshape``, next to ``base``, which it only reads. The RTL,
constraints and netlist are those of the base. The run takes six minutes
on four threads, from the cut to the GDS.

.. image:: reshape_e_route.png
   :width: 480

Steps
-----

Each step writes its database and a key=value record
(``reshape_N_step.odb`` and ``.txt``) into the variant's results, so that a
change restarts from the step that it touches.

============  ==========================  ==========================================
Step          Script                      Work
============  ==========================  ==========================================
1 cut         ``eco/reshape.tcl``         strip depth, die, core, rows, end caps,
                                          supply grid, east pins, tracks
2 place       ``eco/legalize.tcl``        the strip's cells into bins west of the
                                          edge, all other cells locked
3 repair      ``eco/repair.tcl``          moved clock buffers among their sinks,
                                          clock nets, slew and timing repair
4 grt         ``eco/global_route.tcl``    incremental global route of the changed
                                          nets, second repair on the routes
5 route       ``eco/detail_route.tcl``    detailed route, fill, grid and register
                                          checks, written as ``6_1_fill.odb``
6 final       the flow's own stages       final report and GDS merge, then
              ``eco/final_slack.tcl``     slack and limits at each corner
============  ==========================  ==========================================

The strip depth follows from the base database's own standard-cell area
with taps, 10,403.3 um2. That is 50.7 um2 less than the 10,454 um2 of
layout_b that the plan uses, so the strip is 18.576 um deep where the plan
derives 17.78 um:

.. code-block:: text

   reshape: 1_cut exact_width_um=220.1184
   reshape: 1_cut new_core_width_um=220.104
   reshape: 1_cut strip_depth_um=18.576
   reshape: 1_cut die_um=222.264 x 120.420

The cut removed 659 taps and gave each of the 438 cut rows a tap as its end
cap. It took 1,774 supply shapes and 5,708 vias past the edge out, cut 966
rails and straps and 461 rail via arrays at the edge, and removed one VSS
strap on M9 that straddled it. The grid check of each supply net found it
whole after fill, and it failed as it should on a copy with one cut rail
via array taken out (20 cell pins cut off). All 165 east pins
moved west by the strip depth, in their order, layer and pitch.

Results
-------

=====================================  =================  ==========================
Figure                                 base               reshape_e
=====================================  =================  ==========================
die (um)                               240.84 x 120.42    222.264 x 120.42
core width                             238.68 um          220.104 um
utilization at the base cell area      49.28%             55.00%
utilization at the routed cell area    49.28%             55.39%
standard cells moved                   0                  6,372 (8.77%)
cells added                            0                  852 buffers, 96 inverters,
                                                          438 end caps
cells resized                          0                  4,934
taps removed                           0                  659
registers copied                       0                  none
setup slack, slow (final report)       +60.0 ps           +31.7 ps
hold slack, fast (final report)        +4.8 ps            +3.8 ps
setup slack, SS (sign-off)             +66.0 ps           +46.0 ps
hold slack, FF (sign-off)              +4.9 ps            +4.7 ps
router violations                      0                  0
static drop, flow's own sources        1.30%, 1.29%       1.51%, 2.12%
core_clk latency, slow (placement)     254 to 336 ps      254 to 374 ps
=====================================  =================  ==========================

Of the moved cells, 5,259 are the strip's own and the rest are clock
buffers and resized cells that the legalizer had to shift. The slack at
each corner on the extraction, from ``reshape_6_final.txt``, is +31.7 ps
(slow) and +297.9 ps (fast) for setup, and +23.8 ps (slow) and +4.4 ps
(fast) for hold, with no slew, load or fanout violation. The register
report (``reshape_register_copies.txt``) reads:

.. code-block:: text

   registers: 13342 in the reshape, 13342 in the base
   copied registers: none

Sign-off
--------

The sign-off command ran its placement, routing, electrical and slack
groups on the variant's DEF and GDS, from a copy of the configuration that
points at them:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 26 s
   PASS  routing      6 of 6 items passed, 873 s
   PASS  electrical   13 of 13 items passed, 1034 s
   PASS  slack        36 of 36 items passed, 1036 s
   figures: die_area_um2=26765 core_area_um2=26029 cell_area_um2=10318 ...
     setup_slack_ns=0.045984 hold_slack_ns=0.004745

Setup slack is +46.0, +276.5 and +335.9 ps at SS, TT and FF, and hold
slack +23.4, +12.2 and +4.7 ps, the worst hold path being the base's, from
``scan_in[15]`` into the APB bridge. The other groups (equivalence, drop
with the bump sources, the kit's DRC and LVS and the rest) were not run on
the reshape.

Weaknesses
----------

The moved cells fill a band of about 47 um west of the edge to 85%, and
the global route ends with 702 gcell edges over its adjusted capacity by
766 tracks, all within the free tracks, where the base ended with none. The
router closed, but the RUDY map of the east band is well over 100%.

To keep the bank queues beside the last banks whole, the moved cells avoid
the far side of a macro at a price of 50 um, so one cell moved 126.6 um.
The moved flops also left the clock tree 38 ps later at its latest leaf.
Setup slack fell from +60 to +31.7 ps in the final report.

The drop figures above come from the flow's own analysis with its default
sources. The bump sources of the sign-off configuration still follow the
base straps and must be made again from the reshaped DEF. The removed VSS
strap on M9 at the east edge raises the VSS drop.
