Sign-off run
============


Release 1.3 run
---------------

Release 1.3 was made on a clean checkout of commit 4ad2481, with an empty
build folder, by ``make -j3 signoff SIGNOFF_FLAGS=--release
SIGNOFF_CORES=4 THREADS=4``. It rebuilt both 1.1 outlines, both patched
outlines of 1.2 and both outlines of the 1 GHz grade (run ``fast_e``),
built the hand-off folders, ran the sign-off command (version 1.6d) with
the release bars on all six configurations, at most three side by side,
and the project's own checks on each outline. It took 99 minutes from the
empty build folder to the last own check, and every configuration gave
SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS rss: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS rss_reshape: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS rss_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS rss_reshape_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS rss_fast: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS rss_fast_reshape: 31 passed; not applicable: antenna, rebuilt, levels

   own base: 6 passed, 0 failed
   own reshape: 6 passed, 0 failed
   own eco: 6 passed, 0 failed
   own reshape_eco: 5 passed, 0 failed
   own fast: 6 passed, 0 failed
   own fast_reshape: 7 passed, 0 failed

The planted faults passed on each (``rss`` 18 of 18, ``rss_reshape`` 6 of
6, ``rss_eco`` and ``rss_reshape_eco`` 2 of 2, ``rss_fast`` 3 of 3,
``rss_fast_reshape`` 2 of 2), and every ``record`` group matched
``runs/signoff.csv``. The final DEFs of the four outlines of 1.1 and 1.2
are byte-identical to those of the release 1.2 run (SHA-256 2c072e94...
base, 9a61b0a5... reshape, 4d77328d... patched base, 1551b7a6... patched
reshape), and those of the 1 GHz grade to the development run fast_e
(91e207d0... and 39157af8...).

1 GHz base (``rss_fast``):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 41 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  grid         7 of 7 items passed, 60 s
   PASS  structure    7 of 7 items passed, 63 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  frozen       4 of 4 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 187 s
   PASS  lvs          7 of 7 items passed, 245 s
   PASS  crossings    7 of 7 items passed, 499 s
   PASS  electrical   13 of 13 items passed, 755 s
   PASS  parasitics   3 of 3 items passed, 759 s
   PASS  corners      11 of 11 items passed, 760 s
   PASS  slack        36 of 36 items passed, 761 s
   PASS  rtl          7 of 7 items passed, 796 s
   PASS  bench        16 of 16 items passed, 858 s
   PASS  coverage     3 of 3 items passed, 1066 s
   PASS  routing      6 of 6 items passed, 1101 s
   PASS  macros       19 of 19 items passed, 1101 s
   PASS  power        4 of 4 items passed, 1274 s
   PASS  ir           2 of 2 items passed, 1475 s
   PASS  constrained  19 of 19 items passed, 1532 s
   PASS  clocks       16 of 16 items passed, 1532 s
   PASS  exceptions   3 of 3 items passed, 1533 s
   PASS  sdc          23 of 23 items passed, 1533 s
   PASS  gatesim      24 of 24 items passed, 2085 s
   PASS  drc          3 of 3 items passed, 2182 s
   PASS  mutants      2 of 2 items passed, 2493 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 211 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS rss_fast: 31 passed; not applicable: antenna, rebuilt, levels

1 GHz reshape (``rss_fast_reshape``):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 39 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  grid         7 of 7 items passed, 59 s
   PASS  design       14 of 14 items passed, 105 s
   PASS  frozen       3 of 3 items passed, 214 s
   PASS  equiv        6 of 6 items passed, 276 s
   PASS  lvs          7 of 7 items passed, 302 s
   PASS  rtl          7 of 7 items passed, 542 s
   PASS  crossings    7 of 7 items passed, 631 s
   PASS  electrical   13 of 13 items passed, 771 s
   PASS  parasitics   3 of 3 items passed, 772 s
   PASS  corners      11 of 11 items passed, 774 s
   PASS  slack        36 of 36 items passed, 775 s
   PASS  coverage     3 of 3 items passed, 955 s
   PASS  power        4 of 4 items passed, 970 s
   PASS  routing      6 of 6 items passed, 1272 s
   PASS  ir           2 of 2 items passed, 1316 s
   PASS  bench        16 of 16 items passed, 1490 s
   PASS  macros       19 of 19 items passed, 1526 s
   PASS  exceptions   3 of 3 items passed, 1574 s
   PASS  clocks       16 of 16 items passed, 1575 s
   PASS  constrained  19 of 19 items passed, 1575 s
   PASS  sdc          23 of 23 items passed, 1575 s
   PASS  gatesim      24 of 24 items passed, 2113 s
   PASS  drc          3 of 3 items passed, 2124 s
   PASS  mutants      2 of 2 items passed, 2409 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 9 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS rss_fast_reshape: 31 passed; not applicable: antenna, rebuilt, levels

``make hold-paths`` and ``make GRADE=fast hold-paths`` on the release
run's databases gave the same register-to-register margins at FF as the
development runs: +11.9 ps (``rss``, ``rss_eco``), +12.0 ps
(``rss_reshape``, ``rss_reshape_eco``), +11.5 ps (``rss_fast``) and
+11.6 ps (``rss_fast_reshape``). From an input the worst are +10.9, +4.7,
+2.6 and +6.8 ps in the same order.

Release 1.2 run
---------------

Release 1.2 was made on a clean checkout of commit 51c9f5f, with an
empty build folder, by ``make -j3 signoff
SIGNOFF_FLAGS=--release SIGNOFF_CORES=4 THREADS=4``. It rebuilt both 1.1
outlines (runs ``layout_g`` and ``reshape_g``) and both patched outlines
(run ``functional_d``), built the hand-off folders, ran the sign-off command
(version 1.6d) with the release bars on all four configurations, at most
three side by side, and the project's own checks on each outline. It took
88 minutes from the empty build folder to the last own check, and every
configuration gave SIGNOFF PASS. The ``record`` group of each compared
every figure with ``runs/signoff.csv`` and passed, so the release layouts
are those of the recorded development runs.

Base outline, 1.1 (``rss``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 35 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  grid         7 of 7 items passed, 52 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  crossings    7 of 7 items passed, 123 s
   PASS  equiv        6 of 6 items passed, 234 s
   PASS  lvs          7 of 7 items passed, 240 s
   PASS  electrical   13 of 13 items passed, 675 s
   PASS  parasitics   3 of 3 items passed, 685 s
   PASS  coverage     3 of 3 items passed, 686 s
   PASS  corners      11 of 11 items passed, 687 s
   PASS  slack        36 of 36 items passed, 688 s
   PASS  rtl          7 of 7 items passed, 798 s
   PASS  bench        16 of 16 items passed, 899 s
   PASS  power        4 of 4 items passed, 1130 s
   PASS  ir           2 of 2 items passed, 1269 s
   PASS  exceptions   3 of 3 items passed, 1317 s
   PASS  constrained  19 of 19 items passed, 1317 s
   PASS  clocks       16 of 16 items passed, 1318 s
   PASS  sdc          23 of 23 items passed, 1318 s
   PASS  routing      6 of 6 items passed, 1444 s
   PASS  macros       19 of 19 items passed, 1546 s
   PASS  gatesim      24 of 24 items passed, 1840 s
   PASS  drc          3 of 3 items passed, 1990 s
   PASS  mutants      2 of 2 items passed, 2195 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       18 of 18 items passed, 419 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS rss: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Reshaped outline, 1.1 (``rss_reshape``):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 47 s
   PASS  grid         7 of 7 items passed, 65 s
   PASS  size         2 of 2 items passed, 67 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  frozen       3 of 3 items passed, 194 s
   PASS  lvs          7 of 7 items passed, 281 s
   PASS  crossings    7 of 7 items passed, 568 s
   PASS  equiv        6 of 6 items passed, 625 s
   PASS  rtl          7 of 7 items passed, 694 s
   PASS  electrical   13 of 13 items passed, 762 s
   PASS  parasitics   3 of 3 items passed, 762 s
   PASS  corners      11 of 11 items passed, 764 s
   PASS  slack        36 of 36 items passed, 764 s
   PASS  routing      6 of 6 items passed, 871 s
   PASS  power        4 of 4 items passed, 995 s
   PASS  bench        16 of 16 items passed, 1220 s
   PASS  coverage     3 of 3 items passed, 1260 s
   PASS  ir           2 of 2 items passed, 1316 s
   PASS  exceptions   3 of 3 items passed, 1404 s
   PASS  clocks       16 of 16 items passed, 1404 s
   PASS  constrained  19 of 19 items passed, 1404 s
   PASS  sdc          23 of 23 items passed, 1405 s
   PASS  macros       19 of 19 items passed, 1409 s
   PASS  drc          3 of 3 items passed, 1824 s
   PASS  gatesim      24 of 24 items passed, 1928 s
   PASS  mutants      2 of 2 items passed, 2124 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       6 of 6 items passed, 212 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS rss_reshape: 31 passed; not applicable: antenna, rebuilt, levels

Base outline with the patch, 1.2 (``rss_eco``):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 44 s
   PASS  grid         7 of 7 items passed, 62 s
   PASS  size         2 of 2 items passed, 65 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  design       14 of 14 items passed, 151 s
   PASS  frozen       12 of 12 items passed, 206 s
   PASS  equiv        6 of 6 items passed, 233 s
   PASS  lvs          7 of 7 items passed, 281 s
   PASS  crossings    7 of 7 items passed, 511 s
   PASS  electrical   13 of 13 items passed, 540 s
   PASS  parasitics   3 of 3 items passed, 542 s
   PASS  corners      11 of 11 items passed, 543 s
   PASS  slack        36 of 36 items passed, 544 s
   PASS  rtl          7 of 7 items passed, 655 s
   PASS  macros       19 of 19 items passed, 1091 s
   PASS  exceptions   3 of 3 items passed, 1153 s
   PASS  clocks       16 of 16 items passed, 1154 s
   PASS  constrained  19 of 19 items passed, 1154 s
   PASS  sdc          23 of 23 items passed, 1154 s
   PASS  power        4 of 4 items passed, 1174 s
   PASS  coverage     3 of 3 items passed, 1210 s
   PASS  routing      6 of 6 items passed, 1270 s
   PASS  bench        16 of 16 items passed, 1293 s
   PASS  ir           2 of 2 items passed, 1317 s
   PASS  gatesim      24 of 24 items passed, 2037 s
   PASS  drc          3 of 3 items passed, 2120 s
   PASS  mutants      2 of 2 items passed, 2398 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 103 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS rss_eco: 31 passed; not applicable: antenna, rebuilt, levels

Reshaped outline with the patch, 1.2 (``rss_reshape_eco``):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  grid         7 of 7 items passed, 45 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  frozen       12 of 12 items passed, 139 s
   PASS  design       14 of 14 items passed, 144 s
   PASS  lvs          7 of 7 items passed, 211 s
   PASS  crossings    7 of 7 items passed, 288 s
   PASS  equiv        6 of 6 items passed, 323 s
   PASS  electrical   13 of 13 items passed, 498 s
   PASS  parasitics   3 of 3 items passed, 499 s
   PASS  slack        36 of 36 items passed, 501 s
   PASS  corners      11 of 11 items passed, 501 s
   PASS  routing      6 of 6 items passed, 698 s
   PASS  coverage     3 of 3 items passed, 716 s
   PASS  macros       19 of 19 items passed, 743 s
   PASS  power        4 of 4 items passed, 960 s
   PASS  bench        16 of 16 items passed, 1081 s
   PASS  constrained  19 of 19 items passed, 1147 s
   PASS  exceptions   3 of 3 items passed, 1147 s
   PASS  clocks       16 of 16 items passed, 1147 s
   PASS  sdc          23 of 23 items passed, 1148 s
   PASS  rtl          7 of 7 items passed, 1150 s
   PASS  ir           2 of 2 items passed, 1225 s
   PASS  gatesim      24 of 24 items passed, 1811 s
   PASS  drc          3 of 3 items passed, 1846 s
   PASS  mutants      2 of 2 items passed, 2127 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       2 of 2 items passed, 122 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS rss_reshape_eco: 31 passed; not applicable: antenna, rebuilt, levels

The own checks, in the same checkout:

.. code-block:: text

   own base: 6 passed, 0 failed          (scan, xprop, clock, vt, floorplan, spares)
   own reshape: 6 passed, 0 failed       (scan, clock, vt, reshape, equiv, spares)
   own eco: 6 passed, 0 failed           (xprop, scan, clock, vt, masks, spares)
   own reshape_eco: 5 passed, 0 failed   (scan, clock, vt, masks, spares)

Masks of the base's patch against its 1.1 final DEF (``make check-masks``,
own check ``masks`` of the release run); the reshape's patch changes the same
layers and holds the same, with a few more shapes on M2 to M4 (M3: 179 added,
115 removed):

.. code-block:: text

   masks: layer     added  removed owners  mask
   masks: V0            0        0      0  same
   masks: M1           24       22     17  changed
   masks: V1           24       22     17  changed
   masks: M2          145      115     20  changed
   masks: V2           52       41     20  changed
   masks: M3          163      115     20  changed
   masks: V3           47       27     14  changed
   masks: M4          112       67     14  changed
   masks: V4           23       13      9  changed
   masks: M5           40       20      9  changed
   masks: V5            2        0      1  changed
   masks: M6            3        0      1  changed
   masks: V6            0        0      0  same, held
   masks: M7            0        0      0  same, held
   masks: V7            0        0      0  same, held
   masks: M8            0        0      0  same, held
   masks: V8            0        0      0  same, held
   masks: M9            0        0      0  same, held
   masks: V9            0        0      0  same, held

Hold at the fast corner by path class, ``make hold-paths`` on the release
run's sign-off databases and parasitics of all four configurations,
functional mode (shift reads within 0.2 ps):

.. code-block:: text

   hold: rss_eco func FF register  30482 end points, worst +11.9 ps, u_xbar.g_bank[12].u_queue.probe_slot[0]$_DFFE_PP_/QN to u_xbar.g_bank[10].u_queue.ring[18]$_DFFE_PP_/SI
   hold: rss_eco func FF input       206 end points, worst +10.9 ps, scan_in[9] to u_xbar.g_bank[4].u_bank.write_data[6]$_DFF_P_/SI
   hold: rss_eco func FF output      191 end points, worst +48.9 ps, u_irq_sync.q$_DFF_P_/QN to irq
   hold: rss_eco func FF all worst +10.9 ps
   hold: rss_reshape_eco func FF register  30482 end points, worst +12.0 ps, u_xbar.g_bank[12].u_queue.probe_slot[0]$_DFFE_PP_/QN to u_xbar.g_bank[10].u_queue.ring[18]$_DFFE_PP_/SI
   hold: rss_reshape_eco func FF input       206 end points, worst +4.7 ps, scan_in[11] to u_xbar.g_bank[6].u_bank.write_data[9]$_DFF_P_/SI
   hold: rss_reshape_eco func FF output      191 end points, worst +48.8 ps, u_irq_sync.q$_DFF_P_/QN to irq
   hold: rss_reshape_eco func FF all worst +4.7 ps

The 1.1 configurations read the same figures as in the release run of 1.1
(``rss`` +11.9, +10.9, +48.9 ps; ``rss_reshape`` +12.0, +4.7, +48.8 ps).

Figures of the release run of 1.2, from the sign-off command's figures line
of each patched configuration:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (release run of 1.2)
     - Base, patched (functional_d)
     - Reshape, patched (functional_d)
   * - setup and hold slack, func (worst of SS and FF)
     - +61.8 ps, +10.9 ps
     - +52.5 ps, +4.7 ps
   * - power at the workload, TT
     - 154.12 mW
     - 154.46 mW
   * - cell area, wire length
     - 10,943 um2, 517,180 um
     - 10,943 um2, 556,600 um
   * - die, core area
     - 29,002 um2, 28,226 um2
     - 27,617 um2, 26,866 um2
   * - timed end points, exceptions
     - 61,727, 14 (360 end points)
     - 61,727, 14 (360 end points)
   * - bench: line pair with moves, waiting, longest stall
     - 1.3542, 83, 59 cycles
     - the same
   * - DRC windows, markers in rules that stock blocks break
     - 65 of 325, 62,421
     - 60 of 299, 61,352
   * - mutants: survivor
     - 1 (``rss_sram_hold.sv`` write clock inverted, as 1.1)
     - the same

.. figure:: functional_eco.png
   :width: 720

   The patch's area of the base outline (x = 2 to 50 um, y = 0 to 46 um,
   register file macro on the left) in run ``functional_d``, the layout
   that the release run rebuilt (its ``record`` matched), drawn by ``make
   eco-picture OUTLINE=eco``: the four spares that the patch uses and the
   nets routed again (``runs/functional_d.rst``; the reshape's is
   ``functional_reshape_eco.png``, the same cells in the same places).

The hand-off folders of the patched outlines were built in the same run.
Each corner's timing view is written in a session of its own; the fast
view's clock-to-output at ``irq`` reads 70.4 to 193.2 ps over its slew and
load table, the slow view's 140.4 to 437.6 ps (``build/handoff/eco``).

First release 1.2 run (not passed)
----------------------------------

The release run of 1.2 ran on a clean checkout of commit f0240aa, with
``make -j4 signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=3``. It rebuilt
both 1.1 outlines and both patched outlines and ran the sign-off command
with the release bars and the own checks on all four. It gave no SIGNOFF
PASS:

.. code-block:: text

   FAIL  record       27 of 28 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_line_pair_moves_longest_stall
   SIGNOFF FAIL rss (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF FAIL rss_reshape (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels
   ERROR faults       1 of 2 items passed, 129 s
           error eco_mask_m8_wire: the command fails without the fault: make[2]: *** [scripts/checks.mk:232: check-masks] Error 1
   FAIL  record       14 of 15 items passed, 0 s
   SIGNOFF FAIL rss_eco (not signed off): 29 passed; failed: faults, record; not applicable: antenna, rebuilt, levels
   own base: 6 passed, 0 failed
   own reshape: 6 passed, 0 failed
   own eco: 6 passed, 0 failed
   own reshape_eco: 5 passed, 0 failed

``rss_reshape_eco`` ended with exit status 137: the kernel killed a
sign-off process for lack of memory ("Out of memory: Killed process ...
python3, anon-rss 7.1 GB"). Four sign-off runs and a CI run shared
47 GB. Its slack, electrical, bench, coverage, power and rtl groups had
passed by then.

These are the causes, and what has followed:

* The bench figure added for the move cost bound was not yet in
  ``runs/signoff.csv``. It is now recorded for all four configurations,
  together with the patched bench's 14 figures for ``rss_eco`` and
  ``rss_reshape_eco``, by ``signoff run CONFIG --record --only
  lock,design,bench``.
* The planted M8 wire of ``rss_eco`` called the mask check with
  ``OUTLINE=eco``. The mask check accepts only ``base`` or ``reshape``, so
  it failed on the clean copy too. The command now names ``OUTLINE=base``.
  The fix has not been tested, because the sign-off command runs faults
  only in a full release run.
* The next release run should run at most three sign-off runs side by
  side.

Among the groups that ran, the new assertion faults passed (``rss`` faults
18 of 18), and so did ``frozen``, ``equiv`` and ``goals`` on ``rss_eco``
and bench, coverage and mutants on both patched configurations.

Release 1.1 was made on a clean checkout of commit 7b306b7. ``make -j2
signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=6`` rebuilt the design from
synthesis through the base layout (run ``layout_g``) and the reshape ECO
(run ``reshape_g``) on four threads, built both hand-off folders, ran the
whole sign-off command with the release bars on both configurations side
by side, and then the project's own checks on each outline. The sign-off
command was version 1.6d. The figures
had been recorded on the same layouts (``signoff run CONFIG --record``, and
``--record --only lock,design,bench`` for the bench figures of the moves
phase) and committed as ``runs/signoff.csv`` in 6069d7f; the ``record``
group of the release run compared every figure with them and passed, so
the release layouts are those of the recorded runs.

First release run
-----------------

The first release run, on commit f5acd3a and on a new machine, gave
SIGNOFF PASS on the reshape (31 checks) and failed the base in one group:

.. code-block:: text

   ERROR faults       10 of 12 items passed, 596 s
           error model_release_stage_t: the command fails without the fault: make[2]: *** [model/model.mk:16: model-tools] Error 1
           error floorplan_pin_north: the command fails without the fault: make[2]: *** [Makefile:73: check-floorplan] Error 1
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF FAIL rss (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

Both planted faults failed before their fault was planted, for two causes:

* The Murphi models need the Debian package rumur, which the new machine
  did not have. It was installed, and the README now names it among the
  tools that ``make signoff`` needs.
* The floorplan check counted the 151 spare flops among the scan flops and
  failed with "scan flops on chains 13972 of 14123", also as an own check
  of the base and in CI. The spare flops are on no chain by design; the
  check now counts them apart (commit ec7bb0c) and still requires every
  functional scan flop on a chain.

The same CI run had failed lint on the initial values of the
simulation-only checkers added for 1.1, which are waived with their reason
in ``scripts/lint.vlt`` (commit ea628cc). None of these files feeds the
layout, so the second run rebuilt the same layouts.

Release run
-----------

The second release run, on commit 7b306b7, took 84 minutes from the empty
build folder to the last own check. Its final DEFs are byte-identical to
those of the first run.

Base outline:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 78 s
   PASS  size         2 of 2 items passed, 83 s
   PASS  structure    7 of 7 items passed, 102 s
   PASS  design       14 of 14 items passed, 111 s
   PASS  grid         7 of 7 items passed, 131 s
   PASS  lvs          7 of 7 items passed, 473 s
   PASS  equiv        6 of 6 items passed, 621 s
   PASS  crossings    7 of 7 items passed, 806 s
   PASS  coverage     3 of 3 items passed, 975 s
   PASS  bench        16 of 16 items passed, 988 s
   PASS  electrical   13 of 13 items passed, 1052 s
   PASS  parasitics   3 of 3 items passed, 1053 s
   PASS  slack        36 of 36 items passed, 1060 s
   PASS  corners      11 of 11 items passed, 1062 s
   PASS  rtl          7 of 7 items passed, 2092 s
   PASS  exceptions   3 of 3 items passed, 2361 s
   PASS  constrained  19 of 19 items passed, 2362 s
   PASS  clocks       16 of 16 items passed, 2362 s
   PASS  sdc          23 of 23 items passed, 2363 s
   PASS  power        4 of 4 items passed, 2370 s
   PASS  routing      6 of 6 items passed, 2638 s
   PASS  ir           2 of 2 items passed, 2836 s
   PASS  macros       19 of 19 items passed, 2904 s
   PASS  gatesim      24 of 24 items passed, 2983 s
   PASS  drc          3 of 3 items passed, 3003 s
   PASS  mutants      2 of 2 items passed, 3405 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       12 of 12 items passed, 601 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS rss: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Reshaped outline:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 78 s
   PASS  size         2 of 2 items passed, 106 s
   PASS  design       14 of 14 items passed, 128 s
   PASS  structure    7 of 7 items passed, 132 s
   PASS  grid         7 of 7 items passed, 133 s
   PASS  crossings    7 of 7 items passed, 466 s
   PASS  frozen       3 of 3 items passed, 490 s
   PASS  equiv        6 of 6 items passed, 598 s
   PASS  lvs          7 of 7 items passed, 627 s
   PASS  electrical   13 of 13 items passed, 1063 s
   PASS  parasitics   3 of 3 items passed, 1067 s
   PASS  slack        36 of 36 items passed, 1073 s
   PASS  corners      11 of 11 items passed, 1073 s
   PASS  bench        16 of 16 items passed, 1121 s
   PASS  rtl          7 of 7 items passed, 1827 s
   PASS  coverage     3 of 3 items passed, 1849 s
   PASS  power        4 of 4 items passed, 2215 s
   PASS  macros       19 of 19 items passed, 2267 s
   PASS  exceptions   3 of 3 items passed, 2282 s
   PASS  clocks       16 of 16 items passed, 2283 s
   PASS  constrained  19 of 19 items passed, 2283 s
   PASS  sdc          23 of 23 items passed, 2284 s
   PASS  routing      6 of 6 items passed, 2366 s
   PASS  ir           2 of 2 items passed, 2622 s
   PASS  gatesim      24 of 24 items passed, 2893 s
   PASS  drc          3 of 3 items passed, 2942 s
   PASS  mutants      2 of 2 items passed, 3363 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       6 of 6 items passed, 524 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS rss_reshape: 31 passed; not applicable: antenna, rebuilt, levels

The own checks passed on both outlines in the same checkout:

.. code-block:: text

   own base: 6 passed, 0 failed      (scan, xprop, clock, vt, floorplan, spares)
   own reshape: 6 passed, 0 failed   (scan, clock, vt, reshape, equiv, spares)

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (release run of 1.1)
     - Base (layout_g)
     - Reshape (reshape_g)
   * - setup slack, func, SS / TT / FF
     - +61.8 / +273.5 / +337.6 ps
     - +52.5 / +248.3 / +318.0 ps
   * - hold slack, func, SS / TT / FF
     - +34.0 / +21.0 / +10.9 ps
     - +25.8 / +14.0 / +4.7 ps
   * - setup slack, shift, SS
     - +802.5 ps
     - +822.4 ps
   * - core_clk mean arrival, SS / FF
     - 284.4 / 176.5 ps
     - 287.1 / 178.2 ps
   * - core_clk skew, port-register skew, clock slew
     - 44.8, 8.6, 26.7 ps
     - 45.1, 12.0, 40.5 ps
   * - clock power at TT
     - 6.89 mW
     - 7.02 mW
   * - power at the workload, TT
     - 154.1 mW (SRAMs 128.1 mW)
     - 154.4 mW (SRAMs 128.1 mW)
   * - static drop, worst rail (VSS)
     - 2.01% (14.1 mV)
     - 2.02% (14.1 mV)
   * - router and DRC violations
     - 0, 0 (62,421 markers in rules that stock blocks break too)
     - 0, 0 (61,352 such markers)
   * - cells placed, cell area (without taps)
     - 71,944, 10,943.3 um2
     - 72,274, 10,942.8 um2
   * - spare cells (``make check-spares``)
     - 1,812, 191.5 um2, 0.99% of the rows, worst reach 14.85 um, 0 in
       the strip
     - the same cells in the same places
   * - die
     - 240.84 x 120.42 um
     - 229.338 x 120.42 um
   * - cells moved, share
     - (reference)
     - 3,986, 0.055
   * - lines and branches covered
     - 98.6%, 97.0%
     - 98.6%, 97.0%
   * - mutants caught, all / control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

Hold at the fast corner by path class, ``make hold-paths`` on the sign-off
databases and parasitics of the first release run (the same layouts),
functional mode; the shift mode reads within 0.2 ps of these:

.. code-block:: text

   hold: rss func FF register  30482 end points, worst +11.9 ps, u_xbar.g_bank[12].u_queue.probe_slot[0]$_DFFE_PP_/QN to u_xbar.g_bank[10].u_queue.ring[18]$_DFFE_PP_/SI
   hold: rss func FF input       206 end points, worst +10.9 ps, scan_in[9] to u_xbar.g_bank[4].u_bank.write_data[6]$_DFF_P_/SI
   hold: rss func FF output      191 end points, worst +48.9 ps, u_irq_sync.q$_DFF_P_/QN to irq
   hold: rss func FF all worst +10.9 ps
   hold: rss_reshape func FF register  30482 end points, worst +12.0 ps, u_xbar.g_bank[12].u_queue.probe_slot[0]$_DFFE_PP_/QN to u_xbar.g_bank[10].u_queue.ring[18]$_DFFE_PP_/SI
   hold: rss_reshape func FF input       206 end points, worst +4.7 ps, scan_in[11] to u_xbar.g_bank[6].u_bank.write_data[9]$_DFF_P_/SI
   hold: rss_reshape func FF output      191 end points, worst +48.8 ps, u_irq_sync.q$_DFF_P_/QN to irq
   hold: rss_reshape func FF all worst +4.7 ps

What was judged, and what wasn't
--------------------------------

The SRAM views are typical-only and fake, so every timing, power and drop
figure that involves an SRAM is an estimate, with the 10% derate on the
macros. ASAP7 ships one set of extraction rules, so the slow and fast corners
share their parasitics. The kit has no antenna rules and no LVS deck: the
sign-off command traced the GDS's metal and vias to every cell pin, with the
macros as black boxes, and its DRC ran the flow's deck on 65 of the die's 325
windows. Equivalence compared the functional mode only, with scan_en held at
0. The bump-alignment sweep (``make ir-alignments``) ran on both outlines
(``runs/ir_alignment.rst``). Not judged: antenna (no rules) and hardened
levels (none).

Release 1.0's record of its release runs (commit 099565a, layout_e and
reshape_f) stands in this file at tag ``v1.0``.
