# rss layout settings for OpenROAD-flow-scripts

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# design
export DESIGN_NAME = rss
export DESIGN_NICKNAME = rss
export PLATFORM = asap7
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

# threads, pinned so that runs repeat
LAYOUT_THREADS ?= 4
export NUM_CORES = $(LAYOUT_THREADS)

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/rss.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/rss_func.sdc

# libraries
export ASAP7_USE_VT = RVT LVT
MACRO_MASTERS = fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach master,$(MACRO_MASTERS),$(ASAP7_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(MACRO_MASTERS),$(ASAP7_DIR)/lib/NLDM/$(master).lib)

# The SRAM views are typical only, so both corners read the same file.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform bars the scan flops and clock gates from repair. Both stand in
# the netlist after the scan swap, so repair must be free to size them. Its
# own list is assigned after this file is read, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*

# The fakeregfiles ship no layout.
export GDS_ALLOW_EMPTY = fake.*

# Floorplan: outline, pins and the scan flop swap. The outline holds the
# standard-cell area (with scan, repair, clock tree and taps) at 50 % of the
# core less the macros, and the figure is the routed cell area of the last
# layout before RTL freeze (layout_b, 10,454 um2). At 50 % it needs 20,908 um2
# of free core, and with 7,116 um2 of macros the core must hold 28,024 um2.
# The smallest 2:1 die on an even row count that does is 240.84 x 120.42 um,
# with a core of 238.68 x 118.26 um (438 rows, 28,226 um2, 49.5 %).
export CORE_CELL_AREA = 10454
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export SCAN_SDC_FILE = $(SDC_FILE)

# Macros. The bands are given by the x of their west edges from the core's
# west edge: the lanes, tables and hold files, the rebalancer with the
# history RAM against its east side, then the counter banks.
export REBALANCER_BAND_X = 62
export BANK_BAND_X = 86
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1.4 1.4
export MACRO_ROWS_HALO_X = 1.4
export MACRO_ROWS_HALO_Y = 1.4

# Taps every 50 um along a row, rows offset by half that, so that each well
# has a tap every 25 um.
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export TAP_DISTANCE = 25

# Spare cells after the taps, on a lattice derived from the reach target
# (um), clear of the strip that the reshape cuts: the reshaped core keeps
# 4,207 sites of the base core's width.
export POST_TAPCELL_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_REACH = 15
export RESHAPE_CORE_SITES = 4207

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement, the dispatch output registers beside their pins, and the scan
# stitch
export PLACE_DENSITY = 0.65
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/output_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/placed.tcl
export SCAN_CHAINS_CORE = 15
export SCAN_CHAINS_APB = 1

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# clock tree: own trunk and H-tree to four quadrant taps (cts.tcl), the
# tree builder below them, then repair at both corners (cts_repair.tcl)
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_MAX_SKEW = 30
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC = $(SDC_FILE)

# Repair margins, in the SDC's ps. Flat chip timing reads hold inside a
# block up to 6 ps worse than the block alone, and at release 1.0 sign-off
# read a port path 7.6 ps under the flow's margin, so hold is repaired to
# 6 + 8 ps.
export HOLD_SLACK_MARGIN = 14
export SETUP_SLACK_MARGIN = 0

# Shift-mode hold is repaired where it is short of zero on the routed wires,
# which read scan-input hold 2 to 5 ps under sign-off (runs compact_b and
# fix_a), beside the 8 ps of uncertainty in the SDC. The 6 ps that flat chip
# timing asks is judged on sign-off's parasitics (make hold-paths).
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/rss_shift.sdc
export SHIFT_HOLD_MARGIN = 0

# global and detailed routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# finish
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl

# The compact outline of release 1.4 sets its own outline, bands and repair
# on top of these.
ifeq ($(FLOW_VARIANT),compact)
include $(FLOW_DIR)/compact.mk
endif

# The low-power derivative of release 1.5 keeps the base's floorplan and
# sets its repair on top of these.
ifeq ($(FLOW_VARIANT),low_power)
include $(FLOW_DIR)/low_power.mk
endif
