Static drop at four bump alignments
===================================

The sign-off drop of 2.01% rests on one place of the chip's bump grid, the
one in which the VSS rows fall on the north and south edges of the die and
their bumps feed through half a footprint only. Where the block sits in the
chip's bump array is not known, so we moved the grid by half a pitch (20 um)
in x, in y and in both, and ran the sign-off drop check on the routed base
layout for each. The bump model's ``--align`` option writes the feed points
for each alignment into a copy of the configuration in ``build/ir/``, and
``make -j 2 ir-alignments`` runs one check per copy, four cores each. Every
run simulates the workload again for its power (153 mW at TT), so a run
takes about 17 minutes.

Every alignment passes. The worst rail is VSS as built, at the bank 12
register file in the north row. The drop there hardly depends on x. A move
in y puts the VSS rows at 20, 60 and 100 um, next to the two bank rows, and
VSS falls by a quarter while VDD, whose rows then lie on the edges, rises a
little. The grid is left as it is.

=================  ==========  ==========  ==================  ===========
Alignment          VDD         VSS         worst point         run
=================  ==========  ==========  ==================  ===========
as built           1.28%       2.01%       VSS, bank 12 file   ir_built
x + 20 um          1.17%       1.99%       VSS, bank 12 file   ir_x
y + 20 um          1.42%       1.47%       VSS, bank 13 file   ir_y
x, y + 20 um       1.38%       1.45%       VSS, bank 12 file   ir_xy
=================  ==========  ==========  ==================  ===========

The summary of the four runs:

.. code-block:: text

   ir built: PASS, worst rail VSS 2.009 % (limit 3), 14.1 mV at u_xbar.g_bank[12].u_bank.u_ram.u_ram (153.706, 105.216), exit 0, build/signoff/ir_built
   ir x: PASS, worst rail VSS 1.986 % (limit 3), 13.9 mV at u_xbar.g_bank[12].u_bank.u_ram.u_ram (153.706, 105.216), exit 0, build/signoff/ir_x
   ir y: PASS, worst rail VSS 1.4747 % (limit 3), 10.3 mV at u_xbar.g_bank[13].u_bank.u_ram.u_ram (176.278, 105.216), exit 0, build/signoff/ir_y
   ir xy: PASS, worst rail VSS 1.4493 % (limit 3), 10.1 mV at u_xbar.g_bank[12].u_bank.u_ram.u_ram (153.706, 105.216), exit 0, build/signoff/ir_xy

and the VDD items of the two runs moved in y, where the worst VDD point is
in the south bank row:

.. code-block:: text

   drop/VDD 1.4171 % (at most 3), 9.92 mV at u_xbar.g_bank[1].u_bank.u_ram.u_ram (113.854, 15.024)
   drop/VDD 1.381 % (at most 3), 9.67 mV at u_xbar.g_bank[1].u_bank.u_ram.u_ram (113.854, 15.024)

Only the four half-pitch places were run at sign-off. Offsets between them
(10 and 30 um) were not, and the layout's own estimate sweeps those on the
placed design only. With ``--only ir`` the power figures are computed for
the drop but the power check itself is not judged in these runs.
