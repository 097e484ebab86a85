Reshape a: the strip cut off, router left 107 violations
========================================================

The first run of the reshape (``make reshape``, the scripts in ``eco/``)
on the routed base database. The strip depth comes from the base's own
standard-cell area, 10,403.3 um2 with taps, rather than the 10,454 um2 of
layout_b that the floorplan used, so it is 18.576 um deep instead of the
planned 17.78 um:

.. code-block:: text

   reshape: 1_cut cell_area_um2=10403.340
   reshape: 1_cut exact_width_um=220.1184
   reshape: 1_cut strip_depth_um=18.576
   reshape: 1_cut die_um=222.264 x 120.420
   reshape: 1_cut utilization_after_pct=55.00

The cut step removed 659 taps and gave each of the 438 cut rows a tap as
its end cap. In the supply grid it removed 1,774 shapes and 5,708 vias past
the edge, cut 966 rails and straps and 461 rail via arrays at the edge, and
took one VSS strap on M9 that straddled the edge out whole. The 165 east
pins moved west by the strip depth. The grid checks of the supply nets
found both nets whole after fill.

Placement and repair
--------------------

The 5,259 cells of the strip (7.30% of the standard cells) were given the
nearest bin of rows that could take them below 85% utilization, east-most
cells first, with every other cell locked around the legalizer. They moved
27.7 um on average and 53.7 um at most. Repair replaced the 51 moved clock
buffers among their sinks, then resized 4,106 cells and added 244 buffers
at both corners. At 75% the cells spread further and the global route
overflowed more (591 tracks over the adjusted capacity against 424), and at
95% it overflowed by 1,445 tracks, so the limit stayed at 85%.

Global and detailed route
-------------------------

The incremental global route took 14,855 nets (every net of a moved, added
or resized cell, and 51 more with wire past the edge). After the second
repair it left 381 gcell edges over the adjusted capacity by 424 tracks,
with free tracks on all of them, and a setup slack of +26.2 ps at the slow
corner and a hold slack of +10.3 ps at the fast one. The detailed route ran
its 64 iterations in 23 minutes and stopped at 107 violations, all of them
over the last south bank and in the 9.5 um pocket between that bank and the
new edge, 82 of them on M6:

.. code-block:: text

   violation type: Short                 39
   violation type: Lef58EolKeepOut       32
   violation type: Cut Spacing           20
   bbox = (204.2880, 8.5440) - (204.3120, 8.5760) on Layer V5

The final report stopped at extraction on the shorts, so this
run has no parasitics and no GDS. The cause is in the placement. The nets along those
markers join bank queue cells on both sides of the bank, and 484 nets were
torn across the last south bank against 69 in the base. The bank blocks M1
to M4, so each of them crosses on M6, which carried 2,824 um of wire over
the bank against 550 um in the base.

==================================  ============  ============
Figure                              base          reshape_a
==================================  ============  ============
die                                 240.84 um     222.264 um
utilization, base cell area         49.28%        55.00%
moved standard cells                0             5,259 (7.30%)
nets torn across the last S bank    69            484
M6 wire over the last S bank        550 um        2,824 um
setup slack, slow                   +60.0 ps      +26.2 ps
hold slack, fast                    +4.8 ps       +10.3 ps
router violations                   0             107
==================================  ============  ============

The base slacks are those of its final report, the reshape's those of the
global route, since this run has no extraction.
