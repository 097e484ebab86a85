# Power by part and enable duty of a sign-off run

POWER_RUN ?= $(BUILD)/signoff/$(SIGNOFF_BASE)
POWER_SYNTH ?= $(LAYOUT_NETLIST)
POWER_PARTS_FLAGS ?=
ENABLE_DUTY_FLAGS ?=
POWER_CASES := tests/cases/power
POWER_PARTS_OUT = $(POWER_RUN)/../power_parts_$(notdir $(POWER_RUN)).txt
ENABLE_DUTY_OUT = $(POWER_RUN)/../enable_duty_$(notdir $(POWER_RUN)).txt

.PHONY: power-parts enable-duty power-scripts-bad

# The table is written to a new file first, so that a failed run leaves no table behind.
power-parts:
	@python3 scripts/power_parts.py $(POWER_RUN) $(POWER_PARTS_FLAGS) >$(POWER_PARTS_OUT).new \
	  || { rm -f $(POWER_PARTS_OUT).new; exit 1; }
	@mv -f $(POWER_PARTS_OUT).new $(POWER_PARTS_OUT)
	@cat $(POWER_PARTS_OUT)

enable-duty:
	@test -s $(POWER_SYNTH) || { echo "enable-duty: no $(POWER_SYNTH)"; exit 1; }
	@python3 scripts/enable_duty.py $(POWER_RUN) --synth $(POWER_SYNTH) $(ENABLE_DUTY_FLAGS) >$(ENABLE_DUTY_OUT).new \
	  || { rm -f $(ENABLE_DUTY_OUT).new; exit 1; }
	@mv -f $(ENABLE_DUTY_OUT).new $(ENABLE_DUTY_OUT)
	@cat $(ENABLE_DUTY_OUT)

# script, case folder, message that its failure must print
define power_expect_failure
	@out=$$(python3 scripts/$(1) $(POWER_CASES)/$(2) 2>&1); status=$$?; \
	echo "$(1) on $(2) exits $$status: $$out"; \
	test $$status -eq 1 && grep -qF '$(3)' <<<"$$out" \
	  || { echo "power-scripts-bad: $(1) does not fail on $(2) with '$(3)'"; exit 1; }
endef

power-scripts-bad:
	$(call power_expect_failure,power_parts.py,missing_column,no column leakage_w)
	$(call power_expect_failure,enable_duty.py,garbled_activity,unparsed activity line)
