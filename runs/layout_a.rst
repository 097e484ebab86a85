Routed layout a
===============

This is the first run to reach GDS and the hand-off views, with the clock
tree of ``cts_gates.rst`` and ``cts_srams.rst``, the layer adjustments of
``grt_m6_seam.rst`` and the pin and bank fixes of ``drt_macro_pins.rst``.
The netlist is the synthesis of the RTL with four drain slots.

Timing
------

Slack is given in ps at the slow corner (SS, 0.63 V, 100 C) and the fast
corner (FF), with the SDC's derates. The tree and global-route figures use
estimated wires, the routed figures the extracted SPEF, and the sign-off
figures the sign-off command's own extraction (functional mode).

==================  ===========  ==========  ===========  ==========
Stage               Setup slow   Hold slow   Setup fast   Hold fast
==================  ===========  ==========  ===========  ==========
clock tree          +33.8        +15.0       +267.4       +10.0
global route        +27.9        +35.6       +321.3       +11.3
routed              +40.4        +35.0       +329.5       +10.1
sign-off            +50.4        +34.7       +339.5       +10.1
==================  ===========  ==========  ===========  ==========

The total negative slack is zero at every stage and corner. In the shift
mode the worst setup slack is +834.6 ps and hold is as in the functional
mode.

Clock tree
----------

Insertion delay and skew of the routed tree, over every register and
macro clock pin, without derates:

==========  =======  ==================  ========  ========
Clock       Corner   Insertion (ps)      Mean      Skew
==========  =======  ==================  ========  ========
core_clk    slow     251.1 to 326.8      290.4     75.7
core_clk    fast     148.9 to 201.0      179.8     52.1
apb_clk     slow     70.7 to 77.3        76.3      6.6
apb_clk     fast     37.9 to 41.7        40.9      3.8
==========  =======  ==================  ========  ========

Both limits (350 ps and 80 ps) hold, but the skew at the slow corner has
only 4 ps to spare. The routed tree of the northeast quadrant came out
about 25 ps slower than the others (122 to 138 ps below its tap, against
82 to 94 ps in the southwest), the gated rebalancer registers about 20 ps
early and the SRAMs about 15 ps late. The tree builder balances each tap
net on its own, so nothing evens out the quadrants.

Layout
------

=====================================  ==============================
Figure                                 Value
=====================================  ==============================
global-route overflow                  0
detailed-route violations              0
standard cells (with taps)             73,017, 10,392 um2
utilization (cells over free core)     42.3%
SLVT cells                             0
LVT cells                              4,641
hold buffers (tree, global route)      874, 492
=====================================  ==============================

The utilization is below the 50% of the outline because the netlist has
shrunk since the outline was sized (``CORE_CELL_AREA`` of 12,160 um2).

From placement to GDS the run took about 5 minutes on 4 threads, with a
peak of 1.9 GB (clock tree 65 s, global route 30 s, detailed route 36 s).

Sign-off
--------

``signoff run --only slack,electrical,clocks`` on this DEF:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 742 s
   PASS  slack        36 of 36 items passed, 744 s
   PASS  clocks       16 of 16 items passed, 2031 s
   figures: period_ns=1.12 setup_slack_ns=0.050398 hold_slack_ns=0.010123

Its clock figures were a mean core clock arrival of 283 ps at SS and 177 ps
at FF, a skew of 52.6 ps by its own measure, 19.7 ps of skew among the port
registers and a clock slew of 31.4 ps. The clocks check ran for 34 minutes
because another sign-off run shared the machine.

The slack figures rest on the typical-only SRAM views and are estimates
where a path touches a macro.
