# MODEL PATHS AND TOOLS
MODEL_BUILD := build/model
MURPHI_DIR := model/murphi
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
RUMUR := rumur
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off --colour off
MODEL_CC := cc
MODEL_CFLAGS := -O2 -mcx16

MURPHI_RUNS := bank_protocol bank_protocol_1way bank_pipeline
MURPHI_FAULTS := $(sort $(basename $(notdir $(wildcard $(MURPHI_DIR)/faults/*.patch))))
MODEL_VERIFIERS := $(MURPHI_RUNS:%=$(MODEL_BUILD)/%)
FAULT_VERIFIERS := $(MURPHI_FAULTS:%=$(MODEL_BUILD)/faults/%)

.PHONY: model model-test model-faults rumur-install

# Debian's rumur package gives the Murphi compiler.
rumur-install:
	command -v $(RUMUR) >/dev/null || { apt-get update -q && apt-get install -y -q rumur; }

# PYTHON REFERENCE MODEL
model-test:
	PYTHONDONTWRITEBYTECODE=1 python3 -m unittest discover -s model -p 'test_*.py' -v

# MURPHI SOURCES
$(MODEL_BUILD)/bank_protocol.m $(MODEL_BUILD)/bank_pipeline.m: $(MODEL_BUILD)/%.m: $(MURPHI_DIR)/%.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/bank_protocol_1way.m: $(MURPHI_DIR)/bank_protocol.m
	mkdir -p $(@D)
	sed 's/^  WAYS: 2;$$/  WAYS: 1;/' $< > $@
	grep -q '^  WAYS: 1;$$' $@

# A fault patch is named after the model it breaks, then the fault.
$(FAULT_VERIFIERS:%=%.m): $(MODEL_BUILD)/faults/%.m: $(MURPHI_DIR)/faults/%.patch $(MURPHI_DIR)/bank_protocol.m $(MURPHI_DIR)/bank_pipeline.m
	mkdir -p $(@D)
	patch -s -o - $(MURPHI_DIR)/$(firstword $(subst -, ,$*)).m $< > $@.tmp
	mv $@.tmp $@

# VERIFIERS
$(MODEL_VERIFIERS:%=%.c) $(FAULT_VERIFIERS:%=%.c): %.c: %.m | rumur-install
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_VERIFIERS) $(FAULT_VERIFIERS): %: %.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# RUNS
# Verifiers run one after another, because each one takes MODEL_THREADS threads.
model: $(MODEL_VERIFIERS)
	@status=0; \
	for verifier in $^; do \
	  timeout $(MODEL_TIMEOUT) $$verifier > $$verifier.log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $$verifier.log; then verdict=pass; \
	  elif [ $$code -eq 124 ]; then verdict="FAIL (over $(MODEL_TIMEOUT) s)"; status=1; \
	  else verdict="FAIL: $$(sed -n '/error trace for the error:/{n;n;p;q}' $$verifier.log | sed 's/^.*\.m:[0-9.-]*: //'; grep -m1 'violated' $$verifier.log)"; status=1; fi; \
	  printf '%-20s %s  %s\n' $$(basename $$verifier) "$$(grep -h 'rules fired in' $$verifier.log | tr -d '\t')" "$$verdict"; \
	done; \
	exit $$status

model-faults: $(FAULT_VERIFIERS)
	@test -n "$^" || { echo "no fault patches in $(MURPHI_DIR)/faults" >&2; exit 1; }
	@status=0; \
	for verifier in $^; do \
	  timeout $(MODEL_TIMEOUT) $$verifier > $$verifier.log 2>&1; code=$$?; \
	  message="$$(sed -n '/error trace for the error:/{n;n;p;q}' $$verifier.log; grep -m1 'violated' $$verifier.log)"; \
	  if [ $$code -eq 1 ] && grep -q 'error(s) found' $$verifier.log; then verdict="caught:"; \
	  elif [ $$code -eq 124 ]; then verdict="MISSED (over $(MODEL_TIMEOUT) s)"; status=1; \
	  else verdict="MISSED"; status=1; fi; \
	  printf '%-45s %s %s\n' $$(basename $$verifier) "$$verdict" "$$(echo $$message | sed 's/^.*\.m:[0-9.-]*: //')"; \
	done; \
	exit $$status
