Low power b: the SRAM ports gated, and how sign-off counts a gated clock
=======================================================================

The first step of the derivative gates the SRAM ports alone, with no
register gating, so that the clock tree of the macro gates and sign-off's
treatment of a gated clock are settled first.

Change
------

``eco/low_power.patch`` at this step gives each bank and hold file two
gates (read and write clock) and R one, in the SRAM wrappers, each enabled
by its port's own enable (``ren``, ``wen``, ``ce``), with ``scan_en`` on the
test enable. ``rss_clock_gate`` takes a ``DRIVE`` parameter, and the
wrappers ask for the ICGx8DC. T0 and T1 stay on the free-running clock.
Synthesis gave 64,500 cells with 37 macro gates. In layout,
``flow/cts.tcl`` takes each gate that drives a macro pin off the clock net
with the macro pins, and ``flow/cts_repair.tcl`` hangs it where the base
had its BUFx12f: fed from the net that feeds the nearest register leaf,
just outside the macro edge beside its pin, as ICGx8DC_ASAP7_75t_L.

.. code-block:: text

   cts: 2 SRAM clock pins held back
   cts: 37 SRAM clock gates held back
   cts: u_xbar.g_bank\[9\].u_bank.u_ram.u_ram (rclk) by gate u_xbar.g_bank\[9\].u_bank.u_ram.u_read_gate.g_strong.u_icg from clknet_1_8__f_clk_tap_northwest_out, ...

A first try wired R's gate to its own output and left R on the core clock
(a substitution in the wrapper hit the gate's pin before the RAM's). The
layout log showed three SRAM pins held back instead of two, and the
wrapper was mended before this run.

Clock tree
----------

``make check-clock GRADE=low_power`` on the routed layout, every register
and macro clock pin counted:

.. code-block:: text

   clock: core_clk  14040     39  271.4  284.8  318.8   47.3   (slow)
   clock: core_clk  14040     39  166.6  175.6  196.8   30.2   (fast)

The latest sink is bank 12's ``wclk``, so the macro branches keep about the
base's delay (the base's latest sink reads 323.7 ps at SS).

Sign-off power
--------------

``signoff run signoff/rss_low_power.toml --only slack,electrical,power``
on this layout:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   figures: power_mw=83.775 setup_slack_ns=0.043933 hold_slack_ns=0.012764

Sign-off's power runs the workload on the final netlist and takes the
activity of every pin, the gated clock pins included. ``make enable-duty``
on that run shows each gated macro clock toggling at its port's enable
duty (bank 0 ``rclk`` 0.2380 for ``ren_in`` 0.2379, the hold files 0.0000,
R 0.2187), and ``make power-parts`` gives the SRAM clock pins 23.84 mW
against 93.79 in the base. The command therefore charges a gated pin at
its duty, not at the clock rate, and no ``tool:`` row is needed (review
finding R29).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Part, mW
     - Base (low_power_a)
     - This run
   * - SRAM clock pins
     - 93.79
     - 23.84
   * - Sequential
     - 15.41
     - 15.38
   * - Clock tree
     - 6.88
     - 6.36
   * - Clock gates
     - 0.00
     - 0.16
   * - Combinational
     - 3.75
     - 3.74
   * - Total
     - 154.12
     - 83.78

The clock tree is 0.5 mW lower because the 37 gates replace 19 BUFx12f.
The SRAM saving is as the fake views count it and is an estimate.
