# Hand-off views of each outline, written by laypnr from its final database

HANDOFF := $(BUILD)/handoff
HANDOFF_OUTLINES ?= base reshape eco reshape_eco
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift

# The base views follow the layout run's final DEF, so they rebuild the base
# layout when it is out of date, as before. The reshape's results come from
# its ECO (make reshape) and have no rule here, so its views never start a
# layout run of their own and stop if the ECO has not been run.
HANDOFF_RESULTS_base := $(FLOW_RESULTS)
HANDOFF_RESULTS_reshape := $(FLOW_WORK)/results/asap7/rss/$(RESHAPE_VARIANT)
RESHAPE_MOVED ?= $(HANDOFF_RESULTS_reshape)/moved_instances.txt

# The functional patch on each 1.1 outline (make functional), with
# the same views and the patch's own report
HANDOFF_RESULTS_eco := $(FLOW_WORK)/results/asap7/rss/eco
HANDOFF_RESULTS_reshape_eco := $(FLOW_WORK)/results/asap7/rss/reshape_eco

# Release 1.4: the compact outline (GRADE=compact), from its own layout run
HANDOFF_RESULTS_compact := $(FLOW_RESULTS)

# Release 1.5: the low-power derivative (GRADE=low_power), from its own
# layout run
HANDOFF_RESULTS_low_power := $(FLOW_RESULTS)

.PHONY: handoff layout $(addprefix handoff-,$(HANDOFF_OUTLINES))

handoff: $(addprefix handoff-,$(HANDOFF_OUTLINES))

# The timing views are written from a copy of the constraints without the
# port drivers, since the model would count the clock port's driver into
# every arc.
HANDOFF_MODEL_SDC := $(HANDOFF)/model_sdc/rss_func.sdc
$(HANDOFF_MODEL_SDC): constraints/rss_func.sdc constraints/rss_ports.tcl constraints/rss_grade.tcl
	@mkdir -p $(@D)
	cp constraints/rss_func.sdc $@
	cp constraints/rss_grade.tcl $(@D)/rss_grade.tcl
	sed '/set_driving_cell/d' constraints/rss_ports.tcl >$(@D)/rss_ports.tcl

# views of one outline: $(1) names it
define handoff_rules
HANDOFF_DEF_$(1) := $(HANDOFF_RESULTS_$(1))/6_final.def
HANDOFF_ODB_$(1) := $(HANDOFF_RESULTS_$(1))/6_final.odb
HANDOFF_VIEWS_$(1) := $$(addprefix $(HANDOFF)/$(1)/,rss.odb rss.gds rss.lef rss.v \
	$$(foreach corner,$(HANDOFF_CORNERS),rss_$$(corner).lib rss_$$(corner).spef rss_$$(corner).rpt) \
	$$(foreach mode,$(HANDOFF_MODES),rss_$$(mode).sdc))

handoff-$(1): $$(HANDOFF_VIEWS_$(1))
handoff-$(1): $(HANDOFF)/$(1)/spare_cells.txt

$(HANDOFF)/$(1)/rss.odb: $$(HANDOFF_DEF_$(1))
	@mkdir -p $$(@D)
	cp $$(HANDOFF_ODB_$(1)) $$@

$(HANDOFF)/$(1)/rss.gds: $(HANDOFF_RESULTS_$(1))/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/rss.lef $(HANDOFF)/$(1)/rss.v &: $$(HANDOFF_DEF_$(1)) flow/abstract.tcl
	@mkdir -p $$(@D)
	FINAL_ODB=$$(HANDOFF_ODB_$(1)) HANDOFF_DIR=$$(abspath $$(@D)) \
	  $$(LAYOUT_TOOL) -exit -no_init -threads $$(THREADS) flow/abstract.tcl >$$(@D)/abstract.log 2>&1 \
	  || { tail -n 20 $$(@D)/abstract.log; exit 1; }

# Each corner has a session of its own, so that no view takes another
# corner's delays.
$(HANDOFF)/$(1)/rss_%.lib $(HANDOFF)/$(1)/rss_%.spef &: $$(HANDOFF_DEF_$(1)) $$(HANDOFF_MODEL_SDC) \
	  flow/timing_view.tcl flow/libraries.tcl
	@mkdir -p $$(@D)
	FINAL_ODB=$$(HANDOFF_ODB_$(1)) HANDOFF_DIR=$$(abspath $$(@D)) VIEW_CORNER=$$* \
	  MODEL_SDC=$$(abspath $$(HANDOFF_MODEL_SDC)) \
	  $$(LAYOUT_TOOL) -exit -no_init -threads $$(THREADS) flow/timing_view.tcl >$$(@D)/timing_$$*.log 2>&1 \
	  || { tail -n 20 $$(@D)/timing_$$*.log; exit 1; }

# slack and clock tree figures, read from the constraints as they stand
$(HANDOFF)/$(1)/rss_%.rpt: $(HANDOFF)/$(1)/rss_%.spef flow/corner_report.tcl flow/libraries.tcl
	FINAL_ODB=$$(HANDOFF_ODB_$(1)) VIEW_CORNER=$$* CORNER_SPEF=$$(abspath $$<) \
	  CONSTRAINTS_SDC=$$(abspath $$(LAYOUT_SDC)) \
	  $$(LAYOUT_TOOL) -exit -no_init -threads $$(THREADS) flow/corner_report.tcl >$$@.log 2>&1 \
	  || { tail -n 20 $$@.log; exit 1; }
	mv $$@.log $$@
	@grep "^slack:\|^clock:\|^leakage:" $$@

$(HANDOFF)/$(1)/rss_%.sdc: $$(HANDOFF_DEF_$(1)) constraints/rss_%.sdc constraints/rss_ports.tcl constraints/rss_grade.tcl \
	  flow/mode_sdc.tcl flow/libraries.tcl
	@mkdir -p $$(@D)
	FINAL_ODB=$$(HANDOFF_ODB_$(1)) MODE_SDC=$$(abspath constraints/rss_$$*.sdc) OUT_SDC=$$(abspath $$@) \
	  $$(LAYOUT_TOOL) -exit -no_init -threads $$(THREADS) flow/mode_sdc.tcl >$$(@D)/sdc_$$*.log 2>&1 \
	  || { tail -n 20 $$(@D)/sdc_$$*.log; exit 1; }
endef

$(foreach outline,$(HANDOFF_OUTLINES),$(eval $(call handoff_rules,$(outline))))

# the reshape also hands over the list of cells that its ECO moved
handoff-reshape: $(HANDOFF)/reshape/moved_instances.txt
$(HANDOFF)/reshape/moved_instances.txt: $(RESHAPE_MOVED)
	@mkdir -p $(@D)
	cp $< $@

# the patched outlines also hand over the patch's changes, pin by pin
handoff-eco: $(HANDOFF)/eco/functional_changes.txt
handoff-reshape_eco: $(HANDOFF)/reshape_eco/functional_changes.txt
$(HANDOFF)/%/functional_changes.txt: $(FLOW_WORK)/results/asap7/rss/%/6_final.def
	@mkdir -p $(@D)
	cp $(FLOW_WORK)/results/asap7/rss/$*/functional_changes.txt $@

# routed database, GDS and the base outline's hand-off views
layout: finish handoff-$(firstword $(HANDOFF_OUTLINES))
