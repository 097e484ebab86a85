Low power equiv: the low-power netlist against the 1.2 RTL
===========================================================

The targets of the low-power derivative ask for the equivalence of the
low-power RTL with the 1.2 RTL if the equivalence check can treat a clock
gate as an enable, or else a plain statement that it was not proved and
what stands instead. It was not proved. This record gives the two runs
behind that statement. The first was made in a checkout of commit ecec746,
the second with the change of commit d6ea97d that adds its option; the RTL,
patches, constraints and synthesis script of both are those of the release
commit 1587264. The low-power netlist (``build/low_power/eco/synth/rss.v``,
sha256 ``bda6f580d593a1d2...``) was synthesized in the same checkout, and
the 1.2 RTL is that of ``make eco-sources``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Command
     - Result
     - Where it stops
   * - ``make GRADE=low_power equiv-low-power-rtl``
     - not equivalent, 386.6 s
     - the first difference is the hold file's read clock pin
       ``u_hold.g_ram[0].u_ram.u_ram.rclk``; the diagnosis names 458 points
       that differ under its pairing of the registers, 33 undecided
   * - ``make GRADE=low_power equiv-low-power-rtl
       LOW_POWER_EQUIV_MACRO_GATES=buffered EQUIV_BUDGET_S=900``
     - no answer at the end of the 900 s budget
     - no relation between the registers was found; 13,164 registers have
       no partner; the points that the diagnosis suspects first are the
       hold file's write address pins (``waddr_in``), 399 in all, with
       7,337 undecided

Cause
-----

The macros are black boxes, compared at their pins in every cycle. A gated
macro clock pin differs from a free-running one in every cycle in which its
port is idle, whatever the enable, so the first run fails at once. The
second run takes the macro gates out of the question: in a copy of the
netlist each of the 37 macro gates is a buffer from the clock, so the
clock pins match and only the 374 register gates stay, which the check
reads as enables. It then finds no pairing of the registers of the two
designs within its budget and gives no answer. An undecided proof is not a
pass, so the register gating is not proved against the 1.2 RTL either.
The points that it suspects are not shown to differ (no trace reached a
port).

What stands instead
-------------------

* the netlist is proved equal to the low-power RTL (``make equiv
  GRADE=low_power`` and the sign-off ``equiv`` group);
* the released bench on the low-power RTL and its netlist (16 items,
  throughput 2.0, latency 5), with the coverage and mutant groups at their
  limits (two survivors listed in ``runs/low_power_d.rst``);
* the gate checks, assertions that a port or a gated register was enabled
  at an edge where its gate was closed, each seen to fire on a planted
  fault (*rss specification*, Low-power derivative);
* the four-state run after reset (``make check-xprop``).

The guard of the buffered run was seen to fail: with
``LOW_POWER_MACRO_GATE_COUNT=36`` it stops with "expected 36 macro clock
gates" after replacing 37.
