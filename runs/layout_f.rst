Routed layout f: spare cells and the dispatch output registers
==============================================================

Release 1.1 adds spare cells to the base outline (*rss specification*,
Spare cells), moves the dispatch output registers beside the east pins and
raises the hold repair margin from 10 to 14 ps. The netlist and the outline
are those of ``layout_e``.

A first placement of the spares put 135 clusters on the lattice alone. The
spare-cell report then failed the reach in the base outline's strip, where
no spare may stand:

.. code-block:: text

   spares: reach sdff, worst 21.63 um at (239.760, 93.825) um (limit 15 um)
   spares: FAIL reach inv (20.71 um), reach buf (22.17 um), reach nand2 (20.47 um),
     reach nor2 (20.14 um), reach ao21 (21.87 um), reach oa21 (21.52 um), reach ao22 (21.09 um),
     reach xor2 (20.55 um), reach sdff (21.63 um), reach tie (22.17 um)

Every failing point lay on the east core edge, 11.5 um beyond the reshape
line. Columns of single cells flush against the line, 5.13 um apart, fixed
that, and layout_f carries 151 clusters: 107 on the lattice, 24 columns and
20 that fill gaps beside the macros.

.. list-table:: Spare cells (``make check-spares`` on the routed DEF)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - layout_f
   * - spare cells
     - 1,812 in 151 clusters
   * - area, share of the rows, share of the routed cells
     - 191.5 um2, 0.99%, 1.73%
   * - worst reach (limit 15 um)
     - 14.85 um (NOR2), 14.77 um for the flop at the east core edge
   * - spares in the strip
     - 0

The flow's own final report read +53.4 ps of setup at the slow corner,
global routing left 2 gcell edges one track over, and detailed routing
ended with no violation.

The sign-off run (``signoff run signoff/rss.toml``) failed ``electrical``:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 64 pins over; worst u_dispatch.disp_word[30]$_DFFE_PP_/SE
         0.3921 ns (at most 0.32)

The registers had been moved after global placement, and the scan-enable
buffers that timing-driven placement had built for them still stood in the
west band, where the registers had been. Each of those nets ran from a
buffer near x = 64 um to the registers at x = 226 um (spans of 190 to
214 um), and the flow's estimate of their slew was low. The registers are
now placed beside their pins before global placement and held there until
it ends (``layout_g``), so that the placer and its buffering see them where
they stay. Every other check that the run reached passed, among them
``slack``, with +12.0 ps of hold at the fast corner on a port path
(``scan_in[6]``) and +12.5 ps on the worst register-to-register path.
