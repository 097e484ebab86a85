# rss build, checks and hand-off views

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 4
export THREADS

# Speed grade. The 893 MHz grade builds in $(BUILD). GRADE=fast builds the
# 1 GHz grade of the patched RTL in a folder of its own, with the flow
# variants fast and fast_reshape and sign-off configurations of its own.
GRADE ?=
export GRADE
ifeq ($(GRADE),fast)
BUILD := build/fast
export CORE_PERIOD := 1000
LAYOUT_VARIANT := fast
RESHAPE_VARIANT := fast_reshape
LAYOUT_NETLIST := $(BUILD)/eco/synth/rss.v
EQUIV_RTL_FILES = $(addprefix $(BUILD)/eco/src/,$(RTL_FILES))
EQUIV_SYNTH_NETLIST := $(BUILD)/eco/synth/rss.v
EQUIV_SYNTH_DIR := $(BUILD)/eco/synth
HANDOFF_OUTLINES := base reshape
HOLD_OUTLINES := rss_fast rss_fast_reshape
ROUTE_ECO_TCL := flow/slew_eco.tcl
SHIFT_ECO_TCL := flow/shift_eco.tcl
SIGNOFF_BASE := rss_fast
SIGNOFF_RESHAPE := rss_fast_reshape
OWN_BASE := fast
OWN_RESHAPE := fast_reshape
SIGNOFF_DESIGN := $(BUILD)/design.json
else ifeq ($(GRADE),compact)
# Release 1.4: the patched RTL at 893 MHz in the compact outline (flow
# variant compact, settings in flow/compact.mk), built in a folder of its
# own. It has no reshape.
BUILD := build/compact
LAYOUT_VARIANT := compact
LAYOUT_NETLIST := $(BUILD)/eco/synth/rss.v
EQUIV_RTL_FILES = $(addprefix $(BUILD)/eco/src/,$(RTL_FILES))
EQUIV_SYNTH_NETLIST := $(BUILD)/eco/synth/rss.v
EQUIV_SYNTH_DIR := $(BUILD)/eco/synth
HANDOFF_OUTLINES := compact
HOLD_OUTLINES := rss_compact
SIGNOFF_BASE := rss_compact
OWN_BASE := compact
SIGNOFF_DESIGN := $(BUILD)/eco/src/applied.txt
FLOOR_CONFIG := flow/compact.mk
ROUTE_ECO_TCL := flow/hold_eco.tcl
SHIFT_ECO_TCL := flow/shift_eco.tcl
else ifeq ($(GRADE),low_power)
# Release 1.5: the patched RTL with clock gating (eco/low_power.patch,
# applied after the 1.2 patch) at 893 MHz in the base outline (flow variant
# low_power, settings in flow/low_power.mk), built in a folder of its own.
BUILD := build/low_power
LOW_POWER_PATCH := eco/low_power.patch
LAYOUT_VARIANT := low_power
LAYOUT_NETLIST := $(BUILD)/eco/synth/rss.v
EQUIV_RTL_FILES = $(addprefix $(BUILD)/eco/src/,$(RTL_FILES))
EQUIV_SYNTH_NETLIST := $(BUILD)/eco/synth/rss.v
EQUIV_SYNTH_DIR := $(BUILD)/eco/synth
HANDOFF_OUTLINES := low_power
HOLD_OUTLINES := rss_low_power
SIGNOFF_BASE := rss_low_power
OWN_BASE := low_power
SIGNOFF_DESIGN := $(BUILD)/eco/src/applied.txt
ROUTE_ECO_TCL := flow/hold_eco.tcl
SHIFT_ECO_TCL := flow/shift_eco.tcl
FLOOR_CONFIG := flow/low_power.mk
else ifeq ($(GRADE),)
SIGNOFF_BASE := rss
SIGNOFF_RESHAPE := rss_reshape
OWN_BASE := base
OWN_RESHAPE := reshape
SIGNOFF_DESIGN :=
else
$(error GRADE must be empty for the 893 MHz grade, fast, compact or low_power)
endif

# Shift-mode hold, timed and repaired on the routed database of each layout
# built from the patched RTL. The 1.1 outlines are frozen; their patched
# copies get it in the functional ECO.
SHIFT_ECO_FILES := $(if $(SHIFT_ECO_TCL),$(SHIFT_ECO_TCL) flow/shift_hold.tcl flow/eco_cells.tcl \
  constraints/rss_shift.sdc constraints/rss_ports.tcl constraints/rss_grade.tcl)

RTL_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
TB_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['bench']['files']))")

# Content stamps: a stage depends on the stamps of its inputs, and a stamp is
# rewritten only when its file's content changes, so a touched file with the
# same content starts nothing.
STAMPS := $(BUILD)/stamps
stamp = $(foreach file,$(1),$(STAMPS)/$(subst /,__,$(file)).sum)

.PHONY: stamps-force
$(STAMPS)/%.sum: stamps-force
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum "$(subst __,/,$*)" >$$new; cmp -s $$new $@ && rm -f $$new || mv -f $$new $@

include tools/check.mk
include tools/synth.mk
include tools/equiv.mk
include tools/layout.mk
include tools/eco.mk
include tools/handoff.mk
include tools/scan.mk
include tools/xprop.mk
include tools/clock.mk
include tools/clone.mk
include tools/functional.mk
include scripts/checks.mk
include scripts/power.mk
include model/model.mk

# The 1 GHz grade's design description: the patched copy's, with core_clk
# at 1 GHz, for its sign-off configurations.
ifeq ($(GRADE),fast)
$(BUILD)/design.json: $(ECO_SOURCES_DONE)
	python3 -c "import json; d=json.load(open('$(ECO_SRC)/design.json')); \
	  [c.update(period_ns=$(CORE_PERIOD)/1000, target_ns=$(CORE_PERIOD)/1000) for c in d['clocks'] if c['port']=='core_clk']; \
	  json.dump(d,open('$@','w'),indent=2)"
endif

.PHONY: help lint signoff-ci signoff-eco-ci signoff-early check-floorplan check-placed equiv-placed ci signoff unit-picture spare-picture eco-picture clean

help:
	@echo "make lint            RTL lint"
	@echo "make synth           synthesis netlist in $(BUILD)/synth"
	@echo "make place           floorplan, power grid and global placement in $(BUILD)/flow"
	@echo "make equiv           equivalence of the synthesized netlist with the RTL"
	@echo "make equiv-placed    equivalence of the placed, scan-stitched netlist with the RTL"
	@echo "make check-floorplan placed design against the floorplan and scan targets"
	@echo "make handoff         hand-off views of both outlines in $(BUILD)/handoff (handoff-base, handoff-reshape)"
	@echo "make unit-picture    routed layout coloured by unit (OUTLINE=base or reshape)"
	@echo "make spare-picture   routed layout with the spare cells marked (OUTLINE=base or reshape)"
	@echo "make check-reshape   reshaped layout against the base: pins, macros, utilization, moved cells"
	@echo "make equiv-reshape   equivalence of the reshaped netlist with the RTL"
	@echo "make equiv-low-power-rtl  GRADE=low_power: the 1.2 RTL against the gated netlist, a listed miss"
	@echo "                     (LOW_POWER_EQUIV_MACRO_GATES=buffered: macro gates made buffers in a copy)"
	@echo "make check-clone     a cloned register, compared by name and paired with its original"
	@echo "make model           queue model and the two Murphi models (outside CI)"
	@echo "make packages        install the Debian packages that make signoff and make model need, where missing"
	@echo "make ir-alignments   sign-off drop at the four alignments of the bump grid (-j 2)"
	@echo "make eco-synth       synthesis of the patched RTL (releases 1.2 and 1.6), patched from eco/ into a copy"
	@echo "make functional      the functional patch on both routed 1.1 outlines (variants eco, reshape_eco)"
	@echo "make check-masks     layers that a patched outline changed against 1.1 (OUTLINE=base or reshape)"
	@echo "make spare-eco-report spares used and left by the patch (OUTLINE=base or reshape)"
	@echo "make eco-picture     the patch's area with its spares and nets (OUTLINE=eco or reshape_eco)"
	@echo "make ci              what CI runs"
	@echo "make signoff         every configuration from a clean checkout: the sign-off run and the own checks"
	@echo "                     of all eight (the frozen 1.1 outlines give SIGNOFF OPEN, their misses pending)"
	@echo "GRADE=fast make ...  the same targets for the 1 GHz grade, built in build/fast"
	@echo "GRADE=compact make ... the base targets for the compact outline, built in build/compact"
	@echo "GRADE=low_power make ... the base targets for the low-power derivative, built in build/low_power"

# RTL lint
LINT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module rss \
	  scripts/lint.vlt $(RTL_FILES) tb/macros/*.v $(LINT_CELLS)

# sign-off groups that need only the sources
signoff-ci:
	signoff run signoff/rss.toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/ci

# the patched bench on the patched RTL
signoff-eco-ci: eco-sources
	signoff run signoff/rss_eco.toml --only bench -j 4 --out $(BUILD)/signoff/ci_eco

# constraints and taps on the placed design
signoff-early: $(PLACED_DEF) $(SIGNOFF_DESIGN)
	signoff run signoff/$(SIGNOFF_BASE).toml --early $(PLACED_DEF) -j 4 --out $(BUILD)/signoff/early

check-floorplan: $(PLACED_DEF)
	scripts/check_floorplan.sh $(PLACED_DEF) $(FLOOR_CONFIG)

# legal macros and connected supplies on the placed design
check-placed: $(PLACED_DEF)
	CHECK_DEF=$(PLACED_DEF) openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_placed.tcl

# the placed netlist, with scan stitched, against the RTL
equiv-placed: $(PLACED_DEF)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PLACED_NETLIST) EQUIV_REMOVE_PORTS=scan_out

ci:
	scripts/ci.sh

# Every outline of both grades, the compact outline and the low-power derivative from the sources,
# the ECO included, after installing the Debian packages that are missing and a
# check that every tool and package is installed: the whole
# sign-off run and the own checks of each. SIGNOFF_FLAGS=--release makes it
# the release.
FINAL_NETLIST := $(FLOW_RESULTS)/6_final.v
SIGNOFF_CORES ?= 8
# --record writes runs/signoff.csv, to be committed after a run that moves the figures
SIGNOFF_FLAGS ?=

.PHONY: signoff-base signoff-reshape signoff-eco signoff-reshape-eco signoff-fast signoff-fast-reshape

# The Debian packages that make signoff and make model need (SIGNOFF_PACKAGES),
# installed where they are missing; the preflight check runs after them.
.PHONY: packages
packages:
	scripts/install_packages.sh $(SIGNOFF_PACKAGES)
signoff-preflight: packages

# One outline's miss does not stop the others' runs. The frozen 1.1 base
# and reshape (rss, rss_reshape), the start of the functional patch, get the
# sign-off run and their own checks like the rest; what they fail stands in
# signoff/pending, so their verdict is SIGNOFF OPEN. No release since 1.2
# ships them, so a release run (--release, under which nothing may be open)
# gives its bars to the six patched outlines and runs the frozen two without.
signoff: signoff-preflight
	$(MAKE) --no-print-directory -k signoff-base signoff-reshape signoff-eco signoff-reshape-eco \
	  signoff-fast signoff-fast-reshape signoff-compact signoff-low-power

.PHONY: own-base own-reshape
own-base: layout
	scripts/own_checks.sh $(OWN_BASE) $(FINAL_NETLIST) $(FINAL_DEF) $(PLACED_DEF)

own-reshape: reshape handoff-reshape
	scripts/own_checks.sh $(OWN_RESHAPE) $(RESHAPE_RESULTS)/6_final.v $(RESHAPE_DEF) $(FINAL_DEF)

# the sign-off flags of the base and reshape: the frozen 1.1 outlines of the
# 893 MHz grade take no release bars
ifeq ($(GRADE),)
OUTLINE_SIGNOFF_FLAGS = $(filter-out --release,$(SIGNOFF_FLAGS))
else
OUTLINE_SIGNOFF_FLAGS = $(SIGNOFF_FLAGS)
endif

signoff-base: layout $(SIGNOFF_DESIGN)
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$(SIGNOFF_BASE).toml -j $(SIGNOFF_CORES) $(OUTLINE_SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(SIGNOFF_BASE) \
	  | tee $(BUILD)/signoff/$(SIGNOFF_BASE).log; \
	  echo $${PIPESTATUS[0]} >$(BUILD)/signoff/$(SIGNOFF_BASE).rc
	scripts/own_checks.sh $(OWN_BASE) $(FINAL_NETLIST) $(FINAL_DEF) $(PLACED_DEF)
	@test "$$(cat $(BUILD)/signoff/$(SIGNOFF_BASE).rc)" = 0

signoff-reshape: reshape handoff-reshape $(SIGNOFF_DESIGN)
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$(SIGNOFF_RESHAPE).toml -j $(SIGNOFF_CORES) $(OUTLINE_SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(SIGNOFF_RESHAPE) \
	  | tee $(BUILD)/signoff/$(SIGNOFF_RESHAPE).log; \
	  echo $${PIPESTATUS[0]} >$(BUILD)/signoff/$(SIGNOFF_RESHAPE).rc
	scripts/own_checks.sh $(OWN_RESHAPE) $(RESHAPE_RESULTS)/6_final.v $(RESHAPE_DEF) $(FINAL_DEF)
	@test "$$(cat $(BUILD)/signoff/$(SIGNOFF_RESHAPE).rc)" = 0

# hand-off views of the 1 GHz grade's outlines, in build/fast/handoff
.PHONY: handoff-fast
ifeq ($(GRADE),)
handoff: handoff-fast
endif
handoff-fast:
	$(MAKE) --no-print-directory GRADE=fast handoff-base handoff-reshape

# The 1 GHz grade builds in build/fast. Its pins are held against the 893
# MHz outlines, so those are built first.
signoff-fast: finish
	$(MAKE) --no-print-directory GRADE=fast signoff-base
signoff-fast-reshape: reshape
	$(MAKE) --no-print-directory GRADE=fast signoff-reshape

# Release 1.4: the compact outline builds in build/compact. Its own checks
# run with the sign-off run. Its pins are checked against the 893 MHz base,
# so that is built first.
.PHONY: signoff-compact handoff-compact-grade
signoff-compact: finish
	$(MAKE) --no-print-directory GRADE=compact signoff-base
ifeq ($(GRADE),)
handoff: handoff-compact-grade
endif
handoff-compact-grade:
	$(MAKE) --no-print-directory GRADE=compact handoff-compact

# Release 1.5: the low-power derivative builds in build/low_power. Its pins
# and macros are checked against the 893 MHz base, so that is built first.
.PHONY: signoff-low-power handoff-low-power-grade
signoff-low-power: finish
	$(MAKE) --no-print-directory GRADE=low_power signoff-base
	$(MAKE) --no-print-directory GRADE=low_power handoff-low-power-power

# power by part at the workload, from the sign-off run, with the views
.PHONY: handoff-low-power-power
handoff-low-power-power:
	@mkdir -p $(BUILD)/handoff/low_power
	python3 scripts/power_parts.py $(BUILD)/signoff/$(SIGNOFF_BASE) >$(BUILD)/handoff/low_power/power_parts.txt.tmp \
	  || { rm -f $(BUILD)/handoff/low_power/power_parts.txt.tmp; exit 1; }
	mv $(BUILD)/handoff/low_power/power_parts.txt.tmp $(BUILD)/handoff/low_power/power_parts.txt
ifeq ($(GRADE),)
handoff: handoff-low-power-grade
endif
handoff-low-power-grade:
	$(MAKE) --no-print-directory GRADE=low_power handoff-low_power

# the functional patch on each 1.1 outline, against the patched RTL
ECO_CONFIG_eco := rss_eco
ECO_CONFIG_reshape_eco := rss_reshape_eco
ECO_START_DEF_eco := $(FINAL_DEF)
ECO_START_DEF_reshape_eco := $(RESHAPE_DEF)

signoff-eco: functional-base handoff-eco eco-synth
signoff-reshape-eco: functional-reshape handoff-reshape_eco eco-synth
signoff-eco signoff-reshape-eco: signoff-%:
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$(ECO_CONFIG_$(subst -,_,$*)).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	  --out $(BUILD)/signoff/$(ECO_CONFIG_$(subst -,_,$*)) | tee $(BUILD)/signoff/$(ECO_CONFIG_$(subst -,_,$*)).log; \
	  echo $${PIPESTATUS[0]} >$(BUILD)/signoff/$(ECO_CONFIG_$(subst -,_,$*)).rc
	scripts/own_checks.sh $(subst -,_,$*) $(FLOW_WORK)/results/asap7/rss/$(subst -,_,$*)/6_final.v \
	  $(FLOW_WORK)/results/asap7/rss/$(subst -,_,$*)/6_final.def $(ECO_START_DEF_$(subst -,_,$*))
	@test "$$(cat $(BUILD)/signoff/$(ECO_CONFIG_$(subst -,_,$*)).rc)" = 0

# Routed layout coloured by unit, for the README. The final DEF is read as it
# stands and never named as a prerequisite, so that a picture cannot start a
# layout run.
OUTLINE ?= base
UNIT_DEF := $(FLOW_WORK)/results/asap7/rss/$(OUTLINE)/6_final.def
UNIT_PICTURE := runs/layout_units_$(OUTLINE).png

unit-picture:
	@test -s $(UNIT_DEF) || { echo "unit-picture: no $(UNIT_DEF)"; exit 1; }
	rm -f $(UNIT_PICTURE)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(UNIT_DEF) PICTURE=$(abspath $(UNIT_PICTURE)) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/unit_picture.tcl \
	  >$(FLOW_WORK)/unit_picture_$(OUTLINE).log 2>&1 || { tail -n 20 $(FLOW_WORK)/unit_picture_$(OUTLINE).log; exit 1; }
	@grep "^units:" $(FLOW_WORK)/unit_picture_$(OUTLINE).log
	@test -s $(UNIT_PICTURE) || { echo "unit-picture: $(UNIT_PICTURE) was not written"; exit 1; }

# The same with the spare cells and the dispatch output registers marked
SPARE_PICTURE := runs/layout_spares_$(OUTLINE).png

spare-picture:
	@test -s $(UNIT_DEF) || { echo "spare-picture: no $(UNIT_DEF)"; exit 1; }
	rm -f $(SPARE_PICTURE)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(UNIT_DEF) PICTURE=$(abspath $(SPARE_PICTURE)) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/spare_picture.tcl \
	  >$(FLOW_WORK)/spare_picture_$(OUTLINE).log 2>&1 || { tail -n 20 $(FLOW_WORK)/spare_picture_$(OUTLINE).log; exit 1; }
	@grep "^spare picture:" $(FLOW_WORK)/spare_picture_$(OUTLINE).log
	@test -s $(SPARE_PICTURE) || { echo "spare-picture: $(SPARE_PICTURE) was not written"; exit 1; }

# The RUDY congestion map of the placed design, 1000 pixels wide, for a run
# record (RUDY_PICTURE names it)
RUDY_PICTURE ?= runs/$(LAYOUT_VARIANT)_rudy.png
.PHONY: rudy-picture
rudy-picture: place-picture
	convert $(FLOW_WORK)/heatmap_rudy.png -resize 1000x $(RUDY_PICTURE)
	@echo "rudy picture: $(RUDY_PICTURE)"

# The area of the functional patch on a patched outline (OUTLINE=eco or
# reshape_eco), in um
ECO_PICTURE_AREA ?= 2 0 50 46
ECO_PICTURE := runs/functional_$(OUTLINE).png

eco-picture:
	@test -s $(UNIT_DEF) || { echo "eco-picture: no $(UNIT_DEF)"; exit 1; }
	rm -f $(ECO_PICTURE)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(UNIT_DEF) PICTURE=$(abspath $(ECO_PICTURE)) \
	  ECO_CHANGES=$(dir $(UNIT_DEF))functional_changes.txt ECO_AREA="$(ECO_PICTURE_AREA)" \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/eco_picture.tcl \
	  >$(FLOW_WORK)/eco_picture_$(OUTLINE).log 2>&1 || { tail -n 20 $(FLOW_WORK)/eco_picture_$(OUTLINE).log; exit 1; }
	@grep "^eco picture:" $(FLOW_WORK)/eco_picture_$(OUTLINE).log
	@test -s $(ECO_PICTURE) || { echo "eco-picture: $(ECO_PICTURE) was not written"; exit 1; }

clean:
	rm -rf $(BUILD)/*
