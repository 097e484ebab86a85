# rss layout settings of the compact outline (flow variant compact), read
# by flow/config.mk after its own. Release 1.4: the release 1.2 netlist at
# 893 MHz in a slot of 227.88 x 113.94 um. doc/plan.rst, section "Compact
# outline", derives each figure.

# Outline: the core's rows and sites, with the base's margin of four rows
# on every side: core 225.72 x 111.78 um, die 227.88 x 113.94 um.
export OUTLINE_ROWS = 414
export OUTLINE_SITES = 4180

# No reshape strip: spare cells and output registers reach the core's east
# edge.
export RESHAPE_CORE_SITES =

# Bands, x of their west edges from the core's west edge, each sized from
# its cells in the routed base (run layout of release 1.2) at the outline's
# density of 60.4 %: the west band (lanes, tables, slots, hold buffer,
# registers and rebalancer logic) 3,049 um2 of cells and 1,966 um2 of
# macros in 62.8 um; the history RAM (R) beside it; the bank band from 80 um;
# the east band (crossbar queues, retire FIFOs, dispatch and its output
# registers) 1,686 um2 of cells in 25 um.
export REBALANCER_BAND_X = 60
export BANK_BAND_X = 80
export EAST_BAND_WIDTH = 25

# Macros: tables as in the base, hold files pulled west with the band, and
# R against the north edge, so that the 27.78 um of open rows beside it are
# one span, on the south side, where the base carried more of the traffic
# across R's column (the seam table of the plan).
export TABLE_X = 8.0
export HOLD_X = 38.0
export HISTORY_EDGE = north

# Design repair with scan_en and scan_mode free of their case analysis, so
# that the test trees are repaired for slew, capacitance and fanout before
# routing (flow/free_test_ports.tcl, at placement and at global route).
export PRE_RESIZE_TCL = $(FLOW_DIR)/free_test_ports.tcl
export FREE_TEST_PORTS_IN_REPAIR = 1

# Targets of the placed floorplan's own check (scripts/check_floorplan.tcl)
export FLOORPLAN_UTILIZATION_RANGE = 55 65
export FLOORPLAN_BAND_LIMIT = 70
