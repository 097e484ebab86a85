Own checks and their failing inputs
===================================

Each check that the project writes was run once on a bad input and failed
there. The passing figures on the signed-off layout are in
``runs/signoff.rst`` and the README.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Check
     - Bad input
     - Result
   * - ``make check-scan``
     - a copy of the placed netlist with the SI nets of two flops swapped
       (chain 2 flop 500, chain 9 flop 300)
     - FAIL: 442 wrong bits on chain 2 and 554 (X) on chain 9
   * - ``make check-xprop``
     - a copy of ``rss_ingress.sv`` with the reset of its credit counters
       removed (``XPROP_REPLACE``)
     - FAIL: ``parse_ready`` unknown from link-up, 400 unknown samples
   * - ``make check-clock``
     - the stock tree builder over the same placement, without the trunk and
       H-tree
     - FAIL at the slow corner: 491.8 ps insertion, 112.2 ps skew (exit 2)
   * - ``make check-vt``
     - a copy of the netlist with RVT cells A* to N* renamed to SLVT
     - FAIL: SLVT share 50.6%
   * - ``make check-floorplan``
     - a DEF with ``qm_link_up`` moved to the north edge; a flow setting that
       routes up to M8
     - FAIL: "qm_link_up on north, expected east", a pin on the north edge, a
       broken east pitch; "signal routing layers M2 to M8"
   * - ``make check-placed``
     - a DEF with one bank register file moved onto its neighbour
     - FAIL: "macros inside, apart: 0 outside the die, 1 overlaps" (exit 1)
   * - ``make equiv``
     - a netlist with one XOR turned into XNOR
     - FAIL: not equivalent on an early small netlist, no answer within the
       budget on the full netlist (exit 2, which fails)
   * - ``make model``
     - six broken variants of the two Murphi models (release without the
       stage T condition, abort after the flip, release on landed entries
       only, early ``parse_ready``, the port without the previous grant, a
       zero report before the probe answer) and the queue model with a bank
       reserve of 2
     - each fails on the rule it breaks; the target fails if one passes
   * - ``make ir-alignments``
     - a DEF that does not exist; copies of a drop report with the VSS item
       reworded, and with VSS at 3.409% and the check failed
     - FAIL: no run for the alignment (exit 2); "no result (unread item
       drop/VSS ...)"; "FAIL, worst rail VSS 3.409 % (limit 3)"

To repeat the scan failure, copy ``build/flow/rss_placed.v`` into
``build/checks/broken/``, swap the ``.SI(...)`` nets of one flop in each of two
chains (the order is in ``scan_chains.txt``), and run ``make check-scan
SCAN_NETLIST=<copy> SCAN_DIR=build/checks/scan_swap``. The clock check fails
on any DEF with ``CLOCK_SKEW_PS=1``.
