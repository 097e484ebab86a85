Fast free: the 1 GHz base with the test ports free in design repair
====================================================================

A trial that answers what the cause-level fix of the compact outline would
change in the 1 GHz grade (release 1.4 review, item 12). It is not a
release layout: the 1 GHz grade stays as released in 1.3, and its DEFs
rebuild byte-identical (``91e207d0`` base, ``39157af8`` reshape).

The 1 GHz base was built in a scratch folder with the compact outline's
design repair (``flow/free_test_ports.tcl``, before design repair at
placement and at global route) and without the slew step on the routed
database:

.. code-block:: text

   PRE_RESIZE_TCL=$PWD/flow/free_test_ports.tcl FREE_TEST_PORTS_IN_REPAIR=1 \
     make GRADE=fast BUILD=build/fast_free ROUTE_ECO_TCL= finish THREADS=4

The hook reported 0 slew violations at placement and 137 on the
global-route parasitics, all repaired. The routed layout was then read at
SS with the flow's extraction, with the functional case analysis and with
``scan_en`` and ``scan_mode`` free, as the released ``fast_e`` layout was:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Released (``fast_e``, with the slew step)
     - Trial (test ports free in repair, no slew step)
   * - pins over their slew limit, ports free, SS
     - 0
     - 0
   * - cells, without fill, decap and taps
     - 71,693
     - 71,699
   * - worst setup, flow's final report
     - +28.1 ps
     - +20.0 ps
   * - cells with the released master and place
     - (reference)
     - 15,252 of 76,097 common instances

The fix at the cause needs no step after routing, as in the compact
outline. It changes the layout from placement on: the repair at placement
and at global route sizes and buffers the test trees, every later stage
then starts from another database, and four fifths of the cells end in
another place or size. The trial was not signed off. Adopting it in the
1 GHz grade would make two new layouts, with new sign-off runs, new hand-off
views for the top and a new release, for a grade whose released layouts
pass sign-off with the step; the plan (1 GHz grade) keeps the step for the
released grade and names this change for its next layout.
