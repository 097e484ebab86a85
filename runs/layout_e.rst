Routed layout e: bank queues of 18 entries
==========================================

The bench's line-rate check (``test=credits``) failed on the frozen RTL:
two full-rate flows in one bank could not keep up with minimum-size
800 GbE while the rebalancer swept its epochs.

.. code-block:: text

   FIGURE line_pair_sweep_lag0_descriptors_per_cycle 1.2992
   FIGURE line_pair_sweep_lag0_backlog 586
   ERROR cycle 154405: line pair, lag 0, epoch sweeps: 586 descriptors waited for acceptance, limit 16

Each descriptor of such a pair holds a bank credit for about six cycles,
and the open check keeps six of the sixteen credits in reserve, so the pair
saturated at 1.3037 descriptors a cycle against the 1.3333 it is offered. A
sweep costs one acceptance cycle in sixteen, and the backlog never drains.
``BANK_QUEUE_DEPTH`` went from 16 to 18, which lifts the saturated rate to
1.4756 and holds the backlog at 6 through the sweeps. This was the one RTL
change after freeze, and its reason is that failing test.

.. image:: layout_units_base.png
   :width: 480

The outline, the macros, the scripts and the settings are those of
``layout_d``. Only the netlist changed, and ``make layout`` rebuilt every
stage from it in about ten minutes on four threads.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - layout_d (depth 16)
     - layout_e (depth 18)
   * - synthesized cells
     - 61,924
     - 64,250
   * - registers
     - 13,340
     - 13,980
   * - routed standard cells with taps
     - 10,403.3 um2
     - 10,863.3 um2
   * - utilization by the plan's rule
     - 49.3%
     - 51.5%
   * - setup, SS and FF (sign-off)
     - +66.0 ps, +338.0 ps
     - +47.6 ps, +371.2 ps
   * - hold, SS and FF (sign-off)
     - +23.6 ps, +4.9 ps
     - +25.2 ps, +2.4 ps
   * - global route overflow after repair
     - 0
     - 2 edges by 2 tracks, each with free tracks
   * - router violations
     - 0
     - 0
   * - static drop, worst rail
     - 2.01% (VSS)
     - 2.01% (VSS)
   * - power at TT on the workload
     - 152.7 mW
     - 153.8 mW

The sign-off run on this layout (``signoff run signoff/rss.toml --release``,
folder ``full_e``) passed 28 checks and failed two: ``record``, whose
figures had moved with the netlist (cell area 10,699 against 10,238 um2,
synthesized cells 64,250 against 62,000), and ``faults``, where the
equivalence fault named a gate that the new netlist no longer has. The fault
now finds the driver of ``qm_link_up`` in the netlist it damages, and the
record is written again by the final run.

The worst hold path at the fast corner is ``scan_in[8]`` to a scan input of
bank 3's write data, +2.4 ps. It is in the functional mode, where scan_en is
held low, but the scan mux input is still timed. It passes, with little
margin.
