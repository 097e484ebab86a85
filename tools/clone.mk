# A cloned register before eqcheck: register by register, and as equiv.mk runs it

CLONE_CASE := tests/cases/clone
CLONE_EQUIV_DIR := $(BUILD)/checks/clone/equiv

# job.yaml for eqcheck: $(1) the candidate, $(2) the register setting
define clone_job
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/$(1)', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: 'clone_case'"; \
  echo "verilog_design2_top: 'clone_case'"; \
  echo "liberty_files: [$$(for lib in $(SYNTH_LIBERTY); do printf "'%s', " "$$(readlink -f $$lib)"; done | sed 's/, $$//')]"; \
  printf '%b\n' "$(2)"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk']"; \
  echo "control_rule: off"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: 120"; \
}
endef

.PHONY: check-clone-equiv

# Paired registers cannot take the clone (exit 2, unmatched registers); the
# settings of equiv.mk, free registers from a reset, prove it and refuse a
# clone with another next state (exit 1).
check-clone-equiv: $(SYNTH_PACKED_LIBS)
	rm -rf $(CLONE_EQUIV_DIR)
	mkdir -p $(CLONE_EQUIV_DIR)/in
	gatesyn ref --top clone_case $(addprefix --lib ,$(SYNTH_LIBERTY)) -o $(CLONE_EQUIV_DIR)/in/ref.v \
	  $(CLONE_CASE)/clone_ref.v >$(CLONE_EQUIV_DIR)/ref.log 2>&1 || { tail -n 20 $(CLONE_EQUIV_DIR)/ref.log; exit 1; }
	cp $(CLONE_CASE)/clone_cells.v $(CLONE_CASE)/clone_cells_bad.v $(CLONE_EQUIV_DIR)/in/
	$(call clone_job,clone_cells.v,registers: paired) >$(CLONE_EQUIV_DIR)/paired_registers.yaml
	$(call clone_job,clone_cells.v,mode: replace\nreset: {rst: 1}\nreset_cycles: 1\ngolden_x: dont_care) \
	  >$(CLONE_EQUIV_DIR)/free_registers.yaml
	$(call clone_job,clone_cells_bad.v,mode: replace\nreset: {rst: 1}\nreset_cycles: 1\ngolden_x: dont_care) \
	  >$(CLONE_EQUIV_DIR)/free_registers_bad.yaml
	@cd -P $(CLONE_EQUIV_DIR) && failed=0; \
	for job in paired_registers:2:unmatched-registers free_registers:0:EQUIVALENT free_registers_bad:1:NOT-EQUIVALENT; do \
	  IFS=: read -r name expected word <<<"$$job"; \
	  eqcheck --config $$name.yaml >$$name.log 2>&1; status=$$?; \
	  verdict=$$(grep -h -m1 'Verdict' $$name.log | sed 's/.*Verdict: //' | cut -c1-120); \
	  if [ $$status -eq $$expected ] && grep -q -- "$$word" <<<"$$verdict"; then result=ok; else result=FAIL; failed=1; fi; \
	  echo "clone: $$result $$name, exit $$status (expected $$expected): $$verdict"; \
	done; \
	exit $$failed
