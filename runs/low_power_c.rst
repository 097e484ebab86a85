Low power c: register gates with a tree below each, late by 130 ps
==================================================================

The second step adds the register gating of the plan: 374 gates for the
bank queue ring entries, the retire FIFO and hold write queue entries, the
queue enable words, the bank queues' probe and sweep fields, the sweep
loads, the table maintenance answer and the rebalancer's table word, each
group on its gated clock with no enable mux, and the gate checks in the
patched RTL. Synthesis gave 52,855 cells (64,500 before, area 15,099
against 16,105 um2), 376 ICGx1 and 37 ICGx8DC.

In the clock tree each quadrant's register gates went on a gate tap of
their own (``GATE_TAPS``), a BUFx16f on the arm 4 um north of the register
tap, and every gated net was listed for the tree builder, as the
rebalancer's two gates are in the base.

Result
------

.. code-block:: text

   clock: core_clk  14040     39  264.8  314.9  395.4  130.6   (slow)
   clock: core_clk insertion 395.4 ps above 350 ps
   clock: core_clk skew 130.6 ps above 80 ps
   clock: FAIL at the slow corner
   clock: core_clk  14040     39  165.4  192.1  237.8   72.4   (fast)

The latest sink is a probe field of bank 15 (``probe_addr[0]``). Its clock
path at SS, read on the routed wires with no derate:

.. code-block:: text

   clk_gate_tap_northeast/Y (BUFx16f)                       31.0  1304.9
   clkbuf_1_1__f_clk_gate_tap_northeast_out/Y (BUFx4)       51.5  1356.4
   clkbuf_leaf_4_clk_gate_tap_northeast_out/Y (BUFx12f)     33.7  1390.2
   u_xbar.g_bank[15].u_queue.u_probe_gate.../GCLK (ICGx1)   26.1  1416.3
   clkbuf_0__015699_/Y (BUFx8)                              28.1  1444.4
   clkbuf_1_0__f__015699_/Y (BUFx12f)                       26.6  1471.0
   clkbuf_leaf_3__015699_/Y (BUFx6f)                        22.9  1493.9
   u_xbar.g_bank[15].u_queue.probe_addr[0]$_DFFE_PP_/CLK            1494.0

Cause. The tree builder gives every listed net a tree of its own, and for
the 11 registers of this gate it built three levels (78 ps) below a gate
that already sits a level later than a register leaf. Every small gated
group came out two or three levels late.

Fix (run ``low_power_d``). A gate of up to 80 registers drives them
itself, sized to their count, and its net is not listed. The decision was
made on this run, before detailed routing of another.
