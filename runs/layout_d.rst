Routed layout d: signals from M2, macro straps
==============================================

The whole sign-off run on ``layout_c`` passed every group but three: ``drc``,
``ir`` and ``record``. This run mends the first two. The netlist, outline,
macros and clock tree are those of ``layout_c``.

.. image:: layout_d_route.png
   :width: 480

DRC
---

The kit's deck found a rule that stock blocks never break:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2630 s
           fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1
           along the direction perpendicular to the M1 length' at (137.53, 33.88)
           in rss, (205.61, 78.97) in rss; stock blocks have none

At each marker the router had laid an M1 jog of 18 nm over a cell pin beside
its V0 (``NEW M1 ( 137349 65475 ) ( * 65493 )`` in ``layout_b``), so the M1
shape around the via was wider than the via. We had opened M1 to signals
because the specification allows M1 to M7, but the stock flow routes from M2,
and cell pins are reached on M1 through their own vias either way. With
``MIN_ROUTING_LAYER = M2`` the deck finds nothing in its windows (65 of the
325, as the sign-off command samples them) and routing stays clean.

Static drop
-----------

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1643 s
           fail drop/VSS: 3.2634 % (at most 3), 22.8 mV at
           u_xbar.g_bank[12].u_bank.u_ram.u_ram (153.706, 105.216)

The worst eight nodes were all bank register files, at 17 to 23 mV, while the
cells around them read 7 to 9 mV. The drop is in the macro connection, not
in the mesh. Each file draws its 1.5 mW through its twenty M4 VSS rails, and
the core's M5 straps, at a 5.4 um pitch, cross an 8.36 um wide file only once
or twice, so a few via stacks carry the whole current. The macro grid now
lays its own M5 straps at a 1.08 um pitch over each macro, tied to the M4
rails below and to M6 above, which gives every rail about seven feed points
of each net.

Results
-------

==================================  =============  =============
Figure                              layout_c       layout_d
==================================  =============  =============
V0.M1.AUX.3 markers (sign-off)      2              0
static drop, worst rail (sign-off)  3.26% (VSS)    2.01%
setup slack, slow (routed)          +45.1 ps       +60.0 ps
hold slack, fast (routed)           +0.5 ps        +4.8 ps
core_clk insertion, slow            254 to 305 ps  270 to 312 ps
core_clk skew, slow / fast          50.4 / 29.1    41.6 / 24.1 ps
utilization, routed                 49.4%          49.3%
overflow, router violations         0, 0           0, 0
==================================  =============  =============

The ``layout_d`` drop and DRC figures come from trial runs of the sign-off
command's ``ir`` and ``drc`` groups on the same flow; the clock figures from
``make check-clock`` on the routed DEF and SPEF. The whole sign-off run on
this layout is recorded in ``signoff.rst``.
