Sign-off run
============

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout rebuilt the
design from synthesis through ``layout_d`` (signals from M2, dense M5 straps
over the SRAMs) and ran the whole sign-off command in both modes and at every
corner, then the project's own checks. The verdict is SIGNOFF PASS. The
figures were written to ``runs/signoff.csv``.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 72 s
   PASS  size         2 of 2 items passed, 77 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  structure    7 of 7 items passed, 94 s
   PASS  grid         7 of 7 items passed, 100 s
   PASS  crossings    7 of 7 items passed, 218 s
   PASS  equiv        6 of 6 items passed, 221 s
   PASS  lvs          7 of 7 items passed, 416 s
   PASS  electrical   13 of 13 items passed, 579 s
   PASS  parasitics   3 of 3 items passed, 582 s
   PASS  slack        36 of 36 items passed, 592 s
   PASS  corners      11 of 11 items passed, 593 s
   PASS  bench        16 of 16 items passed, 1107 s
   PASS  routing      6 of 6 items passed, 1304 s
   PASS  coverage     3 of 3 items passed, 1402 s
   PASS  rtl          7 of 7 items passed, 1570 s
   PASS  power        4 of 4 items passed, 1771 s
   PASS  macros       19 of 19 items passed, 1986 s
   PASS  constrained  19 of 19 items passed, 2001 s
   PASS  exceptions   3 of 3 items passed, 2002 s
   PASS  clocks       16 of 16 items passed, 2002 s
   PASS  sdc          23 of 23 items passed, 2002 s
   PASS  ir           2 of 2 items passed, 2045 s
   PASS  drc          3 of 3 items passed, 2161 s
   PASS  gatesim      24 of 24 items passed, 2219 s
   PASS  mutants      2 of 2 items passed, 2451 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rss: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

========================================  =====================================
Figure                                    Value
========================================  =====================================
setup slack, func, SS / TT / FF           +66.0 / +266.6 / +338.0 ps
hold slack, func, SS / TT / FF            +23.6 / +12.4 / +4.9 ps
setup slack, shift, SS                    +799.4 ps
core_clk mean arrival, SS / FF            284.9 / 177.9 ps
core_clk skew (sign-off)                  40.0 ps
port-register skew                        18.3 ps
clock slew                                27.9 ps
power at the workload, TT                 152.7 mW (SRAMs 128.1 mW)
static drop, worst rail                   2.01% (14.1 mV)
router violations, DRC violations         0, 0 (63,247 markers in rules
                                          that stock blocks break too)
cells placed, cell area                   67,009, 10,238.5 um2
die, core                                 240.84 x 120.42 um, 238.68 x 118.26 um
lines and branches covered                98.2%, 96.3%
mutants caught, all / control             26 of 30, 19 of 20
========================================  =====================================

What was judged, and what wasn't
--------------------------------

The SRAM views are typical-only and fake, so every timing, power and drop
figure that involves an SRAM is an estimate, with the 10% derate on the
macros. ASAP7 ships one set of extraction rules, so the slow and fast corners
share their parasitics. The kit has no antenna rules and no LVS deck: the
sign-off command traced the GDS's metal and vias to every cell pin, with the
macros as black boxes, and its DRC ran the flow's deck on 65 of the die's 325
windows. Equivalence compared the functional mode only, with scan_en held at
0. The own checks (scan shift through all sixteen chains, four-state reset,
insertion delay and skew at both corners, SLVT share, floorplan and scan
targets) ran on the same build; their figures are in the README.

Not judged: antenna (no rules), hardened levels (none), planted faults
(none listed), and the reshaped outline, which is the next work.
