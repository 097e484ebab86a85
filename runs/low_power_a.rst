Low power a: where the base's power goes
========================================

Before any gate was added we split the sign-off power of the released base
by part and read the enable duty of every SRAM port and register group.
The input is the sign-off folder of ``rss_eco`` in the release 1.4 run (the
1.2 function in the base outline, the function that the derivative keeps):
its per-instance power table (``power/instances.tsv``), its figures
(``report.json``) and the workload's activity (``activity/activity.tcl``).
The scripts are ``scripts/power_parts.py`` and ``scripts/enable_duty.py``
(``make power-parts`` and ``make enable-duty``, with ``POWER_RUN`` naming
the folder).

Power by part
-------------

.. code-block:: text

   part             mW       %      instances
   SRAM clock pins  93.794   60.9   21
   SRAM outputs     0.070    0.0    21
   SRAM fixed       31.500   20.4   21
   SRAM leakage     2.707    1.8    21
   sequential       15.410   10.0   14131
   clock gates      0.001    0.0    2
   clock tree       6.875    4.5    725
   combinational    3.745    2.4    137082
   cell leakage     0.016    0.0    151940
   total            154.118  100.0  151961

The parts add up to the sign-off figures within 0.001 mW (sequential
15.414, combinational 3.755, clock 6.878, macro 128.071 and leakage 2.723
mW, each with its cells' leakage). The SRAM fixed part is the limits'
1.5 mW a macro, counted as sign-off's total less the instances. Each bank
takes 4.81 mW on its two clock pins and each table or R 2.40 mW on one,
with every pin toggling at the core clock's rate.

Duties
------

The bank ports run at 0.230 to 0.246 (read and write alike), the hold
files at 0.000 (the workload parks and replays one descriptor each), R at
0.219 and the tables at 0.964. In the registers the script found the
feedback mux of 9,575 of the 9,669 flops that synthesis wrote with an
enable, mostly AO32 with the flop's QN on two inputs. The largest families
by bits:

.. list-table::
   :header-rows: 1
   :widths: 46 14 14

   * - Family
     - Bits
     - Duty
   * - ``u_xbar.g_bank[*].u_queue.ring``
     - 5,184
     - 0.0131
   * - ``u_xbar.g_bank[*].u_bank.write_data``
     - 1,015
     - 0.9993
   * - ``u_hold.g_file[*].entries``
     - 504
     - 0.0000
   * - ``u_xbar.g_retire[*].u_fifo.entries``
     - 352
     - 0.0589
   * - ``u_xbar.g_bank[*].u_queue.window``
     - 317
     - 0.1307
   * - ``u_regs.queue_en_word``
     - 256
     - 0.0008
   * - ``u_hold.next_chunk``
     - 160
     - 0.0000
   * - ``u_xbar.sweep_load``
     - 160
     - 0.0125
   * - ``u_dispatch.disp_word``, ``x_word``, ``d_desc``
     - 134, 134, 96
     - 0.9429
   * - ``u_ingress.a_desc``
     - 96
     - 0.9479
   * - ``u_xbar.g_bank[*].u_queue.probe_addr``
     - 96
     - 0.0000

The 94 enable flops that were not placed in a group have their feedback in
two terms of one cell or through an XOR (the rebalancer's ``touched`` bits
32, the queue heads 16, the marker counters 25). The threshold and the
chosen groups are in the plan (section Low-power derivative).

Not checked here: the duties are those of the released workload only, and
the fake SRAM views charge every clock edge, so the SRAM figures are
estimates.
