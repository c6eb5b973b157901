TIMING := $(BUILD)/timing
SPEF_DIR := $(TIMING)/spef
TIMING_LEVELS := dir_bank dir_tracker aweigh_dir
TIMING_CORNERS := slow fast
TIMING_MODES := func shift
FLAT_CASES ?= tests/cases/flat_timing
CLOCK_CASES ?= tests/cases/clock_report
# A session that runs longer than this many seconds fails.
TIMING_LIMIT := 1800

.PHONY: flat-timing flat-timing-faults clock-report clock-report-faults $(addprefix spef-,$(TIMING_LEVELS))
.PHONY: $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),flat-timing-$(mode)-$(corner)))

timed_session = /usr/bin/time -f "session: %e s wall, %M KB peak" timeout $(TIMING_LIMIT) $(layout_command)
spefs := $(addprefix spef-,$(TIMING_LEVELS))
extraction_rules = $(or $(shell echo 'source flow/common.tcl; puts $$rcx_rules' | tclsh),no-extraction-rules)

# SPEF
# Each level's finished layout is extracted once, into build/timing/spef. No rule names the
# layout as a prerequisite, so these targets never start a layout stage, and the finish stage
# must have run. The extraction is redone when the hash of the layout, its scripts, the rules
# or the router's version changes. The thread count stays out of the hash.
define spef_rules
spef_inputs_$1 = $(BUILD)/$1/7_finish.odb flow/spef.tcl flow/common.tcl $$(extraction_rules)

$(SPEF_DIR)/$1.sha256: FORCE
	@[ -f $(BUILD)/$1/7_finish.odb ] || { echo "FAIL spef $1: no $(BUILD)/$1/7_finish.odb"; exit 1; }
	$$(call stamp,$$@,$$(spef_inputs_$1),spef $$(layout_version))

$(SPEF_DIR)/$1.spef: $(SPEF_DIR)/$1.sha256
	@echo "spef $1"
	@INPUT=$(BUILD)/$1/7_finish.odb OUTPUT=$$@ THREADS=$(THREADS) $$(timed_session) flow/spef.tcl \
	  > $(SPEF_DIR)/$1.log 2>&1 || { tail -20 $(SPEF_DIR)/$1.log; rm -f $$@; exit 1; }
	@grep -h '^session: ' $(SPEF_DIR)/$1.log

spef-$1: $(SPEF_DIR)/$1.spef
endef
$(foreach level,$(TIMING_LEVELS),$(eval $(call spef_rules,$(level))))

# FLAT TIMING
# $(call flat_run,MODE,CORNER,LOG[,CASE]) times the whole design in one session and prints its
# verdict. Only an exit of 0 with a PASS line and no warning in the log passes, so a crash, a
# time-out or a warning printed outside the check's own capture fails.
define flat_run
mkdir -p $$(dirname $3); \
reference=$$(dirname $3)/port_reference.$1.$2; \
CORNER=$2 MODE=$1 BUILD=$(BUILD)/aweigh_dir SPEF=$(SPEF_DIR)/aweigh_dir.spef OUTPUT=$$reference.tcl THREADS=$(THREADS) \
  $(timed_session) checks/port_reference.tcl > $$reference.log 2>&1 \
  || { grep '^FAIL ' $$reference.log || echo "FAIL flat $1 $2: no port reference, see $$reference.log"; rm -f $$reference.tcl; }; \
CORNER=$2 MODE=$1 BUILD=$(BUILD) SPEF_DIR=$(SPEF_DIR) THREADS=$(THREADS) PORT_REFERENCE=$$reference.tcl $(if $4,CASE=$4) \
  $(timed_session) checks/flat_timing.tcl > $3 2>&1; \
status=$$?; \
grep '^worst ' $3; \
grep -E '^(PASS|FAIL) flat ' $3 || echo "FAIL flat $1 $2: no verdict (exit $$status), see $3"; \
warnings=$$($(call layout_warnings,$3) | wc -l); \
[ $$warnings -eq 0 ] || echo "FAIL flat $1 $2: warnings in the log ($$warnings), first '$$($(call layout_warnings,$3) | head -1)'" \
  | tee -a $3; \
grep '^session: ' $3; \
[ $$status -eq 0 ] && [ $$warnings -eq 0 ] && grep -q '^PASS flat ' $3
endef

define flat_rules
flat-timing-$1-$2: $(spefs)
	@$$(call flat_run,$1,$2,$(TIMING)/flat.$1.$2.log)
endef
$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call flat_rules,$(mode),$(corner)))))

# Every run goes ahead when one fails, and the target fails at the end.
flat-timing: $(spefs)
	@status=0; \
	for mode in $(TIMING_MODES); do \
	  for corner in $(TIMING_CORNERS); do \
	    ($(call flat_run,$$mode,$$corner,$(TIMING)/flat.$$mode.$$corner.log)) || status=1; \
	  done; \
	done; \
	exit $$status

# Each case in tests/cases/flat_timing/NAME spoils one input in case.tcl, and the run must then
# fail with a line that matches NAME/expect. The good inputs must reach their slack figures
# first, and the expected line must be absent from their run, or a case could match a fault
# that was already there. Every case runs, and the target fails if any is missed.
flat-timing-faults: $(spefs)
	@good=$(TIMING)/faults/good.log; \
	($(call flat_run,func,slow,$$good)) | sed 's/^/good inputs: /'; \
	if ! grep -q '^worst hold ' $$good; then echo "good inputs: no slack figures, see $$good"; exit 1; fi; \
	misses=0; \
	for case in $(sort $(wildcard $(FLAT_CASES)/*/case.tcl)); do \
	  dir=$$(dirname $$case); \
	  name=$$(basename $$dir); \
	  log=$(TIMING)/faults/$$name.log; \
	  if grep -E -q -f $$dir/expect $$good; then \
	    echo "$$name: not seen, the good inputs already print the expected line"; misses=$$((misses + 1)); continue; \
	  fi; \
	  if ($(call flat_run,func,slow,$$log,$$case)) >/dev/null; then \
	    echo "$$name: not caught, the run passed"; misses=$$((misses + 1)); continue; \
	  fi; \
	  if grep -E -q -f $$dir/expect $$log; then \
	    echo "$$name: caught: $$(grep -E -m1 -f $$dir/expect $$log)"; \
	  else \
	    echo "$$name: not caught:"; grep -E '^(PASS|FAIL) flat ' $$log; misses=$$((misses + 1)); \
	  fi; \
	done; \
	[ $$misses -eq 0 ]

# CLOCK TREES
# One session a level and corner, each from the level's finished layout and SPEF. The report
# fails where a figure cannot be had, and on any warning in its log.
define clock_run
mkdir -p $$(dirname $4); \
env DESIGN=$1 BUILD=$(BUILD)/$1 INPUT=$(BUILD)/$1/7_finish.odb SPEF=$(SPEF_DIR)/$1.spef \
  SDC=constraints/$1.func.sdc CORNER=$2 THREADS=$(THREADS) $3 \
  $(timed_session) checks/clock_report.tcl > $4 2>&1; \
status=$$?; \
warnings=$$($(call layout_warnings,$4) | wc -l); \
[ $$warnings -eq 0 ] || echo "FAIL clock report $1 $2: warnings in the log ($$warnings), first '$$($(call layout_warnings,$4) | head -1)'" >> $4; \
grep -q '^level ' $4 && [ $$status -eq 0 ] && [ $$warnings -eq 0 ]
endef

clock-report: $(spefs)
	@status=0; \
	table=$(TIMING)/clock_report.txt; \
	rm -f $$table; \
	for level in $(TIMING_LEVELS); do \
	  for corner in $(TIMING_CORNERS); do \
	    log=$(TIMING)/clock.$$level.$$corner.log; \
	    ($(call clock_run,$$level,$$corner,,$$log)) \
	      || { status=1; grep -E '^FAIL ' $$log || echo "FAIL clock report $$level $$corner: no table, see $$log"; }; \
	    echo "clock $$level $$corner: $$(grep -h '^session: ' $$log)"; \
	  done; \
	done; \
	{ grep -h -m1 '^level ' $(TIMING)/clock.*.log | head -1; \
	  for level in $(TIMING_LEVELS); do \
	    for corner in $(TIMING_CORNERS); do grep -h "^$$level " $(TIMING)/clock.$$level.$$corner.log; done; \
	  done; \
	  grep -h -m1 '^note: ' $(TIMING)/clock.*.log | head -1; } > $$table; \
	cat $$table; \
	exit $$status

# Each case in tests/cases/clock_report/NAME runs the bank's slow report with the settings of
# NAME/case.env, which must make it fail with a line that matches NAME/expect. The report on
# the good inputs must run first.
clock-report-faults: spef-dir_bank
	@good=$(TIMING)/faults/clock.good.log; \
	if ($(call clock_run,dir_bank,slow,,$$good)); then echo "good inputs: the report ran"; \
	else echo "good inputs: the report failed:"; tail -3 $$good; exit 1; fi; \
	misses=0; \
	for dir in $(sort $(dir $(wildcard $(CLOCK_CASES)/*/case.env))); do \
	  name=$$(basename $$dir); \
	  log=$(TIMING)/faults/clock.$$name.log; \
	  if ($(call clock_run,dir_bank,slow,$$(cat $$dir/case.env),$$log)); then \
	    echo "$$name: not caught, the report ran"; misses=$$((misses + 1)); continue; \
	  fi; \
	  if grep -E -q -f $$dir/expect $$log; then \
	    echo "$$name: caught: $$(grep -E -m1 -f $$dir/expect $$log)"; \
	  else \
	    echo "$$name: not caught:"; tail -3 $$log; misses=$$((misses + 1)); \
	  fi; \
	done; \
	[ $$misses -eq 0 ]
