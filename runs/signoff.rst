Sign-off run
============

The release of both outlines was made on a clean checkout of commit
099565a. ``make -j2 signoff`` rebuilt the design from synthesis through the
base layout (run ``layout_e``) and the reshape ECO (run ``reshape_f``), built
both hand-off folders and ran the project's own checks on each outline. The
two layouts came out identical to those of the working builds (the same
DEFs, byte for byte). The sign-off command does not take ``--release`` and
``--record`` together, so the figures were recorded first, by ``signoff run
CONFIG --record --only bench,size,placement,routing,power,slack,constrained,exceptions``
on each outline (``frozen`` too on the reshape), and committed as
``runs/signoff.csv``. ``make -j2 signoff SIGNOFF_CORES=7
SIGNOFF_FLAGS=--release`` then ran the whole sign-off command with the
release bars on both configurations, side by side, and the own checks
again.

Base outline
------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 82 s
   PASS  size         2 of 2 items passed, 88 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  structure    7 of 7 items passed, 107 s
   PASS  grid         7 of 7 items passed, 111 s
   PASS  equiv        6 of 6 items passed, 299 s
   PASS  lvs          7 of 7 items passed, 602 s
   PASS  coverage     3 of 3 items passed, 681 s
   PASS  crossings    7 of 7 items passed, 773 s
   PASS  bench        16 of 16 items passed, 1034 s
   PASS  electrical   13 of 13 items passed, 1229 s
   PASS  parasitics   3 of 3 items passed, 1234 s
   PASS  slack        36 of 36 items passed, 1244 s
   PASS  corners      11 of 11 items passed, 1244 s
   PASS  routing      6 of 6 items passed, 1454 s
   PASS  rtl          7 of 7 items passed, 1737 s
   PASS  macros       19 of 19 items passed, 1861 s
   PASS  power        4 of 4 items passed, 2055 s
   PASS  ir           2 of 2 items passed, 2290 s
   PASS  exceptions   3 of 3 items passed, 2791 s
   PASS  constrained  19 of 19 items passed, 2792 s
   PASS  clocks       16 of 16 items passed, 2793 s
   PASS  sdc          23 of 23 items passed, 2793 s
   PASS  gatesim      24 of 24 items passed, 2885 s
   PASS  drc          3 of 3 items passed, 2916 s
   PASS  mutants      2 of 2 items passed, 3212 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 491 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS rss: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Reshaped outline
----------------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 97 s
   PASS  size         2 of 2 items passed, 114 s
   PASS  grid         7 of 7 items passed, 130 s
   PASS  structure    7 of 7 items passed, 135 s
   PASS  design       14 of 14 items passed, 136 s
   PASS  crossings    7 of 7 items passed, 438 s
   PASS  frozen       3 of 3 items passed, 632 s
   PASS  lvs          7 of 7 items passed, 782 s
   PASS  equiv        6 of 6 items passed, 804 s
   PASS  coverage     3 of 3 items passed, 1018 s
   PASS  electrical   13 of 13 items passed, 1081 s
   PASS  parasitics   3 of 3 items passed, 1085 s
   PASS  slack        36 of 36 items passed, 1094 s
   PASS  corners      11 of 11 items passed, 1094 s
   PASS  rtl          7 of 7 items passed, 1186 s
   PASS  bench        16 of 16 items passed, 1308 s
   PASS  macros       19 of 19 items passed, 1422 s
   PASS  routing      6 of 6 items passed, 1684 s
   PASS  power        4 of 4 items passed, 2191 s
   PASS  exceptions   3 of 3 items passed, 2447 s
   PASS  constrained  19 of 19 items passed, 2448 s
   PASS  clocks       16 of 16 items passed, 2448 s
   PASS  sdc          23 of 23 items passed, 2449 s
   PASS  gatesim      24 of 24 items passed, 2819 s
   PASS  ir           2 of 2 items passed, 2897 s
   PASS  drc          3 of 3 items passed, 2923 s
   PASS  mutants      2 of 2 items passed, 3229 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 513 s
   FAIL  record       25 of 26 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): moved_share
   SIGNOFF FAIL rss_reshape (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

The reshape's run passed every check but ``record``: its goal formula
``moved_share`` was not among the figures that the recording run had
written, because that run left the goals out. ``signoff run
signoff/rss_reshape.toml --record --only frozen,placement,goals`` recorded
it (commit 1ce657b), and the release run of the reshape alone, on the same
build, then gave:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 74 s
   PASS  size         2 of 2 items passed, 99 s
   PASS  grid         7 of 7 items passed, 110 s
   PASS  structure    7 of 7 items passed, 114 s
   PASS  design       14 of 14 items passed, 146 s
   PASS  bench        16 of 16 items passed, 204 s
   PASS  macros       19 of 19 items passed, 258 s
   PASS  crossings    7 of 7 items passed, 265 s
   PASS  equiv        6 of 6 items passed, 340 s
   PASS  coverage     3 of 3 items passed, 354 s
   PASS  parasitics   3 of 3 items passed, 463 s
   PASS  electrical   13 of 13 items passed, 464 s
   PASS  corners      11 of 11 items passed, 478 s
   PASS  slack        36 of 36 items passed, 480 s
   PASS  frozen       3 of 3 items passed, 489 s
   PASS  lvs          7 of 7 items passed, 640 s
   PASS  rtl          7 of 7 items passed, 972 s
   PASS  routing      6 of 6 items passed, 1277 s
   PASS  power        4 of 4 items passed, 1351 s
   PASS  gatesim      24 of 24 items passed, 1453 s
   PASS  drc          3 of 3 items passed, 1478 s
   PASS  ir           2 of 2 items passed, 1513 s
   PASS  exceptions   3 of 3 items passed, 1600 s
   PASS  clocks       16 of 16 items passed, 1600 s
   PASS  constrained  19 of 19 items passed, 1600 s
   PASS  sdc          23 of 23 items passed, 1601 s
   PASS  mutants      2 of 2 items passed, 1610 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 401 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS rss_reshape: 31 passed; not applicable: antenna, rebuilt, levels


Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base (layout_e)
     - Reshape (reshape_f)
   * - setup slack, func, SS / TT / FF
     - +47.6 / +243.5 / +371.2 ps
     - +42.9 / +242.7 / +375.6 ps
   * - hold slack, func, SS / TT / FF
     - +25.2 / +11.5 / +2.4 ps
     - +32.2 / +17.0 / +10.5 ps
   * - setup slack, shift, SS
     - +786.6 ps
     - +789.5 ps
   * - core_clk mean arrival, SS / FF
     - 281.6 / 174.9 ps
     - 282.7 / 175.5 ps
   * - core_clk skew, port-register skew, clock slew
     - 35.9, 14.3, 26.9 ps
     - 35.9, 15.3, 38.6 ps
   * - power at the workload, TT
     - 153.8 mW (SRAMs 128.1 mW)
     - 154.2 mW (SRAMs 128.1 mW)
   * - static drop, worst rail (VSS)
     - 2.01% (14.1 mV)
     - 2.02% (14.1 mV)
   * - router and DRC violations
     - 0, 0 (62,262 markers in rules that stock blocks break too)
     - 0, 0 (61,358 such markers)
   * - cells placed, cell area (without taps)
     - 69,450, 10,698.5 um2
     - 69,694, 10,721.7 um2
   * - die
     - 240.84 x 120.42 um
     - 229.338 x 120.42 um
   * - cells moved, share
     - (reference)
     - 3,993, 0.057
   * - lines and branches covered
     - 98.6%, 97.0%
     - 98.6%, 97.0%
   * - mutants caught, all / control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The own checks passed on both outlines in the same checkout: scan shift
through all 16 chains, four-state reset, insertion and skew at both corners,
SLVT share 0%, the floorplan and scan targets on the base, and on the
reshape ``make check-reshape`` and ``make equiv-reshape`` (EQUIVALENT).

What was judged, and what wasn't
--------------------------------

The SRAM views are typical-only and fake, so every timing, power and drop
figure that involves an SRAM is an estimate, with the 10% derate on the
macros. ASAP7 ships one set of extraction rules, so the slow and fast corners
share their parasitics. The kit has no antenna rules and no LVS deck: the
sign-off command traced the GDS's metal and vias to every cell pin, with the
macros as black boxes, and its DRC ran the flow's deck on 65 of the die's 325
windows. Equivalence compared the functional mode only, with scan_en held at
0. The bump alignment sweep (``make ir-alignments``) ran on layout_d and was
not repeated on layout_e, whose grid is the same. Not judged: antenna (no
rules) and hardened levels (none).
