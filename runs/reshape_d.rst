Reshape d: slew repair added, scan enable still left out
=========================================================

Run reshape_c failed the sign-off's slew limit (320 ps) on 107 pins of the
scan enable tree. This run adds the base flow's slew, load and fanout repair
(``repair_design``) ahead of timing repair, after placement and again on the
global routes. After placement it found 116 slew violations and mended them
with 121 resized cells and 209 buffers. The rest of the run came out close
to reshape_c: the detailed route closed after 26 iterations in 4.4 minutes,
and the final report gave +36.1 ps of setup slack at the slow corner and
+3.6 ps of hold slack at the fast one.

The quick sign-off run passed placement, routing and slack (+53.9 ps setup,
+4.7 ps hold) and failed on slew again, with fewer pins:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 1068 s
           fail slew/func/SS: 93 pins over; worst u_xbar.g_bank[5].u_queue.ring[65]$_DFFE_PP_/SE 0.4767 ns (at most 0.32)

The worst net, ``net644``, is a branch of the scan enable tree whose
nineteen loads are moved bank queue flops in both pockets beside the last
banks, from y = 2 um to y = 118 um, behind a BUFx2. The functional
constraints hold ``scan_en`` and ``scan_mode`` at 0 by case analysis, and
under them the timer gives that net no slew at all, so the repair never saw
it. With the case analysis taken off, the same timer reported 95 pins over
the limit on the routed layout, against the sign-off's 93. Run reshape_e
frees both ports for the slew repair.

==================================  ============  ============
Figure                              reshape_c     reshape_d
==================================  ============  ============
slew repairs after placement        none          121 sized, 209 buffers
setup slack, slow (sign-off)        +59.9 ps      +53.9 ps
hold slack (sign-off)               +4.7 ps       +4.7 ps
pins over the slew limit, SS        107           93
pins over the slew limit, FF        38            0
router violations                   0             0
==================================  ============  ============
