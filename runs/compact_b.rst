Compact b: hold from the inputs, by ECO on the routed database
==============================================================

Run ``compact_a`` routed clean and passed every sign-off group (section
Sign-off of its record), but its worst hold path from an input stood at
+2.6 ps at FF in sign-off's ``slack``:

.. code-block:: text

   scan_in[9]  -> u_xbar.g_bank[5].u_bank.write_data[7]$_DFF_P_/SI   +2.6 ps
   scan_in[7]  -> ...                                                 +8.7 ps
   scan_in[12] -> ...                                                +10.8 ps

The outline's targets ask no minimum input delay of the top, and flat chip
timing may read a path 6 ps worse than the block alone, so +2.6 ps would
have made the top give ``scan_in`` 4 ps, as the 1 GHz base does. The
register-to-register paths kept +12.3 ps and are not affected.

Cause. The flow repairs hold once, after global routing, on the router's
estimates, to the margin of 14 ps. The flow's final report on the routed
wires reads the same path at +0.73 ps: the input delay is referenced to a
register clock pin of the north-west quadrant (158.8 ps at FF), the
capturing flop of bank 5 sits on a south-east leaf (190.7 ps), and the
detailed routes of the path came out longer than estimated. The repair
saw the path at the margin and the routing took it away.

Fix. ``flow/hold_eco.tcl`` runs after detailed routing for the compact
outline (``ROUTE_ECO_TCL``). It extracts the routed wires as the final
report does and, for every path from an input whose hold is under the
flow's margin, puts a buffer in front of the endpoint, round by round until
each has the margin; then it places the new cells with every other cell
locked, routes their nets again and fills. A first version called the
flow's own hold repair instead: it reached the margin too, but inserted
1,427 buffers and resized 192 cells for 15 endpoints under the margin, so
it was replaced before it was kept.

.. code-block:: text

   hold eco: routed, worst hold 0.73 ps, margin 14 ps
   hold eco: round 0, u_xbar.g_bank[5].u_bank.write_data[7]$_DFF_P_/SI at 0.73 ps, buffer hold_eco_0
   hold eco: round 0, u_xbar.g_bank[2].u_bank.write_data[6]$_DFF_P_/SI at 5.88 ps, buffer hold_eco_1
   ...
   hold eco: round 0, u_apb_bridge.addr[10]$_DFFE_PP_/D at 13.97 ps, buffer hold_eco_10
   hold eco: round 1, u_xbar.g_bank[5].u_bank.write_data[7]$_DFF_P_/SI at 12.54 ps, buffer hold_eco_11
   hold eco: 12 cells added or resized
   hold eco: worst hold 0.73 ps before, 13.09 ps after

The ECO's detailed route ended with 0 violations, and the flow's final
setup slack stayed +20.7 ps (the same path as before). The worst hold of
13.09 ps after it is a register-to-register path, which the ECO leaves
alone.

Sign-off
--------

The layout was rebuilt in ``build/compact`` by ``make GRADE=compact
finish``; its final DEF (``f92807f9...``) equals the one of the first try
in a scratch folder, byte for byte. ``make signoff-compact SIGNOFF_CORES=4
THREADS=4 SIGNOFF_FLAGS=--record`` then gave SIGNOFF PASS and wrote the
outline's figures to ``runs/signoff.csv``; the own checks passed, 7 of 7:

.. code-block:: text

   N/A   record       27 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rss_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own compact: 7 passed, 0 failed

.. list-table:: Figures of compact_b
   :header-rows: 1
   :widths: 40 40 20

   * - Figure
     - compact_b
     - Run
   * - setup, func, SS / TT / FF
     - +40.6 / +238.7 / +311.9 ps, SS: R's read data into the
       rebalancer's score
     - sign-off ``slack``
   * - setup, shift, SS
     - +865.6 ps
     - sign-off ``slack``
   * - hold, func, SS / FF
     - +36.3 / +12.3 ps
     - sign-off ``slack``
   * - hold at FF by class, func
     - register to register +12.3 ps, inputs +13.4 ps (``apb_paddr[11]``),
       outputs +49.0 ps (``irq``)
     - ``make GRADE=compact hold-paths``
   * - outputs gated by the core reset, SS
     - +104.5 ps (``qm_retire_credit[1]``)
     - sign-off ``slack``
   * - slew, capacitance
     - 0 pins over in every mode; worst slew 222.6 ps of 320 ps at SS
     - sign-off ``electrical``
   * - clock insertion SS / FF
     - 274.2 to 318.9 ps / 168.6 to 192.6 ps
     - ``make check-clock``
   * - clock skew SS / FF
     - 44.7 / 24.1 ps
     - ``make check-clock``
   * - static drop, worst rail, as built
     - 1.83% VSS, bank 14's file (175.8, 98.7) um
     - sign-off ``ir``
   * - static drop at the four bump alignments
     - built 1.83% VSS, x 1.74% VSS, y 1.57% VDD, xy 1.60% VDD
     - ``make GRADE=compact ir-alignments``
   * - utilization, routed
     - 60.9% (11,028 um2 of 18,115 um2); west band 61.1%, bank band 61.7%
     - ``make GRADE=compact check-floorplan`` on the final DEF
   * - cells
     - 64,004 synthesized, 71,190 placed
     - sign-off ``size``
   * - SLVT share
     - 0%
     - ``make check-vt``
   * - spare cells
     - 1,536 cells in 128 clusters, 162.4 um2, 0.99% of the rows; worst
       reach 14.69 um (NOR2)
     - ``make check-spares``
   * - power at the workload, TT
     - 154.1 mW, 128.1 mW of it in the SRAMs, clock 6.9 mW
     - sign-off ``power``
   * - leakage, SS / FF
     - 2.878 / 2.716 mW, 0.171 / 0.009 mW of it in standard cells
     - hand-off corner reports
   * - routing and DRC
     - 0 violations, 0 opens, 0 shorts
     - sign-off ``routing``, ``drc``

The drop came out below the plan's expectation of about 2.5% (review row
R25) and below the base's 2.01%. The plan scaled the base's figure by the
bank band's density, but the worst point of both outlines lies on the VSS
rail over the north bank row, between the feed rows of the bump model at
y = 86 um and at the die's top edge. That edge row moves down with the die,
from 115.79 to 112.43 um, so the gap that the north row's current crosses
falls from 29.8 to 26.4 um. A strap fed from both sides drops with the
square of that gap, so the smaller gap alone takes the drop to about 0.78
of the base's, and the 1.117 times higher mean current density brings it
back up: 2.01% x 0.78 x 1.117 = 1.76%, near the 1.83% read. This is a
reading of the bump model, not a further run. A move of the bump grid in
y, which puts the feed rows beside the bank rows, gives the least drop, as
in the base.
