Shift a: the registers behind clock gates in the shift mode
===========================================================

Every ``rss_clock_gate`` ties the ICG's SE to its test enable, and every
instance ties that to ``scan_en``. The shift constraints held ``scan_en`` at
1 by case analysis on the port, and with SE held at 1 OpenSTA passes no
clock edge through the gate. In the shift mode no register behind a gate
had a clock, so a scan hop into such a register had no hold check and a
hop out of it had no launch. Hold repair runs in the functional mode, where
``scan_en`` is 0 and every SI path is off, so nothing repaired those hops
either. ``make hold-paths`` had printed the empty class as "not timed here"
since release 1.5, and run ``low_power_d`` said that sign-off's slack timed
those registers; it read the same constraints in the same timer.

This run rebuilt the eight layouts of release 1.5 (all byte-identical to
1.5's DEFs) and timed each in OpenROAD with the flow's final parasitics,
first with the old shift constraints and then with the case analysis moved
to the SE pins of the scan flops (spares left out, since their SE is tied
low), so that the gates' test enable and the port are free. A register is
counted as gated when it hangs below an ICG through buffers.

.. list-table:: Registers behind gates with a shift-mode hold check
   :header-rows: 1
   :widths: 30 20 25 25

   * - Layout
     - Gated registers
     - Old constraints
     - New constraints
   * - base (1.2 patch), FF
     - 406
     - 0
     - 406, worst +15.1 ps
   * - low-power derivative, FF
     - 7,270
     - 0
     - 7,270, worst +11.2 ps

Shift-mode hold by class with the new constraints (``scripts/hold_paths.tcl``
on the flow's parasitics, ps):

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Layout
     - FF register
     - FF gated
     - FF input
     - SS register
     - SS gated
     - SS input
   * - base, base with 1.2 patch
     - +12.5
     - +15.1
     - +6.1
     - +36.4
     - +37.0
     - +28.5
   * - reshape, reshape with 1.2 patch
     - +12.5
     - +15.3
     - +0.3
     - +37.3
     - +37.8
     - +18.1
   * - 1 GHz base
     - +12.5
     - +14.3
     - +3.5
     - +38.0
     - +40.2
     - +29.8
   * - 1 GHz reshape
     - +12.5
     - +14.4
     - +3.4
     - +38.3
     - +40.8
     - +28.2
   * - compact
     - +13.1
     - +17.0
     - +13.6
     - +35.6
     - +42.2
     - +42.5
   * - low power
     - +10.4
     - +13.4
     - +14.0
     - +36.9
     - +33.8
     - +42.3

No hop failed on the released layouts: the gated registers' own branches
and the ungated neighbours on the quadrant trees arrive within the hold
that a QN-to-SI hop carries. The input class is the scan-in hops that
were timed before too (the reshape's ``scan_in[11]`` at +4.7 ps in
sign-off, which the top covers with a minimum delay of 2 ps).

Fix. The case analysis now sits on the scan flops' SE pins
(``constraints/rss_shift.sdc``). The port ``scan_en`` is then free in the
shift mode, which it is on the tester too, since it switches between shift
and capture. Every routed database gets its shift-mode hold timed and
repaired after routing, and ``make hold-paths`` fails again on an empty
gated class. What that changed in each layout is in run ``fix_a``.
