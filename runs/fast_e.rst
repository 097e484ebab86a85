Fast e: the 1 GHz grade with the slew ECO
=========================================

Run fast_e is fast_b with ``flow/slew_eco.tcl`` after detailed routing
(runs fast_c and fast_d). ``make GRADE=fast finish reshape`` rebuilt both
outlines in about four minutes on four threads. The ECO step found the
three pins of fast_b and mended them with one buffer and one resized
driver:

.. code-block:: text

   slew eco: routed, 3 pins over their slew limit with scan_en and scan_mode free
   slew eco: 2 cells added or resized
   slew eco: after the ECO, 0 pins over their slew limit with scan_en and scan_mode free

The flow ended at +28.1 ps of setup with one gcell edge over in global
routing and no violation after detailed routing, as fast_b did. The reshape
cut the base from 52.72% to 56.35% and moved 3,812 cells, and its flow read
+22.2 ps of setup at SS. The reshape needs no ECO step of its own, because
its repair frees both test ports already. The flow's extraction of either
final layout, read at SS with the two ports free, shows no pin over its
slew limit.

.. image:: layout_units_fast.png
   :width: 480

The picture (``make GRADE=fast unit-picture OUTLINE=fast``) shows the base
of this run by unit, with the floorplan of the 893 MHz grade.

The whole sign-off run passed on both outlines (``signoff run
signoff/rss_fast.toml --record`` and ``signoff/rss_fast_reshape.toml
--record``), and their figures stand in ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 198 s
   PASS  electrical   13 of 13 items passed, 678 s
   PASS  slack        36 of 36 items passed, 680 s
   PASS  clocks       16 of 16 items passed, 1587 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS rss_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   PASS  frozen       3 of 3 items passed, 238 s
   PASS  equiv        6 of 6 items passed, 279 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS rss_fast_reshape: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks passed on both (``scripts/own_checks.sh fast`` and
``fast_reshape`` with ``GRADE=fast``): fast 6 of 6 (scan, four-state,
clock, Vt, floorplan, spares) and fast_reshape 7 of 7 (scan, clock, Vt,
reshape, equivalence, pins, spares).

.. list-table:: Run fast_e
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``rss_fast``
     - ``rss_fast_reshape``
   * - setup, SS and FF (sign-off)
     - +35.0 ps, +252.7 ps
     - +24.9 ps, +239.6 ps
   * - hold, SS and FF (sign-off)
     - +32.6 ps, +2.6 ps
     - +32.1 ps, +6.8 ps
   * - hold at FF, register to register (``make hold-paths``)
     - +11.5 ps
     - +11.6 ps
   * - hold at FF, from an input (``make hold-paths``)
     - +2.6 ps (``scan_in[7]``)
     - +6.8 ps (``scan_in[11]``)
   * - worst reset-gated output at SS (sign-off)
     - ``parse_ready`` +117.2 ps of 515 ps
     - ``qm_link_up`` +88.9 ps of 405 ps
   * - clock insertion, SS (``make check-clock``)
     - 281.1 to 311.1 ps
     - 282.0 to 311.2 ps
   * - clock skew, SS and FF (``make check-clock``)
     - 29.9 ps, 19.0 ps
     - 29.2 ps, 19.0 ps
   * - power at the workload, TT (sign-off)
     - 168.5 mW
     - 168.8 mW
   * - static drop, worst rail (sign-off)
     - 2.19% VSS
     - 2.20% VSS
   * - placed cells (sign-off)
     - 71,672
     - 71,932
   * - moved share (sign-off)
     -
     - 5.3%

Of the plan's levers, only the first (synthesis against 1.000 ns) and
repair were needed. The grade has no SLVT cell, its flops and clock buffers
come from the same RVT and LVT cells as at 893 MHz, the macros and bands
stayed where they are, and the clock tree is built as at 893 MHz, with no
scheduled arrivals.

The scan input paths are the only ones under the 6 ps that flat chip timing
may take. The base's ``scan_in[7]`` keeps 2.6 ps at the fast corner, which
the integration notes turn into a minimum input delay of 4 ps for the top.

Static drop at four bump alignments
-----------------------------------

``make GRADE=fast ir-alignments IR_CORES=2`` (and ``IR_CONFIG=rss_fast_reshape``)
repeated the sign-off drop check with the bump grid as built and moved by
half a pitch (*Static drop at four bump alignments*). The grid as built is
the worst case on both, as at 893 MHz, and the rise from 2.01% follows the
plan's estimate of 2.2% for the higher clock.

.. list-table:: Worst VSS drop by alignment
   :header-rows: 1
   :widths: 40 30 30

   * - Alignment
     - ``rss_fast``
     - ``rss_fast_reshape``
   * - as built
     - 2.193%
     - 2.203%
   * - x + 20 um
     - 2.168%
     - 2.175%
   * - y + 20 um
     - 1.611%
     - 1.618%
   * - x and y + 20 um
     - 1.582%
     - 1.583%

The 893 MHz grade
-----------------

Every change to a shared script or constraint of this release was followed
by ``make finish reshape`` on the 893 MHz grade, and its final DEFs came out
byte-identical to those of release 1.2 each time (after the period file,
the crossing bound, the slew margin of fast_c and its removal, and the
ECO step of the route rule):

.. code-block:: text

   2c072e94c790c44475917ca3d5410db4adc1f6cc5502afc26057d913bc9d1944  build/flow/results/asap7/rss/base/6_final.def
   9a61b0a50dedf1a47e8233cdee30a94802455ce1fb6beb218b3f0b5774e79336  build/flow/results/asap7/rss/reshape/6_final.def
