Clock gates in the trunk and H-tree
===================================

The first tree put every core sink on the tap of its quadrant, the two
rebalancer clock gates included. The tree builder then clocked each gate
from a leaf of its quadrant tree, and the gated registers (257 and 151 of
them) came one whole quadrant tree later than the rest.

.. code-block:: text

   cts: sinks by quadrant southwest 3214 northwest 2612 southeast 3398 northeast 3573
   269.2         network latency u_rebalancer.scan_keep[2]$_DFF_P_/CLK
           443.2 network latency u_rebalancer.touched[246]$_DFFE_PP_/CLK

We then hung the gates on the H-tree root (run ``cts_b``), which made the
gated registers about 45 ps early, and finally on the arm of their side
(run ``cts_d``). A gate and the tree below it take about as long as a tap
buffer and a quadrant tree, so the gated registers now sit in the spread of
the ungated ones. After routing they still came about 20 ps early, and
``layout_b.rst`` adds one small buffer ahead of each gate. In the same run the trunk buffers were spaced 95 um apart
instead of 65 um, which took one stage (15 ps) off the trunk.

Latency by group at the slow corner, placement estimate, without derates:

==========================  ============  ============  ============
Group                       cts_a (ps)    cts_b (ps)    cts_d (ps)
==========================  ============  ============  ============
quadrant trees              about 300     306 to 328    289 to 312
gated registers             about 400     268 to 280    278 to 291
SRAM clock pins             up to 410     312 to 342    294 to 326
hold buffers after repair   2,575         2,188         895
==========================  ============  ============  ============

The cts_a figures are the latencies with the SDC's derates from the stage
report, so they are about 5% above the others. The SRAM figures of cts_b
already include the change recorded in ``cts_srams.rst``.
