# Checks that the sign-off command does not make: clock tree, cell mix, reshape, clones, spares and masks

CLOCK_DEF ?= $(FLOW_RESULTS)/6_final.def
CLOCK_SPEF ?= $(FLOW_RESULTS)/6_final.spef
CLOCK_CORNERS ?= slow fast
CLOCK_SDC ?= constraints/rss_func.sdc
CLOCK_INSERTION_PS ?= 350
CLOCK_SKEW_PS ?= 80
CLOCK_DIR ?= $(BUILD)/checks/clock

VT_DESIGN ?= $(PLACED_DEF)
VT_LIMIT ?= 32

.PHONY: check-clock check-vt

# The layout files are read as they stand and never named as prerequisites,
# so that a check cannot start a layout run. One session a corner, because a
# session with several corners loaded mixes their views.
check-clock:
	@test -s $(CLOCK_DEF) || { echo "clock: no $(CLOCK_DEF)"; exit 1; }
	@test "$(CLOCK_SPEF)" = estimate || test -s $(CLOCK_SPEF) || { echo "clock: no $(CLOCK_SPEF)"; exit 1; }
	@mkdir -p $(CLOCK_DIR)
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	  CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SDC=$(CLOCK_SDC) CLOCK_CORNER=$$corner \
	  CLOCK_INSERTION_PS=$(CLOCK_INSERTION_PS) CLOCK_SKEW_PS=$(CLOCK_SKEW_PS) \
	    openroad -no_init -exit -threads $(THREADS) scripts/check_clock.tcl >$(CLOCK_DIR)/$$corner.log 2>&1; \
	  status=$$?; \
	  grep '^clock:' $(CLOCK_DIR)/$$corner.log || tail -n 20 $(CLOCK_DIR)/$$corner.log; \
	  grep -q '^clock: PASS' $(CLOCK_DIR)/$$corner.log && test $$status -eq 0 || failed=1; \
	done; \
	exit $$failed

check-vt:
	@test -s $(VT_DESIGN) || { echo "vt: no $(VT_DESIGN)"; exit 1; }
	tclsh scripts/check_vt.tcl -limit $(VT_LIMIT) $(VT_DESIGN)

# Reshape: the cut layout against the base, the moved share and clones
RESHAPE_BASE_DEF ?= $(FINAL_DEF)
RESHAPE_RESULTS := $(FLOW_WORK)/results/asap7/rss/$(RESHAPE_VARIANT)
RESHAPE_CHECK_DEF ?= $(RESHAPE_RESULTS)/6_final.def
RESHAPE_RECORD ?= $(RESHAPE_RESULTS)/reshape_1_cut.txt
RESHAPE_CHECK_DIR := $(BUILD)/checks/reshape
# The compact outline has no strip: its spare report keeps every site.
ifeq ($(GRADE),compact)
RESHAPE_CORE_SITES := $(shell sed -n 's/^export OUTLINE_SITES = //p' flow/compact.mk)
else
RESHAPE_CORE_SITES := $(shell sed -n 's/^export RESHAPE_CORE_SITES = //p' flow/config.mk)
endif
RESHAPE_NETLIST := $(RESHAPE_CHECK_DIR)/rss_reshape.v

.PHONY: check-reshape check-reshape-inputs equiv-reshape check-clone

check-reshape:
	@test -s $(RESHAPE_CHECK_DEF) || { echo "reshape: no $(RESHAPE_CHECK_DEF)"; exit 1; }
	@mkdir -p $(RESHAPE_CHECK_DIR)
	python3 scripts/check_reshape.py $(RESHAPE_BASE_DEF) $(RESHAPE_CHECK_DEF) $(RESHAPE_RECORD) \
	  --core-sites $(RESHAPE_CORE_SITES) --moved-report $(RESHAPE_CHECK_DIR)/moved.txt

# the check on a hand-cut copy of the base and on broken copies of it
check-reshape-inputs:
	@test -s $(RESHAPE_BASE_DEF) || { echo "reshape: no $(RESHAPE_BASE_DEF)"; exit 1; }
	python3 tests/reshape/check_bad_inputs.py $(RESHAPE_BASE_DEF) $(RESHAPE_CHECK_DIR)/inputs \
	  --core-sites $(RESHAPE_CORE_SITES)

# The reshaped netlist, written from its DEF, against the RTL. The layout
# is read as it stands, and the frozen netlist is never rebuilt here (-o).
# Fill and decap leave the netlist, because they have no pins to compare.
equiv-reshape:
	@test -s $(RESHAPE_CHECK_DEF) || { echo "reshape: no $(RESHAPE_CHECK_DEF)"; exit 1; }
	@mkdir -p $(RESHAPE_CHECK_DIR)
	NETLIST_DEF=$(RESHAPE_CHECK_DEF) NETLIST_OUT=$(RESHAPE_NETLIST).full \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/def_netlist.tcl \
	  >$(RESHAPE_CHECK_DIR)/netlist.log 2>&1 || { tail -n 20 $(RESHAPE_CHECK_DIR)/netlist.log; exit 1; }
	grep -v -E '^\s*(FILLER|DECAP)\w* \S+ \(\);$$' $(RESHAPE_NETLIST).full >$(RESHAPE_NETLIST)
	rm -f $(RESHAPE_NETLIST).full
	$(MAKE) --no-print-directory equiv -o $(EQUIV_SYNTH_NETLIST) EQUIV_NETLIST=$(RESHAPE_NETLIST) EQUIV_REMOVE_PORTS=scan_out

# A register and its clone: compared flop by flop by name, the clone's
# output is a free state and y1 stays unproved. Paired with its original
# (equiv_add), the two are proved equal by induction, and a clone with
# another next state fails.
CLONE_DIR := $(BUILD)/checks/clone
CLONE_READ = read_verilog tests/cases/clone/clone_ref.v; prep -top clone_case; rename clone_case gold; design -stash gold; \
	read_verilog tests/cases/clone/$(1); prep -top clone_case; rename clone_case gate; design -stash gate; \
	design -copy-from gold -as gold gold; design -copy-from gate -as gate gate; \
	equiv_make gold gate equiv; hierarchy -top equiv
CLONE_PAIR := cd equiv; equiv_add q_gold q_clone_gate; cd ..
CLONE_PROVE := equiv_simple; equiv_induct; equiv_status -assert

check-clone: check-clone-equiv
	@mkdir -p $(CLONE_DIR)
	@failed=0; \
	for run in "by_name:clone_net.v:1:" "clone_paired:clone_net.v:0:$(CLONE_PAIR);" \
	  "clone_paired_bad:clone_net_bad.v:1:$(CLONE_PAIR);"; do \
	  IFS=: read -r name netlist expected pair <<<"$$run"; \
	  rm -f $(CLONE_DIR)/$$name.log; \
	  yosys -l $(CLONE_DIR)/$$name.log -q -p "$(call CLONE_READ,$$netlist); $$pair $(CLONE_PROVE)" >/dev/null 2>&1; \
	  summary=$$(grep -h 'are proven and' $(CLONE_DIR)/$$name.log | tail -n 1 | sed 's/^ *Of those cells //'); \
	  case "$$summary" in "") status=none ;; *" 0 are unproven."*) status=0 ;; *) status=1 ;; esac; \
	  if [ $$status = $$expected ]; then result=ok; else result=FAIL; failed=1; fi; \
	  echo "clone: $$result $$name, $${summary:-no summary in $(CLONE_DIR)/$$name.log}" \
	    "(expected $$([ $$expected -eq 0 ] && echo proof || echo failure))"; \
	done; \
	exit $$failed

# Static drop under each alignment of the bump grid
# IR_CONFIG=rss_reshape runs the same on the reshaped outline, and with
# GRADE=fast, rss_fast and rss_fast_reshape those of the 1 GHz grade.
IR_CONFIG ?= $(SIGNOFF_BASE)
IR_DEF_$(SIGNOFF_BASE) := $(FLOW_RESULTS)/6_final.def
IR_DEF_$(SIGNOFF_RESHAPE) := $(RESHAPE_RESULTS)/6_final.def
IR_DEF ?= $(patsubst $(CURDIR)/%,%,$(IR_DEF_$(IR_CONFIG)))
IR_ALIGNMENTS ?= built x y xy
IR_CORES ?= 4
IR_DIR := $(BUILD)/ir/$(IR_CONFIG)
IR_RUNS := $(BUILD)/signoff/ir_$(IR_CONFIG)
IR_TARGETS := $(addprefix ir-alignment-,$(IR_ALIGNMENTS))

.PHONY: ir-alignments $(IR_TARGETS)

# Every alignment gets its own copy of the configuration and its own run. The
# exit code is kept rather than stopping make, so that the summary covers the
# other alignments when one of them fails.
$(IR_TARGETS): ir-alignment-%:
	@rm -rf $(IR_DIR)/$* && mkdir -p $(IR_DIR)/$*
	@cp signoff/$(IR_CONFIG).toml $(IR_DIR)/$*/$(IR_CONFIG).toml
	@echo "ir $*: signoff run $(IR_DIR)/$*/$(IR_CONFIG).toml --only ir --out $(IR_RUNS)/ir_$*"
	@scripts/bump_sources.py $(IR_DEF) --align $* --toml $(IR_DIR)/$*/$(IR_CONFIG).toml >$(IR_DIR)/$*/run.log 2>&1 \
	  && signoff run $(IR_DIR)/$*/$(IR_CONFIG).toml --only ir -j $(IR_CORES) --out $(IR_RUNS)/ir_$* \
	  >>$(IR_DIR)/$*/run.log 2>&1; \
	  echo $$? >$(IR_DIR)/$*/run.rc
	@tail -n 1 $(IR_DIR)/$*/run.log

ir-alignments: $(IR_TARGETS)
	@scripts/ir_summary.py --configs $(IR_DIR) --runs $(IR_RUNS) $(IR_ALIGNMENTS)

# the moved-instance report of the reshape, handed over with its views
$(RESHAPE_RESULTS)/moved_instances.txt: $(RESHAPE_DEF) scripts/moved_instances.py
	python3 scripts/moved_instances.py $(FINAL_DEF) $(RESHAPE_DEF) -o $@.tmp
	mv $@.tmp $@

# Worst fast-corner hold of register-to-register and of port paths, on the
# database and parasitics of each outline's sign-off run
HOLD_OUTLINES ?= rss_eco rss_reshape_eco
.PHONY: hold-paths
hold-paths:
	@for run in $(HOLD_OUTLINES); do \
	  for file in $(BUILD)/signoff/$$run/layout/final.odb $(BUILD)/signoff/$$run/parasitics/FF.spef; do \
	    test -s $$file || { echo "hold: no $$file"; exit 1; }; \
	  done; \
	done
	@mkdir -p $(BUILD)/checks/hold
	@status=0; for run in $(HOLD_OUTLINES); do for mode in func shift; do \
	  HOLD_RUN_DIR=$(BUILD)/signoff/$$run HOLD_CORNER=FF HOLD_MODE=$$mode \
	    openroad -no_init -no_splash -threads $(THREADS) -exit scripts/hold_paths.tcl \
	    >$(BUILD)/checks/hold/$$run.$$mode.log 2>&1 || status=1; \
	  sed -n "s/^hold: /hold: $$run /p" $(BUILD)/checks/hold/$$run.$$mode.log; \
	done; done; exit $$status

# Spare cells: the placed design in CI, each outline's final layout in the
# own checks, and the lists handed over with each outline's views
SPARES_DEF ?= $(PLACED_DEF)
SPARES_BASE_DEF ?=
SPARES_DIR := $(BUILD)/checks/spares
SPARES_REPORT ?= $(SPARES_DIR)/report.txt
SPARES_JOBS ?= 2
SPARES_SETTINGS := --kept-sites $(RESHAPE_CORE_SITES) \
  --reach-um $(shell sed -n 's/^export SPARE_REACH = //p' flow/config.mk)

.PHONY: check-spares check-spares-inputs

check-spares:
	@test -s $(SPARES_DEF) || { echo "spares: FAIL no $(SPARES_DEF)"; exit 1; }
	@mkdir -p $(dir $(SPARES_REPORT))
	@python3 scripts/spare_report.py $(SPARES_DEF) $(if $(SPARES_BASE_DEF),--base $(SPARES_BASE_DEF)) \
	  $(SPARES_SETTINGS) --report $(SPARES_REPORT)

# the report on broken copies of the placed design
check-spares-inputs:
	@test -s $(SPARES_DEF) || { echo "spares: FAIL no $(SPARES_DEF)"; exit 1; }
	python3 tests/spares/check_bad_inputs.py $(SPARES_DEF) $(SPARES_DIR)/inputs $(SPARES_SETTINGS) --jobs $(SPARES_JOBS)

# The list is written only when the report passes. The reshape's list
# compares its spares with the base's final DEF as it stands.
$(BUILD)/handoff/base/spare_cells.txt: $(FINAL_DEF) scripts/spare_report.py
	@mkdir -p $(@D) $(SPARES_DIR)
	python3 scripts/spare_report.py $(FINAL_DEF) $(SPARES_SETTINGS) --list $@.tmp --report $(SPARES_DIR)/base.txt \
	  || { rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

$(BUILD)/handoff/compact/spare_cells.txt: $(FINAL_DEF) scripts/spare_report.py
	@mkdir -p $(@D) $(SPARES_DIR)
	python3 scripts/spare_report.py $(FINAL_DEF) $(SPARES_SETTINGS) --list $@.tmp --report $(SPARES_DIR)/compact.txt \
	  || { rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

$(BUILD)/handoff/low_power/spare_cells.txt: $(FINAL_DEF) scripts/spare_report.py
	@mkdir -p $(@D) $(SPARES_DIR)
	python3 scripts/spare_report.py $(FINAL_DEF) $(SPARES_SETTINGS) --list $@.tmp --report $(SPARES_DIR)/low_power.txt \
	  || { rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

$(BUILD)/handoff/reshape/spare_cells.txt: $(RESHAPE_DEF) scripts/spare_report.py
	@mkdir -p $(@D) $(SPARES_DIR)
	python3 scripts/spare_report.py $(RESHAPE_DEF) --base $(FINAL_DEF) $(SPARES_SETTINGS) --list $@.tmp \
	  --report $(SPARES_DIR)/reshape.txt || { rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# Spare cells after the metal-only ECO of an outline (OUTLINE=base or
# reshape), against the final DEF of 1.1 that the ECO started from: the
# spares used and what they serve, those left and their reach, and the
# list for the hand-off with the used ones marked
SPARES_ECO_DEF_base = $(FLOW_WORK)/results/asap7/rss/eco/6_final.def
SPARES_ECO_DEF_reshape = $(FLOW_WORK)/results/asap7/rss/reshape_eco/6_final.def
SPARES_ECO_START_base = $(FINAL_DEF)
SPARES_ECO_START_reshape = $(RESHAPE_DEF)
SPARES_ECO_DEF ?= $(SPARES_ECO_DEF_$(OUTLINE))
SPARES_ECO_START_DEF ?= $(SPARES_ECO_START_$(OUTLINE))
SPARES_ECO_REPORT ?= $(SPARES_DIR)/eco_$(OUTLINE).txt
SPARES_ECO_LIST ?= $(SPARES_DIR)/eco_$(OUTLINE)_spare_cells.txt

.PHONY: spare-eco-report

spare-eco-report:
	@test -n "$(SPARES_ECO_DEF)" -a -n "$(SPARES_ECO_START_DEF)" || { echo "spares: FAIL no ECO for OUTLINE=$(OUTLINE)"; exit 1; }
	@for file in $(SPARES_ECO_DEF) $(SPARES_ECO_START_DEF); do \
	  test -s $$file || { echo "spares: FAIL no $$file"; exit 1; }; \
	done
	@mkdir -p $(dir $(SPARES_ECO_REPORT)) $(dir $(SPARES_ECO_LIST))
	@python3 scripts/spare_report.py $(SPARES_ECO_DEF) --start $(SPARES_ECO_START_DEF) $(SPARES_SETTINGS) \
	  --report $(SPARES_ECO_REPORT) --list $(SPARES_ECO_LIST).tmp || { rm -f $(SPARES_ECO_LIST).tmp; exit 1; }
	@mv $(SPARES_ECO_LIST).tmp $(SPARES_ECO_LIST)

# Mask layers of an ECO against the final DEF of 1.1 that it started from
# (OUTLINE=base or reshape): the layers whose shapes changed and the nets
# rerouted. A held layer that changed fails, and so do the base layers.
# The hold list is the [frozen] layers of the ECO's sign-off configurations.
MASKS_DEF ?= $(SPARES_ECO_DEF_$(OUTLINE))
MASKS_START_DEF ?= $(SPARES_ECO_START_$(OUTLINE))
MASKS_HOLD ?= V7,M8,V8,M9,V9
MASKS_DIR := $(BUILD)/checks/masks
MASKS_REPORT ?= $(MASKS_DIR)/$(OUTLINE).txt
MASKS_TECH_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
MASKS_JOBS ?= 2

.PHONY: check-masks check-masks-inputs

check-masks:
	@test -n "$(MASKS_DEF)" -a -n "$(MASKS_START_DEF)" || { echo "masks: FAIL no ECO for OUTLINE=$(OUTLINE)"; exit 1; }
	@for file in $(MASKS_DEF) $(MASKS_START_DEF); do \
	  test -s $$file || { echo "masks: FAIL no $$file"; exit 1; }; \
	done
	@mkdir -p $(dir $(MASKS_REPORT))
	@python3 scripts/mask_report.py $(MASKS_DEF) --start $(MASKS_START_DEF) --hold $(MASKS_HOLD) \
	  --tech-lef $(MASKS_TECH_LEF) --report $(MASKS_REPORT)

# the report on changed copies of the start DEF, and on the DEF itself
check-masks-inputs:
	@test -s $(MASKS_START_DEF) || { echo "masks: FAIL no $(MASKS_START_DEF)"; exit 1; }
	python3 tests/masks/check_bad_inputs.py $(MASKS_START_DEF) $(MASKS_DIR)/inputs --hold $(MASKS_HOLD) \
	  --tech-lef $(MASKS_TECH_LEF) --jobs $(MASKS_JOBS)

# hand-off lists of the patched outlines, from the ECO report
$(BUILD)/handoff/eco/spare_cells.txt $(BUILD)/handoff/reshape_eco/spare_cells.txt: $(BUILD)/handoff/%/spare_cells.txt: \
  $(FLOW_WORK)/results/asap7/rss/%/6_final.def scripts/spare_report.py
	$(MAKE) --no-print-directory spare-eco-report OUTLINE=$(if $(filter eco,$*),base,reshape) \
	  SPARES_ECO_DEF=$< SPARES_ECO_LIST=$@

# Die and pins of a 1 GHz outline against the 893 MHz outline of the same
# shape, for the reshape, whose [frozen] table holds it to the fast base
# shape, for the reshape, whose [frozen] table holds it to the fast base.
# The compact outline (GRADE=compact) against the 893 MHz base: sides,
# layers, order and the steps between pins, each side's row moved as a whole.
ifeq ($(GRADE),compact)
PINS_REF_DEF ?= build/flow/results/asap7/rss/base/6_final.def
PINS_DEF ?= $(FINAL_DEF)
PINS_FLAGS := --shifted
else ifeq ($(GRADE),low_power)
# The low-power derivative (GRADE=low_power) against the 893 MHz base:
# every pin on its track.
PINS_REF_DEF ?= build/flow/results/asap7/rss/base/6_final.def
PINS_DEF ?= $(FINAL_DEF)
PINS_FLAGS :=
else
PINS_REF_DEF ?= build/flow/results/asap7/rss/reshape/6_final.def
PINS_DEF ?= $(RESHAPE_DEF)
PINS_FLAGS :=
endif

.PHONY: check-pins

check-pins:
	@for file in $(PINS_REF_DEF) $(PINS_DEF); do test -s $$file || { echo "pins: FAIL no $$file"; exit 1; }; done
	@python3 scripts/check_pins.py $(PINS_FLAGS) $(PINS_REF_DEF) $(PINS_DEF)

# Macros of an outline against the 893 MHz base: every macro of the base at
# its place and orientation, and no other
MACROS_REF_DEF ?= build/flow/results/asap7/rss/base/6_final.def
MACROS_DEF ?= $(FINAL_DEF)

.PHONY: check-macros

check-macros:
	@for file in $(MACROS_REF_DEF) $(MACROS_DEF); do test -s $$file || { echo "macros: FAIL no $$file"; exit 1; }; done
	@python3 scripts/check_macros.py $(MACROS_REF_DEF) $(MACROS_DEF)
