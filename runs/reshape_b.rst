Reshape b: old wires rerouted around the last banks
===================================================

Run reshape_a left its 107 router violations over the last south bank,
where the old wires of the base and the new ones of the moved cells share
M6. This run kept the placement of reshape_a and routed again every net
with wire over one of the two last banks or in the pocket between it and
the new edge (1,109 nets more than in reshape_a), so that the router could
share M6 out anew.

The global route came out about as before, with 354 gcell edges over the
adjusted capacity by 404 tracks, a setup slack of +25.7 ps at the slow
corner and a hold slack of +10.3 ps at the fast one. The detailed route did
not converge. From its sixth iteration on it swung between 65 and 125
violations, again on M6 over the last south bank, and it was stopped by
hand after the twentieth:

.. code-block:: text

   Number of violations = 99.
        31 at x 210 to 220, y 0 to 10 um, M6
        26 at x 200 to 210, y 10 to 20 um, M6

So the wires alone cannot be mended, and the next run changes the
placement of the moved cells. The reroute of the pocket nets stays in the
global route step, since it costs little. Whether reshape_c needs it was
not tried.

==================================  ============  ============
Figure                              reshape_a     reshape_b
==================================  ============  ============
nets routed again                   14,855        14,855 + 1,109
gcell edges over adjusted capacity  381           354
setup slack, slow (global route)    +26.2 ps      +25.7 ps
hold slack, fast (global route)     +10.3 ps      +10.3 ps
router violations                   107           99 (stopped)
==================================  ============  ============
