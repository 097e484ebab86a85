Reshape g: the reshaped outline of release 1.1
==============================================

``make reshape`` ran on the base of layout_g with the released strip:
the reshaped core keeps 4,207 sites, as at release 1.0, and the cut checks
that utilization reaches at least 55% (*rss specification*, Reshape).

.. image:: layout_spares_reshape.png
   :width: 480

.. code-block:: text

   reshape: 1_cut cell_area_um2=11108.1
   reshape: 1_cut rule_width_um=230.954
   reshape: 1_cut new_core_width_um=227.178
   reshape: 1_cut strip_depth_um=11.502
   reshape: 1_cut die_um=229.338 x 120.420
   reshape: 1_cut utilization_before_pct=52.62
   reshape: 1_cut utilization_after_pct=56.24

The strip's 3,395 cells were placed within 32.8 um of the new edge, every
other cell locked. Repair put 41 moved clock buffers back among their sinks.
The incremental global route rewired 17,244 nets. Its first timing was
-19.6 ps at the slow corner, the second repair brought it to +42.5 ps, and
one gcell edge stayed over its adjusted capacity. Detailed routing finished
with no violation, and no register was copied or lost.

No spare cell lies in the strip, so the cut moved none of them. The spare
report compares the two DEFs:

.. code-block:: text

   spares: in the strip 0
   spares: against the base ..., 1812 base spares, 0 missing, 0 moved or changed, 0 not in the base
   spares: PASS

Ten of the 136 dispatch output registers moved, by a site or two, where
repair resized a neighbour. The two valid registers, which the placer
leaves at the east edge, are among the strip's cells.

The whole sign-off run (``signoff run signoff/rss_reshape.toml --record``)
passed:

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS rss_reshape: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Release 1.0 and 1.1 reshape
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - reshape_f
     - reshape_g
   * - die
     - 229.338 x 120.42 um
     - 229.338 x 120.42 um
   * - utilization after the cut, as built
     - 55.00%, 55.09%
     - 56.24%, 56.21%
   * - standard cells moved (share)
     - 3,993 (5.7%)
     - 3,986 (5.5%)
   * - cells added, resized
     - 244, 3,494
     - 330, 4,554
   * - setup, SS and FF
     - +42.9 ps, +310.3 ps
     - +52.5 ps, +318.0 ps
   * - hold, SS and FF
     - +32.2 ps, +10.5 ps
     - +25.8 ps, +4.7 ps
   * - hold at FF, register to register (``make hold-paths``)
     - not measured
     - +12.0 ps
   * - hold at FF, from an input (``make hold-paths``)
     - +10.5 ps (``apb_psel``)
     - +4.7 ps (``scan_in[11]``)
   * - static drop, worst rail
     - 2.02% (VSS)
     - 2.02% (VSS)
   * - power at TT on the workload
     - 154.2 mW
     - 154.4 mW

The worst hold path at the fast corner is ``scan_in[11]`` into a scan input
of bank 6's write data, +4.7 ps. Repair at global route had left it at
14.1 ps, and detailed routing of the reshape's rerouted nets took the rest.
It is a port path, whose minimum input delay of 0 the top must keep (see
*rss integration*, Port budgets). Every register-to-register path keeps at
least 12.0 ps. The fast-corner setup figure of reshape_f in the README of
release 1.0 was +375.6 ps, the worst register path alone; the sign-off
figure, which also counts the output paths, was +310.3 ps.
