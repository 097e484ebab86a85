Functional d: the patch of release 1.2
======================================

Run d is the patch that release 1.2 carries (``eco/functional.tcl``). The
AND3 of lo_old reads wdata[18:15] == 0 on its wdata[13] pin, which it
already reads on its third pin, so its net becomes lo_new and wdata[14]'s
net is left alone. The rest follows the cones of the 1.1 netlist:

==========================  =====================================  ==================================
Register                    Change                                 Cells
==========================  =====================================  ==================================
EPOCH_LEN[12:0]             the floor NAND2 reads lo_new           pin move on the AND3 of lo_old
EPOCH_LEN[13]               lo_old term tied low, wdata term       two pins of its AO332, tie of c115
                            gated by the floor NAND2
EPOCH_LEN[14]               set when lo_new                        AO21 of c115 (33.9, 34.7 um)
ID bit 16 (read data)       cleared at index 0                     NOR2 of c108 (35.6, 15.3 um)
ID bit 17 (read data)       set at index 0                         AO22 of c108 (34.6, 15.5 um)
==========================  =====================================  ==================================

.. image:: functional_eco.png
   :width: 600

The picture (``make eco-picture OUTLINE=eco``) shows the patch's area of
the base, from x = 2 to 50 um and y = 0 to 46 um, with the register file
macro on the left. The reshape's picture is ``functional_reshape_eco.png``
and shows the same cells in the same places.

Both outlines took the same spares and the same pin moves, and both
routed with no violation:

.. code-block:: text

   functional: 17 nets touched
   functional: route violations=0 antenna_nets=0
   masks: rerouted nets 20: ... clknet_leaf_14_clk_tap_southwest_out ...
   masks: changed masks: M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6
   masks: PASS

Against runs b and c:

=======================  =========  =========  =========
Figure                   b          c          d
=======================  =========  =========  =========
Spare gates used         4          4          3
Spare ties used          1          1          1
Pin moves on the design  6          6          5
Nets rerouted, base      19         19         20
Masks changed, base      M1 to M6   M1 to M6   M1 to M6
Masks changed, reshape   M1 to M7   M1 to M7   M1 to M6
=======================  =========  =========  =========

Twenty nets were routed again on each outline: the 17 that the patch
touched and three that the router moved aside, the clock leaf net
``clknet_leaf_14_clk_tap_southwest_out``, EPOCH_LEN bit 8's wdata term
(``_051117_``) and bit 13's register output (``_028135_``). M5 changes
because six touched nets had M5 in their 1.1 routes, and M6 for a 0.77 um
jog of lo_new at (28.2, 10.4 um). V6 and every layer above it keep the 1.1
shapes on both outlines, and these layers are the [frozen] layers of the
sign-off configurations ``rss_eco`` and ``rss_reshape_eco``.
