SRAM clock pins on the register tree
====================================

The SRAM clock pins (39 on 21 macros) are taken off the clock before the
tree is built and put back after it. In run ``cts_a`` each pin went onto the
register leaf with the nearest driver. Each pin loads 25 fF, as much as
about fifty flops, so a leaf with a table or hold file on it slowed its own
registers and left the macro late. The table copy T1 had no register leaf
within 45 um of its pin.

.. code-block:: text

   cts: g_lane\[1\].u_lane.u_table.u_ram/clk on clknet_leaf_18_clk_tap_northwest_out, 45.6 um from its nearest pin
   247.5   414.8 latency          (core_clk, slow corner, derated)

In ``cts_c`` every SRAM got a BUFx12f of its own just outside the macro
edge that holds its clock pins, fed from the net that feeds the nearest
register leaf. The buffer is a sibling of that leaf, so the macro is clocked
with the registers around it.

=============================  ==========  ==========
Slow corner, derated           cts_b       cts_c
=============================  ==========  ==========
latest core clock pin (ps)     414.8       369.1
spread of core clock (ps)      167.4       120.2
hold buffers after repair      2,188       1,053
worst setup slack (ps)         +14.5       +35.5
=============================  ==========  ==========

The remaining spread of cts_c came from the gated registers, which were
early at that point (see ``cts_gates.rst``).
