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

# The stages that call laypnr's own commands get this file in LAYOUT_HOOKS and source it.
layout_hooks := tools/layout_hooks.tcl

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
$(call equivalence_job,$1,$2,$(BUILD)/$1/eq,$(RTL),$(BUILD)/$1/synth/stages)
$(call equivalence_run,$(BUILD)/$1/eq)
endef

# $(call equivalence_run,FOLDER) runs the job written in FOLDER and passes on its status.
define equivalence_run
	@cd "$$(realpath $1)" && $(EQCHECK) --config job.yaml > verdict.txt 2>&1; \
	  status=$$?; grep "Verdict" verdict.txt; exit $$status
endef

# $(call equivalence_job,LEVEL,NETLIST,FOLDER,RTL,STAGES) writes the job of such a check in FOLDER,
# against the given RTL files and with the given synthesis stages as hints.
define equivalence_job
	@rm -rf $3
	@mkdir -p $3/in
	@$(GATESYN) ref --top $1 $(foreach lib,$(eq_libs),--lib $(lib)) $(foreach box,$(BLACKBOXES_$1),--blackbox $(box)) \
	  --remove-port scan_out --findings $3/in/ref.findings -o $3/in/ref.v $4 \
	  > $3/ref.log 2>&1 || { tail -20 $3/ref.log; exit 1; }
	@$(if $(filter %.odb,$2),INPUT=$2 OUTPUT=$3/netlist.v $(LAYPNR) -exit -no_init -no_splash tools/eq_netlist.tcl \
	  > $3/netlist.log 2>&1 || { tail -20 $3/netlist.log; exit 1; },cp $2 $3/netlist.v)
	@tclsh tools/drop_ports.tcl $3/netlist.v $3/in/net.v scan_out
	@cp -r $5 $3/in/stages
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
	  echo "log_file: eqcheck.log"; } > $3/job.yaml
endef

# $(call equivalence_differences,LEVEL,BASE,FOLDER,RTL,STAGES,NETLIST,OUTPUT) compares the netlist
# synthesized from new RTL with an older netlist or layout, register by register, and writes each
# compare point that differs to OUTPUT as its register and pin kind. The RTL gives the checker the
# boxes. The check sweeps every point, where a plain run stops at the first few it refutes, and
# only a sweep that leaves no point undecided passes.
define equivalence_differences
$(call equivalence_job,$1,$2,$3,$4,$5)
	@tclsh tools/drop_ports.tcl $6 $3/in/new.v scan_out
	@sed -i -e 's/^mode: replace$$/registers: paired/' -e "s|'in/ref.v', |'in/new.v', |" \
	  -e '/^coarse_cells:/d' -e '/^hints:/d' $3/job.yaml
	@echo "search: points" >> $3/job.yaml
	@cd "$$(realpath $3)" && $(EQCHECK) --config job.yaml > verdict.txt 2>&1; \
	  status=$$?; grep "Verdict" verdict.txt | cut -c1-200; cd - > /dev/null; python3 tools/eq_points.py $3 $$status $7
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
