Reshape c: moved cells kept off the far side of the banks
=========================================================

Runs reshape_a and reshape_b left their router violations over the last
south bank, where 484 nets were torn across the bank against 69 in the
base. Most of them joined strip cells in the pocket east of the bank with
strip cells that the bins had sent into the channel west of it, once the
bins beside and above the pocket were full. Such a net can cross the bank
only on M6.

In this run a bin that lies behind a macro, seen from the point where a
mover wants to be, costs the way around that macro and 50 um more. With a
plain detour the torn nets only fell to 416, since the bins on the near
side were full and the channel was still the nearest room. With the 50 um
the cells go north of the bank row instead:

==================================  ============  ============
Figure                              reshape_a     reshape_c
==================================  ============  ============
nets torn across last S bank        484           194
nets torn across last N bank        312           140
mean and largest move (um)          27.7, 53.7    32.0, 126.6
gcell edges over adjusted capacity  381           711
setup slack, slow (global route)    +26.2 ps      +38.1 ps
router violations                   107           0
==================================  ============  ============

The global route overflows more against its adjusted capacity, with free
tracks on every edge as before, but the detailed route closed after 21
iterations in 2.5 minutes. The final report gave +51.9 ps of setup slack
at the slow corner and +4.6 ps of hold slack at the fast one.

The quick sign-off run (placement, routing, slack and electrical) passed
placement, routing and slack, with +59.9 ps of setup and +4.7 ps of hold
slack, and failed on slew:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 1041 s
           fail slew/func/SS: 107 pins over; worst rebuffer644/A 0.5109 ns (at most 0.32)

Every pin over the limit is a scan enable pin or a buffer of the scan
enable tree, at the moved bank queue flops. The scan enable is held at 0 by
case analysis, so timing repair never saw those wires. The base flow
repairs slew after placement and again at the global route
(``repair_design``), and the reshape steps did not. Run reshape_d adds it.

One cell moved 126.6 um, since the bins near the last banks were full. The
share of moved cells stays at 7.30%.
