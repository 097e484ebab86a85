# Reshape: the east strip cut off the routed base database, as an ECO run
# by laypnr through OpenROAD-flow-scripts into a variant of its own
#
#   make reshape            every step, the final report and the GDS
#   make reshape-picture    picture of the reshaped layout
#
# Each step restarts from the database of the step before, so a change in
# one step's script reruns that step and those after it. Nothing is written
# into the base variant.

RESHAPE_VARIANT ?= reshape
RESHAPE_RESULTS := $(FLOW_WORK)/results/asap7/rss/$(RESHAPE_VARIANT)
RESHAPE_LOGS := $(FLOW_WORK)/logs/asap7/rss/$(RESHAPE_VARIANT)
RESHAPE_BASE_ODB := $(FLOW_RESULTS)/6_final.odb
RESHAPE_FLOW := $(FLOW) FLOW_VARIANT=$(RESHAPE_VARIANT) RESHAPE_BASE_ODB=$(RESHAPE_BASE_ODB) \
	ROUTE_ACCESS_TCL=$(abspath tools/route_access.tcl)
RESHAPE_COMMON := eco/common.tcl flow/clock_report.tcl flow/final.tcl

RESHAPE_CUT := $(RESHAPE_RESULTS)/reshape_1_cut.odb
RESHAPE_PLACE := $(RESHAPE_RESULTS)/reshape_2_place.odb
RESHAPE_REPAIR := $(RESHAPE_RESULTS)/reshape_3_repair.odb
RESHAPE_GRT := $(RESHAPE_RESULTS)/reshape_4_grt.odb
RESHAPE_FILL := $(RESHAPE_RESULTS)/6_1_fill.odb
RESHAPE_DEF := $(RESHAPE_RESULTS)/6_final.def
RESHAPE_GDS := $(RESHAPE_RESULTS)/6_final.gds

.PHONY: reshape reshape-picture

reshape: $(RESHAPE_GDS)

# the base database is only read; $(FINAL_DEF) is written with it
$(RESHAPE_CUT): $(FINAL_DEF) $(call stamp,$(RESHAPE_COMMON) eco/reshape.tcl)
	@test -x "$(LAYOUT_TOOL)" || { echo "reshape: laypnr is not on PATH"; exit 1; }
	rm -rf $(RESHAPE_RESULTS) $(RESHAPE_LOGS) $(FLOW_WORK)/reports/asap7/rss/$(RESHAPE_VARIANT)
	$(RESHAPE_FLOW) run RUN_SCRIPT=$(abspath eco/reshape.tcl) RUN_LOG_NAME_STEM=reshape_1_cut

$(RESHAPE_PLACE): $(RESHAPE_CUT) $(call stamp,eco/legalize.tcl)
	$(RESHAPE_FLOW) run RUN_SCRIPT=$(abspath eco/legalize.tcl) RUN_LOG_NAME_STEM=reshape_2_place

$(RESHAPE_REPAIR): $(RESHAPE_PLACE) $(call stamp,eco/repair.tcl)
	$(RESHAPE_FLOW) run RUN_SCRIPT=$(abspath eco/repair.tcl) RUN_LOG_NAME_STEM=reshape_3_repair

$(RESHAPE_GRT): $(RESHAPE_REPAIR) $(call stamp,eco/global_route.tcl flow/global_route.tcl)
	$(RESHAPE_FLOW) run RUN_SCRIPT=$(abspath eco/global_route.tcl) RUN_LOG_NAME_STEM=reshape_4_grt

# detailed route and fill, written as the variant's 6_1_fill.odb and .sdc
# (and, where the grade sets SHIFT_ECO_TCL, scan_en buffered and shift-mode
# hold repaired there)
$(RESHAPE_FILL): $(RESHAPE_GRT) $(call stamp,eco/detail_route.tcl tools/route_access.tcl $(SHIFT_ECO_FILES))
	$(RESHAPE_FLOW) run RUN_SCRIPT=$(abspath eco/detail_route.tcl) RUN_LOG_NAME_STEM=reshape_5_route
	$(if $(SHIFT_ECO_TCL),$(RESHAPE_FLOW) SHIFT_ECO_ODB=6_1_fill.odb \
	  run RUN_SCRIPT=$(abspath $(SHIFT_ECO_TCL)) RUN_LOG_NAME_STEM=reshape_5_shift_eco)

# the flow's own final report and GDS merge for the variant, and the
# slack at each corner on its extraction
$(RESHAPE_DEF): $(RESHAPE_FILL) $(call stamp,eco/final_slack.tcl)
	$(RESHAPE_FLOW) do-6_report
	cp $(RESHAPE_RESULTS)/6_1_fill.sdc $(RESHAPE_RESULTS)/6_final.sdc
	$(RESHAPE_FLOW) run RUN_SCRIPT=$(abspath eco/final_slack.tcl) RUN_LOG_NAME_STEM=reshape_6_final

$(RESHAPE_GDS): $(RESHAPE_DEF)
	$(RESHAPE_FLOW) do-gds

# picture and heat maps, in a folder of their own beside the base's
RESHAPE_PICTURE := $(FLOW_WORK)/reshape_picture/rss_reshape.png

reshape-picture: $(RESHAPE_DEF)
	@mkdir -p $(dir $(RESHAPE_PICTURE))
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(RESHAPE_DEF) PICTURE=$(RESHAPE_PICTURE) \
	  openroad -no_init -threads $(THREADS) -exit flow/picture.tcl >$(dir $(RESHAPE_PICTURE))picture.log 2>&1
	@echo "picture: $(RESHAPE_PICTURE)"
