# The runs of sim-all, the sign-off's list: the eight base runs and the groups, each of which runs
# its cases one after another in one simulation. Every case also runs alone as sim-CASE.
SIM_RUNS    := workload latency random directed config core_reset fabric_reset fill \
               cases_resets cases_errors cases_order
SIM_CASES   := fabric_reset_resend l3_overlapping_resets l4_caught_write_core_reset l4_plain_wb_core_reset \
               wb_err_owner l1_write_error_owner l2_evict_write_error \
               park_order l9_new_request_overtakes l9_replay_waits_again l10_no_candidate_way \
               grant_in_owner_segment deferred_read_behind_eviction \
               flush_under_full_places flush_wb_after_newer_owner read_held_at_core_reset \
               waiter_before_new_rdx grouped_grant_oldest_readers head_replay_behind_update \
               older_line_waiter grant_behind_older_rdx deferred_during_final_pass \
               grant_behind_deferred_head backlog_after_core_reset named_reader_full_set \
               evdone_deferral_granted rdx_behind_evicting_read rdx_behind_evdone_deferral \
               grant_past_freed_waiter high_entry_waiter_replayed evdone_deferral_victim_reader \
               recount_after_kept_deferral
# Cases that fail and stay in as listed misses, kept out of the sign-off's runs: with one run
# failing, the sign-off measures neither coverage nor mutants. sim-all runs each alone.
SIM_OPEN    :=
SIM_DIR     := build/tb
SIM_THREADS ?= 4
SIM_PERIOD  ?= 0.952
SIM_SEED    ?= 1
SIM_TOOL    ?= verilator

# Runs that fail on the present RTL, one a line: the run, its case in doc/design_review.rst and
# the failure that it must show (an extended regular expression on its BENCH FAIL line). A case
# that fails is listed under its own name for sim-CASE and under its group for sim-all.
SIM_MISSES  ?= tb/misses.list
SIM_LISTED   = $(shell awk 'NF {print $$1}' $(SIM_MISSES))
SIM_VERDICT  = sh checks/sim_verdict.sh $(1) $(SIM_DIR)/logs/$(1).log $(SIM_MISSES)

SIM_RTL   := rtl/dir_pkg.sv $(filter-out rtl/dir_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_FILES := $(SIM_RTL) $(sort $(wildcard models/*.sv)) $(sort $(wildcard tb/*.sv))
SIM_ARGS   = +test=$(1) +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD)

ifeq ($(SIM_TOOL),poppy)
SIM_BUILD  := $(SIM_DIR)/files.f
SIM_RUN     = poppy sim -f $(SIM_DIR)/files.f --top aweigh_tb --threads $(SIM_THREADS) --seed $(SIM_SEED) $(call SIM_ARGS,$(1))
else
SIM_BUILD  := $(SIM_DIR)/verilator/Vaweigh_tb
SIM_RUN     = $(SIM_DIR)/verilator/Vaweigh_tb +verilator+quiet $(call SIM_ARGS,$(1))
endif

.PHONY: sim-all sim-build $(addprefix sim-,$(SIM_RUNS) $(SIM_CASES))

sim-build: $(SIM_BUILD)

$(SIM_DIR)/verilator/Vaweigh_tb: $(SIM_FILES)
	@mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module aweigh_tb -j $(SIM_THREADS) -Mdir $(SIM_DIR)/verilator $(SIM_FILES) \
	  > $(SIM_DIR)/verilator/build.log 2>&1 || (tail -40 $(SIM_DIR)/verilator/build.log; false)

$(SIM_DIR)/files.f: $(SIM_FILES)
	@mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_FILES) > $@

# A run passes only when its last line is BENCH PASS. A listed miss must fail instead, with the
# listed failure (MISS); one that passes (FIXED) or fails otherwise fails the target.
$(addprefix sim-,$(SIM_RUNS) $(SIM_CASES)): sim-%: $(SIM_BUILD)
	@mkdir -p $(SIM_DIR)/logs
	$(call SIM_RUN,$*) > $(SIM_DIR)/logs/$*.log 2>&1; tail -3 $(SIM_DIR)/logs/$*.log
	@$(call SIM_VERDICT,$*)

sim-all: $(SIM_BUILD)
	@mkdir -p $(SIM_DIR)/logs
	@unknown="$(filter-out $(SIM_RUNS) $(SIM_CASES),$(SIM_LISTED))"; \
	if [ -n "$$unknown" ]; then echo "FAIL $(SIM_MISSES) lists runs that the bench does not run: $$unknown"; exit 1; fi
	@passed=0; missed=0; failed=0; for run in $(SIM_RUNS) $(SIM_OPEN); do \
	  $(call SIM_RUN,$$run) > $(SIM_DIR)/logs/$$run.log 2>&1; \
	  line=$$($(call SIM_VERDICT,$$run)); echo "$$line"; \
	  case $$line in PASS*) passed=$$((passed + 1));; MISS*) missed=$$((missed + 1));; *) failed=$$((failed + 1));; esac; \
	done; \
	echo "sim-all: $$passed passed, $$failed failed, $$missed listed misses"; \
	[ $$failed -eq 0 ]
