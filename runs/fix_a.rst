Fix a: first layouts of release 1.6
===================================

The first build with the saturation patch and the new shift constraints
(commits 3628850 to 0b87487). The 893 MHz base and reshape kept their 1.1
layouts and took both changes in their metal-only functional patch: the
saturation report's first-saturation term (pin C of an OA211 in the 1.1
netlist) moved onto a spare inverter whose input sits on its cluster's
tie-low, and a spare buffer went in front of each scan input under a
margin of 6 ps of shift-mode hold. The 1 GHz base and reshape, the compact
outline and the low-power derivative are built from the patched RTL, so
they were laid out again from synthesis (13,979 registers, one fewer), with
a step after routing that buffers each scan input under the same margin.

Shift-mode hold on the routed wires (worst at SS and FF, ps):

.. list-table::
   :header-rows: 1
   :widths: 25 18 18 39

   * - Layout
     - Routed
     - After the step
     - Buffers
   * - base (functional patch)
     - +5.63
     - +6.21
     - spare ``spare_c030_buf_0`` before
       ``u_xbar.g_bank[4].u_bank.write_data[6]`` (from ``scan_in[9]``)
   * - reshape (functional patch)
     - +0.12
     - +6.56
     - spare ``spare_c031_buf_0`` before
       ``u_xbar.g_bank[6].u_bank.write_data[9]`` (from ``scan_in[11]``)
   * - 1 GHz base
     - +8.35
     - +8.35
     - none
   * - 1 GHz reshape
     - -5.42
     - +9.86
     - three, all before ``u_xbar.g_bank[6].u_bank.write_data[7]``
   * - compact
     - +13.59
     - +13.59
     - none
   * - low power
     - +9.56
     - +9.56
     - none

The same build was then made with a margin of zero (commit e223062 with
``SHIFT_HOLD_MARGIN`` = 0): no buffer in the 893 MHz base and reshape, the
same two in the 1 GHz reshape, none elsewhere. Two faults came out of the
sign-off runs of the two builds:

* ``rss_reshape_eco`` failed ``frozen``: ``layer/V6`` and ``layer/M7``,
  "net5549 (VIA67 new at 140.24 0.976)". The spare buffer sits beside its
  flop, 95 um east of the driver of that scan-input net, and the router,
  which sees M1 to M7, took the rerouted net along the south edge with an
  M7 jog. The patch holds V6 and above as in 1.1.
* ``rss_fast``, ``rss_eco``, ``rss_reshape_eco`` and ``rss_low_power``
  failed ``electrical``: "port_buffers: 1 ports meet logic with no buffer
  or pad between: scan_en". With its port free in shift, ``scan_en``
  counts as a port that switches, and on every layout the port's net goes
  straight to one flop's SE pin and to the first buffers of the scan
  enable tree. Every other group that finished passed: in ``rss_eco``
  (margin zero) lock, placement, size, grid, structure, design, frozen,
  lvs, equiv, crossings, parasitics, corners, slack, coverage, rtl, bench,
  power, routing, exceptions, constrained, clocks, sdc, ir, macros, gatesim
  and drc, with the new shift constraints in every timing group, and
  equivalence of the patched outlines with the resynthesized RTL (the dead
  ``saturation_seen`` flop feeds only itself and its scan chain).

The sign-off run of ``rss_fast`` was stopped by the kernel for memory with
four sign-off runs side by side; three at a time fit.

On the sign-off database of ``rss_eco`` (margin zero) ``make hold-paths``
gives, in shift at FF, register hops +11.9 ps, gated hops +14.6 ps (812
end points), inputs +10.9 ps and outputs +48.9 ps; the shift constraints
of 1.5 over the same database give "gated no paths" and exit 1. Sign-off
reads the scan-input hops above the routed wires of the step: the base's
``scan_in[9]`` hop +10.9 ps against +5.63 ps, the reshape's ``scan_in[11]``
hop +4.7 ps against +0.12 ps.

The 1 GHz reshape's step read -9.60 ps after its first buffer, because a
new net has no wires until it is routed and reads as its pins' load alone,
so it went on to add two more. Routed, the hop reads +9.86 ps.

Fix (run ``fix_b``): the margin stays at zero, the sign-off criterion,
because the routed wires read scan-input hold 2 to 5 ps under sign-off and
the 6 ps that flat chip timing asks is judged on sign-off's parasitics by
``make hold-paths``. ``scan_en`` gets a buffer of its own in the same step
(a spare ``BUFx2`` in the functional patch, a ``BUFx4`` elsewhere).
