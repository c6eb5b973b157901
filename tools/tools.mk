GATESYN := gatesyn
LAYPNR := laypnr
EQCHECK := eqcheck

# The version of the tool that runs a stage goes into that stage's hash.
synthesis_version = $(shell $(GATESYN) --version)
layout_version = $(shell $(LAYPNR) --version)

# SYNTHESIS
# The level's environment (DESIGN, BUILD, SDC, RTL, BLACKBOXES, RESETS, THREADS) comes from the Makefile.
synthesis_command = $(GATESYN) tools/synth.tcl

# The worst setup slack that synthesis estimates, with wires, clock tree and the buffers left to layout.
synthesis_slack = sed -n 's/^Note: \[FLOW-040\] //p' $1

# LAYOUT
# Each stage script reads DESIGN, BUILD, NETLIST, SDC, INPUT and THREADS from the environment.
layout_command = $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS)

# GDS
# KLayout streams the finished DEF; the finish stage writes the arguments (LEFs, cell layouts).
stream_command = $(or $(PYTHON_EXE),/opt/eda/bin/python) flow/gds.py

# EQUIVALENCE
# $(call equivalence,LEVEL,NETLIST) checks a Verilog netlist or a layout database against the RTL
# in build/LEVEL/eq. The checker refuses links and inputs in its own folder, so it runs in the real
# folder with its inputs one folder below. Scan is compared in functional mode, with scan_en held
# low and scan_out taken off both sides.
eq_libs = $(shell echo 'source flow/common.tcl; puts $$libs(slow)' | tclsh)
empty :=
space := $(empty) $(empty)
comma := ,
eq_quote = [$(subst $(space),$(comma)$(space),$(strip $(foreach item,$1,'$(item)')))]

define equivalence
	@rm -rf $(BUILD)/$1/eq
	@mkdir -p $(BUILD)/$1/eq/in
	@$(GATESYN) ref --top $1 $(foreach lib,$(eq_libs),--lib $(lib)) $(foreach box,$(BLACKBOXES_$1),--blackbox $(box)) \
	  --remove-port scan_out --findings $(BUILD)/$1/eq/in/ref.findings -o $(BUILD)/$1/eq/in/ref.v $(RTL) \
	  > $(BUILD)/$1/eq/ref.log 2>&1 || { tail -20 $(BUILD)/$1/eq/ref.log; exit 1; }
	@$(if $(filter %.odb,$2),INPUT=$2 OUTPUT=$(BUILD)/$1/eq/netlist.v $(LAYPNR) -exit -no_init -no_splash tools/eq_netlist.tcl \
	  > $(BUILD)/$1/eq/netlist.log 2>&1 || { tail -20 $(BUILD)/$1/eq/netlist.log; exit 1; },cp $2 $(BUILD)/$1/eq/netlist.v)
	@tclsh tools/drop_ports.tcl $(BUILD)/$1/eq/netlist.v $(BUILD)/$1/eq/in/net.v scan_out
	@cp -r $(BUILD)/$1/synth/stages $(BUILD)/$1/eq/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$1'"; \
	  echo "verilog_design2_top: '$1'"; \
	  echo "liberty_files: $(call eq_quote,$(eq_libs))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call eq_quote,$(CLOCKS_$1))"; \
	  $(if $(word 2,$(CLOCKS_$1)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 3600"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(BUILD)/$1/eq/job.yaml
	@cd "$$(realpath $(BUILD)/$1/eq)" && $(EQCHECK) --config job.yaml > verdict.txt 2>&1; \
	  status=$$?; grep "Verdict" verdict.txt; exit $$status
endef

# TIMING SESSION WARNINGS
# $(call layout_warnings,LOG) prints every warning or error of a timing session but the two that
# a netlist linked for timing always gives: no LEF read, and fill, decap and tap cells linked as
# empty boxes. The flat check stops on any other cell without Liberty.
# STA-3792 warns that a partition's view cannot tell two of its inputs that the top can switch in
# the same cycle. It is passed over for the bank's in_cfg_reg bits alone: inside the bank each bit
# meets only its load enable, in a gate of its own ahead of a register, so no gate takes two.
layout_warnings = grep -E '^\[(WARNING|ERROR)|^(Warning|Error):' $1 | grep -v -E '^\[WARNING (LPN-0068|STA-0198)\] ' \
  | grep -v -E '^\[WARNING STA-3792\] .*: u_bank[0-3]/in_cfg_reg\[[0-3]\], u_bank[0-3]/in_cfg_reg\[[0-3]\]\.$$'
