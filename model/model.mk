# Model checking and queue sizing (make model), run outside CI

MODEL_DIR := model
MODEL_OUT := build/model
MODEL_THREADS := 4
MODEL_CFLAGS := -std=c11 -O2 -mcx16
RUMUR ?= rumur
MODEL_CC ?= cc

.PHONY: model model-tools model-pipeline model-messages model-sizing

model: model-pipeline model-messages model-sizing
	@echo "model: all checks behaved as expected"

model-tools: packages
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: rumur is not installed (Debian package rumur)" >&2; exit 1; }
	@command -v $(MODEL_CC) >/dev/null 2>&1 || { echo "model: no C compiler ($(MODEL_CC))" >&2; exit 1; }
	@command -v python3 >/dev/null 2>&1 || { echo "model: python3 is not installed" >&2; exit 1; }
	@mkdir -p $(MODEL_OUT)

# Build one variant of a Murphi model: $(1) model, $(2) variant, $(3) threads.
# Broken variants run on one thread so that the search is breadth first and the trace is the shortest.
define model_build
	sed 's/^  VARIANT : 0;/  VARIANT : $(2);/' $(MODEL_DIR)/$(1).m > $(MODEL_OUT)/$(1)_v$(2).m
	grep -q '^  VARIANT : $(2);' $(MODEL_OUT)/$(1)_v$(2).m
	$(RUMUR) --threads $(3) --deadlock-detection off --output $(MODEL_OUT)/$(1)_v$(2).c $(MODEL_OUT)/$(1)_v$(2).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_OUT)/$(1)_v$(2) $(MODEL_OUT)/$(1)_v$(2).c -lpthread
endef

# $(1) model: the design variant must pass
define model_pass
	$(call model_build,$(1),0,$(MODEL_THREADS))
	$(MODEL_OUT)/$(1)_v0 > $(MODEL_OUT)/$(1)_v0.log 2>&1 || { tail -40 $(MODEL_OUT)/$(1)_v0.log; exit 1; }
	grep -q 'No error found' $(MODEL_OUT)/$(1)_v0.log
	grep -E 'states, .* rules fired' $(MODEL_OUT)/$(1)_v0.log
endef

# $(1) model, $(2) variant, $(3) text of the property that must fail
define model_fail
	$(call model_build,$(1),$(2),1)
	if $(MODEL_OUT)/$(1)_v$(2) > $(MODEL_OUT)/$(1)_v$(2).log 2>&1; then \
	  echo "model: $(1) variant $(2) passed but must fail" >&2; exit 1; fi
	grep -q '$(3)' $(MODEL_OUT)/$(1)_v$(2).log || { \
	  echo "model: $(1) variant $(2) failed for another reason" >&2; tail -20 $(MODEL_OUT)/$(1)_v$(2).log; exit 1; }
	@echo "model: $(1) variant $(2) fails as expected: $(3)"
endef

model-pipeline: model-tools
	$(call model_pass,rss_pipeline)
	$(call model_fail,rss_pipeline,1,descriptor parked without an active slot)
	$(call model_fail,rss_pipeline,2,descriptor dispatched to a queue not in force)
	$(call model_fail,rss_pipeline,3,parked descriptor outside an active slot)
	$(call model_fail,rss_pipeline,4,slot held after its flip or abort)

model-messages: model-tools
	$(call model_pass,rss_messages)
	$(call model_fail,rss_messages,1,bucket held by two slots)
	$(call model_fail,rss_messages,2,processing order differs from acceptance order)

# the sizing run must also fail with a bank reserve that cannot cover two accepted pairs
model-sizing: model-tools
	python3 $(MODEL_DIR)/bank_queue.py --jobs $(MODEL_THREADS) > $(MODEL_OUT)/queue_sizing.txt
	cat $(MODEL_OUT)/queue_sizing.txt
	if python3 $(MODEL_DIR)/bank_queue.py --cycles 200000 --depths 8-8 --bank-reserve 2 \
	    > $(MODEL_OUT)/queue_sizing_reserve2.txt; then \
	  echo "model: sizing run with a bank reserve of 2 passed but must fail" >&2; exit 1; fi
	grep -q 'credit below zero' $(MODEL_OUT)/queue_sizing_reserve2.txt
