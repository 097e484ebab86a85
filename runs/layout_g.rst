Routed layout g: release 1.1 base
=================================

Layout g is layout_f with the dispatch output registers placed beside their
pins before global placement and held there until it ends
(``flow/output_registers.tcl`` as the flow's hook before global placement).
The netlist, outline, macros, grid and spare cells are those of layout_f.
``make layout`` rebuilt every stage in about five minutes on four threads.

.. image:: layout_spares_base.png
   :width: 480

The picture (``make spare-picture``) marks the 151 spare clusters in yellow
and the dispatch output registers in green, in a column just west of the
reshape line beside the east pins.

The longest scan-enable net into those registers now spans 24 um, where
layout_f had 190 to 214 um, and the sign-off slew check passes. The whole
sign-off run (``signoff run signoff/rss.toml --record``) passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF PASS rss: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Release 1.0 and 1.1 base
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - layout_e
     - layout_g
   * - routed standard cells with taps (reshape check)
     - 10,863.3 um2
     - 11,108.1 um2
   * - utilization by the plan's rule
     - 51.5%
     - 52.6%
   * - spare cells
     - none
     - 1,812 in 151 clusters, 191.5 um2
   * - setup, SS and FF
     - +47.6 ps, +314.4 ps
     - +61.8 ps, +337.6 ps
   * - hold, SS and FF
     - +25.2 ps, +2.4 ps
     - +34.0 ps, +10.9 ps
   * - hold at FF, register to register (``make hold-paths``)
     - +10.9 ps
     - +11.9 ps
   * - hold at FF, from an input (``make hold-paths``)
     - +2.4 ps (``scan_in[8]``)
     - +10.9 ps (``scan_in[9]``)
   * - clock skew (sign-off figure)
     - 35.9 ps
     - 44.8 ps
   * - clock power at TT
     - 6.93 mW
     - 6.89 mW
   * - power at TT on the workload
     - 153.8 mW
     - 154.1 mW
   * - static drop, worst rail
     - 2.01% (VSS)
     - 2.01% (VSS)
   * - global route overflow after repair
     - 2 edges by 2 tracks
     - 2 edges by 1 track
   * - router violations
     - 0
     - 0

The fast-corner setup figure of layout_e is the worst of the register and
the output paths (+314.4 ps, to ``qm_disp_valid[0]``), as the sign-off
command's figure gives it. The README of release 1.0 gave +371.2 ps, the
worst register path alone.

Hold repair now runs with a margin of 14 ps, and no path of either class is
under 10.9 ps at the fast corner. The spare flops are sinks of the core
clock tree: their 151 clock pins arrive between 282.6 and 300.2 ps at the
slow corner, inside the 282.2 to 327.9 ps of the other sinks, so they set
neither end of the skew. The skew rose by 8.9 ps with the new placement of
the east column, whose leaves are the latest, and stays far inside the
limits of the clock checks. The spares draw 0.16 mW, nearly all of it in
the flops' clock pins, and the clock tree's own power did not change. With
the clock pin tied off instead, each spare flop would be a register clocked
in no mode, which the sign-off command's ``constrained`` check counts
(items ``clock`` and ``registers``), and a fix would have to wire it to the
tree in metal.
