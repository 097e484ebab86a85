# DEF of a layout stage for the clock check, written by laypnr
#
#   make clock-def CLOCK_STAGE=4_cts
#   make check-clock CLOCK_DEF=build/checks/clock/4_cts.def CLOCK_SPEF=estimate
#
# The stage database is read as it stands and never named as a prerequisite,
# so that the check cannot start a layout run.

CLOCK_STAGE ?= 4_cts

.PHONY: clock-def

clock-def:
	@test -x "$(LAYOUT_TOOL)" || { echo "clock: laypnr is not on PATH"; exit 1; }
	@test -s $(FLOW_RESULTS)/$(CLOCK_STAGE).odb || { echo "clock: no $(FLOW_RESULTS)/$(CLOCK_STAGE).odb"; exit 1; }
	mkdir -p $(BUILD)/checks/clock
	printf 'read_db %s\nwrite_def %s\n' $(FLOW_RESULTS)/$(CLOCK_STAGE).odb $(BUILD)/checks/clock/$(CLOCK_STAGE).def.tmp \
	  >$(BUILD)/checks/clock/write_def.tcl
	$(LAYOUT_TOOL) -exit -no_init -threads $(THREADS) $(BUILD)/checks/clock/write_def.tcl \
	  >$(BUILD)/checks/clock/write_def.log 2>&1 || { tail -n 20 $(BUILD)/checks/clock/write_def.log; exit 1; }
	mv $(BUILD)/checks/clock/$(CLOCK_STAGE).def.tmp $(BUILD)/checks/clock/$(CLOCK_STAGE).def
