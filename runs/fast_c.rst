Fast c: a slew margin, and the cause of the slew misses
=======================================================

Run fast_c was fast_b with the grade's slew repair aimed 10% under the
limits (``SLEW_MARGIN = 10``). The flow ended at +18.1 ps of setup and the
reshape at +13.8 ps, and the reshape cut moved 4,071 cells (5.24%). The
whole sign-off run of the base failed in two groups:

.. code-block:: text

   FAIL  electrical   10 of 13 items passed, 1064 s
         fail slew/func/SS: 7 pins over; worst _088701_/A 0.3554 ns (at most 0.32), _088703_/A 0.3549 ns (at most 0.32)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[10]
   FAIL  slack        32 of 36 items passed, 1069 s
         fail hold/func/FF: -0.003257 ns (at least 0), scan_in[10] to u_xbar.g_bank[7].u_bank.underflow[0]$_DFF_P_/SI

The margin made things worse, so the cause was looked for on the net. The
seven pins are one net, ``net1161``. A BUFx2 at (103, 4) um drives an
inverter and an AND2 at (139, 49) um and five NOR2 and NAND2 gates at x = 208
to 235 um, some 200 um of wire. Its fan-in is a second buffer and then the
port ``scan_mode``. The functional constraints hold ``scan_mode`` (and
``scan_en``) at 0, so the timer gives the whole tree no transition and the
flow's slew repair, which runs under those constraints, never sees it.
Sign-off judges slew on such nets all the same. fast_b's net (an INVx1 at
(139, 50) um driving a NOR2 94 um east) sits at the same spot of the same
tree. The reshape had passed because its repair frees both ports already
(``eco/common.tcl``), which it does for the same reason with the scan
enable tree of the moved flops.

The missing port buffer on ``scan_in[10]`` and its hold miss of 3.3 ps came
with the margin: the input buffer of that port was gone from the final
netlist, and the flop's scan input hangs on the pin.

The margin is dropped. The next fix tried was to run the flow's slew
repair once more after the clock tree with ``scan_en`` and ``scan_mode``
freed, before timing repair (run fast_d).
