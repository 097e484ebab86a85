Fast a: the first run of the 1 GHz grade
========================================

The release 1.2 RTL (the frozen RTL with ``eco/rtl.patch``) was synthesized
against a 1,000 ps clock and laid out on the release 1.1 floorplan with
every setting of the 893 MHz grade: scan flops, clock gates, the same
macros, bands, grid, spares and tree, OCV and uncertainty in the SDC, RVT
and LVT cells only (``make GRADE=fast place-slack``, then ``finish`` and
``reshape``). This was the plan's first lever, synthesis against the clock,
and the run had to show first whether the outputs gated by the synchronized
core reset could close (*rss design review*, R19).

Synthesis gave 64,141 cells and 13,980 registers (16,154.3 um2), against
64,025 cells at 1,120 ps. Its estimate of the layout missed the clock by
40 ps on exactly the R19 path, ``u_core_reset.sync_n`` through an inverter
and an AO21 to ``qm_link_up``, and otherwise by 9 ps on a retire FIFO path
with an unbuffered fan-out of 11 that it leaves to layout.

Placement
---------

Setup slack at the slow corner with ideal clocks, by path class (``make
GRADE=fast place-slack``):

.. code-block:: text

   place: reset-gated qm_link_up             worst +98.4 ps, u_ingress.link_up$_DFF_P_/QN to qm_link_up
   place: reset-gated qm_disp_valid          worst +118.3 ps, u_core_reset.sync_n$_DFF_P_/QN to qm_disp_valid[0]
   place: reset-gated qm_retire_credit       worst +100.7 ps, u_core_reset.sync_n$_DFF_P_/QN to qm_retire_credit[1]
   place: reset-gated parse_ready            worst +218.2 ps, u_ingress.parse_ready$_DFF_P_/QN to parse_ready
   place: from the memories                  worst +39.5 ps, u_xbar.g_bank[11].u_bank.u_ram.u_ram/rdata_out[52] to ...wdata_in[62]
   place: to qm_disp_word                    worst +235.8 ps, u_dispatch.disp_word[31]$_DFFE_PP_/QN to qm_disp_word0[31]
   place: from the queue manager inputs      worst +180.8 ps, qm_disp_credit[1] to u_ingress.credit_in[1]$_DFF_P_/D
   place: register to register               worst -18.0 ps, u_hold.pick_bank[2]$_DFF_P_/QN to u_hold.count[35]$_DFF_P_/D
   place: total negative slack -46.1 ps

The reset-gated outputs were the plan's worry. At 893 MHz with the dispatch
output registers held beside their pins, ``qm_link_up`` showed +30.9 ps of
its 525 ps at placement (*rss specification*, Floorplan). Here the path to
``qm_disp_valid[0]`` takes 287 ps of its 405 ps: 62 ps in the synchronizer
flop, a chain of four buffers and inverters that placement repair built
across the die (102 ps), the AO21 gate (82 ps) and the output buffer. Timing-driven placement also moved
``u_ingress.link_up`` 29 um east of its 893 MHz place and gave it an x4
flop. Every reset-gated output had more than 98 ps to spare, so the
fallback register beside the east pins was not built and the RTL is that
of release 1.2.

The worst register path was 18 ps short at placement with 46 ps of total
negative slack, a hold-buffer pick in ``u_hold`` through two carry cells.
That is within what the tree and the repair after it recover, so the run
went on unchanged.

Routed
------

The flow's final report read +26.5 ps of setup, no negative slack, and 0
violations after detailed routing (four, three and then one gcell edge over
in global routing). Timing at sign-off (``signoff run signoff/rss_fast.toml
--only slack,electrical,clocks``) passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 418 s
   PASS  slack        36 of 36 items passed, 419 s

Setup at SS was +30.8 ps on a counter bank's read-modify-write
(``u_xbar.g_bank[10].u_bank.u_ram.u_ram/rdata_out[21]`` to its saturation
flag), and the reset-gated outputs read +84.7 ps (``parse_ready``), +103.4
ps (``qm_link_up``), +116.8 ps (``qm_retire_credit[1]``) and +124.6 ps
(``qm_disp_valid[0]``). Hold at FF was +7.3 ps from ``scan_in[11]`` and
+13.0 ps register to register. SLVT was 0%, and the clock check read 276.5
to 313.9 ps of insertion with 37.4 ps of skew at SS (171.1 to 192.5 ps and
21.4 ps at FF).

The reshape of this base kept the released 4,207 sites. The fast base's
routed cells with taps are 11,157.7 um2, so the cut raised utilization from
52.85% to 56.49%. It moved 3,939 cells (5.09%), and the flow read +19.8 ps
of setup at SS and +7.1 ps of hold at FF.

What failed
-----------

The plan's check of the constraints found that ``constraints/rss_ports.tcl``
still bounded the crossings and both asynchronous resets by 1,120 ps, where
the fast limits allow one core period, ``max_delay_ns = 1.0``. The whole
sign-off run would have failed its ``sdc`` item, and the timing above was
read against the looser bound. The runs of the whole sign-off command on
this layout were stopped.

Fix: the grade's period moved into ``constraints/rss_grade.tcl``, which both
modes source, and the crossing and reset bounds read it too. The 893 MHz
base and reshape then rebuilt byte-identical (DEF SHA-256 2c072e94...
and 9a61b0a5...). The fast grade was built again from synthesis as run
fast_b.
