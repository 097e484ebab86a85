Releases
========

The release notes of rss, newest first. Each release was signed off by a
release run of the sign-off command on a clean checkout (``make signoff
SIGNOFF_FLAGS=--release``), whose record is in ``runs/signoff.rst``
together with the tables of targets and results of every configuration.
The notes of 1.0 and 1.1 are those that the README gave at each release.

Release 1.6
-----------

Release 1.6 is signed off. Its release sign-off ran with the release bars
on the build of a clean checkout of b1920e6, moved to the commits that add
the records, and gave SIGNOFF PASS on all six patched configurations with
every planted fault caught (``rss_eco`` 20 of 20) and every record matched;
the own checks passed on all eight layouts (``runs/signoff.rst``, Release
1.6 run). Release 1.6 is tag ``v1.6``.

Release 1.6 changed, against 1.5:

* ``ERR.SATURATED`` is set by every saturation, not only by the first
  after a core reset, and ``SAT_BUCKET`` still keeps the first bucket
  (``eco/saturation.patch``, applied after the 1.2 and low-power patches;
  run ``saturation_a``). The ``saturate`` run clears ``ERR`` after a first
  saturation, saturates a second bucket and expects the bit again
  (``eco/saturation_bench.patch``); that check fails on the 1.2 RTL.
* The shift constraints hold ``scan_en`` at the scan flops' SE pins instead
  of its port, so the clock passes every clock gate in shift and the
  registers behind the gates are timed (run ``shift_a``: none had been,
  406 in every outline and 7,270 in the low-power derivative). ``make
  hold-paths`` fails again on an empty gated class.
* Shift-mode hold is timed and repaired on every routed database, and
  ``scan_en`` gets a port buffer, since it now switches in shift: in the
  893 MHz base and reshape by the metal-only functional patch (spare
  cells), which now also carries the saturation change and may change M7
  and V6; in the other layouts by ``flow/shift_eco.tcl`` after routing
  (runs ``fix_a`` and ``fix_b``). The 1 GHz base and reshape, the compact
  outline and the low-power derivative are new layouts of the patched RTL
  with the same scripts.
* ``make signoff`` runs the sign-off command on the six patched outlines
  and the own checks on all eight; the frozen 1.1 base and reshape are the
  start of the functional patch and are no longer signed off on their own,
  because their ``scan_en`` port has no buffer. Their planted faults moved
  to ``rss_eco`` and ``rss_reshape_eco``.
* The documents were corrected where they were false or silent: the
  move-cost bound and retires into the bank, line rate in one bank, the
  least dispatch credit, ``STATUS`` slot count, the cost of table accesses
  and sweeps under traffic, ``TBL_DATA`` wait states, stopping
  ``apb_pclk``, an access at a core reset, rebalancer ties, when the move
  counters change, both resets at once, and ``REBAL_LAST``.

Release 1.5
-----------

Release 1.5 is signed off. Its release run on a clean checkout of commit
1587264 (``make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=4
THREADS=4``, 128 minutes) checked the installed tools and packages first,
rebuilt all eight configurations, with the seven released DEFs
byte-identical to release 1.4's, and gave SIGNOFF PASS on ``rss`` (30
groups passed, faults 18 of 18), ``rss_eco`` (31, 2 of 2),
``rss_reshape_eco`` (31, 2 of 2), ``rss_fast`` (31, 3 of 3),
``rss_fast_reshape`` (31, 2 of 2), ``rss_compact`` (30, 4 of 4) and
``rss_low_power`` (30, 9 of 9). ``rss_reshape`` failed ``faults`` alone:
the disk filled during the run, and four of its six planted faults could
not copy the project. With space freed its release sign-off ran again in
the same checkout and passed (31 groups, faults 6 of 6; ``runs/signoff.rst``,
Release 1.5 run). The own checks
passed on all eight, and every ``record`` group matched. Release 1.5 is
tag ``v1.5``.

Release 1.5 added, against 1.4:

* The low-power derivative (``rss_low_power``, flow variant
  ``low_power``, ``make GRADE=low_power`` in ``build/low_power``): the
  release 1.2 RTL with ``eco/low_power.patch``, at 893 MHz in the base's
  outline, pins and macro places, 76.3 mW at the workload against 154.1 mW
  (an estimate, as the fake SRAM views count it). Each SRAM port but the
  tables' has a clock gate in its wrapper that takes the place of the
  base's macro buffer, and 374 register groups are written on gated clocks
  with no enable mux (*rss specification*, Low-power derivative). The gate
  checks in the patched RTL fire on five planted faults.
* Its clock tree: the small register gates on a gate tap a quadrant and
  sized to their registers, the larger ones on the arm as in the base
  (runs ``low_power_c`` and ``low_power_d``). Insertion 275.0 to 323.9 ps
  and skew 48.9 ps at SS.
* ``scripts/power_parts.py`` and ``scripts/enable_duty.py`` (``make
  power-parts``, ``make enable-duty``), which split a sign-off run's power
  by part and read the enable duty of every port, gate and register group
  from its workload activity (run ``low_power_a``). Sign-off charges a gated
  clock at its duty (run ``low_power_b``).
* Own checks ``make check-macros`` (the macros against the base's) and the
  low-power derivative's ``check-pins``; ``make place-slack`` classes into
  the gate enables, ``make hold-paths`` a class of gated captures.
* ``make signoff`` builds eight configurations and first runs ``make
  signoff-preflight``, which fails on a missing tool or package.
* CI also places the low-power derivative with its early check and
  floorplan check.
* The lane assertion's fault was traced (``runs/assertions_reset.rst``):
  the four idle slots matched because their bucket registers start at 0 in
  the simulator, so a new assertion checks that a match at T is with an
  active or granted slot, and the fault is now caught by it.
* Not proved: the low-power RTL against the 1.2 RTL. The equivalence
  check, with the gates read as enables, fails at the gated macro clock
  pins, and with those gates made buffers in a copy of the netlist it gives
  no answer within 900 s (run ``low_power_equiv``). The bench, the gate
  checks and the proof of the netlist against the low-power RTL stand
  instead.

Release 1.4
-----------

Release 1.4 is signed off. Its release run on a clean checkout of commit
dd62d11 (``make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=4
THREADS=4``, 160 minutes) rebuilt all seven configurations, with the six
released DEFs byte-identical to release 1.3's, and gave SIGNOFF PASS on
``rss_reshape`` (31 groups passed, faults 6 of 6), ``rss_eco`` (31, 2 of
2), ``rss_reshape_eco`` (31, 2 of 2), ``rss_fast`` (31, 3 of 3),
``rss_fast_reshape`` (31, 2 of 2) and ``rss_compact`` (30, 4 of 4). ``rss``
failed ``faults`` alone, on the Murphi model's fault, because the machine
lacked rumur; with rumur installed its release sign-off ran again in the
same checkout and passed (30 groups, faults 18 of 18). The own checks
passed on all seven (base 6, reshape 6, eco 6, reshape_eco 5, fast 6,
fast_reshape 7, compact 7), and every ``record`` group matched. Release 1.4
is tag ``v1.4`` (``runs/signoff.rst``, Release 1.4 run).

Release 1.4 added, against 1.3:

* The compact outline (``rss_compact``, flow variant ``compact``, ``make
  GRADE=compact`` in ``build/compact``): the release 1.2 RTL at 893 MHz in
  an exact die of 227.88 x 113.94 um, at 60.9% routed. The outline, bands
  and macro places are the variant's settings (``flow/compact.mk``), read
  by the shared floorplan, macro, spare and output-register scripts, which
  keep their behaviour for every other variant. R stands against the north
  edge, from the seam table of run ``compact_a``. The design repair runs
  with ``scan_en`` and ``scan_mode`` free (``flow/free_test_ports.tcl``),
  so no slew step follows routing, and a hold ECO on the routed database
  (``flow/hold_eco.tcl``, run ``compact_b``) restores the margin of the
  input paths, so that the top gives no input a minimum delay.
* ``signoff/rss_compact.toml`` with the locked limits, four planted faults
  (a pin moved one track, a small clock branch, SLVT cells, R off its
  grid), ``make GRADE=compact check-pins`` against the 893 MHz base, and the
  outline's hand-off views in ``build/compact/handoff/compact/``.
* CI adds the compact outline's synthesis, placement, early sign-off and
  floorplan check.
* The planted fault of the lane assertion runs from zeros, all ones and a
  random start, and stops the bench at the assertion from each
  (``runs/assertions_reset.rst``).
* The plan says why the 1 GHz grade keeps its routed slew step, with the
  trial ``fast_free`` of the cause-level fix.
* A short README; these notes and the tables of every configuration moved
  here and to ``runs/signoff.rst``.

Release 1.3
-----------

Release 1.3 is signed off: the release run on a clean checkout of commit
4ad2481 (``make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=4
THREADS=4``, 99 minutes) gave SIGNOFF PASS on all six configurations,
``rss`` (30 groups passed, faults 18 of 18), ``rss_reshape`` (31, faults 6
of 6), ``rss_eco`` (31, faults 2 of 2), ``rss_reshape_eco`` (31, faults 2
of 2), ``rss_fast`` (31, faults 3 of 3) and ``rss_fast_reshape`` (31,
faults 2 of 2), and the project's own checks passed on all six outlines
(base 6, reshape 6, eco 6, reshape_eco 5, fast 6, fast_reshape 7). Its
``record`` groups matched every figure of ``runs/signoff.csv``, so the
figures of the tables are those of the release layouts. Release 1.3 is tag
``v1.3``; release 1.2 stands as tag ``v1.2`` (release run on 51c9f5f,
88 minutes, four configurations) and release 1.1 as commit 7b306b7, tag
``v1.1``.

Release 1.3 added, against 1.2:

* The 1 GHz grade in both outlines, with the RTL of release 1.2 (the
  patched copy in ``build/fast/eco/src``), built by ``make GRADE=fast`` in
  ``build/fast`` as the flow variants ``fast`` and ``fast_reshape``. The
  core period is set once, in ``constraints/rss_grade.tcl`` from
  ``CORE_PERIOD``, for the clock and for the crossing and reset bounds in
  both modes. The outputs gated by the synchronized core reset closed at
  the first placement (run ``fast_a``), so the RTL is that of release 1.2
  with no change (*rss design review*, R19).
* A slew repair on the routed database of the 1 GHz base
  (``flow/slew_eco.tcl``), after the slew of the scan mode tree failed
  sign-off twice (runs ``fast_b`` to ``fast_d``).
* The sign-off configurations ``rss_fast`` and ``rss_fast_reshape`` with the
  locked limits of the grade; pins, sides, layers and order held against
  the 893 MHz outline of the same shape by ``[frozen]`` (base) and ``make
  check-pins`` (reshape), each with a planted fault that moves
  ``qm_link_up`` one M4 track.
* Hand-off views of both 1 GHz outlines in ``build/fast/handoff/``, with
  leakage by corner in every outline's corner reports.
* CI runs the 1 GHz grade's synthesis, placement and early sign-off beside
  the other steps.

Open at release 1.3:

* After the patch, the free spares nearest the used ones reach further than
  the lattice's 15 um: NOR2 15.17 um, AO21 17.24 um and AO22 15.22 um
  beside clusters c108 and c115 (``make spare-eco-report``, release run of
  1.2), so a later change in that corner takes a gate from a neighbouring
  cluster. Every other type, and these types elsewhere, stay within
  14.1 to 14.9 um.
* The SRAM views are typical-only fakes, so every figure through an SRAM is
  an estimate, and the slow and fast corners share one set of RC rules.
* The reshaped outline's worst hold path from an input, ``scan_in[11]``,
  has 4.7 ps at the fast corner, in 1.1 and in 1.2, so the top must give
  ``scan_in`` a minimum delay of 2 ps (*rss integration*, Port budgets).
  On the 1 GHz base it is ``scan_in[7]`` with 2.6 ps, which needs 4 ps
  (*rss integration*, 1 GHz grade).
* The 1 GHz base needs a step that the 893 MHz grade does without: slew is
  repaired once more on the routed database (``flow/slew_eco.tcl``),
  because the functional constraints hold ``scan_en`` and ``scan_mode`` at
  0 and so hide their trees from the flow's repair (``runs/fast_c.rst``,
  ``runs/fast_d.rst``). The 893 MHz outlines passed the same sign-off
  check without it.
* One mutant survives, within the bars: the hold file's write clock
  inverted, which no port can see. The argument rests on the same-entry
  check, which has passed in every run since (``runs/mutants.rst``).
* Equivalence of the project's own job finds a one-gate change at an output
  within its budget, but not one deep in the logic (``runs/own_checks.rst``).
* The kit's DRC deck ran on 65 of the die's 325 windows, as the sign-off
  command samples them.
* The line-rate run with three moves passes with 82 descriptors waiting
  against its limit of 86 (83 on the patched bench), and its longest stall
  reaches the move cost bound in four of nine seeds (*rss specification*,
  Move cost).
* One of the six reset-qualified assertions, in ``rss_lane.sv``, is seen to
  fire on its planted fault only because Verilator starts the slot bucket
  registers at 0 (``runs/assertions_reset.rst``).
* The patch's router step sees the design's own layer range, M2 to M7:
  asked to keep to the patch's layers it routes every net again
  (``runs/functional_a.rst``). The held layers are therefore checked after
  routing, by ``[frozen]`` and ``make check-masks``, not held by the
  router.

Release 1.2
-----------

The first release run of 1.2, on commit f0240aa, did not pass: the record
lacked the new bench figures, one planted fault of ``rss_eco`` ran the mask
check on an outline name that it does not accept, and ``rss_reshape_eco``
was killed for lack of memory with four sign-off runs and CI side by side.
Each was fixed at its cause (figures recorded, the fault's command
corrected, at most three sign-off runs at once); ``runs/signoff.rst`` has
both runs.

Release 1.2 added, against 1.1:

* The functional change of the specification's *Epochs and rebalancing*:
  ``EPOCH_LEN`` stores 16,384 for any write below 16,384 (8,192 before),
  and ``ID`` reads 0x0002_5253 (*rss interface*, Registers). The RTL and
  testbench of 1.1 stay as they are; the change is ``eco/rtl.patch`` and
  ``eco/bench.patch``, which ``make eco-sources`` applies to a copy in
  ``build/eco/src``, and ``make eco-synth`` synthesizes that copy as
  before.
* The metal-only patch on both routed 1.1 databases, one script for both
  (``eco/functional.tcl``, ``make functional``): it finds the registers,
  the gates of their cones and the nearest free spare of each type by
  query. No cell is added, removed, moved or resized; the patch takes an
  AO21, a NOR2, an AO22 and a tie cell, and moves five pins of the design's
  own gates. Twenty nets were routed again, on M1 to M6
  (``runs/functional_a.rst`` to ``runs/functional_d.rst``, with the
  pictures ``runs/functional_eco.png`` and
  ``runs/functional_reshape_eco.png``).
* The sign-off configurations ``rss_eco`` and ``rss_reshape_eco``, each
  with the 1.1 limits, a ``[frozen]`` table against its outline's 1.1 final
  DEF (base layers, ports, pins, pin order, outline, and the layers V6 to
  V9), goals of no cell added, removed, moved or resized, and two planted
  faults: a patch with one connection left out, which ``equiv`` fails, and
  an M8 wire, which ``make check-masks`` fails.
* ``make check-masks``, which reports per outline the layers whose shapes
  changed against 1.1 and the nets routed again, and ``make
  spare-eco-report``, the spares used (instance, type, place, function)
  and left by type with their worst reach. The hand-off spare lists of the
  patched outlines mark the used spares.
* The patched bench in CI (``make signoff-eco-ci``, the sign-off command's
  bench group on the patched RTL, beside the other CI steps).
* Findings of the 1.1 review: the move cost stands in the specification
  as a bound (8 + r + ceil(r/21) cycles of ``parse_ready`` low for a
  replay of r reads), which ``test=credits`` asserts; the assertions of
  six more RTL files judge only after the first reset, with a planted
  fault in each file and a synthesized netlist byte-identical to 1.1's
  (``runs/assertions_reset.rst``); and the spare report fails a cluster
  whose AO22 has no select inverter.

Release 1.1
-----------

Both outlines are signed off and released as 1.1, tag ``v1.1`` on commit
7b306b7. The first release run, on f5acd3a, failed ``faults`` on the base
(a missing model checker and a floorplan check that counted spare flops as
scan flops) and lint in CI; the second, on 7b306b7, gave SIGNOFF PASS on
both outlines with the project's own checks passing (``runs/signoff.rst``,
Release 1.1 run). The README at the tag named the commit of the sign-off
record, 6069d7f, as the release run's. No item was pending. The rest of
this section is as the README gave it at release 1.1.

Release 1.1 added, against 1.0:

* Spare cells in both outlines (*rss specification*, Spare cells), with
  ``make check-spares`` in CI on the placed design and on both final
  layouts, and each outline's ``spare_cells.txt`` in its hand-off.
* The dispatch output registers beside the east pins, held there through
  global placement (``runs/layout_g.rst``).
* A hold repair margin of 14 ps, and ``make hold-paths``, which splits the
  fast-corner hold of each outline into register-to-register and port
  paths.
* The reshape keeps the released strip of 11.502 um and requires at least
  55% after the cut.
* Testbench checks for the weaknesses listed at 1.0: the R7 collision
  sweep's coverage point is seen to fail when the sweep misses the
  collision cycle; ``test=credits`` runs two full-rate flows in one bank
  while three moves go on beside them; the hold buffer's assertions judge
  only after the first reset; and the hold file's model fails a run if one
  entry is read and written in one cycle, in every run. Each stands as a
  planted fault in ``signoff/rss.toml``.
* The bump-alignment sweep on both outlines (``runs/ir_alignment.rst``).

Still open:

* The SRAM views are typical-only fakes, so every figure through an SRAM is
  an estimate, and the slow and fast corners share one set of RC rules.
* The reshaped outline's worst hold path from an input, ``scan_in[11]``,
  has 4.7 ps at the fast corner, so the top must give ``scan_in`` a
  minimum delay of 2 ps (*rss integration*, Port budgets).
* One mutant survives, within the bars: the hold file's write clock
  inverted, which no port can see. The argument rests on the same-entry
  check, which has passed in every run since (``runs/mutants.rst``).
* Equivalence of the project's own job finds a one-gate change at an output
  within its budget, but not one deep in the logic (``runs/own_checks.rst``).
* The kit's DRC deck ran on 65 of the die's 325 windows, as the sign-off
  command samples them.
* The line-rate run with three moves passes with 82 descriptors waiting
  against its limit of 86 (80 to 84 over eight seeds). Its longest stall,
  the replay of a 95-descriptor list, took 58 cycles where the
  specification's count of the move cost gives 49 (*rss specification*,
  Two full-rate flows in one bank).
* Assertions in six other RTL files (``rss_bank_queue``, ``rss_xbar``,
  ``rss_ingress``, ``rss_lane``, ``rss_slots``, ``rss_drain_slot``) still
  fire in the first two cycles from an all-ones start, before the
  synchronized reset has acted. The RTL is frozen and only the hold
  buffer's were in scope; the sign-off bench and gate-level runs do not see
  them.
* The spare report does not check that each AO22 has an inverter beside it
  for the mux's select; the cluster script places one in every cluster.

Release 1.0
-----------

(As the README gave it at release 1.0.)

Both outlines are signed off and released as 1.0. The release run of the
base outline gave SIGNOFF PASS (30 checks passed; antenna, hardened levels,
frozen and rebuilt views have nothing to judge) on commit 099565a. The
reshape's first release run passed every check but the record comparison,
which lacked its moved-share figure. With that figure recorded, its release
run on commit 1ce657b gave SIGNOFF PASS (31 checks passed; antenna,
hardened levels and rebuilt views have nothing to judge). The project's own
checks pass on both outlines. No item is pending.

Still open, and stated in the specification:

* The SRAM views are typical-only fakes, so every figure through an SRAM is
  an estimate, and the slow and fast corners share one set of RC rules.
* Hold at the fast corner of the base has 2.4 ps of margin, on the scan
  input of bank 3's write data.
* One mutant survives, within the bars: the hold file's write clock
  inverted, which no port can see (``runs/mutants.rst``).
* Equivalence of the project's own job finds a one-gate change at an output
  within its budget, but not one deep in the logic (``runs/own_checks.rst``).
* The kit's DRC deck ran on 65 of the die's 325 windows, as the sign-off
  command samples them.
* The collision sweep's coverage point has not been seen to fail on a bad
  input, the line-rate check runs sweeps without moves beside them, and an
  RTL assertion in ``rss_hold.sv`` fires before reset from an all-ones start
  state (``runs/mutants.rst``, Weaknesses).
* The bump-alignment sweep ran on layout_d, whose grid layout_e keeps; on
  layout_e and the reshape only the alignment as built was run.

RTL freeze
----------

The RTL is frozen. At freeze the routed standard-cell area was 10,454 um2
(run ``layout_b``, with buffers, clock tree and taps, without fill), and the
outline that gives 50% utilization by the specification's rule from it, at
exactly 2:1, is a die of 240.84 x 120.42 um with a core of 238.68 x 118.26 um
(438 rows). An RTL change after freeze needs a reason from a report, a
review or a failing test. There was one: ``BANK_QUEUE_DEPTH`` went from 16
to 18, because two line-rate flows in one bank fell behind during epoch
sweeps (bench run ``test=credits`` failed with a backlog of 586
descriptors; ``runs/layout_e.rst``). The outline stayed, and the base now
routes at 52.6% with its spare cells. Release 1.1 changed only assertions
in ``rss_hold.sv``, which now wait for the first reset; the synthesized
netlist is byte-identical. Release 1.2 qualified the assertions of six more
files in the same way, again with a byte-identical netlist, and made its
functional change as a patch to a copy of the RTL (``eco/``), so that the
1.1 databases rebuild unchanged.
