# Murphi models

MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
MODEL_BUILD ?= $(abspath $(MODEL_DIR)/../../build/murphi)
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODELS := apb_bridge lane_bank

.PHONY: model model-apb-bridge model-lane-bank model-counterexamples model-clean

model: model-apb-bridge model-lane-bank

model-apb-bridge: $(MODEL_BUILD)/apb_bridge
	@$(MODEL_RUN)

model-lane-bank: $(MODEL_BUILD)/lane_bank
	@$(MODEL_RUN)

# Generate and compile each verifier
$(MODELS:%=$(MODEL_BUILD)/%): $(MODEL_BUILD)/%: $(MODEL_DIR)/%.m $(MODEL_DIR)/Makefile
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the apt package rumur"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating $*"
	$(RUMUR) --threads $(MODEL_THREADS) --colour off --output $@.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $@.c -lpthread

# Run a verifier, keeping its log. A failed property, an unhit cover or a
# run past the time limit fails the target.
define MODEL_RUN
name=$(notdir $<); log=$(MODEL_BUILD)/$$name.log; \
echo "model: checking $$name (limit $(MODEL_TIMEOUT) s)"; \
start=$$(date +%s); \
timeout $(MODEL_TIMEOUT) $< > $$log 2>&1; status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
grep -E '^[[:space:]]+(cover|Assertion|Invariant|liveness|deadlock)|error\(s\) found|No error found|states,' $$log \
  | sed "s/^[[:space:]]*/model: $$name: /"; \
if [ $$status -eq 124 ]; then echo "model: $$name FAIL, no result after $(MODEL_TIMEOUT) s"; exit 1; fi; \
if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
  echo "model: $$name FAIL, see $$log"; exit 1; fi; \
echo "model: $$name PASS in $$seconds s"
endef

# Switch off each rule in turn and show that its model then fails
model-counterexamples: $(MODEL_DIR)/apb_bridge.m $(MODEL_DIR)/lane_bank.m
	@mkdir -p $(MODEL_BUILD)/counterexamples
	@for case in apb_bridge:WAIT_FOR_ACK_LOW \
	             lane_bank:HOLD_OWN_PENDING lane_bank:HOLD_OWN_READING \
	             lane_bank:HOLD_OTHER_PENDING lane_bank:HOLD_EXPORT_BUSY \
	             lane_bank:PREDICT_AHEAD lane_bank:VALID_AHEAD lane_bank:FORWARD; do \
	  model=$${case%%:*}; rule=$${case#*:}; \
	  base=$(MODEL_BUILD)/counterexamples/$$model-$$rule; \
	  sed "s/^  $$rule: true;/  $$rule: false;/" $(MODEL_DIR)/$$model.m > $$base.m; \
	  if cmp -s $(MODEL_DIR)/$$model.m $$base.m; then echo "model: $$rule not found in $$model.m"; exit 1; fi; \
	  $(RUMUR) --threads $(MODEL_THREADS) --colour off --output $$base.c $$base.m > /dev/null || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$base $$base.c -lpthread || exit 1; \
	  if timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1; then \
	    echo "model: $$model without $$rule passes, expected a counterexample"; exit 1; fi; \
	  echo "model: $$model without $$rule: $$(grep -m1 -E 'Assertion failed|Invariant|liveness|deadlock' $$base.log | sed 's/.*: //')"; \
	done

model-clean:
	rm -rf $(MODEL_BUILD)
