Fix b: the layouts of release 1.6
=================================

The layouts of run ``fix_a`` with its two faults mended: ``scan_en`` gets a
buffer of its own between the port and the scan enable tree, and the shift
mode's hold is repaired where it is short of zero (commits 609aa69 to
f69bc65). This is the build of a clean checkout of b1920e6, on which the
sign-off runs of this record were made with ``--record``.

The step after routing on the layouts built from the patched RTL
(``flow/shift_eco.tcl``), from its log:

.. code-block:: text

   1 GHz base     shift eco: scan_en buffered in front of 5 loads
                  shift eco: worst hold 8.34 ps before, 8.35 ps after, 0 hold buffers
   1 GHz reshape  shift eco: round 0, u_xbar.g_bank[6].u_bank.write_data[7]$_DFF_P_/SI at -5.47 ps, buffer shift_hold_0
                  shift eco: round 1, u_xbar.g_bank[6].u_bank.write_data[7]$_DFF_P_/SI at -9.63 ps, buffer shift_hold_1
                  shift eco: worst hold -5.47 ps before, 10.20 ps after, 2 hold buffers
   compact        shift eco: scan_en buffered in front of 8 loads
                  shift eco: worst hold 13.58 ps before, 13.59 ps after, 0 hold buffers
   low power      shift eco: scan_en buffered in front of 9 loads
                  shift eco: worst hold 9.57 ps before, 9.56 ps after, 0 hold buffers

The 1 GHz reshape inherits the port buffer from its base. Its one short hop,
``scan_in[11]``'s first flop after the reshape's detailed route, took two
buffers where one would have done, because a new net reads as its pins'
load alone until it is routed (the first buffer read -9.63 ps unrouted).

The functional patch of the 893 MHz base and reshape, from
``functional_changes.txt``: the 1.2 change as before (spares of c108 and
c115), ``spare_c040_inv_1`` as the logic 1 of the saturation report's
first-saturation term (pin C of ``_102625_``, which read the flag's QN),
and ``spare_c026_buf_0`` at (53.271, 1.485) um between the ``scan_en``
port and its four loads (one SE pin and three buffers of the tree). Neither
outline had a scan input short of zero (base +5.63 ps, reshape +0.12 ps on
the routed wires), so no hold buffer went in. The port net ran partly on
M7 in 1.1, and its reroute changes M7 and V6: ``make check-masks`` reports
the changed masks M1 to M7 and V1 to V6, with V7, M8, V8, M9 and V9 held.

Sign-off runs with ``--record`` on that build (``signoff run ... --record``,
three or four cores each, up to five side by side), each SIGNOFF PASS with every
group passed but ``faults`` and ``record``, which only a release judges:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Configuration
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Skew SS (ps)
     - Drop
     - Power (mW)
     - Cells
   * - ``rss_eco``
     - +61.8
     - +34.0 / +11.0
     - 44.9
     - 2.01%
     - 154.1
     - 64,382
   * - ``rss_fast``
     - +32.6
     - +28.9 / +11.6
     - 35.5
     - 2.19%
     - 168.5
     - 64,209
   * - ``rss_fast_reshape``
     - +18.6
     - +34.6 / +11.3
     - 35.4
     - 2.21%
     - 168.8
     - 64,209
   * - ``rss_compact``
     - +43.6
     - +38.3 / +12.9
     - 37.5
     - 1.83%
     - 153.9
     - 64,382
   * - ``rss_low_power``
     - +56.6
     - +38.7 / +9.1
     - 47.7
     - 0.89%
     - 76.3
     - 52,427

Hold is the same in both modes at each corner. ``make hold-paths`` on these
databases at FF (ps): ``rss_eco`` register +11.9, gated +14.6, input +11.0
(``scan_in[9]``); ``rss_fast`` +12.7, +13.4, +11.6; ``rss_compact`` +12.9,
+14.6, +14.0; ``rss_low_power`` +9.1, +14.5, +13.8, where the worst register
hop runs between two ring entries of bank 11. No minimum input delay is
asked by these four; the 1 GHz base asked 4 ps at release 1.5 (run
``fast_e``). The flow's route ECOs in the new layouts: the 1 GHz slew step
found no pin over its limit, and the hold ECO of the inputs added 4 buffers
in the compact outline (+2.06 to +13.59 ps) and 6 in the low-power
derivative (-3.22 to +9.56 ps).

``rss_reshape_eco`` was not recorded again: its patch adds one spare buffer
and one spare inverter to the 1.5 layout, and ``rss_eco``'s figures moved
by less than the record's tolerance (setup and hold within 0.1 ps).
