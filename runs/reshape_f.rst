Reshape f: the reshaped outline on the base of layout e
=======================================================

Runs reshape_a to reshape_e built the reshape on the base of layout_d, with
bank queues of 16 entries. Once the queues grew to 18 entries (layout_e),
``make reshape`` ran the same scripts on the new base without a change.
The base now routes 10,863.3 um2 of standard cells with taps, so the rule
gives a shallower strip than on layout_d.

.. image:: layout_units_reshape.png
   :width: 480

The picture (``make unit-picture OUTLINE=reshape``) colours the cells by
unit as in the README. The crossbar's retire FIFOs and credit returns that
stood in the strip now fill the band just west of the new edge.

.. code-block:: text

   reshape: 1_cut cell_area_um2=10863.339
   reshape: 1_cut exact_width_um=227.1906
   reshape: 1_cut new_core_width_um=227.178
   reshape: 1_cut strip_depth_um=11.502
   reshape: 1_cut die_um=229.338 x 120.420
   reshape: 1_cut utilization_before_pct=51.46
   reshape: 1_cut utilization_after_pct=55.00

The cut removed 659 taps and gave each of the 438 rows a tap as its end
cap. The strip's 3,423 cells were placed within 38.2 um of the new edge
(mean move 18.0 um), every other cell locked. Repair put 33 moved clock
buffers back among their sinks, and the incremental global route rewired
13,442 nets, 128 of them for wires past the edge. At global route the
first timing was -22.8 ps at the slow corner and the second repair brought
it to +18.7 ps, with one gcell edge left over its adjusted capacity.
Detailed routing finished with no violation. The register report reads:

.. code-block:: text

   registers: 13982 in the reshape, 13982 in the base
   copied registers: none

The whole sign-off run on the result (``signoff run
signoff/rss_reshape.toml``, folder ``reshape_full_a``) passed 29 checks,
with ``record`` failing only because runs/signoff.csv had no row of the
reshape yet.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 564 s
   PASS  equiv        6 of 6 items passed, 613 s
   PASS  slack        36 of 36 items passed, 754 s
   PASS  ir           2 of 2 items passed, 2706 s
   PASS  goals        6 of 6 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s

.. list-table:: Base and reshape
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - layout_e (sign-off)
     - reshape_f (sign-off)
   * - die
     - 240.84 x 120.42 um
     - 229.338 x 120.42 um
   * - utilization by the plan's rule
     - 51.5%
     - 55.0% (C of the base), 55.1% as built
   * - standard cells moved
     - 0
     - 3,993 (5.7% of 69,694 placed cells)
   * - cells added, resized
     - 0, 0
     - 244, 3,494
   * - setup, SS and FF
     - +47.6 ps, +371.2 ps
     - +42.9 ps, +375.6 ps
   * - hold, SS and FF
     - +25.2 ps, +2.4 ps
     - +32.2 ps, +10.5 ps
   * - router violations
     - 0
     - 0
   * - static drop, worst rail
     - 2.01% (VSS)
     - 2.02% (VSS)
   * - power at TT on the workload
     - 153.8 mW
     - 154.2 mW

The reshape's sources for the drop check were generated again from its DEF.
Four VSS bumps fall in the strip, and the 24 left feed 170 points. The
worst node is bank 12's register file in both outlines, so losing the east
bumps costs almost nothing.

The worst hold path at the fast corner is now ``apb_psel`` into the APB
bridge (+10.5 ps), where the base's was ``scan_in[8]`` into bank 3's write
data (+2.4 ps). Setup lost 4.7 ps at the slow corner, on the rebalancer's
score path from the history RAM, which lies west of the moved cells.
