# CHANGE A ON THE FROZEN BANK
# The routed bank stays as built. The new choice is a small netlist of its own (eco/change_a.v),
# wired into the base nets that carry the taps of eco/change_a.toml. The base files are read and
# never made here: a rule for them would let make rebuild the frozen bank. ECO_A_BASE names the
# base build, so a rebuilt bank can be patched in the same way.
ECO_A_DIR := $(BUILD)/eco_a
ECO_A_BASE ?= $(BUILD)/dir_bank
ECO_A_OUT := $(ECO_A_DIR)/dir_bank
ECO_A_RTL := $(patsubst rtl/%,$(ECO_A_DIR)/rtl/%,$(RTL))
ECO_A_PROBE_RTL := $(patsubst rtl/%,$(ECO_A_DIR)/probe_rtl/%,$(RTL))

.PHONY: eco-a eco-a-rtl eco-a-synth eco-a-synth-eq eco-a-points eco-a-roots eco-a-patch eco-a-patch-eq \
  eco-a-patch-base-eq eco-a-layout eco-a-gds eco-a-eq eco-a-base-eq eco-a-count eco-a-count-faults \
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
# The same script, constraints and settings as the base bank, on the patched copy. Its netlist is
# the reference of the patch's own check and its registers name the points that change.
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
# The base layout against the netlist of the patched RTL, register by register. The points that
# differ are those that the change may touch, and the ECO layout must differ from the base at
# exactly these.
$(ECO_A_DIR)/registers.txt: $(ECO_A_OUT)/synth/dir_bank.v | eco-a-base
	@echo "eq dir_bank base against change A"
	$(call equivalence_differences,dir_bank,$(ECO_A_BASE)/7_finish.odb,$(ECO_A_DIR)/points,$(ECO_A_RTL),$(ECO_A_OUT)/synth/stages,$(ECO_A_OUT)/synth/dir_bank.v,$@)

eco-a-points: $(ECO_A_DIR)/registers.txt

# TAPS
# The frozen RTL with each tap of the change led out to a port, synthesized as the base was. Its
# tap ports give the taps' values, and the base nets of the same values on random patterns are
# offered as the taps. One sweep of the base against the probe netlist proves or refutes them all.
eco_a_lefs = $(shell echo 'source flow/common.tcl; puts [concat $$cell_lefs $$macro_lefs]' | tclsh)
eco_a_tap_patch = python3 eco/tap_patch.py --change eco/change_a.toml --base $(ECO_A_BASE)/7_finish.v \
  --probe $(ECO_A_DIR)/probe/synth/dir_bank.v $(foreach lef,$(eco_a_lefs),--lef $(lef)) \
  $(foreach lib,$(eq_libs),--liberty $(lib))

$(ECO_A_DIR)/probe/synth/dir_bank.v: $(RTL) eco/change_a.toml eco/probe_rtl.py $(synth_inputs_dir_bank)
	@rm -rf $(ECO_A_DIR)/probe_rtl $(ECO_A_DIR)/probe
	@mkdir -p $(ECO_A_DIR)/probe/synth
	@cp -r rtl $(ECO_A_DIR)/probe_rtl
	@python3 eco/probe_rtl.py --change eco/change_a.toml --rtl $(ECO_A_DIR)/probe_rtl/dir_bank.sv
	@echo "synth dir_bank (taps of change A)"
	@DESIGN=dir_bank BUILD=$(ECO_A_DIR)/probe SDC=constraints/dir_bank.func.sdc THREADS=$(THREADS) \
	  RTL="$(ECO_A_PROBE_RTL)" BLACKBOXES="$(BLACKBOXES_dir_bank)" RESETS="$(RESETS_dir_bank)" \
	  $(synthesis_command) > $(ECO_A_DIR)/probe/synth/synth.log 2>&1 \
	  || { tail -20 $(ECO_A_DIR)/probe/synth/synth.log; rm -f $@; exit 1; }

$(ECO_A_DIR)/roots/roots.txt: $(ECO_A_DIR)/probe/synth/dir_bank.v eco/tap_patch.py eco/cone_patch.py | eco-a-base
	@rm -rf $(ECO_A_DIR)/roots
	@mkdir -p $(ECO_A_DIR)/roots
	@$(eco_a_tap_patch) --roots $(ECO_A_DIR)/roots > $(ECO_A_DIR)/roots/roots.log 2>&1 \
	  || { cat $(ECO_A_DIR)/roots/roots.log; rm -f $@; exit 1; }
	@cat $(ECO_A_DIR)/roots/roots.log

$(ECO_A_DIR)/roots/refuted.txt: $(ECO_A_DIR)/roots/roots.txt
	@echo "eq dir_bank taps of change A"
	$(call equivalence_differences,dir_bank,$(ECO_A_DIR)/roots/base.v,$(ECO_A_DIR)/roots_eq,$(RTL),$(ECO_A_BASE)/synth/stages,$(ECO_A_DIR)/roots/probe.v,$@)

eco-a-roots: $(ECO_A_DIR)/roots/refuted.txt

# PATCH
# The patch is replaced only when its text changes, so that a rerun of the generator does not
# redo the layout.
$(ECO_A_DIR)/patch.stamp: $(ECO_A_DIR)/roots/refuted.txt $(ECO_A_OUT)/synth/dir_bank.v eco/change_a.v \
  eco/tap_patch.py eco/cone_patch.py | eco-a-base
	@$(eco_a_tap_patch) --new $(ECO_A_OUT)/synth/dir_bank.v --refuted $(ECO_A_DIR)/roots/refuted.txt \
	  --output $(ECO_A_DIR) > $(ECO_A_DIR)/patch.log 2>&1 \
	  || { cat $(ECO_A_DIR)/patch.log; rm -f $(ECO_A_DIR)/patch.tcl.new; exit 1; }
	@cat $(ECO_A_DIR)/patch.log
	@if cmp -s $(ECO_A_DIR)/patch.tcl.new $(ECO_A_DIR)/patch.tcl; then rm $(ECO_A_DIR)/patch.tcl.new; \
	  else mv $(ECO_A_DIR)/patch.tcl.new $(ECO_A_DIR)/patch.tcl; fi
	@touch $@

$(ECO_A_DIR)/patch.tcl: $(ECO_A_DIR)/patch.stamp ;

eco-a-patch: $(ECO_A_DIR)/patch.stamp

# A copy of the new logic whose second pick takes way 5 as unchained whenever it is a candidate must
# be caught by the generator's own check against the new netlist.
eco-a-patch-faults: $(ECO_A_DIR)/roots/refuted.txt $(ECO_A_OUT)/synth/dir_bank.v
	@mkdir -p $(ECO_A_DIR)/faults
	@sed 's/unchained5 (\.A(candidate_copy_n\[5\]), \.B(chained\[5\])/unchained5 (.A(candidate_copy_n[5]), .B(candidate_copy_n[5])/' \
	  eco/change_a.v > $(ECO_A_DIR)/faults/change_a.v
	@sed 's|^logic = .*|logic = "$(ECO_A_DIR)/faults/change_a.v"|' eco/change_a.toml > $(ECO_A_DIR)/faults/change_a.toml
	@if cmp -s $(ECO_A_DIR)/faults/change_a.v eco/change_a.v; then \
	  echo "eco-a-patch-faults: the pin to spoil is not in eco/change_a.v"; exit 1; fi
	@if $(subst eco/change_a.toml,$(ECO_A_DIR)/faults/change_a.toml,$(eco_a_tap_patch)) \
	  --new $(ECO_A_OUT)/synth/dir_bank.v --refuted $(ECO_A_DIR)/roots/refuted.txt \
	  --output $(ECO_A_DIR)/faults > $(ECO_A_DIR)/faults/patch.log 2>&1; then \
	  echo "eco-a-patch-faults: a choice that keeps chained ways was not caught"; exit 1; fi
	@grep -q 'the patched base differs from the new netlist' $(ECO_A_DIR)/faults/patch.log \
	  || { echo "eco-a-patch-faults: the generator failed for another reason"; cat $(ECO_A_DIR)/faults/patch.log; exit 1; }
	@echo "eco-a-patch-faults: caught: $$(cat $(ECO_A_DIR)/faults/patch.log | tail -1)"

# PATCHED NETLIST
# The patch alone, unplaced, against the patched RTL and against the base, before any layout is
# spent on it.
$(ECO_A_DIR)/patched.odb: $(ECO_A_DIR)/patch.tcl eco/patch_netlist.tcl | eco-a-base
	@INPUT=$(ECO_A_BASE)/7_finish.odb PATCH=$(ECO_A_DIR)/patch.tcl OUTPUT=$@ NETLIST=$(ECO_A_DIR)/patched.v \
	  $(layout_command) eco/patch_netlist.tcl > $(ECO_A_DIR)/patched.log 2>&1 \
	  || { tail -20 $(ECO_A_DIR)/patched.log; rm -f $@; exit 1; }

eco-a-patch-eq: $(ECO_A_DIR)/patched.odb
	@echo "eq dir_bank patched netlist against change A"
	$(call equivalence_job,dir_bank,$<,$(ECO_A_DIR)/eq_patch,$(ECO_A_RTL),$(ECO_A_OUT)/synth/stages)
	$(call equivalence_run,$(ECO_A_DIR)/eq_patch)

eco-a-patch-base-eq: $(ECO_A_DIR)/patched.odb $(ECO_A_DIR)/registers.txt
	@echo "eq dir_bank patched netlist against the base"
	$(call equivalence_differences,dir_bank,$(ECO_A_BASE)/7_finish.odb,$(ECO_A_DIR)/base_eq_patch,$(RTL),$(ECO_A_BASE)/synth/stages,$(ECO_A_DIR)/patched.v,$(ECO_A_DIR)/base_eq_patch.txt)
	@$(call eco_same_points,$(ECO_A_DIR)/registers.txt,$(ECO_A_DIR)/base_eq_patch.txt)

# LAYOUT
# The patch goes into a copy of the finished bank, only the new cells are placed, only the nets
# that they touch are routed, and only those cells and nets are repaired.
# The new cells stay by the candidate nets and the victim's loads, since the register taps come
# from far off and early. The repair may size the base logic cells next to the new nets, but keeps
# the base's own nets as they are. The full extraction read up to 5.5 ps worse than the rounds'
# figures, so the rounds aim 5 ps above setup.
eco_a_layout_environment = DESIGN=dir_bank BUILD=$(ECO_A_OUT) SDC=constraints/dir_bank.func.sdc \
  INPUT=$(ECO_A_BASE)/7_finish.odb PATCH=$(ECO_A_DIR)/patch.tcl THREADS=$(THREADS) LAYOUT_HOOKS=$(layout_hooks) \
  ECO_PLACE=near ECO_SIZE_NEIGHBOURS=1 ECO_KEEP_BASE_NETS=1 ECO_SETUP_MARGIN=5 ECO_ROUNDS=5

$(ECO_A_OUT)/7_finish.odb: $(ECO_A_DIR)/patch.tcl eco/eco_a.mk flow/eco_patch.tcl flow/eco_steps.tcl flow/common.tcl \
  flow/dir_bank.tcl $(layout_hooks) constraints/dir_bank.func.sdc $(SDC_PIECES_dir_bank) | eco-a-base
	@echo "eco dir_bank (change A)"
	@start=$$(date +%s); $(eco_a_layout_environment) $(layout_command) flow/eco_patch.tcl > $(ECO_A_OUT)/eco.log 2>&1 \
	  || { tail -20 $(ECO_A_OUT)/eco.log; rm -f $@; exit 1; }; \
	  echo "eco: layout took $$(( $$(date +%s) - start )) s" >> $(ECO_A_OUT)/eco.log
	@grep -E '^(eco|base|placed|routed|round|incremental|full|finish): ' $(ECO_A_OUT)/eco.log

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

eco-a-base-eq: $(ECO_A_OUT)/7_finish.odb $(ECO_A_DIR)/registers.txt
	@echo "eq dir_bank change A layout against the base"
	$(call equivalence_differences,dir_bank,$(ECO_A_BASE)/7_finish.odb,$(ECO_A_DIR)/base_eq,$(RTL),$(ECO_A_BASE)/synth/stages,$(ECO_A_OUT)/7_finish.eq.v,$(ECO_A_DIR)/base_eq.txt)
	@$(call eco_same_points,$(ECO_A_DIR)/registers.txt,$(ECO_A_DIR)/base_eq.txt)

# CHANGE COUNT
eco-a-count: $(ECO_A_OUT)/7_finish.odb | eco-a-base
	$(call eco_count,$(ECO_A_BASE)/7_finish.odb,$<,$(ECO_A_DIR)/count)

# Each fault case spoils a copy of the ECO layout. ECO_A_COUNT_BAD may name a whole ECO database
# that must fail as well, such as that of the cone patch (eco-a-4).
eco-a-count-faults: $(ECO_A_OUT)/7_finish.odb | eco-a-base
	$(call eco_count_faults,$(ECO_A_BASE)/7_finish.odb,$<,$(ECO_A_DIR)/count_faults,$(ECO_A_COUNT_BAD))

eco-a: eco-a-gds eco-a-eq eco-a-base-eq eco-a-count
