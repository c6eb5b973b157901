# Model checks of the protocol and the bank pipeline, run outside CI: make model

MODEL_SOURCE  ?= model
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 900
RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_CFLAGS  ?= -std=gnu11 -O2 -mcx16

# Unpacked states check about a sixth faster, and the largest run then peaks near 5 GB.
MODEL_RUMURFLAGS ?= --deadlock-detection stuttering --pack-state off

MODELS := protocol pipeline

# Variants of a model, a few switches away from it (NAME:SOURCE:SWITCH:FROM:TO[:SWITCH:FROM:TO]),
# checked as models of their own. pipeline_pool has a fourth pool entry and four new requests a
# burst, which a line waiter, a set waiter, the line's writeback and a later RDX need at once, and
# keeps the last free entry spare. Its line 1 is only read, which keeps it near 20 million states.
# pipeline_pool_full keeps none of the four spare, as the RTL's pool of fifteen while ten are
# free, so a reader of an eviction's victim can be moved behind a waiter that the eviction holds.
# pipeline_credits has a third message credit, which lets a later request into the bank before
# the tracker has taken a DEFER that came after its line's final pass was queued.
MODEL_VARIANTS := \
  protocol_errors:protocol:WRITE_ERRORS:0:1 \
  protocol_reset:protocol:CORE_RESETS:0:1 \
  protocol_slots:protocol:SET_SLOTS:1:2 \
  pipeline_pool:pipeline:POOL_SIZE:3:4:BURST:3:4:RDX_LINES:2:1:SPARE_ENTRIES:0:1 \
  pipeline_pool_full:pipeline:POOL_SIZE:3:4:BURST:3:4:RDX_LINES:2:1 \
  pipeline_credits:pipeline:MSG_CREDITS:2:3

variant_names := $(foreach variant,$(MODEL_VARIANTS),$(word 1,$(subst :, ,$(variant))))
variant_sources := $(addprefix $(MODEL_BUILD)/variants/,$(addsuffix .m,$(variant_names)))

# Each known fault, put back by its switch, must make its model fail (MODEL:SWITCH:FROM:TO, and
# further SWITCH:FROM:TO for the model around it). Faults 23 and 30 need all four entries of
# the pool. The line hold of an eviction covers the trace of fault 27, so its run also turns
# that hold off.
MODEL_FAULTS := \
  protocol:WB_ACK_AT_WRITE:false:true \
  protocol:REQUEST_DURING_WB:false:true \
  protocol:WB_MATCH_NEEDS_ENTRY:false:true \
  protocol_errors:WB_UNLISTS_WRITER:false:true \
  protocol_reset:FLUSH_AFTER_EVERY_RESET:true:false \
  protocol_reset:RESEND_ON_FLUSH:true:false \
  pipeline:SET_RULE_BY_SLOT:true:false \
  pipeline:WRITE_AGE:2:3 \
  pipeline:REPLAY_ALL_WAITERS:false:true \
  pipeline:HOLD_NEW_READS:true:false \
  protocol:FREE_SLOT_AT_OPEN:false:true \
  pipeline:FREE_SLOT_AT_OPEN:false:true \
  protocol_reset:WB_ACK_FIRST:true:false \
  protocol_reset:GRANT_FENCE:true:false \
  protocol_reset:QUIET_WINDOW:true:false \
  protocol_reset:OPEN_GATE:true:false \
  protocol_reset:DROP_HELD_INVALIDATIONS:true:false \
  protocol_reset:RESEND_REQUESTS_ON_FLUSH:true:false \
  pipeline:MOVE_WAITERS:true:false \
  pipeline:COUNT_MOVED_WAITERS:true:false \
  pipeline:GRANT_BY_SEGMENT:false:true \
  pipeline:HEAD_KEEPS_PLACE:true:false \
  pipeline:GRANT_STOPS_AT_WRITER:true:false \
  pipeline_pool_full:BUSY_LINE_FIRST:true:false \
  pipeline:GRANT_STOPS_AT_BANK_WRITER:true:false \
  pipeline_credits:LATE_DEFER_COUNTED:true:false \
  pipeline:NAMED_READER_PARKED:true:false \
  pipeline:EVICT_HEAD_HOLDS:true:false:EVICT_HOLDS_LINE:true:false \
  pipeline:EVICT_HOLDS_LINE:true:false \
  pipeline:EVICT_HOLD_TO_OUTCOME:true:false \
  pipeline_pool_full:REQUEUE_BEHIND_UNHELD:false:true

# Each open case, turned on by its switch, must still make its model fail.
MODEL_OPEN :=

.PHONY: model model-faults model-open $(addprefix model-,$(MODELS) $(variant_names))
.SECONDARY:

model: $(addprefix model-,$(MODELS) $(variant_names))

# $(call variant_sed,SWITCH FROM TO ...) and $(call variant_check,NAME,SWITCH FROM TO ...)
variant_sed = $(if $1,-e "s/^\( *$(word 1,$1): *\)$(word 2,$1);/\1$(word 3,$1);/" $(call variant_sed,$(wordlist 4,$(words $1),$1)))
variant_check = $(if $2,grep -q "^ *$(word 1,$2): *$(word 3,$2);" $$@ || { echo "variant $1: switch $(word 1,$2) not found"; rm -f $$@; exit 1; }; $(call variant_check,$1,$(wordlist 4,$(words $2),$2)))

# $(call model_variant,NAME,SOURCE,SWITCH FROM TO ...)
define model_variant
$(MODEL_BUILD)/variants/$1.m: $(MODEL_SOURCE)/$2.m
	@mkdir -p $(MODEL_BUILD)/variants
	sed $(call variant_sed,$3) $$< > $$@
	@$(call variant_check,$1,$3)

$(MODEL_BUILD)/$1.c: $(MODEL_BUILD)/variants/$1.m | $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) $(MODEL_RUMURFLAGS) --output $$@ $$<
endef

variant_words = $(subst :, ,$1)
$(foreach variant,$(MODEL_VARIANTS),$(eval $(call model_variant,$(word 1,$(call variant_words,$(variant))),$(word 2,$(call variant_words,$(variant))),$(wordlist 3,99,$(call variant_words,$(variant))))))

$(MODEL_BUILD) $(MODEL_BUILD)/faults:
	mkdir -p $@

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) $(MODEL_RUMURFLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# the verifier exits non-zero on an error or deadlock, timeout on a run past the limit
$(addprefix model-,$(MODELS) $(variant_names)): model-%: $(MODEL_BUILD)/%.verifier
	@echo "model $*: checking with $(MODEL_THREADS) threads"
	@start=$$(date +%s); \
	if timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 && grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep "rules fired in" $(MODEL_BUILD)/$*.log | grep -v "explored" | sed 's/^[[:space:]]*//'; \
	  echo "model $*: passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  grep -v "states explored" $(MODEL_BUILD)/$*.log | tail -n 40; \
	  echo "model $*: FAILED, see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi

# A cover that is never hit also counts as an error, so only an error trace counts as found.
model-faults model-open: $(variant_sources) | $(MODEL_BUILD)/faults
	@label="$(if $(filter model-open,$@),open case,fault)"; \
	$(if $(filter model-open,$@),$(if $(MODEL_OPEN),,echo "no open case";)) \
	for fault in $(if $(filter model-open,$@),$(MODEL_OPEN),$(MODEL_FAULTS)); do \
	  set -- $$(echo $$fault | tr ':' ' '); \
	  model=$$1; name=$$2; shift; \
	  source=$(MODEL_SOURCE)/$$model.m; [ -f $$source ] || source=$(MODEL_BUILD)/variants/$$model.m; \
	  dir=$(MODEL_BUILD)/faults/$$model-$$name; mkdir -p $$dir; \
	  cp $$source $$dir/$$model.m; \
	  while [ $$# -ge 3 ]; do \
	    sed "s/^\( *$$1: *\)$$2;/\1$$3;/" $$dir/$$model.m > $$dir/switched.m; \
	    if cmp -s $$dir/$$model.m $$dir/switched.m; then echo "$$label $$name: switch $$1 not found"; exit 1; fi; \
	    mv $$dir/switched.m $$dir/$$model.m; shift 3; \
	  done; \
	  $(RUMUR) --threads $(MODEL_THREADS) $(MODEL_RUMURFLAGS) --output $$dir/$$model.c $$dir/$$model.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$dir/$$model.verifier $$dir/$$model.c -lpthread || exit 1; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $$dir/$$model.verifier > $$dir/$$model.log 2>&1; \
	  if grep -q "error trace for the error" $$dir/$$model.log; then \
	    echo "$$label $$name: found in $$(grep -v 'states explored' $$dir/$$model.log | grep -m1 -o '[0-9]* states') and $$(( $$(date +%s) - start )) s ($$(grep -v 'states explored' $$dir/$$model.log | grep -m1 -A2 'error trace for the error' | tail -1 | sed 's/^[[:space:]]*//'))"; \
	  else \
	    echo "$$label $$name: NOT found, see $$dir/$$model.log"; exit 1; \
	  fi; \
	done
