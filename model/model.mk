# Model checks of the protocol and the bank pipeline, run outside CI: make model

MODEL_SOURCE  ?= model
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_CFLAGS  ?= -std=gnu11 -O2 -mcx16

MODELS := protocol pipeline

# each known fault, put back by one switch, must make its model fail
MODEL_FAULTS := \
  protocol:WB_ACK_AT_WRITE:false:true \
  protocol:REQUEST_DURING_WB:false:true \
  protocol:WB_MATCH_NEEDS_ENTRY:false:true \
  pipeline:SET_RULE_BY_SLOT:true:false \
  pipeline:WRITE_AGE:2:3 \
  pipeline:REPLAY_ALL_WAITERS:false:true \
  pipeline:HOLD_NEW_READS:true:false

# each open case, turned on by one switch, must still make its model fail
MODEL_OPEN := \
  pipeline:ORDER_BEHIND_BUSY_LINE:false:true

.PHONY: model model-faults model-open $(addprefix model-,$(MODELS))
.SECONDARY:

model: $(addprefix model-,$(MODELS))

$(MODEL_BUILD) $(MODEL_BUILD)/faults:
	mkdir -p $@

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# the verifier exits non-zero on an error or deadlock, timeout on a run past the limit
$(addprefix model-,$(MODELS)): model-%: $(MODEL_BUILD)/%.verifier
	@echo "model $*: checking with $(MODEL_THREADS) threads"
	@start=$$(date +%s); \
	if timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 && grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep "rules fired in" $(MODEL_BUILD)/$*.log | grep -v "explored" | sed 's/^[[:space:]]*//'; \
	  echo "model $*: passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  grep -v "states explored" $(MODEL_BUILD)/$*.log | tail -n 40; \
	  echo "model $*: FAILED, see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi

model-faults model-open: | $(MODEL_BUILD)/faults
	@label="$(if $(filter model-open,$@),open case,fault)"; \
	for fault in $(if $(filter model-open,$@),$(MODEL_OPEN),$(MODEL_FAULTS)); do \
	  set -- $$(echo $$fault | tr ':' ' '); \
	  dir=$(MODEL_BUILD)/faults/$$1-$$2; mkdir -p $$dir; \
	  sed "s/^\( *$$2: *\)$$3;/\1$$4;/" $(MODEL_SOURCE)/$$1.m > $$dir/$$1.m; \
	  if cmp -s $(MODEL_SOURCE)/$$1.m $$dir/$$1.m; then echo "$$label $$2: switch not found"; exit 1; fi; \
	  $(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $$dir/$$1.c $$dir/$$1.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$dir/$$1.verifier $$dir/$$1.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $$dir/$$1.verifier > $$dir/$$1.log 2>&1; \
	  if grep -q "error(s) found" $$dir/$$1.log; then \
	    echo "$$label $$2: found ($$(grep -v 'states explored' $$dir/$$1.log | grep -m1 -A2 'error trace for the error' | tail -1 | sed 's/^[[:space:]]*//'))"; \
	  else \
	    echo "$$label $$2: NOT found, see $$dir/$$1.log"; exit 1; \
	  fi; \
	done
