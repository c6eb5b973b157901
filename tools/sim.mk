SIM_RUNS    := workload latency random directed config core_reset fabric_reset fill fabric_reset_resend \
               park_order wb_err_owner
SIM_DIR     := build/tb
SIM_THREADS ?= 4
SIM_PERIOD  ?= 0.952
SIM_SEED    ?= 1
SIM_TOOL    ?= verilator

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

.PHONY: sim-all sim-build $(addprefix sim-,$(SIM_RUNS))

sim-build: $(SIM_BUILD)

$(SIM_DIR)/verilator/Vaweigh_tb: $(SIM_FILES)
	@mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module aweigh_tb -j $(SIM_THREADS) -Mdir $(SIM_DIR)/verilator $(SIM_FILES) \
	  > $(SIM_DIR)/verilator/build.log 2>&1 || (tail -40 $(SIM_DIR)/verilator/build.log; false)

$(SIM_DIR)/files.f: $(SIM_FILES)
	@mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_FILES) > $@

# A run passes only when its last line is BENCH PASS.
$(addprefix sim-,$(SIM_RUNS)): sim-%: $(SIM_BUILD)
	@mkdir -p $(SIM_DIR)/logs
	$(call SIM_RUN,$*) > $(SIM_DIR)/logs/$*.log 2>&1; tail -3 $(SIM_DIR)/logs/$*.log
	@tail -1 $(SIM_DIR)/logs/$*.log | grep -qx 'BENCH PASS'

sim-all: $(SIM_BUILD)
	@mkdir -p $(SIM_DIR)/logs
	@failed=0; for run in $(SIM_RUNS); do \
	  $(call SIM_RUN,$$run) > $(SIM_DIR)/logs/$$run.log 2>&1; \
	  if tail -1 $(SIM_DIR)/logs/$$run.log | grep -qx 'BENCH PASS'; then echo "PASS $$run"; \
	  else echo "FAIL $$run: $$(grep -m1 -E 'BENCH FAIL|ERROR' $(SIM_DIR)/logs/$$run.log)"; failed=1; fi; \
	done; exit $$failed
