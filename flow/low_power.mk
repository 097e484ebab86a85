# rss layout settings of the low-power derivative (flow variant low_power),
# read by flow/config.mk after its own. Release 1.5: the clock-gated RTL at
# 893 MHz in the base's outline, with the base's pins, macros, bands, grid
# and spare lattice, which the shared scripts give unchanged.

# Design repair with scan_en and scan_mode free of their case analysis, as
# in the compact outline, so that no slew step follows routing.
export PRE_RESIZE_TCL = $(FLOW_DIR)/free_test_ports.tcl
export FREE_TEST_PORTS_IN_REPAIR = 1

# Clock tree: the register gates of each quadrant on a gate tap of their own
# (flow/cts.tcl)
export GATE_TAPS = 1

# Targets of the placed floorplan's own check: the macros are held to the
# line where the base's reshape cuts (scripts/check_floorplan.tcl)
export FLOORPLAN_BASE_STRIP = 1
