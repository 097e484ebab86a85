Saturation a: ERR.SATURATED after the first saturation
======================================================

*rss interface*, Registers, sets ``ERR.SATURATED`` whenever a count first
reaches 4,095 and keeps the first bucket in ``SAT_BUCKET`` until the next
core reset, whatever is written to ``ERR``. The RTL set the bit once per
reset: the crossbar's report was gated by ``saturation_seen``, which the
first saturation set, and the register file sets ``ERR[1]`` only from that
report. A second bucket that saturated after software cleared the bit left
``ERR`` at 0, although a ``MOVE`` of it then aborted on its probe.

Test. ``eco/saturation_bench.patch`` (applied after the 1.2 bench patch)
adds a part to the ``saturate`` run. After a reset it saturates bucket
0x155 with 4,095 held descriptors, expects ``ERR`` = 0x2 and ``SAT_BUCKET``
= 0x8000_0155, clears ``ERR`` with a write of 0x2 and expects 0, then
saturates 0x2AA and, 100 cycles later, expects ``ERR`` = 0x2 and
``SAT_BUCKET`` still 0x8000_0155. It is a part of ``saturate`` rather than a
run of its own, because the sign-off command allows twelve bench runs and
the bench has twelve.

Fix. ``eco/saturation.patch`` takes the flag out of the report's condition
in ``rss_xbar.sv``; make applies it to the patched copy after the 1.2 patch
and, for the low-power derivative, after its own patch.

The runs, from copies made as ``make eco-sources`` makes them, with the
sign-off command's ``design`` and ``bench`` groups:

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Copy
     - Bench
     - Key line
   * - 1.2 RTL, 1.2 bench with the new part
     - 15 of 16 items, ``saturate`` fails
     - ``ERROR cycle 21394: ERR reads 00000000 after bucket 0x2aa
       saturated, SATURATED expected again after its clear``
   * - the same with ``eco/saturation.patch``
     - 16 of 16
     - ``cycle 21466: ERR reads 00000002 after bucket 0x2aa saturated``
   * - low-power RTL with ``eco/saturation.patch``, ``saturate`` alone
     - passes
     - the same line

``saturate`` now takes 72 us of simulated time (64,288 cycles), against
66 us, and 1.2 s in Verilator. The simulator (Poppy) gives the same two
results on the first two copies.

Not covered: two buckets that saturate in the same cycle, so the loop that
picks ``sat_bucket`` among them is not reached, and ``irq`` on the second
saturation, which is not read. The 8,190 descriptors that the new part
leaves held are dropped by the reset of the part that follows
(``underflow``), which the scoreboard counts as lost in a core reset.
