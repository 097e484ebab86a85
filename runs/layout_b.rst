Routed layout b: a buffer ahead of each clock gate
==================================================

In ``layout_a`` the routed tree met both clock limits, but the core clock
skew at the slow corner was 75.7 ps against the limit of 80 ps. The
earliest pins were the registers behind the two rebalancer clock gates,
which hang on the H-tree arms (see ``cts_gates.rst``), and the latest were
the SRAMs and the registers of the northeast quadrant.

Run ``layout_b`` puts one BUFx4 (LVT) between each arm and its clock gate.
Its netlist has 48 more registers, from a register-file change in the RTL.
It was built first in a scratch build folder and then again in the project's
build folder, with the same figures.

.. image:: layout_b_route.png

=============================  ===============  ===============
Routed, without derates        layout_a         layout_b
=============================  ===============  ===============
core_clk slow, insertion (ps)  251.1 to 326.8   261.9 to 310.1
core_clk slow, skew (ps)       75.7             48.1
core_clk fast, insertion (ps)  148.9 to 201.0   163.6 to 191.9
core_clk fast, skew (ps)       52.1             28.3
setup slack slow (ps)          +40.4            +35.0
hold slack fast (ps)           +10.1            +3.4
detailed-route violations      0                0
=============================  ===============  ===============

The buffers also took the latest pins down, because the northeast tree and
the SRAM buffers routed differently in the new run, so only part of the
gain is due to the gate buffers. The worst hold slack of layout_b is a
scan hop into ``u_xbar.g_bank[6].u_bank.write_data[8]`` (SI) at the fast
corner, which repair had left at +10 ps before routing.

Timing by stage
---------------

Slack in ps, with the SDC's derates. The tree and global-route figures use
estimated wires, the routed figures the extracted SPEF, and the sign-off
figures the sign-off command's own extraction (functional mode).

==================  ===========  ==========  ===========  ==========
Stage               Setup slow   Hold slow   Setup fast   Hold fast
==================  ===========  ==========  ===========  ==========
clock tree          +24.4        +12.3       +282.5       +10.1
global route        +33.2        +30.4       +292.4       +10.1
routed              +35.0        +23.8       +309.6       +3.4
sign-off            +36.3        +28.4       +321.4       +8.1
==================  ===========  ==========  ===========  ==========

The total negative slack is zero at every stage and corner. The global route
closed without overflow, and repair added 723 hold buffers after the tree
and 490 at global route. The layout holds 73,477 standard cells and taps
(10,454 um2, 42.6% of the free core), none of them SLVT and 5,414 LVT.
From placement to GDS the run took about 5 minutes on 4 threads, at most
2.2 GB.

Sign-off
--------

``signoff run --only slack,electrical,clocks`` on the DEF of the project's
build folder:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 737 s
   PASS  slack        36 of 36 items passed, 740 s
   PASS  clocks       16 of 16 items passed, 1779 s
   figures: period_ns=1.12 setup_slack_ns=0.036284 hold_slack_ns=0.008057

Its clock figures were a mean core clock arrival of 281 ps at SS and 175 ps
at FF, a skew of 28.3 ps by its own measure (52.6 ps in layout_a), 13.3 ps
of skew among the port registers and a clock slew of 28.0 ps. In the shift
mode the worst setup slack is +822 ps. Paths that touch an SRAM rest on its
typical-only view, so their slack is an estimate. The other sign-off groups
(routing, antenna, power and IR, DRC, LVS among them) were not run here.
