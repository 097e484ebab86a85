Low power d: gates sized to their registers, and the derivative's sign-off
==========================================================================

Run ``low_power_c`` left the small gated groups two or three tree levels
late. This run changes only the clock tree of the variant
(``flow/cts.tcl`` under ``GATE_TAPS``); RTL, netlist and placement are those
of ``low_power_c``.

Changes, one at a time at the clock tree stage
----------------------------------------------

Each step was judged on the tree stage's database with the placement
estimate (``make GRADE=low_power clock-def CLOCK_STAGE=4_cts`` and
``make check-clock CLOCK_SPEF=estimate``), against the base's 309.3 to
357.4 ps (48.1 ps) read the same way:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Tree
     - Earliest, ps
     - Latest, ps
     - Skew, ps
   * - ``low_power_c``: a tree below every gate (routed)
     - 264.8
     - 395.4
     - 130.6
   * - a gate of up to 80 registers drives them itself; every gate on
       the gate taps
     - 303.3
     - 411.5
     - 108.3
   * - and the two large rebalancer gates back on the arm, as in the base
     - 303.3
     - 359.4
     - 56.1

With the first step the small groups came into line, and the latest sinks
were the rebalancer's ``touched`` bits (256 registers), whose gate now sat
on a gate tap with a tree of its own below a tree to the gates. Back on the
arm behind its own buffer, as the base has it, it is no longer late.

The first sign-off of that layout failed one group:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 95.823 ps (at most 60), u_table_maint.reb_rd_data[36]$_DFF_P_/CLK; 295 of 14131 pins over

The answer gate drove its 72 registers with no tree, and the eight hold
write queue gates their 63 each (59 to 65 ps). The limit for a gate without
a tree was brought to 40 registers; the twelve larger gates keep their
buffer on the arm and a tree below. The worst clock slew behind a gate is
now 52.7 ps (a sweep load pair, 40 registers).

Layout
------

.. code-block:: text

   cts: sinks by quadrant southwest 1965 northwest 1276 southeast 1869 northeast 2024 west 12 east 0, 2 SRAM clock pins held back
   cts: 37 SRAM clock gates held back
   cts: 364 register gates sized to their loads, 12 with a tree below
   hold eco: worst hold 6.08 ps before, 10.30 ps after   (4 buffers)

Global routing had no overflow, detailed routing ended with 0 violations,
and design repair ran with the test ports free, so no slew step follows
routing. The design repair later upsized most register gates to the
ICGx8DC for their enable timing.

``runs/layout_units_low_power.png`` is the routed layout by unit (``make
GRADE=low_power unit-picture OUTLINE=low_power``). Clock check of the
routed layout, every register and macro pin counted,
the gated ones included:

.. code-block:: text

   clock: core_clk  14040     39  275.0  299.1  323.9   48.9   (slow)
   clock: core_clk  14040     39  169.6  185.0  201.0   31.5   (fast)

Sign-off
--------

``make GRADE=low_power signoff-base SIGNOFF_FLAGS=--record SIGNOFF_CORES=14``
gave SIGNOFF PASS (28 groups) and wrote the figures to
``runs/signoff.csv``; the own checks passed, 8 of 8 (scan, xprop, clock,
vt, floorplan, pins, macros, spares). Final DEF ``ec6766bf...``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Base (1.2)
     - low_power_b
     - This run
   * - Power at the workload, mW
     - 154.12
     - 83.78
     - 76.26
   * - SRAM clock pins, mW
     - 93.79
     - 23.84
     - 23.84
   * - Sequential, mW
     - 15.41
     - 15.38
     - 8.71
   * - Clock tree and gates, mW
     - 6.88
     - 6.53
     - 5.77
   * - Combinational, mW
     - 3.75
     - 3.74
     - 3.64
   * - Cells (synthesis)
     - 64,004
     - 64,500
     - 52,834
   * - Setup at SS, ps
     - +61.8
     - +43.9
     - +33.4
   * - Hold, ps
     - +10.9
     - +12.8
     - +10.3
   * - Static drop, as built
     - 2.01%
     -
     - 1.17%
   * - Utilization, routed
     - 52.6%
     -
     - 49.8%

``make GRADE=low_power hold-paths`` at FF on the sign-off database: func
register to register +10.3 ps, into gated registers +13.1 ps, from the
inputs +13.5 ps and to the outputs +42.0 ps; shift register +11.7 ps and
inputs +13.5 ps. In shift every gate's test enable was held at 1 and OpenSTA
passes no edge through such a gate, so the gated registers had no shift-mode
timing in this script, and sign-off's ``slack``, which reads the same
constraints in OpenROAD, is not shown to have timed them either. Run
``shift_a`` found this and release 1.6 changed the shift constraints. No minimum input
delay is asked of the top. Spare cells: 1,812 in 151 clusters, every type
within 15 um (worst 14.85 um, NOR2). SLVT 0%.

Mutants passed within the limits, with two survivors. Survivor 32 is the
one of every release since 1.1 (a bank's answer count). Survivor 93 is new
and comes from the gating: ``column_row[14]`` of bank 9 stuck at 1 in the
merge term of a ring entry's gate enable, which clocks that entry on every
merge into its column. The workload never has a live entry there at such a
merge, so no output changes. The bench is locked, so no better test was
added in this release; the survivor is listed.
