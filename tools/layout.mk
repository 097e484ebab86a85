# Floorplan, power grid and placement with laypnr, through OpenROAD-flow-scripts

LAYOUT_TOOL := $(shell command -v laypnr)
LAYOUT_NETLIST ?= $(BUILD)/synth/rss.v
LAYOUT_SDC ?= constraints/rss_func.sdc
LAYOUT_CONFIG := $(abspath flow/config.mk)

FLOW_WORK := $(abspath $(BUILD)/flow)
LAYOUT_VARIANT ?= base
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/rss/$(LAYOUT_VARIANT)
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/rss/$(LAYOUT_VARIANT)
PLACED_DEF := $(FLOW_WORK)/rss_placed.def
PLACED_NETLIST := $(FLOW_WORK)/rss_placed.v

# The netlist and SDC are copied in as the synthesis step's results, and -o
# keeps the flow from running its own synthesis for them. The flow's stages
# write some files as a side effect of another rule, so it runs one job at a
# time even under make -j.
FLOW := $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LAYOUT_CONFIG) WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(LAYOUT_TOOL) LAYOUT_THREADS=$(THREADS) \
	CLOCK_TRUNK_LAYERS_TCL=$(abspath tools/trunk_layers.tcl) \
	SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

LAYOUT_HOOKS := $(addprefix flow/,floorplan.tcl pins.tcl macros.tcl taps.tcl spares.tcl pdn.tcl placed.tcl \
  output_registers.tcl scan.tcl free_test_ports.tcl compact.mk low_power.mk)
# The SDC sources its neighbours by its own path, so they travel with it.
LAYOUT_SDC_INCLUDES := $(wildcard $(dir $(LAYOUT_SDC))*.tcl)
LAYOUT_SOURCES := $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_SDC_INCLUDES) $(LAYOUT_HOOKS) flow/config.mk

.PHONY: place place-picture place-ir place-slack layout-force cts grt route finish route-picture power-sources

# the inputs by name, so that another netlist or SDC also starts a new run
LAYOUT_INPUTS := $(FLOW_WORK)/inputs.txt
$(LAYOUT_INPUTS): layout-force
	@mkdir -p $(@D)
	@echo "$(abspath $(LAYOUT_NETLIST)) $(abspath $(LAYOUT_SDC)) $(THREADS)$(if $(CORE_PERIOD), $(CORE_PERIOD))" | cmp -s - $@ \
	  || echo "$(abspath $(LAYOUT_NETLIST)) $(abspath $(LAYOUT_SDC)) $(THREADS)$(if $(CORE_PERIOD), $(CORE_PERIOD))" >$@

place: $(PLACED_DEF)

# Every run starts from the netlist, because a stale stage database would
# hide a change in the scripts.
# stages follow the content of their scripts and settings, not their dates
$(call stamp,$(LAYOUT_NETLIST)): $(LAYOUT_NETLIST)

$(PLACED_DEF): $(call stamp,$(LAYOUT_SOURCES)) $(LAYOUT_INPUTS)
	@test -x "$(LAYOUT_TOOL)" || { echo "layout: laypnr is not on PATH"; exit 1; }
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/objects $(FLOW_WORK)/reports $(PLACED_DEF)
	mkdir -p $(FLOW_RESULTS)
	cp $(LAYOUT_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(if $(LAYOUT_SDC_INCLUDES),cp $(LAYOUT_SDC_INCLUDES) $(FLOW_RESULTS)/)
	$(FLOW) FLOW_VARIANT=$(LAYOUT_VARIANT) place
	printf 'read_db %s\nwrite_def %s\nwrite_verilog %s\n' $(FLOW_RESULTS)/3_place.odb $@.tmp \
	  $(PLACED_NETLIST) >$(FLOW_WORK)/write_def.tcl
	$(LAYOUT_TOOL) -exit -no_init -threads $(THREADS) $(FLOW_WORK)/write_def.tcl >$(FLOW_WORK)/write_def.log
	mv $@.tmp $@

# picture of the placed design, drawn by OpenROAD from the DEF
place-picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(PLACED_DEF) PICTURE=$(FLOW_WORK)/rss_placed.png \
	  openroad -no_init -threads $(THREADS) -exit flow/picture.tcl >$(FLOW_WORK)/picture.log 2>&1
	@echo "picture: $(FLOW_WORK)/rss_placed.png"

# static drop on the placed design under the bump feed model
place-ir: $(PLACED_DEF)
	PLACED_ODB=$(FLOW_RESULTS)/3_place.odb IR_DIR=$(FLOW_WORK)/ir \
	  $(LAYOUT_TOOL) -exit -no_init -threads $(THREADS) flow/ir_estimate.tcl >$(FLOW_WORK)/ir.log 2>&1
	@grep "^ir:" $(FLOW_WORK)/ir.log

# Later stages each restart from the database of the stage before, so a
# change in one stage's hooks reruns that stage and those after it.
CTS_ODB := $(FLOW_RESULTS)/4_cts.odb
GRT_ODB := $(FLOW_RESULTS)/5_1_grt.odb
ROUTE_ODB := $(FLOW_RESULTS)/5_route.odb
FINAL_DEF := $(FLOW_RESULTS)/6_final.def
FINAL_GDS := $(FLOW_RESULTS)/6_final.gds

cts: $(CTS_ODB)
$(CTS_ODB): $(PLACED_DEF) $(call stamp,flow/cts.tcl flow/cts_repair.tcl flow/clock_report.tcl tools/trunk_layers.tcl)
	rm -f $(GRT_ODB) $(ROUTE_ODB) $(FINAL_DEF) $(FINAL_GDS)
	$(FLOW) FLOW_VARIANT=$(LAYOUT_VARIANT) do-cts

grt: $(GRT_ODB)
# The router writes a congestion report only where it overflows, so old
# ones are removed first.
$(GRT_ODB): $(CTS_ODB) $(call stamp,flow/global_route.tcl flow/free_test_ports.tcl)
	rm -f $(FLOW_WORK)/reports/asap7/rss/$(LAYOUT_VARIANT)/congestion*.rpt
	$(FLOW) FLOW_VARIANT=$(LAYOUT_VARIANT) do-5_1_grt

# ROUTE_ECO_TCL, where a grade or outline sets it, repairs the routed
# database before the final report and is kept as 5_4_<script name>.odb.
# SHIFT_ECO_TCL then buffers scan_en and repairs shift-mode hold on the same
# database.
route: $(ROUTE_ODB)
$(ROUTE_ODB): $(GRT_ODB) $(call stamp,$(ROUTE_ECO_TCL) $(if $(ROUTE_ECO_TCL),flow/eco_cells.tcl) $(SHIFT_ECO_FILES))
	$(FLOW) FLOW_VARIANT=$(LAYOUT_VARIANT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(if $(ROUTE_ECO_TCL),$(FLOW) FLOW_VARIANT=$(LAYOUT_VARIANT) run RUN_SCRIPT=$(abspath $(ROUTE_ECO_TCL)) \
	  RUN_LOG_NAME_STEM=5_4_$(basename $(notdir $(ROUTE_ECO_TCL))))
	$(if $(SHIFT_ECO_TCL),$(FLOW) FLOW_VARIANT=$(LAYOUT_VARIANT) SHIFT_ECO_ODB=5_route.odb \
	  run RUN_SCRIPT=$(abspath $(SHIFT_ECO_TCL)) RUN_LOG_NAME_STEM=5_5_shift_eco)

# final report, DEF for sign-off and the merged GDS (the register files
# have no layout, GDS_ALLOW_EMPTY)
finish: $(FINAL_GDS)
$(FINAL_DEF): $(ROUTE_ODB) $(call stamp,flow/final.tcl)
	$(FLOW) FLOW_VARIANT=$(LAYOUT_VARIANT) do-finish

$(FINAL_GDS): $(FINAL_DEF)
	$(FLOW) FLOW_VARIANT=$(LAYOUT_VARIANT) do-gds

route-picture: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(FINAL_DEF) PICTURE=$(FLOW_WORK)/rss_route.png \
	  openroad -no_init -threads $(THREADS) -exit flow/picture.tcl >$(FLOW_WORK)/route_picture.log 2>&1
	@echo "picture: $(FLOW_WORK)/rss_route.png"

# feed points of the bump model on the routed straps, into the sign-off
# configuration's [power] table
power-sources: $(FINAL_DEF)
	scripts/bump_sources.py $(patsubst $(CURDIR)/%,%,$(FINAL_DEF)) --toml signoff/rss.toml

# setup slack of the placed design by path class, at the slow corner
place-slack: $(PLACED_DEF)
	rm -f $(FLOW_WORK)/place_slack_paths.rpt
	PLACED_ODB=$(FLOW_RESULTS)/3_place.odb PLACED_SDC=$(FLOW_RESULTS)/3_place.sdc \
	  PLACE_SLACK_PATHS=$(FLOW_WORK)/place_slack_paths.rpt \
	  $(LAYOUT_TOOL) -exit -no_init -threads $(THREADS) scripts/place_slack.tcl >$(FLOW_WORK)/place_slack.log 2>&1
	@grep "^place:" $(FLOW_WORK)/place_slack.log
