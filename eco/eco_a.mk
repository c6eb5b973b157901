# CHANGE A ON THE FROZEN BANK
# The routed bank stays as built. Change A is synthesized from a patched copy of the RTL, and the
# changed registers' cones are patched into a copy of the finished layout. The base files are read
# and never made here: a rule for them would let make rebuild the frozen bank.
ECO_A_DIR := $(BUILD)/eco_a
ECO_A_BASE := $(BUILD)/dir_bank
ECO_A_OUT := $(ECO_A_DIR)/dir_bank
ECO_A_RTL := $(patsubst rtl/%,$(ECO_A_DIR)/rtl/%,$(RTL))
ECO_A_PREFIX := eco_a_

.PHONY: eco-a eco-a-rtl eco-a-synth eco-a-synth-eq eco-a-points eco-a-patch eco-a-patch-eq eco-a-layout eco-a-gds eco-a-eq \
  eco-a-patch-faults eco-a-base

# BASE
# Every base file must be there, since none is remade.
eco-a-base:
	@for file in $(ECO_A_BASE)/7_finish.odb $(ECO_A_BASE)/7_finish.v $(ECO_A_BASE)/synth/stages; do \
	  test -e $$file || { echo "eco-a: no $$file, and the frozen bank is not rebuilt here"; exit 1; }; \
	done

# PATCHED RTL
$(ECO_A_DIR)/rtl/patch.log: $(RTL) eco/rtl_a.patch
	@rm -rf $(ECO_A_DIR)/rtl
	@mkdir -p $(ECO_A_DIR)
	@cp -r rtl $(ECO_A_DIR)/rtl
	@patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_A_DIR) < eco/rtl_a.patch \
	  > $(ECO_A_DIR)/patch.log 2>&1 || { cat $(ECO_A_DIR)/patch.log; rm -rf $(ECO_A_DIR)/rtl; exit 1; }
	@mv $(ECO_A_DIR)/patch.log $@
	@echo "eco-a: rtl/ patched with eco/rtl_a.patch"

eco-a-rtl: $(ECO_A_DIR)/rtl/patch.log

# SYNTHESIS
# The same script, constraints and settings as the base bank, on the patched copy.
eco_a_synth_environment = DESIGN=dir_bank BUILD=$(ECO_A_OUT) SDC=constraints/dir_bank.func.sdc THREADS=$(THREADS) \
  RTL="$(ECO_A_RTL)" BLACKBOXES="$(BLACKBOXES_dir_bank)" RESETS="$(RESETS_dir_bank)"

$(ECO_A_OUT)/synth/dir_bank.v: $(ECO_A_DIR)/rtl/patch.log $(synth_inputs_dir_bank)
	@mkdir -p $(ECO_A_OUT)/synth
	@echo "synth dir_bank (change A)"
	@$(eco_a_synth_environment) $(synthesis_command) > $(ECO_A_OUT)/synth/synth.log 2>&1 \
	  || { tail -20 $(ECO_A_OUT)/synth/synth.log; rm -f $@; exit 1; }
	@$(call synthesis_slack,$(ECO_A_OUT)/synth/synth.log) > $(ECO_A_OUT)/synth/slack.txt
	@cat $(ECO_A_OUT)/synth/cells.txt $(ECO_A_OUT)/synth/slack.txt

eco-a-synth: $(ECO_A_OUT)/synth/dir_bank.v

eco-a-synth-eq: $(ECO_A_OUT)/synth/dir_bank.v
	@echo "eq dir_bank synthesis of change A"
	$(call equivalence_job,dir_bank,$<,$(ECO_A_DIR)/eq_synth,$(ECO_A_RTL),$(ECO_A_OUT)/synth/stages)
	$(call equivalence_run,$(ECO_A_DIR)/eq_synth)

# CHANGED REGISTERS
# The base layout against the netlist of the patched RTL, register by register, since the RTL
# reference holds words that do not pair with the layout's bits. The points that differ are the
# registers whose cones change. A pass or a point left undecided stops here.
$(ECO_A_DIR)/registers.txt: $(ECO_A_OUT)/synth/dir_bank.v | eco-a-base
	@echo "eq dir_bank base against change A"
	$(call equivalence_differences,dir_bank,$(ECO_A_BASE)/7_finish.odb,$(ECO_A_DIR)/points,$(ECO_A_RTL),$(ECO_A_OUT)/synth/stages,$(ECO_A_OUT)/synth/dir_bank.v,$@)

eco-a-points: $(ECO_A_DIR)/registers.txt

# CONE PATCH
# The changed registers' cones come from the new netlist. Each of their nets that matches a base
# net on random patterns is offered that net, and the offers are proved at once by a check of two
# netlists that lead each pair out to a port. Only proved offers are taken, the rest of the cones
# is copied under fresh names, and the base cells that then drive nothing are swept.
eco_a_lefs = $(shell echo 'source flow/common.tcl; puts [concat $$cell_lefs $$macro_lefs]' | tclsh)
eco_a_patch = python3 eco/cone_patch.py --base $(ECO_A_BASE)/7_finish.v --registers $(ECO_A_DIR)/registers.txt \
  $(foreach lef,$(eco_a_lefs),--lef $(lef)) $(foreach lib,$(eq_libs),--liberty $(lib)) --prefix $(ECO_A_PREFIX)

$(ECO_A_DIR)/probes/matches.txt: $(ECO_A_DIR)/registers.txt $(ECO_A_OUT)/synth/dir_bank.v eco/cone_patch.py | eco-a-base
	@rm -rf $(ECO_A_DIR)/probes
	@mkdir -p $(ECO_A_DIR)/probes
	@$(eco_a_patch) --new $(ECO_A_OUT)/synth/dir_bank.v --probes $(ECO_A_DIR)/probes > $(ECO_A_DIR)/probes/probes.log 2>&1 \
	  || { cat $(ECO_A_DIR)/probes/probes.log; rm -f $@; exit 1; }
	@cat $(ECO_A_DIR)/probes/probes.log

$(ECO_A_DIR)/probes/refuted.txt: $(ECO_A_DIR)/probes/matches.txt
	@echo "eq dir_bank offers of base nets"
	$(call equivalence_differences,dir_bank,$(ECO_A_DIR)/probes/base.v,$(ECO_A_DIR)/probes_eq,$(ECO_A_RTL),$(ECO_A_OUT)/synth/stages,$(ECO_A_DIR)/probes/new.v,$@)

# The patch is replaced only when its text changes, so that a rerun of the generator does not
# redo the layout.
$(ECO_A_DIR)/patch.stamp: $(ECO_A_DIR)/probes/refuted.txt eco/cone_patch.py | eco-a-base
	@$(eco_a_patch) --new $(ECO_A_OUT)/synth/dir_bank.v --matches $(ECO_A_DIR)/probes/matches.txt \
	  --refuted $(ECO_A_DIR)/probes/refuted.txt --output $(ECO_A_DIR)/patch.tcl.new > $(ECO_A_DIR)/patch.log 2>&1 \
	  || { cat $(ECO_A_DIR)/patch.log; rm -f $(ECO_A_DIR)/patch.tcl.new; exit 1; }
	@cat $(ECO_A_DIR)/patch.log
	@if cmp -s $(ECO_A_DIR)/patch.tcl.new $(ECO_A_DIR)/patch.tcl; then rm $(ECO_A_DIR)/patch.tcl.new; \
	  else mv $(ECO_A_DIR)/patch.tcl.new $(ECO_A_DIR)/patch.tcl; fi
	@touch $@

$(ECO_A_DIR)/patch.tcl: $(ECO_A_DIR)/patch.stamp ;

eco-a-patch: $(ECO_A_DIR)/patch.stamp

# A leaf register renamed in a copy of the new netlist has no twin in the base, and the
# generator must stop on it rather than write a patch.
eco-a-patch-faults: $(ECO_A_DIR)/registers.txt $(ECO_A_OUT)/synth/dir_bank.v
	@mkdir -p $(ECO_A_DIR)/faults
	@sed 's/\\u_replacement\.chained\[0\]\$$_SDFF_PP0_ /\\u_replacement.chained_moved[0]$$_SDFF_PP0_ /' \
	  $(ECO_A_OUT)/synth/dir_bank.v > $(ECO_A_DIR)/faults/renamed.v
	@if cmp -s $(ECO_A_DIR)/faults/renamed.v $(ECO_A_OUT)/synth/dir_bank.v; then \
	  echo "eco-a-patch-faults: the register to rename is not in the new netlist"; exit 1; fi
	@if $(eco_a_patch) --new $(ECO_A_DIR)/faults/renamed.v --output $(ECO_A_DIR)/faults/patch.tcl \
	  > $(ECO_A_DIR)/faults/patch.log 2>&1; then \
	  echo "eco-a-patch-faults: a renamed leaf register was not caught"; exit 1; fi
	@grep -q 'u_replacement.chained_moved\[0\].* is not in the base' $(ECO_A_DIR)/faults/patch.log \
	  || { echo "eco-a-patch-faults: the generator failed for another reason"; cat $(ECO_A_DIR)/faults/patch.log; exit 1; }
	@echo "eco-a-patch-faults: caught: $$(cat $(ECO_A_DIR)/faults/patch.log)"

# PATCHED NETLIST
# The patch alone, unplaced, proved against the patched RTL before any layout is spent on it.
$(ECO_A_DIR)/patched.odb: $(ECO_A_DIR)/patch.tcl eco/patch_netlist.tcl | eco-a-base
	@INPUT=$(ECO_A_BASE)/7_finish.odb PATCH=$(ECO_A_DIR)/patch.tcl OUTPUT=$@ \
	  $(layout_command) eco/patch_netlist.tcl > $(ECO_A_DIR)/patched.log 2>&1 \
	  || { tail -20 $(ECO_A_DIR)/patched.log; rm -f $@; exit 1; }

eco-a-patch-eq: $(ECO_A_DIR)/patched.odb
	@echo "eq dir_bank patched netlist against change A"
	$(call equivalence_job,dir_bank,$<,$(ECO_A_DIR)/eq_patch,$(ECO_A_RTL),$(ECO_A_OUT)/synth/stages)
	$(call equivalence_run,$(ECO_A_DIR)/eq_patch)

# LAYOUT
# The patch goes into a copy of the finished bank, and only the new cells are placed and the
# changed nets routed.
eco_a_layout_environment = DESIGN=dir_bank BUILD=$(ECO_A_OUT) SDC=constraints/dir_bank.func.sdc \
  INPUT=$(ECO_A_BASE)/7_finish.odb PATCH=$(ECO_A_DIR)/patch.tcl THREADS=$(THREADS) LAYOUT_HOOKS=$(layout_hooks)

$(ECO_A_OUT)/7_finish.odb: $(ECO_A_DIR)/patch.tcl flow/eco_change.tcl flow/common.tcl flow/dir_bank.tcl \
  $(layout_hooks) constraints/dir_bank.func.sdc $(SDC_PIECES_dir_bank) | eco-a-base
	@echo "eco dir_bank (change A)"
	@start=$$(date +%s); $(eco_a_layout_environment) $(layout_command) flow/eco_change.tcl > $(ECO_A_OUT)/eco.log 2>&1 \
	  || { tail -20 $(ECO_A_OUT)/eco.log; rm -f $@; exit 1; }; \
	  echo "eco: layout took $$(( $$(date +%s) - start )) s" >> $(ECO_A_OUT)/eco.log
	@grep -E '^(eco|base|routed|finish|route): ' $(ECO_A_OUT)/eco.log

$(ECO_A_OUT)/dir_bank.gds: $(ECO_A_OUT)/7_finish.odb flow/gds.py
	@echo "gds dir_bank (change A)"
	@$(stream_command) @$(ECO_A_OUT)/7_finish.gds.args --out $@ > $(ECO_A_OUT)/gds.log 2>&1 \
	  || { tail -20 $(ECO_A_OUT)/gds.log; rm -f $@; exit 1; }
	@cat $(ECO_A_OUT)/gds.log

eco-a-layout: $(ECO_A_OUT)/7_finish.odb
eco-a-gds: $(ECO_A_OUT)/dir_bank.gds

# EQUIVALENCE
eco-a-eq: $(ECO_A_OUT)/7_finish.odb
	@echo "eq dir_bank change A layout"
	$(call equivalence_job,dir_bank,$<,$(ECO_A_DIR)/eq,$(ECO_A_RTL),$(ECO_A_OUT)/synth/stages)
	$(call equivalence_run,$(ECO_A_DIR)/eq)

eco-a: eco-a-gds eco-a-eq
