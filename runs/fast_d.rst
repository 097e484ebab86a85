Fast d: test trees repaired on estimates
========================================

Run fast_d ran the flow's slew repair a second time after the clock tree,
with ``scan_en`` and ``scan_mode`` freed, and set them back to 0 before
timing repair (a hook in ``flow/cts_repair.tcl`` for ``GRADE=fast``). The
layout was judged by the flow's own extraction of the routed design at the
slow corner with the two ports freed, which reads what sign-off's slew
check reads: 350 ps at ``_088701_/A`` against sign-off's 355 ps in fast_c.

.. code-block:: text

   repair_design -verbose
       final |     +0.0% |       1 |       0 |             0 |         0
   [INFO RSZ-0039] Resized 1 instances.

   _088701_/A                            320.00  350.69  -30.69 (VIOLATED)
   _088703_/A                            320.00  350.18  -30.18 (VIOLATED)
   _088698_/B                            320.00  343.75  -23.75 (VIOLATED)
   rebuffer1163/A                        320.00  320.48   -0.48 (VIOLATED)

On the placement estimates the trees were within their limits, so the
repair resized one cell and left ``net1161`` as it was. A second try kept
20% in hand in that one repair. It found one slew violation and resized
one cell, and the routed layout then read 396 ps on fast_b's net
(``_083023_/Y`` to ``_094566_/A``). The estimates before routing are far
below what these long nets read once routed, so no margin on them is a
sound fix.

Fix: the repair moves to the routed database, where the wires are known.
``flow/slew_eco.tcl`` runs after detailed routing for ``GRADE=fast``
(``ROUTE_ECO_TCL``): it extracts the routed wires as the final report does,
frees the two ports, runs the flow's slew repair, places the new and
resized cells with every other cell locked, routes their nets again, fills,
and stops if any pin is still over its limit. The hook in
``flow/cts_repair.tcl`` was taken out again. The grade was built once more
as run fast_e.
