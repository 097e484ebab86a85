# Checks that the sign-off command does not make: clock tree and cell mix

CLOCK_DEF ?= $(FLOW_RESULTS)/6_final.def
CLOCK_SPEF ?= $(FLOW_RESULTS)/6_final.spef
CLOCK_CORNERS ?= slow fast
CLOCK_SDC ?= constraints/rss_func.sdc
CLOCK_INSERTION_PS ?= 350
CLOCK_SKEW_PS ?= 80
CLOCK_DIR := $(BUILD)/checks/clock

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
