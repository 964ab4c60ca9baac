murphi_default_goal := $(.DEFAULT_GOAL)

MURPHI_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MURPHI_SOURCE := $(MURPHI_ROOT)/model/murphi
MURPHI_BUILD := $(MURPHI_ROOT)/build/murphi

RUMUR ?= rumur
MURPHI_CC ?= gcc
MURPHI_CFLAGS := -O2 -mcx16
MURPHI_THREADS := 2
MURPHI_TIME_LIMIT := 300

MURPHI_MODELS := sde_protocol sde_engine_pipeline

# DEADLOCK MODES
# The protocol model ends after its last pattern, so only a state without a
# successor counts. The pipeline model runs forever, so a state whose every
# successor is itself counts too.
sde_protocol_DEADLOCK := stuck
sde_engine_pipeline_DEADLOCK := stuttering

# RULE VARIANTS THAT MUST GIVE A COUNTEREXAMPLE
sde_protocol_FAULTS := CREDIT_ONLY_IF_UNREAD CREDIT_PER_DECODED_SLOT START_ON_LAST_ROUTE WRITE_OWNED_BANK
sde_engine_pipeline_FAULTS := READS_ALWAYS_FIRST HEAD_AFTER_WRITE HEAD_CREDIT_AT_READ

MURPHI_VERIFIERS := $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.verifier)
MURPHI_FAULT_VERIFIERS := $(foreach model,$(MURPHI_MODELS),$($(model)_FAULTS:%=$(MURPHI_BUILD)/$(model)-%.verifier))

.PHONY: model
model: $(MURPHI_VERIFIERS) $(MURPHI_FAULT_VERIFIERS)
	@for verifier in $(MURPHI_VERIFIERS); do \
	  echo "model: $$(basename $$verifier .verifier)"; \
	  timeout $(MURPHI_TIME_LIMIT) $$verifier > $$verifier.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ]; then echo "  ran past $(MURPHI_TIME_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $$verifier.log; then \
	    sed -n '/error trace for the error/,/^Startstate/p' $$verifier.log; \
	    echo "  failed, trace in $$verifier.log"; exit 1; \
	  fi; \
	  grep -A2 "State Space Explored" $$verifier.log | tail -1 | sed 's/^[[:space:]]*/  /'; \
	done
	@for verifier in $(MURPHI_FAULT_VERIFIERS); do \
	  echo "model fault: $$(basename $$verifier .verifier)"; \
	  timeout $(MURPHI_TIME_LIMIT) $$verifier > $$verifier.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "error(s) found" $$verifier.log; then \
	    echo "  expected a counterexample, verifier exit $$status"; exit 1; \
	  fi; \
	  grep -A2 "error trace for the error" $$verifier.log | sed -n 3p | sed 's/^[[:space:]]*/  /'; \
	done

# VERIFIERS

$(MURPHI_BUILD):
	mkdir -p $@

define murphi_fault_source
$(MURPHI_BUILD)/$(1)-$(2).m: $(MURPHI_SOURCE)/$(1).m | $(MURPHI_BUILD)
	sed 's/^  VARIANT: CORRECT;/  VARIANT: $(2);/' $$< > $$@
	grep -q '^  VARIANT: $(2);' $$@
endef
$(foreach model,$(MURPHI_MODELS),$(foreach fault,$($(model)_FAULTS),$(eval $(call murphi_fault_source,$(model),$(fault)))))

$(MURPHI_BUILD)/%.c: $(MURPHI_SOURCE)/%.m | $(MURPHI_BUILD)
	$(RUMUR) --quiet --colour off --pack-state off --threads $(MURPHI_THREADS) \
	  --deadlock-detection $($(firstword $(subst -, ,$*))_DEADLOCK) --output $@ $<

$(MURPHI_BUILD)/%.c: $(MURPHI_BUILD)/%.m
	$(RUMUR) --quiet --colour off --pack-state off --threads $(MURPHI_THREADS) \
	  --deadlock-detection $($(firstword $(subst -, ,$*))_DEADLOCK) --output $@ $<

$(MURPHI_BUILD)/%.verifier: $(MURPHI_BUILD)/%.c
	$(MURPHI_CC) $(MURPHI_CFLAGS) -o $@ $< -lpthread

.DEFAULT_GOAL := $(murphi_default_goal)
