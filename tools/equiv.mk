# Equivalence of a netlist with the RTL, proved by eqcheck
#
# The synthesized netlist is the default. For the placed netlist, with the
# chains stitched, give EQUIV_NETLIST and EQUIV_REMOVE_PORTS=scan_out: those
# outputs then leave both the reference and a copy of the netlist.

EQUIV_RTL_FILES ?= $(RTL_FILES)
EQUIV_SYNTH_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_SYNTH_DIR ?= $(SYNTH_DIR)
EQUIV_NETLIST ?= $(EQUIV_SYNTH_NETLIST)
EQUIV_REMOVE_PORTS ?=
EQUIV_DIR := $(BUILD)/equiv
EQUIV_BUDGET_S ?= 600

# Perl that takes the output $PORT off the module's port list and leaves it a
# plain wire, so the netlist keeps its drivers.
EQUIV_DROP_PORT := s{^(\s*module\s+rss\s*\()(.*?)(\)\s*;)}{my ($$head, $$list, $$tail) = ($$1, $$2, $$3); $$list =~ s/\s*,\s*\Q$$ENV{PORT}\E\b|\b\Q$$ENV{PORT}\E\s*,\s*//; "$$head$$list$$tail"}mse; s/\boutput(\s*\[[^\]]*\])?\s+\Q$$ENV{PORT}\E\s*;/wire$$1 $$ENV{PORT};/

.PHONY: equiv

# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real folder (cd -P) with every input one folder below.
equiv: $(EQUIV_NETLIST) $(EQUIV_SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top rss $(addprefix --lib ,$(SYNTH_LIBERTY)) $(addprefix --remove-port ,$(EQUIV_REMOVE_PORTS)) \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(EQUIV_RTL_FILES) >$(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -n 30 $(EQUIV_DIR)/ref.log; exit 1; }
	cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	for port in $(EQUIV_REMOVE_PORTS); do \
	  PORT=$$port perl -0777 -i -pe '$(EQUIV_DROP_PORT)' $(EQUIV_DIR)/in/net.v; \
	  if grep -Eq "^\s*output.*\b$$port\b" $(EQUIV_DIR)/in/net.v; then echo "equiv: $$port is still an output"; exit 1; fi; \
	done
	cp -r $(EQUIV_SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'rss'"; \
	  echo "verilog_design2_top: 'rss'"; \
	  echo "liberty_files: [$$(for lib in $(SYNTH_LIBERTY); do printf "'%s', " "$$(readlink -f $$lib)"; done | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "reset: {core_rst_n: 0, apb_presetn: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'apb_pclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} >$(EQUIV_DIR)/job.yaml
	cd -P $(EQUIV_DIR) && eqcheck --config job.yaml >run.log 2>&1; status=$$?; \
	  grep -h 'Verdict' run.log || tail -n 20 run.log; \
	  exit $$status

# The patched RTL without clock gating against the netlist of the low-power
# RTL (GRADE=low_power), with the netlist's clock gates read as enables,
# proved by eqcheck. eqcheck takes only a netlist as the candidate, so
# together with make equiv (the netlist against the low-power RTL) this
# stands for the low-power RTL against the patched RTL. That copy is the
# base grade's (make eco-sources).
#
# LOW_POWER_EQUIV_MACRO_GATES=buffered asks the same of a copy of the netlist
# in which each of the 37 macro clock gates (ICGx8DC) is a buffer from its
# clock, so that the macros' clock pins match and the register gates are
# left; the run goes to $(BUILD)/equiv_rtl_buffered, and any other count of
# gates than 37 stops it.
LOW_POWER_EQUIV_MACRO_GATES ?= kept
LOW_POWER_MACRO_GATE_COUNT := 37
LOW_POWER_EQUIV_DIR := $(BUILD)/equiv_rtl$(if $(filter buffered,$(LOW_POWER_EQUIV_MACRO_GATES)),_buffered)
EQUIV_GOLDEN_RTL := $(addprefix build/eco/src/,$(RTL_FILES))

.PHONY: equiv-low-power-rtl

equiv-low-power-rtl: $(EQUIV_SYNTH_NETLIST)
	@test "$(GRADE)" = low_power || { echo "equiv-low-power-rtl: needs GRADE=low_power"; exit 1; }
	@test -s build/eco/src/applied.txt || { echo "equiv-low-power-rtl: no build/eco/src, run make eco-sources"; exit 1; }
	rm -rf $(LOW_POWER_EQUIV_DIR)
	mkdir -p $(LOW_POWER_EQUIV_DIR)/in
	gatesyn ref --top rss $(addprefix --lib ,$(SYNTH_LIBERTY)) -o $(LOW_POWER_EQUIV_DIR)/in/golden.v \
	  --findings $(LOW_POWER_EQUIV_DIR)/in/golden.findings $(EQUIV_GOLDEN_RTL) >$(LOW_POWER_EQUIV_DIR)/golden.log 2>&1 \
	  || { tail -n 30 $(LOW_POWER_EQUIV_DIR)/golden.log; exit 1; }
	cp $(EQUIV_SYNTH_NETLIST) $(LOW_POWER_EQUIV_DIR)/in/gated.v
	case "$(LOW_POWER_EQUIV_MACRO_GATES)" in \
	  kept) ;; \
	  buffered) n=$$(perl -0777 -i -pe '$$n += s{ICGx8DC_ASAP7_75t_R\s+(\S+)\s+\(\s*\.GCLK\((\w+)\),\s*\.CLK\((\w+)\),\s*\.ENA\(\w+\),\s*\.SE\(\w+\)\s*\);}{BUFx2_ASAP7_75t_R $$1 (.A($$3), .Y($$2));}g; END { print STDERR "$$n\n" }' \
	    $(LOW_POWER_EQUIV_DIR)/in/gated.v 2>&1); \
	    echo "equiv-low-power-rtl: $$n macro clock gates made buffers"; \
	    test "$$n" = $(LOW_POWER_MACRO_GATE_COUNT) || { echo "equiv-low-power-rtl: expected $(LOW_POWER_MACRO_GATE_COUNT) macro clock gates"; exit 1; } ;; \
	  *) echo "equiv-low-power-rtl: LOW_POWER_EQUIV_MACRO_GATES is kept or buffered"; exit 1 ;; \
	esac
	{ echo "input_paths:"; \
	  echo "  - ['in/golden.v', 'in/golden.v.boxes']"; \
	  echo "  - ['in/gated.v', 'in/golden.v.boxes']"; \
	  echo "verilog_design1_top: 'rss'"; \
	  echo "verilog_design2_top: 'rss'"; \
	  echo "liberty_files: [$$(for lib in $(SYNTH_LIBERTY); do printf "'%s', " "$$(readlink -f $$lib)"; done | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "reset: {core_rst_n: 0, apb_presetn: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'apb_pclk']"; \
	  echo "control_rule: off"; \
	  echo "clock_gates: as_enables"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} >$(LOW_POWER_EQUIV_DIR)/job.yaml
	cd -P $(LOW_POWER_EQUIV_DIR) && eqcheck --config job.yaml >run.log 2>&1; status=$$?; \
	  grep -h 'Verdict' run.log || tail -n 20 run.log; \
	  exit $$status
