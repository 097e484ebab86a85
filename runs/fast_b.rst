Fast b: the grade's crossing bound, and a slew miss
===================================================

Run fast_b built the 1 GHz grade again from synthesis, with the crossing and
reset bounds at one core period of the grade (``constraints/rss_grade.tcl``,
run fast_a), and ran the whole sign-off command on both outlines
(``signoff run signoff/rss_fast.toml --record`` and the same for
``rss_fast_reshape``). The new bound changed synthesis a little, and with it
placement:

.. code-block:: text

   place: reset-gated qm_link_up             worst +85.0 ps, u_ingress.link_up$_DFF_P_/QN to qm_link_up
   place: reset-gated qm_disp_valid          worst +147.0 ps, u_core_reset.sync_n$_DFF_P_/QN to qm_disp_valid[0]
   place: reset-gated qm_retire_credit       worst +142.6 ps, u_core_reset.sync_n$_DFF_P_/QN to qm_retire_credit[1]
   place: reset-gated parse_ready            worst +127.3 ps, u_ingress.parse_ready$_DFF_P_/QN to parse_ready
   place: from the memories                  worst +43.0 ps, u_xbar.g_bank[9].u_bank.u_ram.u_ram/rdata_out[20] to ...wdata_in[31]
   place: register to register               worst +36.5 ps, u_xbar.pop_one_ok[2]$_DFF_P_/QN to u_xbar.g_retire[0].u_fifo.head_data[5]$_DFF_P_/D
   place: total negative slack 0.0 ps

The flow ended at +28.1 ps of setup with one gcell edge over in global
routing and no violation after detailed routing. The reshape cut the base
from 52.72% to 56.35% and moved 3,945 cells (5.10%).

Sign-off
--------

The reshape passed every group that ran (25 of them, timing, power and drop
among them). The base failed one:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 599 s
         fail slew/func/SS: 3 pins over; worst _094566_/A 0.3362 ns (at most 0.32), _094568_/A1 0.3288 ns (at most 0.32)
         fail slew/shift/SS: 3 pins over; worst _094566_/A 0.3362 ns (at most 0.32), _094568_/A1 0.3288 ns (at most 0.32)

The three pins are one net. An ``INVx1`` at (139, 50) um drives an AO211
beside it and a NOR2 at (233, 72) um, 94 um east, over 20.3 fF of M5 wire.
No timed path runs through it, so timing repair never looked at it, and
the flow's slew repair left it under 320 ps by its own estimate of the
wire. Sign-off's extraction reads 336 ps at the far pin.

Both runs were stopped with DRC, gate simulation and mutants still to come,
since the fix changes the base and so the reshape cut from it. Their timing
figures, for comparison with the next run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off, ``slack``)
     - ``rss_fast``
     - ``rss_fast_reshape``
   * - setup, SS
     - +35.0 ps
     - +22.0 ps
   * - setup, FF
     - +252.6 ps
     - +238.2 ps
   * - hold, SS
     - +32.6 ps
     - +31.9 ps
   * - hold, FF
     - +2.6 ps, ``scan_in[7]``
     - +7.1 ps, ``scan_in[11]``

The first fix tried was a slew margin for the grade (``SLEW_MARGIN = 10``
in ``flow/config.mk`` for ``GRADE=fast`` only), on the reading that the
flow's estimate of the wire had fallen 5% short of the extraction. Run
fast_c shows that reading wrong and finds the cause.
