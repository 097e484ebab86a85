# Four-state run of the RTL after reset in poppy
#
# XPROP_REPLACE names files that stand in for the RTL files of the same
# name, to show the check failing on a changed copy.

XPROP_SEED ?= 1
XPROP_REPLACE ?=
XPROP_DIR ?= $(BUILD)/checks/xprop
XPROP_BENCH := tests/cases/rss_xprop_tb.sv

# The RTL instantiates the kit's clock gate, whose model is in the SEQ file.
XPROP_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XPROP_RTL := $(foreach file,$(RTL_FILES),$(or $(filter %/$(notdir $(file)),$(XPROP_REPLACE)),$(file)))

.PHONY: check-xprop

check-xprop:
	@for file in $(XPROP_CELL_MODELS) $(XPROP_RTL) $(XPROP_BENCH); do \
	  test -s $$file || { echo "xprop: missing $$file"; exit 1; }; \
	done
	@for file in $(XPROP_REPLACE); do \
	  echo " $(XPROP_RTL) " | grep -q " $$file " || { echo "xprop: $$file replaces no RTL file"; exit 1; }; \
	done
	rm -rf $(XPROP_DIR)
	mkdir -p $(XPROP_DIR)
	printf '%s\n' $(XPROP_CELL_MODELS) $(XPROP_RTL) $(wildcard tb/macros/*.v) $(XPROP_BENCH) >$(XPROP_DIR)/files.f
	poppy sim -f $(XPROP_DIR)/files.f --top rss_xprop_tb --seed $(XPROP_SEED) -nospecify \
	  --threads 1 --build-threads $(THREADS) >$(XPROP_DIR)/run.log 2>&1; \
	  status=$$?; grep '^xprop:' $(XPROP_DIR)/run.log || tail -n 20 $(XPROP_DIR)/run.log; \
	  test $$status -eq 0 && grep -q '^xprop: PASS' $(XPROP_DIR)/run.log
