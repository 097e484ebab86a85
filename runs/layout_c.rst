Routed layout c: the outline at RTL freeze
==========================================

The outline of ``layout_b`` was still sized from the first full netlist
(12,160 um2 of cells), so the routed design filled only 42.6% of the free
core. With the RTL frozen, ``CORE_CELL_AREA`` is now the routed cell area of
``layout_b`` (10,454 um2). At 50% that needs 20,908 um2 of free core, and with
7,116 um2 of macros a core of 28,024 um2. The smallest 2:1 die on an even row
count that holds it is 240.84 x 120.42 um, with a core of 238.68 x 118.26 um
(438 rows, 4,420 sites), which puts the frozen cell area at 49.5%.

The west band holds four drain slots, so it is 62 um wide instead of 76 um.
The hold files move from x = 46 to x = 42 (from the core's west edge), the
history RAM stands against the rebalancer band's east edge at x = 86, and the
south pins step ten M5 tracks (0.48 um) instead of twelve to stay within the
west band. The reshape strip is 17.78 um deep, so the reshape line is at
x = 220.90 um. The bank rows stop 10 um short of it, because a check of the
placed DEF takes the line from the placed cell area, which lacks the clock
tree and hold buffers and puts the line about 3.5 um further west. This
leaves bank channels of 14.26 um (15.12 um in ``layout_b``).

=================================  ====================  ====================
Macro                              x, y (um), ``b``      x, y (um), ``c``
=================================  ====================  ====================
tables T0, T1 (MY)                 9.072, 1.104/84.336   9.072, 1.104/77.328
hold files H0, H1 (R0)             47.088, 1.104/92.736  43.092, 1.104/85.728
history RAM R (R0)                 83.862, 21.696        69.876, 18.192
banks, first pair (MY, R0)         101.088, 124.578      87.102, 109.674
banks, last pair (MY, R0)          197.316, 220.806      180.738, 203.310
bank rows, y (south, north)        1.104, 98.352         1.104, 91.296
=================================  ====================  ====================

The scan stitch also changes. The floorplan's buffer removal merges the
tie-low net of the ``scan_out`` ports with the port nets, so one tie net
was named ``scan_out[0]``. When the stitch moved the port to its chain
buffer, that net kept the name and its other tie-low load
(``u_hold.g_ram[1].u_ram.u_ram/wdata_in[56]``), and a netlist reader joined
it to the port by name. The tie net is now renamed (``scan_out_tie_0``),
each port sits on a net of its own name, and the stitch stops with an error
if any internal net is still named like a port. The final Verilog and DEF
were checked for such nets, and none was found.

.. image:: layout_c_route.png

=================================  ===============  ===============
Routed, without derates            layout_b         layout_c
=================================  ===============  ===============
die (um)                           254.88 x 127.44  240.84 x 120.42
utilization, routed                42.6%            49.4%
utilization, west band             36.8%            46.0%
utilization, rebalancer band       40.0%            41.2%
utilization, bank band             45.7%            51.5%
core_clk slow, insertion (ps)      261.9 to 310.1   254.3 to 304.7
core_clk slow, skew (ps)           48.1             50.4
core_clk fast, insertion (ps)      163.6 to 191.9   157.3 to 186.4
core_clk fast, skew (ps)           28.3             29.1
setup slack slow (ps)              +35.0            +45.1
hold slack slow (ps)               +23.8            +20.7
setup slack fast (ps)              +309.6           +307.9
hold slack fast (ps)               +3.4             +0.5
global-route overflow              0                0
detailed-route violations          0                0
hold buffers (tree, global route)  723, 490         872, 443
total wire length (um)             639,786          631,331
=================================  ===============  ===============

The band figures of ``layout_b`` are taken at its own band edges (76 and
100 um). The routed cell area is 10,423 um2. Setup slack with the SDC's
derates was +4.2 ps after the tree on estimated wires (bank 7's write data
into its RAM, against +24.4 ps in ``layout_b``), +36.2 ps at global route and
+45.1 ps routed. The total negative slack is zero at every stage.

The fast-corner hold slack fell from +3.4 to +0.5 ps. The worst endpoints are
the same class as in ``layout_b``, scan hops into the write-data registers of
the south bank row, which repair leaves at its 10 ps margin on estimated
wires:

.. code-block:: text

   u_xbar.g_bank[6].u_bank.write_data[10]$_DFF_P_/SI  197.49  198.00   0.51 (MET)
   u_xbar.g_bank[4].u_bank.write_data[7]$_DFF_P_/SI   203.08  205.12   2.04 (MET)
   u_xbar.g_bank[5].u_bank.write_data[4]$_DFF_P_/SI   197.22  199.50   2.28 (MET)

From the netlist to the hand-off views the run took 6 minutes on 4 threads,
at most 1.8 GB.

Checks
------

``make check-floorplan`` on the placed DEF passed every item, at 48.3%
(10,206 um2 of cells) and bands of 44.4%, 41.0% and 50.6%. The macros keep
6.50 um to the reshape line as that check computes it (strip 21.59 um), and
9.83 um on the routed DEF. ``signoff run --only structure,equiv``:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 76 s
           note: compared only with scan_en = 0

The other sign-off groups were not run on this layout, slack, clocks, IR
and DRC among them. The ``[power]`` table of the sign-off configuration was
written again from the new straps. The hold slack at the fast corner is
the open point of this run and was not repaired here.
