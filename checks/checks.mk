OPENROAD ?= openroad
CHECK_LEVELS := dir_bank dir_tracker aweigh_dir
CASES ?= tests/cases/floorplan
FAULT_LEVELS := $(foreach level,$(CHECK_LEVELS),$(if $(wildcard $(CASES)/$(level)/*.tcl),$(level)))
check_script = $(OPENROAD) -exit -no_init -no_splash checks/$1.tcl

.PHONY: check-floorplan check-floorplan-faults
.PHONY: $(addprefix check-floorplan-,$(CHECK_LEVELS)) $(addprefix check-floorplan-faults-,$(FAULT_LEVELS))

# FLOORPLAN AND SCAN TARGETS
# Each level's floorplan and placed layouts against checks/targets.tcl. Only
# the summary and the failures are printed, and the full log stays in build/checks.
check-floorplan: $(addprefix check-floorplan-,$(CHECK_LEVELS))

$(addprefix check-floorplan-,$(CHECK_LEVELS)): check-floorplan-%: place-%
	@mkdir -p $(BUILD)/checks/$*
	@LEVEL=$* BUILD=$(BUILD)/$* FLOORPLAN_DEF=$(BUILD)/$*/2_floorplan.def PLACE_DEF=$(BUILD)/$*/4_place.def \
	  $(call check_script,floorplan) > $(BUILD)/checks/$*/floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) ' $(BUILD)/checks/$*/floorplan.log; \
	  [ $$status -eq 0 ] && grep -q '^PASS $*:' $(BUILD)/checks/$*/floorplan.log

# FAULT CASES
# Each case in tests/cases/floorplan/LEVEL spoils a copy of the level's layout,
# and the check must then fail with the line the case expects. The layout itself
# must pass first, or a case could match a fault that was already there.
check-floorplan-faults: $(addprefix check-floorplan-faults-,$(FAULT_LEVELS))

$(addprefix check-floorplan-faults-,$(FAULT_LEVELS)): check-floorplan-faults-%: check-floorplan-%
	@for case in $(sort $(wildcard $(CASES)/$*/*.tcl)); do \
	  name=$$(basename $$case .tcl); \
	  out=$(BUILD)/checks/faults/$*/$$name; \
	  rm -rf $$out; mkdir -p $$out; \
	  CASE=$$case OUTPUT=$$out BUILD=$(BUILD) $(call check_script,fault) > $$out/inject.log 2>&1 \
	    || { echo "$* $$name: fault not injected"; tail -5 $$out/inject.log; exit 1; }; \
	  env $$(cat $$out/check.env) $(call check_script,floorplan) > $$out/check.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -E -q -f $$out/expect $$out/check.log; then \
	    echo "$* $$name: caught: $$(grep -E -m1 -f $$out/expect $$out/check.log)"; \
	  else \
	    echo "$* $$name: not caught (exit $$status)"; grep -E '^(PASS|FAIL) ' $$out/check.log; exit 1; \
	  fi; \
	done

# POWER SOURCES
# The top's sign-off configuration carries the feed points that its grid plan writes. Both of
# the plan's lines must stand there unchanged. The fault target spoils one point in a copy of
# the plan's list, and the comparison must then fail.
POWER_SOURCES := $(BUILD)/aweigh_dir/power_sources.toml
compare_sources = test -s $1 && test $$(wc -l < $1) -eq 2 && test $$(grep -c -F -x -f $1 signoff/aweigh_dir.toml) -eq 2

.PHONY: check-power-sources check-power-sources-fault
check-power-sources: pdn-aweigh_dir
	@if $(call compare_sources,$(POWER_SOURCES)); then echo "PASS power sources"; \
	else echo "FAIL power sources: signoff/aweigh_dir.toml differs from $(POWER_SOURCES)"; exit 1; fi

check-power-sources-fault: pdn-aweigh_dir
	@mkdir -p $(BUILD)/checks/faults
	@sed '1s/\["M9", \([0-9.]*\), /["M9", 1\1, /' $(POWER_SOURCES) > $(BUILD)/checks/faults/power_sources.toml
	@if $(call compare_sources,$(BUILD)/checks/faults/power_sources.toml); then \
	  echo "power sources: a moved feed point was not caught"; exit 1; \
	else echo "power sources: a moved feed point was caught"; fi

# STATIC DROP WITH SPREAD LOADS
# The top's grid solved with each partition's current drawn along its pin straps, from the
# partitions' and the top's sign-off runs. The fault target moves the VDD feed points off
# the straps, and the check must then fail.
# NumPy's linear algebra would take every core of the machine, so it keeps to one thread.
IR_SPREAD = OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 python3 checks/ir_spread.py --def $(BUILD)/aweigh_dir/7_finish.def \
  $(foreach level,$(PARTITIONS),--lef $(level)=$(BUILD)/$(level)/$(level).lef \
  --power $(level)=$(BUILD)/signoff/$(level)/report.json) \
  --cells $(BUILD)/signoff/aweigh_dir/power/instances.tsv

.PHONY: check-ir-spread check-ir-spread-fault
check-ir-spread:
	@$(IR_SPREAD) --sources $(POWER_SOURCES)

check-ir-spread-fault:
	@mkdir -p $(BUILD)/checks/faults
	@sed '/^sources.VDD/s/\["M9", \([0-9.]*\), /["M9", 1\1, /g' $(POWER_SOURCES) > $(BUILD)/checks/faults/ir_sources.toml
	@if $(IR_SPREAD) --sources $(BUILD)/checks/faults/ir_sources.toml; then \
	  echo "ir spread: feed points off the straps were not caught"; exit 1; \
	else echo "ir spread: feed points off the straps were caught"; fi

# WHERE THE DROP SITS
# The worst nodes of the top's sign-off drop, each partition's current at the middles of its pin
# straps with the drop along M6 from there, and the largest drops on single segments of the top's
# straps, read from the voltage and current files of a sign-off ir folder (IR_DIR) and the layout
# that the sign-off read (IR_DEF).
IR_DIR ?= $(BUILD)/signoff/aweigh_dir/ir
IR_DEF ?= $(BUILD)/aweigh_dir/7_finish.def
.PHONY: ir-sites
ir-sites:
	@python3 checks/ir_sites.py --ir $(IR_DIR) --def $(IR_DEF) \
	  $(foreach level,$(PARTITIONS),--lef $(level)=$(BUILD)/$(level)/$(level).lef)

# SLVT SHARE
# Each level's finished netlist against the 35% bar. The fault target renames every RVT cell
# of a copy of the bank's netlist to its SLVT twin, and the check must then fail.
.PHONY: check-vt-share check-vt-share-fault
check-vt-share:
	@status=0; \
	for level in $(CHECK_LEVELS); do \
	  tclsh checks/vt_share.tcl $$level $(BUILD)/$$level/7_finish.v || status=1; \
	done; exit $$status

check-vt-share-fault:
	@mkdir -p $(BUILD)/checks/faults
	@test -s $(BUILD)/dir_bank/7_finish.v || { echo "FAIL vt share fault: no $(BUILD)/dir_bank/7_finish.v"; exit 1; }
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/' $(BUILD)/dir_bank/7_finish.v > $(BUILD)/checks/faults/all_slvt.v
	@if tclsh checks/vt_share.tcl dir_bank $(BUILD)/checks/faults/all_slvt.v; then \
	  echo "vt share: a netlist of SLVT cells was not caught"; exit 1; \
	else echo "vt share: a netlist of SLVT cells was caught"; fi

# BENCH VERDICTS
# Each made-up log in tests/cases/sim_verdict must get the verdict that its cases line names
# against the list of misses kept beside them, tb/misses.list as it stood when all eight runs
# of the review's open cases were listed. The bad inputs (a listed run that passes, fails for another reason,
# fails on the bench's own set-up or leaves no verdict, and an unlisted run that fails) must
# all fail, and a listed miss that fails as listed must not.
VERDICT_CASES := tests/cases/sim_verdict
VERDICT_MISSES ?= $(VERDICT_CASES)/misses.list

.PHONY: check-sim-verdict
check-sim-verdict:
	@status=0; \
	while read log run expect; do \
	  line=$$(sh checks/sim_verdict.sh $$run $(VERDICT_CASES)/$$log $(VERDICT_MISSES)); code=$$?; \
	  case $$expect in PASS|MISS) want=0;; *) want=1;; esac; \
	  if [ "$${line%% *}" = "$$expect" ] && [ $$code -eq $$want ]; then echo "as expected, $$log: $$line"; \
	  else echo "FAIL $$log: expected $$expect, got exit $$code: $$line"; status=1; fi; \
	done < $(VERDICT_CASES)/cases; \
	exit $$status
