# Functional change (releases 1.2 and 1.6): the patched copy of the RTL and bench, and
# its synthesis with gatesyn (tools/synth.tcl), whose netlist is the ECO's
# files.synth. The frozen sources are only read.

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(LOW_POWER_PATCH) eco/saturation.patch $(wildcard eco/bench.patch) eco/saturation_bench.patch
ECO_COPIED := $(RTL_FILES) $(TB_FILES) $(wildcard tb/macros/*.v) design.json
ECO_SOURCES_DONE := $(ECO_SRC)/applied.txt
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/rss.v

.PHONY: eco-sources eco-synth

eco-sources: $(ECO_SOURCES_DONE)

# The copy's design.json names the patched files by their path from the
# project's root, so that the sign-off configurations of the ECO read them.
$(ECO_SOURCES_DONE): $(call stamp,$(ECO_PATCHES) $(ECO_COPIED))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar cf - $(ECO_COPIED) | tar xf - -C $(ECO_SRC)
	for file in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch <$$file || exit 1; done
	python3 -c "import json,sys; d=json.load(open('design.json')); p='$(ECO_SRC)/'; \
	  d['files']=[p+f for f in d['files']]; d['bench']['files']=[p+f for f in d['bench']['files']]; \
	  d['model']=p+d['model']; json.dump(d,open(p+'design.json','w'),indent=2)"
	cat $(ECO_PATCHES) | sha256sum >$@

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_SOURCES_DONE) $(call stamp,$(SYNTH_SDC) constraints/rss_ports.tcl constraints/rss_grade.tcl tools/synth.tcl) $(SYNTH_PACKED_LIBS)
	@mkdir -p $(ECO_SYNTH_DIR)
	rm -rf $@ $(ECO_SYNTH_DIR)/stages
	SYNTH_LIBERTY="$(SYNTH_LIBERTY)" SYNTH_RTL="$(ECO_RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) \
	  gatesyn tools/synth.tcl $(ECO_SYNTH_DIR) >$(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-04[012]' $(ECO_SYNTH_DIR)/synth.log
	@test -s $@

# The patch on each routed 1.1 outline, run by laypnr through
# OpenROAD-flow-scripts into a variant of its own: eco from the base,
# reshape_eco from the reshape. Each step restarts from the one before.
include eco/config.mk
SHIFT_HOLD_INPUTS := flow/shift_hold.tcl constraints/rss_shift.sdc constraints/rss_ports.tcl constraints/rss_grade.tcl

.PHONY: functional functional-base functional-reshape

functional: functional-base functional-reshape

# outline, variant, start results folder
define functional_outline
$(1)_ECO_RESULTS := $(FLOW_WORK)/results/asap7/rss/$(2)
$(1)_ECO_FLOW := $(FLOW) FLOW_VARIANT=$(2) ECO_START_ODB=$(3)/6_final.odb \
	ROUTE_ACCESS_TCL=$(abspath tools/route_access.tcl)

$$($(1)_ECO_RESULTS)/functional_1_grt.odb: $(3)/6_final.def $(call stamp,eco/functional.tcl eco/config.mk $(SHIFT_HOLD_INPUTS))
	@test -x "$(LAYOUT_TOOL)" || { echo "functional: laypnr is not on PATH"; exit 1; }
	rm -rf $$($(1)_ECO_RESULTS) $(FLOW_WORK)/logs/asap7/rss/$(2) $(FLOW_WORK)/reports/asap7/rss/$(2)
	mkdir -p $$($(1)_ECO_RESULTS)
	$$($(1)_ECO_FLOW) run RUN_SCRIPT=$(abspath eco/functional.tcl) RUN_LOG_NAME_STEM=functional_1_grt

$$($(1)_ECO_RESULTS)/6_1_fill.odb: $$($(1)_ECO_RESULTS)/functional_1_grt.odb \
  $(call stamp,eco/functional_route.tcl tools/route_access.tcl $(SHIFT_HOLD_INPUTS))
	$$($(1)_ECO_FLOW) run RUN_SCRIPT=$(abspath eco/functional_route.tcl) RUN_LOG_NAME_STEM=functional_2_route
	cp $(3)/6_final.sdc $$($(1)_ECO_RESULTS)/6_1_fill.sdc

$$($(1)_ECO_RESULTS)/6_final.def: $$($(1)_ECO_RESULTS)/6_1_fill.odb
	$$($(1)_ECO_FLOW) do-6_report
	cp $$($(1)_ECO_RESULTS)/6_1_fill.sdc $$($(1)_ECO_RESULTS)/6_final.sdc

$$($(1)_ECO_RESULTS)/6_final.gds: $$($(1)_ECO_RESULTS)/6_final.def
	$$($(1)_ECO_FLOW) do-gds

functional-$(1): $$($(1)_ECO_RESULTS)/6_final.gds
endef

$(eval $(call functional_outline,base,eco,$(FLOW_RESULTS)))
$(eval $(call functional_outline,reshape,reshape_eco,$(RESHAPE_RESULTS)))
