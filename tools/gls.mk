GLS := $(BUILD)/gls
GLS_LEVELS := dir_bank dir_tracker aweigh_dir
GLS_THREADS ?= 4
GLS_TIMEOUT ?= 3600
GLS_CASES ?= tests/cases

# The layout flow holds most of the machine, so a simulation may take at most four threads.
ifneq ($(filter-out 1 2 3 4,$(GLS_THREADS)),)
$(error GLS_THREADS must be 1 to 4, not $(GLS_THREADS))
endif

.PHONY: scan-shift reset-x scan-shift-faults reset-x-faults
.PHONY: $(foreach check,scan-shift reset-x scan-shift-faults reset-x-faults,$(addprefix $(check)-,$(GLS_LEVELS)))

# CELL AND MEMORY MODELS
# The kit's RVT cell models are read where they are installed, and LVT and SLVT cells are
# renamed to them in the prepared netlists. The project's own clock-gate model stays out,
# because the kit models that cell too.
GLS_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GLS_CELLS := $(addprefix $(GLS_KIT)/asap7sc7p5t_,INVBUF_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v \
  AO_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v)
GLS_MEMORIES := models/fakeram7_128x64.sv models/fakeregfile_64x64.sv

# LEVELS
# The top runs with the partitions' netlists in its blocks, and its chains are traced
# through the partitions' own traces.
GLS_PARTS_dir_bank := dir_bank
GLS_PARTS_dir_tracker := dir_tracker
GLS_PARTS_aweigh_dir := dir_bank dir_tracker aweigh_dir
GLS_BLOCKS_aweigh_dir := dir_bank dir_tracker

gls_netlists = $(foreach part,$(GLS_PARTS_$1),$(GLS)/$(part)/netlist.v)

# $(call gls_trace,LEVEL,NETLIST,OUTPUT,RECORD) traces the chains of a netlist and compares
# their flops with the scan stage's record.
gls_trace = timeout $(GLS_TIMEOUT) tclsh checks/scan_trace.tcl $1 $2 $3 -record $4 \
  $(foreach block,$(GLS_BLOCKS_$1),-block $(block) $(GLS)/$(block)/chains.txt)

# $(call gls_sim,LEVEL,NETLISTS,BENCH,PLUSARGS,LOG) runs a bench on prepared netlists. The
# simulator starts every flop and memory at X and leaves out the cells' timing. Wall time
# and peak memory go to LOG.time.
gls_sim = /usr/bin/time -f '%e s, %M KB' -o $5.time timeout $(GLS_TIMEOUT) \
  poppy sim $(GLS_CELLS) $(GLS_MEMORIES) $2 tb/gls/gls_$1.sv tb/gls/$3.sv --top $3 \
  -nospecify --timescale 1ns/1ps --threads $(GLS_THREADS) $4 > $5 2>&1

# $(call gls_verdict,LEVEL,LOG) prints the bench's result line with its time, after the
# simulator's exit status in the shell variable status. No result line is a failure.
gls_verdict = line=$$(grep -E '^(PASS|FAIL) $1:' $2 | tail -1); \
  if [ $$status -eq 0 ] && echo "$$line" | grep -q '^PASS '; then \
    echo "$$line; $$(tail -1 $2.time 2>/dev/null || echo time not measured)"; \
  else \
    echo "$${line:-FAIL $1: no result, the simulator ended with status $$status (see $2)}"; exit 1; \
  fi

# Every part's finished netlist must be there, or the level fails before any stale copy runs.
gls_inputs = for part in $(GLS_PARTS_$1); do \
    [ -r $(BUILD)/$$part/7_finish.v ] || { echo "FAIL $1: no finished netlist $(BUILD)/$$part/7_finish.v"; exit 1; }; \
  done; \
  for file in $(GLS_CELLS); do [ -r $$file ] || { echo "FAIL $1: no cell models $$file"; exit 1; }; done

# The level's shift constraints hold scan_en at the value that its bench then drives.
gls_shift_value = value=$$(sed -n 's/^set scan_en_value \([01]\)$$/\1/p' constraints/$1.shift.sdc); \
  [ "$$(echo $$value | wc -w)" -eq 1 ] \
    || { echo "FAIL $1: constraints/$1.shift.sdc gives no single shift value of scan_en"; exit 1; }

# PREPARED NETLISTS AND TRACED CHAINS
# Physical-only cells are left out of the simulated copy. The chains are traced on the
# finished netlist itself and compared with the scan stage's log of the flops it stitched, or
# with GLS_RECORD_LEVEL where an ECO has added flops to a chain since.
gls_record = $(or $(GLS_RECORD_$1),$(BUILD)/$1/place.log)

define gls_rules
$(GLS)/$1/netlist.v: $(wildcard $(BUILD)/$1/7_finish.v) checks/gls_netlist.tcl
	@mkdir -p $(GLS)/$1
	@tclsh checks/gls_netlist.tcl $$@ $(BUILD)/$1/7_finish.v > $(GLS)/$1/netlist.log 2>&1 \
	  || { echo "FAIL $1: $$$$(tail -1 $(GLS)/$1/netlist.log)"; exit 1; }

$(GLS)/$1/chains.txt: $(wildcard $(BUILD)/$1/7_finish.v $(call gls_record,$1)) checks/scan_trace.tcl \
  $(foreach block,$(GLS_BLOCKS_$1),$(GLS)/$(block)/chains.txt)
	@mkdir -p $(GLS)/$1
	@$(call gls_trace,$1,$(BUILD)/$1/7_finish.v,$$@,$(call gls_record,$1)) > $(GLS)/$1/trace.log 2>&1 \
	  || { grep '^FAIL' $(GLS)/$1/trace.log || echo "FAIL $1: the chain trace gave no result (see $(GLS)/$1/trace.log)"; exit 1; }
	@grep '^PASS' $(GLS)/$1/trace.log

scan-shift-$1 reset-x-$1: $(call gls_netlists,$1)
scan-shift-$1: $(GLS)/$1/chains.txt
endef
$(foreach level,$(GLS_LEVELS),$(eval $(call gls_rules,$(level))))

# SCAN SHIFT
# Every chain of the level shifts at once, and each scan_out must give back its scan_in
# stream after exactly its traced length. The levels run one after another, here and in
# the other checks, so each prints its lines even when an earlier one fails and no two
# simulations share the machine.
scan-shift:
	@status=0; \
	for level in $(GLS_LEVELS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-$$level || status=1; \
	done; exit $$status

$(addprefix scan-shift-,$(GLS_LEVELS)): scan-shift-%:
	@$(call gls_inputs,$*)
	@$(call gls_shift_value,$*); \
	  $(call gls_sim,$*,$(call gls_netlists,$*),scan_shift_tb,+scan_en=$$value +chains=$(GLS)/$*/chains.txt,$(GLS)/$*/scan_shift.log); \
	  status=$$?; $(call gls_verdict,$*,$(GLS)/$*/scan_shift.log)

# RESET
# Every flop and memory starts at X and the resets are held with the inputs idle. Once they
# are released, every control output must be known in every cycle that the bench checks.
reset-x:
	@status=0; \
	for level in $(GLS_LEVELS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-x-$$level || status=1; \
	done; exit $$status

$(addprefix reset-x-,$(GLS_LEVELS)): reset-x-%:
	@$(call gls_inputs,$*)
	@$(call gls_sim,$*,$(call gls_netlists,$*),reset_x_tb,,$(GLS)/$*/reset_x.log); \
	  status=$$?; $(call gls_verdict,$*,$(GLS)/$*/reset_x.log)

# FAULT CASES
# A scan case spoils a copy of the level's prepared netlist or of its scan record. A reset
# case changes the bench's plusargs or takes the reset away from one flop of a copy of the
# netlist. The level itself must pass first, and each case must then fail with the line that
# it expects.
GLS_SCAN_FAULT_LEVELS := $(foreach level,$(GLS_LEVELS),$(if $(wildcard $(GLS_CASES)/scan_shift/$(level)/*.tcl),$(level)))
GLS_RESET_FAULT_LEVELS := $(foreach level,$(GLS_LEVELS),$(if $(wildcard $(GLS_CASES)/reset_x/$(level)/*.tcl),$(level)))

# $(call gls_caught,LEVEL,NAME,OUTPUT) judges a case from OUTPUT/check.log and OUTPUT/expect.
# Every case runs, and a missed one sets the shell variable missed.
gls_caught = if grep -q '^FAIL $1:' $3/check.log && ! grep -q '^PASS $1:' $3/check.log \
    && grep -E -q -f $3/expect $3/check.log; then \
    echo "$1 $2: caught: $$(grep -E -m1 -f $3/expect $3/check.log | sed 's/^ *//')"; \
  else \
    echo "$1 $2: not caught"; grep -E '^(PASS|FAIL) ' $3/check.log; missed=1; \
  fi

scan-shift-faults:
	@status=0; \
	for level in $(GLS_SCAN_FAULT_LEVELS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-faults-$$level || status=1; \
	done; exit $$status

$(addprefix scan-shift-faults-,$(GLS_SCAN_FAULT_LEVELS)): scan-shift-faults-%: scan-shift-%
	@$(call gls_shift_value,$*); \
	missed=0; \
	for case in $(sort $(wildcard $(GLS_CASES)/scan_shift/$*/*.tcl)); do \
	  name=$$(basename $$case .tcl); \
	  out=$(GLS)/faults/scan_shift/$*/$$name; \
	  rm -rf $$out; mkdir -p $$out; \
	  tclsh checks/scan_fault.tcl $$case $(GLS)/$*/netlist.v $(GLS)/$*/chains.txt.members $(BUILD)/$*/place.log $$out \
	    > $$out/inject.log 2>&1 || { echo "$* $$name: fault not injected"; tail -3 $$out/inject.log; missed=1; continue; }; \
	  chains=$(GLS)/$*/chains.txt; status=0; \
	  if [ "$$(cat $$out/traced)" = 1 ]; then \
	    chains=$$out/chains.txt; \
	    $(call gls_trace,$*,$$out/netlist.v,$$chains,$$out/record.log) > $$out/check.log 2>&1; status=$$?; \
	  fi; \
	  if [ $$status -eq 0 ]; then \
	    $(call gls_sim,$*,$(filter-out $(GLS)/$*/netlist.v,$(call gls_netlists,$*)) $$out/netlist.v,scan_shift_tb,+scan_en=$$value +chains=$$chains,$$out/sim.log); \
	    cat $$out/sim.log >> $$out/check.log; \
	  fi; \
	  $(call gls_caught,$*,$$name,$$out); \
	done; exit $$missed

reset-x-faults:
	@status=0; \
	for level in $(GLS_RESET_FAULT_LEVELS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-x-faults-$$level || status=1; \
	done; exit $$status

$(addprefix reset-x-faults-,$(GLS_RESET_FAULT_LEVELS)): reset-x-faults-%: reset-x-%
	@missed=0; \
	for case in $(sort $(wildcard $(GLS_CASES)/reset_x/$*/*.tcl)); do \
	  name=$$(basename $$case .tcl); \
	  out=$(GLS)/faults/reset_x/$*/$$name; \
	  rm -rf $$out; mkdir -p $$out; \
	  tclsh checks/reset_fault.tcl $$case $(GLS)/$*/netlist.v $$out > $$out/inject.log 2>&1 \
	    || { echo "$* $$name: fault not injected"; tail -3 $$out/inject.log; missed=1; continue; }; \
	  netlists="$(call gls_netlists,$*)"; \
	  [ -r $$out/netlist.v ] && netlists="$(filter-out $(GLS)/$*/netlist.v,$(call gls_netlists,$*)) $$out/netlist.v"; \
	  $(call gls_sim,$*,$$netlists,reset_x_tb,$$(cat $$out/plusargs),$$out/check.log); \
	  $(call gls_caught,$*,$$name,$$out); \
	done; exit $$missed
