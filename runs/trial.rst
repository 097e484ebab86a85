Trial synthesis and placement
=============================

These two runs took the whole RTL through synthesis and placement for the
first time. They fixed the drain slot count and the crossbar queues, and
they showed that the outline had to come from the netlist instead of the
unit estimate.

Trial synthesis
---------------

Synthesis ran at the slow corner with LVT and RVT cells at 1.120 ns. We
synthesized the design at three drain slot counts:

===============  ===========
``DRAIN_SLOTS``  Cells
===============  ===========
4                61,924
8                64,591
16               71,501
===============  ===========

We chose four slots, the count nearest the planned 48,000 cells. At four
slots the netlist holds 13,292 registers in 15,689.7 um2, of which 6,971 um2
are macros by their Liberty areas. The worst setup slack was -137.9 ps at
ideal clocks before any repair. That figure only shows that repair has work
to do, and the slack of the layout stages replaces it.

Most of the excess over the estimate is in the crossbar with its sixteen
queues and sixteen banks, estimated at 21,000 cells. Its queues were
reworked twice:

==================================================  ==================
Bank queue                                          Crossbar and banks
==================================================  ==================
merge against every entry                           81,500 cells
merge window of the newest two, four write columns  48,700 cells
merge window of the newest two, two write columns   40,700 cells
==================================================  ==================

The last form is the one in the RTL.

Trial placement
---------------

The outline was first drawn from the unit estimate of 50,500 cells, about
5,900 um2, for a core of about 195 x 97 um. The first full netlist (74,335
cells) filled the rows of that core to 114%. We derived the outline again
from that netlist's placed cell area of 12,160 um2 at 50%. Since then the
outline has come from the cell area of a netlist (``CORE_CELL_AREA``) rather
than from the estimate.

=================  ===============  ========================================
Outline            from estimate    from the first netlist
=================  ===============  ========================================
cell area (um2)    5,900            12,160
core (um)          about 195 x 97   252.72 x 125.28 (464 rows, 4,680 sites)
die (um)                            254.88 x 127.44
fill of free core  114%             49.6%
=================  ===============  ========================================

The bands were at 49.3% (x = 0 to 76 um), 44.7% (76 to 100 um) and 50.3%
(100 um to the east edge). After detailed placement at ideal clocks the
worst setup slack was +45.4 ps, from ``u_table_maint.state[1]`` to
``u_xbar.free_credits[22]``.

The routing estimate (RUDY) was 72.5% at the 95th percentile, with a
maximum of 108% at the south-west corner of the history RAM and along the
pin edges of T1 and H0. The IR estimate at 20% toggle (60.5 mW) gave a
worst drop of 1.07% of VDD and 0.96% on VSS, well inside the 3% limit.

.. image:: trial_place.png

Nothing here had a clock tree or a route, so hold, the clock limits,
routing and the sign-off checks were not looked at. Paths that touch an
SRAM rest on its typical-only view. The outline of this run was replaced
at RTL freeze, because the routed netlist of the later layouts came out
smaller than the first placed one.
