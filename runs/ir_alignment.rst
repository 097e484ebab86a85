Static drop at four bump alignments
===================================

The sign-off drop rests on one place of the chip's bump grid, the one in
which the VSS rows fall on the north and south edges of the die and their
bumps feed through half a footprint only. Where the block sits in the
chip's bump array is not known, so the grid is moved by half a pitch
(20 um) in x, in y and in both, and the sign-off drop check is run on each
routed outline for each. The bump model's ``--align`` option writes the
feed points for each alignment into a copy of the configuration in
``build/ir/``, and ``make -j 4 ir-alignments IR_CORES=2`` (with
``IR_CONFIG=rss_reshape`` for the reshaped outline) runs one check per
copy. Every run simulates the workload again for its power (154 mW at TT),
so a run took about 23 minutes on two cores.

Release 1.1 ran the sweep on both outlines of the release build (runs
``layout_g`` and ``reshape_g``, in the checkout of the first release run on
commit f5acd3a, whose layouts the second release run rebuilt identically).
Release 1.0 ran it on layout_d only.

Every alignment passes on both outlines. The worst rail and alignment is
VSS as built, at the bank 12 register file in the north row: 2.012% on the
base and 2.021% on the reshape, whose cut took the four VSS bumps of the
east column. The drop hardly depends on x. A move in y puts the VSS rows at
20, 60 and 100 um, next to the two bank rows, and VSS falls by a quarter
while VDD, whose rows then lie on the edges, rises a little. The grid is
left as it is.

.. list-table:: Worst drop by alignment (``make ir-alignments``, release 1.1)
   :header-rows: 1
   :widths: 16 12 12 26 12 12 10

   * - Alignment
     - Base VDD
     - Base VSS
     - Base worst point
     - Reshape VDD
     - Reshape VSS
     - Run
   * - as built
     - 1.282%
     - 2.012%
     - VSS, bank 12 file
     - 1.282%
     - 2.021%
     - ir_built
   * - x + 20 um
     - 1.208%
     - 1.988%
     - VSS, bank 12 file
     - 1.275%
     - 1.994%
     - ir_x
   * - y + 20 um
     - 1.418%
     - 1.476%
     - VSS, bank 13 file
     - 1.418%
     - 1.482%
     - ir_y
   * - x, y + 20 um
     - 1.382%
     - 1.450%
     - VSS, bank 12 file
     - 1.381%
     - 1.451%
     - ir_xy

The summaries of the eight runs (``scripts/ir_summary.py``):

.. code-block:: text

   ir built: PASS, worst rail VSS 2.0116 % (limit 3), 14.1 mV at u_xbar.g_bank[12].u_bank.u_ram.u_ram (153.706, 105.216), exit 0, build/signoff/ir_rss/ir_built
   ir x: PASS, worst rail VSS 1.988 % (limit 3), 13.9 mV at u_xbar.g_bank[12].u_bank.u_ram.u_ram (153.706, 105.216), exit 0, build/signoff/ir_rss/ir_x
   ir y: PASS, worst rail VSS 1.476 % (limit 3), 10.3 mV at u_xbar.g_bank[13].u_bank.u_ram.u_ram (176.278, 105.216), exit 0, build/signoff/ir_rss/ir_y
   ir xy: PASS, worst rail VSS 1.45 % (limit 3), 10.1 mV at u_xbar.g_bank[12].u_bank.u_ram.u_ram (153.706, 105.216), exit 0, build/signoff/ir_rss/ir_xy
   ir built: PASS, worst rail VSS 2.0211 % (limit 3), 14.1 mV at u_xbar.g_bank[12].u_bank.u_ram.u_ram (153.706, 105.216), exit 0, build/signoff/ir_rss_reshape/ir_built
   ir x: PASS, worst rail VSS 1.9939 % (limit 3), 14 mV at u_xbar.g_bank[12].u_bank.u_ram.u_ram (153.706, 105.216), exit 0, build/signoff/ir_rss_reshape/ir_x
   ir y: PASS, worst rail VSS 1.4823 % (limit 3), 10.4 mV at u_xbar.g_bank[13].u_bank.u_ram.u_ram (176.278, 105.216), exit 0, build/signoff/ir_rss_reshape/ir_y
   ir xy: PASS, worst rail VSS 1.4514 % (limit 3), 10.2 mV at u_xbar.g_bank[12].u_bank.u_ram.u_ram (153.706, 105.216), exit 0, build/signoff/ir_rss_reshape/ir_xy

The VDD items, from each run's report:

.. code-block:: text

   rss built         drop/VDD 1.2821 % (at most 3), 8.97 mV at u_xbar.g_bank[9].u_bank.u_ram.u_ram (113.854, 105.216)
   rss x             drop/VDD 1.2077 % (at most 3), 8.45 mV at clk_sram_14 (128.682, 116.91)
   rss y             drop/VDD 1.4179 % (at most 3), 9.92 mV at u_xbar.g_bank[1].u_bank.u_ram.u_ram (113.854, 15.024)
   rss xy            drop/VDD 1.3821 % (at most 3), 9.67 mV at u_xbar.g_bank[1].u_bank.u_ram.u_ram (113.854, 15.024)
   rss_reshape built drop/VDD 1.2821 % (at most 3), 8.97 mV at u_xbar.g_bank[9].u_bank.u_ram.u_ram (113.854, 105.216)
   rss_reshape x     drop/VDD 1.2747 % (at most 3), 8.92 mV at clk_sram_0 (107.19, 116.37)
   rss_reshape y     drop/VDD 1.4179 % (at most 3), 9.92 mV at u_xbar.g_bank[1].u_bank.u_ram.u_ram (113.854, 15.024)
   rss_reshape xy    drop/VDD 1.3807 % (at most 3), 9.66 mV at u_xbar.g_bank[1].u_bank.u_ram.u_ram (113.854, 15.024)

Only the four half-pitch places were run at sign-off. Offsets between them
(10 and 30 um) were not, and the layout's own estimate sweeps those on the
placed design only. With ``--only ir`` the power figures are computed for
the drop but the power check itself is not judged in these runs.
