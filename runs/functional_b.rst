Functional b: router on the base flow's layers
==============================================

Run b kept run a's patch and gave the detailed router M2 to M7. Each new
gate took the free spare nearest to the middle of the gates it joins:
cluster c108 for the OA21, the NOR2 and the AO22, c115 for the AO21, and
the tie of c115 holds the dropped term of bit 13 low.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   functional: route violations=0 antenna_nets=0

On the base 19 nets were routed again, 18 touched by the patch and one
clock leaf net (``clknet_leaf_14_clk_tap_southwest_out``) that the router
moved aside. Components and special nets were unchanged. The sign-off
command's logic group passed on this database against the patched RTL's
netlist:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 62 s
   PASS  crossings    7 of 7 items passed, 189 s
   PASS  equiv        6 of 6 items passed, 209 s
   PASS  frozen       11 of 11 items passed, 277 s
   PASS  rtl          7 of 7 items passed, 769 s
   cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 19

The masks did not hold as well as wanted. The base changed M1 to M6, and
the reshape M1 to M7. Three nets run 13 to 26 um north from the
wdata[18:13] gates near y = 8 um to the EPOCH_LEN cones near y = 29 to
35 um (lo_new, wdata[18:15] == 0 and bit 14's set term), and where M3 and
M5 are full the router takes the next vertical layer. On the reshape that
was M7, for wdata[18:15] == 0 into the AO21 at c115:

.. code-block:: text

   masks: FAIL held layer M7 changed: 3 added, 0 removed, e.g. added M7 ... of net _027375_

The touched nets' own 1.1 routes reach M5 and M6 (wdata[14] runs 23 um
from its register at x = 5.9 um on M5 and M6), so rerouting them changes
those masks whatever the new wires use.
