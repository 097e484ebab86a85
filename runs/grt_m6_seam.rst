Global routing across the macro wall
====================================

The history RAM (R) stands in the middle of the die, and the bank rows
start 0.5 um east of it. All four block M1 to M4, so every wire that crosses
from the west band to the east runs over them, and the horizontal part of
that traffic can only use M6. With an adjustment of 0.2 on M4 to M7, the
first global route (run ``grt_a``) left eight edges one track over, all
horizontal and most of them on the seam between R and the bank rows (M6
was 29% used over the die). One entry of the congestion report:

.. code-block:: text

   violation type: Horizontal congestion
       comment: capacity:7 usage:8 congestion:1
       bbox = (100.3200, 19.9500) - (100.8900, 20.5200) on Layer -

At 0.1 on M6 (``grt_b``) the first route closed, but the routes after
timing repair overflowed again on the same seam. At 0 on M6 (``grt_c``)
neither did. M6 is a quarter used over the whole die, so giving it its
full capacity costs the detailed router little, and the detailed route of
the same run closed without a violation.

==========================  ======  ======  ======
Run                         grt_a   grt_b   grt_c
==========================  ======  ======  ======
M6 adjustment               0.2     0.1     0.0
overflow, first route       8       0       0
overflow after repair       8       8       0
worst setup slack (ps)      +40.6   +40.7   +54.7
==========================  ======  ======  ======

M1 keeps 0.6 and M2 0.35, since they hold the cell pins and the
followpins. The M1 demand stayed under 20% of what is left.
