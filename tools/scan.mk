# Scan shift test of a stitched netlist in poppy
#
# The placed netlist is the default. Give SCAN_NETLIST for the routed one,
# or for a copy with a broken chain.

SCAN_NETLIST ?= $(FLOW_WORK)/rss_placed.v
SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt
SCAN_SEED ?= 1
SCAN_DIR ?= $(BUILD)/checks/scan
SCAN_BENCH := tests/cases/rss_scan_tb.sv

# Only the RVT views have models, and the cells of the other flavours have the
# same function, so a copy of the netlist names every cell by its RVT twin.
# dff.v is left out because it repeats the DFFHQN modules of the SEQ file.
SCAN_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELL_MODELS := $(addprefix $(SCAN_CELL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
	OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v) $(SCAN_CELL_DIR)/empty.v
SCAN_MACRO_MODELS := $(wildcard tb/macros/*.v)

.PHONY: check-scan

check-scan:
	@for file in $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_CELL_MODELS); do \
	  test -s $$file || { echo "scan: missing $$file"; exit 1; }; \
	done
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(SCAN_NETLIST) >$(SCAN_DIR)/netlist.v
	printf '%s\n' $(SCAN_CELL_MODELS) $(SCAN_MACRO_MODELS) $(SCAN_DIR)/netlist.v $(SCAN_BENCH) >$(SCAN_DIR)/files.f
	poppy sim -f $(SCAN_DIR)/files.f --top rss_scan_tb --seed $(SCAN_SEED) -nospecify \
	  --threads $(THREADS) --build-threads $(THREADS) +chains=$(SCAN_CHAINS) >$(SCAN_DIR)/run.log 2>&1; \
	  status=$$?; grep '^scan:' $(SCAN_DIR)/run.log || tail -n 20 $(SCAN_DIR)/run.log; \
	  test $$status -eq 0 && grep -q '^scan: PASS' $(SCAN_DIR)/run.log
