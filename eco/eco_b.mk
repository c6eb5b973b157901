# CHANGE B ON THE FROZEN TRACKER
# The routed tracker stays as built. The stray-ack bit is a small netlist of its own
# (eco/change_b.v) with two new registers, wired into the base nets that carry the taps of
# eco/change_b.toml. The base files are read and
# never made here: a rule for them would let make rebuild the frozen tracker. ECO_B_BASE names the
# base build, so a rebuilt tracker can be patched in the same way.
ECO_B_DIR := $(BUILD)/eco_b
ECO_B_BASE ?= $(BUILD)/dir_tracker
ECO_B_OUT := $(ECO_B_DIR)/dir_tracker
ECO_B_RTL := $(patsubst rtl/%,$(ECO_B_DIR)/rtl/%,$(RTL))
ECO_B_PROBE_RTL := $(patsubst rtl/%,$(ECO_B_DIR)/probe_rtl/%,$(RTL))

.PHONY: eco-b eco-b-rtl eco-b-synth eco-b-synth-eq eco-b-points eco-b-roots eco-b-patch eco-b-patch-eq \
  eco-b-patch-base-eq eco-b-layout eco-b-gds eco-b-eq eco-b-base-eq eco-b-count eco-b-count-faults \
  eco-b-patch-faults eco-b-scan-shift eco-b-base

# BASE
# Every base file must be there, since none is remade.
eco-b-base:
	@for file in $(ECO_B_BASE)/7_finish.odb $(ECO_B_BASE)/7_finish.v $(ECO_B_BASE)/place.log $(ECO_B_BASE)/synth/stages; do \
	  test -e $$file || { echo "eco-b: no $$file, and the frozen tracker is not rebuilt here"; exit 1; }; \
	done

# PATCHED RTL
$(ECO_B_DIR)/rtl/patch.log: $(RTL) eco/rtl_b.patch
	@rm -rf $(ECO_B_DIR)/rtl
	@mkdir -p $(ECO_B_DIR)
	@cp -r rtl $(ECO_B_DIR)/rtl
	@patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_B_DIR) < eco/rtl_b.patch \
	  > $(ECO_B_DIR)/patch.log 2>&1 || { cat $(ECO_B_DIR)/patch.log; rm -rf $(ECO_B_DIR)/rtl; exit 1; }
	@mv $(ECO_B_DIR)/patch.log $@
	@echo "eco-b: rtl/ patched with eco/rtl_b.patch"

eco-b-rtl: $(ECO_B_DIR)/rtl/patch.log

# SYNTHESIS
# The same script, constraints and settings as the base bank, on the patched copy. Its netlist is
# the reference of the patch's own check and its registers name the points that change.
eco_b_synth_environment = DESIGN=dir_tracker BUILD=$(ECO_B_OUT) SDC=constraints/dir_tracker.func.sdc THREADS=$(THREADS) \
  RTL="$(ECO_B_RTL)" BLACKBOXES="$(BLACKBOXES_dir_tracker)" RESETS="$(RESETS_dir_tracker)"

$(ECO_B_OUT)/synth/dir_tracker.v: $(ECO_B_DIR)/rtl/patch.log $(synth_inputs_dir_tracker)
	@mkdir -p $(ECO_B_OUT)/synth
	@echo "synth dir_tracker (change B)"
	@$(eco_b_synth_environment) $(synthesis_command) > $(ECO_B_OUT)/synth/synth.log 2>&1 \
	  || { tail -20 $(ECO_B_OUT)/synth/synth.log; rm -f $@; exit 1; }
	@$(call synthesis_slack,$(ECO_B_OUT)/synth/synth.log) > $(ECO_B_OUT)/synth/slack.txt
	@cat $(ECO_B_OUT)/synth/cells.txt $(ECO_B_OUT)/synth/slack.txt

eco-b-synth: $(ECO_B_OUT)/synth/dir_tracker.v

eco-b-synth-eq: $(ECO_B_OUT)/synth/dir_tracker.v
	@echo "eq dir_tracker synthesis of change B"
	$(call equivalence_job,dir_tracker,$<,$(ECO_B_DIR)/eq_synth,$(ECO_B_RTL),$(ECO_B_OUT)/synth/stages)
	$(call equivalence_run,$(ECO_B_DIR)/eq_synth)

# CHANGED REGISTERS
# The base layout against the netlist of the patched RTL, register by register. The points that
# differ are those that the change may touch, and the ECO layout must differ from the base at
# exactly these. The new registers have no twin in the base, so the comparisons take a copy of
# the base that holds them, each holding its own value (eco/tap_patch.py --base-plus).
$(ECO_B_DIR)/base_plus.v: $(ECO_B_OUT)/synth/dir_tracker.v $(ECO_B_DIR)/probe/synth/dir_tracker.v eco/change_b.toml eco/change_b.v eco/tap_patch.py eco/cone_patch.py | eco-b-base
	@mkdir -p $(ECO_B_DIR)
	@$(eco_b_tap_patch) --new $< --base-plus $@ > $(ECO_B_DIR)/base_plus.log 2>&1 \
	  || { cat $(ECO_B_DIR)/base_plus.log; rm -f $@; exit 1; }

$(ECO_B_DIR)/registers.txt: $(ECO_B_OUT)/synth/dir_tracker.v $(ECO_B_DIR)/base_plus.v | eco-b-base
	@echo "eq dir_tracker base against change B"
	$(call equivalence_differences,dir_tracker,$(ECO_B_DIR)/base_plus.v,$(ECO_B_DIR)/points,$(ECO_B_RTL),$(ECO_B_OUT)/synth/stages,$(ECO_B_OUT)/synth/dir_tracker.v,$@)

eco-b-points: $(ECO_B_DIR)/registers.txt

# TAPS
# The frozen RTL with each tap of the change led out to a port, synthesized as the base was. Its
# tap ports give the taps' values, and the base nets of the same values on random patterns are
# offered as the taps. One sweep of the base against the probe netlist proves or refutes them all.
eco_b_lefs = $(shell echo 'source flow/common.tcl; puts [concat $$cell_lefs $$macro_lefs]' | tclsh)
eco_b_tap_patch = python3 eco/tap_patch.py --change eco/change_b.toml --base $(ECO_B_BASE)/7_finish.v \
  --probe $(ECO_B_DIR)/probe/synth/dir_tracker.v $(foreach lef,$(eco_b_lefs),--lef $(lef)) \
  $(foreach lib,$(eq_libs),--liberty $(lib))

$(ECO_B_DIR)/probe/synth/dir_tracker.v: $(RTL) eco/change_b.toml eco/probe_rtl.py $(synth_inputs_dir_tracker)
	@rm -rf $(ECO_B_DIR)/probe_rtl $(ECO_B_DIR)/probe
	@mkdir -p $(ECO_B_DIR)/probe/synth
	@cp -r rtl $(ECO_B_DIR)/probe_rtl
	@python3 eco/probe_rtl.py --change eco/change_b.toml --rtl $(ECO_B_DIR)/probe_rtl/dir_tracker.sv
	@echo "synth dir_tracker (taps of change B)"
	@DESIGN=dir_tracker BUILD=$(ECO_B_DIR)/probe SDC=constraints/dir_tracker.func.sdc THREADS=$(THREADS) \
	  RTL="$(ECO_B_PROBE_RTL)" BLACKBOXES="$(BLACKBOXES_dir_tracker)" RESETS="$(RESETS_dir_tracker)" \
	  $(synthesis_command) > $(ECO_B_DIR)/probe/synth/synth.log 2>&1 \
	  || { tail -20 $(ECO_B_DIR)/probe/synth/synth.log; rm -f $@; exit 1; }

$(ECO_B_DIR)/roots/roots.txt: $(ECO_B_DIR)/probe/synth/dir_tracker.v eco/tap_patch.py eco/cone_patch.py | eco-b-base
	@rm -rf $(ECO_B_DIR)/roots
	@mkdir -p $(ECO_B_DIR)/roots
	@$(eco_b_tap_patch) --roots $(ECO_B_DIR)/roots > $(ECO_B_DIR)/roots/roots.log 2>&1 \
	  || { cat $(ECO_B_DIR)/roots/roots.log; rm -f $@; exit 1; }
	@cat $(ECO_B_DIR)/roots/roots.log

$(ECO_B_DIR)/roots/refuted.txt: $(ECO_B_DIR)/roots/roots.txt
	@echo "eq dir_tracker taps of change B"
	$(call equivalence_differences,dir_tracker,$(ECO_B_DIR)/roots/base.v,$(ECO_B_DIR)/roots_eq,$(RTL),$(ECO_B_BASE)/synth/stages,$(ECO_B_DIR)/roots/probe.v,$@)

eco-b-roots: $(ECO_B_DIR)/roots/refuted.txt

# PATCH
# The patch is replaced only when its text changes, so that a rerun of the generator does not
# redo the layout.
$(ECO_B_DIR)/patch.stamp: $(ECO_B_DIR)/roots/refuted.txt $(ECO_B_OUT)/synth/dir_tracker.v eco/change_b.v \
  eco/tap_patch.py eco/cone_patch.py | eco-b-base
	@$(eco_b_tap_patch) --new $(ECO_B_OUT)/synth/dir_tracker.v --refuted $(ECO_B_DIR)/roots/refuted.txt \
	  --scan-record $(ECO_B_BASE)/place.log --output $(ECO_B_DIR) > $(ECO_B_DIR)/patch.log 2>&1 \
	  || { cat $(ECO_B_DIR)/patch.log; rm -f $(ECO_B_DIR)/patch.tcl.new; exit 1; }
	@cat $(ECO_B_DIR)/patch.log
	@if cmp -s $(ECO_B_DIR)/patch.tcl.new $(ECO_B_DIR)/patch.tcl; then rm $(ECO_B_DIR)/patch.tcl.new; \
	  else mv $(ECO_B_DIR)/patch.tcl.new $(ECO_B_DIR)/patch.tcl; fi
	@touch $@

$(ECO_B_DIR)/patch.tcl: $(ECO_B_DIR)/patch.stamp ;

eco-b-patch: $(ECO_B_DIR)/patch.stamp

# A copy of the new logic whose sticky bit ignores the reset must be caught by the generator's
# own check against the new netlist.
eco-b-patch-faults: $(ECO_B_DIR)/roots/refuted.txt $(ECO_B_OUT)/synth/dir_tracker.v
	@mkdir -p $(ECO_B_DIR)/faults
	@sed 's/next (\.A(reset_n\[0\])/next (.A(keep)/' eco/change_b.v > $(ECO_B_DIR)/faults/change_b.v
	@sed 's|^logic = .*|logic = "$(ECO_B_DIR)/faults/change_b.v"|' eco/change_b.toml > $(ECO_B_DIR)/faults/change_b.toml
	@if cmp -s $(ECO_B_DIR)/faults/change_b.v eco/change_b.v; then \
	  echo "eco-b-patch-faults: the pin to spoil is not in eco/change_b.v"; exit 1; fi
	@if $(subst eco/change_b.toml,$(ECO_B_DIR)/faults/change_b.toml,$(eco_b_tap_patch)) \
	  --new $(ECO_B_OUT)/synth/dir_tracker.v --refuted $(ECO_B_DIR)/roots/refuted.txt \
	  --scan-record $(ECO_B_BASE)/place.log --output $(ECO_B_DIR)/faults > $(ECO_B_DIR)/faults/patch.log 2>&1; then \
	  echo "eco-b-patch-faults: a sticky bit without its reset was not caught"; exit 1; fi
	@grep -q 'the patched base differs from the new netlist' $(ECO_B_DIR)/faults/patch.log \
	  || { echo "eco-b-patch-faults: the generator failed for another reason"; cat $(ECO_B_DIR)/faults/patch.log; exit 1; }
	@echo "eco-b-patch-faults: caught: $$(cat $(ECO_B_DIR)/faults/patch.log | tail -1)"

# PATCHED NETLIST
# The patch alone, unplaced, against the patched RTL and against the base, before any layout is
# spent on it.
$(ECO_B_DIR)/patched.odb: $(ECO_B_DIR)/patch.tcl eco/patch_netlist.tcl | eco-b-base
	@INPUT=$(ECO_B_BASE)/7_finish.odb PATCH=$(ECO_B_DIR)/patch.tcl OUTPUT=$@ NETLIST=$(ECO_B_DIR)/patched.v \
	  $(layout_command) eco/patch_netlist.tcl > $(ECO_B_DIR)/patched.log 2>&1 \
	  || { tail -20 $(ECO_B_DIR)/patched.log; rm -f $@; exit 1; }

eco-b-patch-eq: $(ECO_B_DIR)/patched.odb
	@echo "eq dir_tracker patched netlist against change B"
	$(call equivalence_job,dir_tracker,$<,$(ECO_B_DIR)/eq_patch,$(ECO_B_RTL),$(ECO_B_OUT)/synth/stages)
	$(call equivalence_run,$(ECO_B_DIR)/eq_patch)

eco-b-patch-base-eq: $(ECO_B_DIR)/patched.odb $(ECO_B_DIR)/registers.txt
	@echo "eq dir_tracker patched netlist against the base"
	$(call equivalence_differences,dir_tracker,$(ECO_B_DIR)/base_plus.v,$(ECO_B_DIR)/base_eq_patch,$(RTL),$(ECO_B_BASE)/synth/stages,$(ECO_B_DIR)/patched.v,$(ECO_B_DIR)/base_eq_patch.txt)
	@$(call eco_same_points,$(ECO_B_DIR)/registers.txt,$(ECO_B_DIR)/base_eq_patch.txt)

# LAYOUT
# The patch goes into a copy of the finished tracker, only the new cells are placed, only the nets
# that they touch are routed, and only those cells and nets are repaired.
eco_b_layout_environment = DESIGN=dir_tracker BUILD=$(ECO_B_OUT) SDC=constraints/dir_tracker.func.sdc \
  INPUT=$(ECO_B_BASE)/7_finish.odb PATCH=$(ECO_B_DIR)/patch.tcl THREADS=$(THREADS) LAYOUT_HOOKS=$(layout_hooks)

$(ECO_B_OUT)/7_finish.odb: $(ECO_B_DIR)/patch.tcl flow/eco_patch.tcl flow/eco_steps.tcl flow/common.tcl \
  flow/dir_tracker.tcl $(layout_hooks) constraints/dir_tracker.func.sdc $(SDC_PIECES_dir_tracker) | eco-b-base
	@echo "eco dir_tracker (change B)"
	@start=$$(date +%s); $(eco_b_layout_environment) $(layout_command) flow/eco_patch.tcl > $(ECO_B_OUT)/eco.log 2>&1 \
	  || { tail -20 $(ECO_B_OUT)/eco.log; rm -f $@; exit 1; }; \
	  echo "eco: layout took $$(( $$(date +%s) - start )) s" >> $(ECO_B_OUT)/eco.log
	@grep -E '^(eco|base|placed|routed|round|incremental|full|finish): ' $(ECO_B_OUT)/eco.log

$(ECO_B_OUT)/dir_tracker.gds: $(ECO_B_OUT)/7_finish.odb flow/gds.py
	@echo "gds dir_tracker (change B)"
	@$(stream_command) @$(ECO_B_OUT)/7_finish.gds.args --out $@ > $(ECO_B_OUT)/gds.log 2>&1 \
	  || { tail -20 $(ECO_B_OUT)/gds.log; rm -f $@; exit 1; }
	@cat $(ECO_B_OUT)/gds.log

eco-b-layout: $(ECO_B_OUT)/7_finish.odb
eco-b-gds: $(ECO_B_OUT)/dir_tracker.gds

# EQUIVALENCE
eco-b-eq: $(ECO_B_OUT)/7_finish.odb
	@echo "eq dir_tracker change B layout"
	$(call equivalence_job,dir_tracker,$<,$(ECO_B_DIR)/eq,$(ECO_B_RTL),$(ECO_B_OUT)/synth/stages)
	$(call equivalence_run,$(ECO_B_DIR)/eq)

eco-b-base-eq: $(ECO_B_OUT)/7_finish.odb $(ECO_B_DIR)/registers.txt
	@echo "eq dir_tracker change B layout against the base"
	$(call equivalence_differences,dir_tracker,$(ECO_B_DIR)/base_plus.v,$(ECO_B_DIR)/base_eq,$(RTL),$(ECO_B_BASE)/synth/stages,$(ECO_B_OUT)/7_finish.eq.v,$(ECO_B_DIR)/base_eq.txt)
	@$(call eco_same_points,$(ECO_B_DIR)/registers.txt,$(ECO_B_DIR)/base_eq.txt)

# CHANGE COUNT
eco-b-count: $(ECO_B_OUT)/7_finish.odb | eco-b-base
	$(call eco_count,$(ECO_B_BASE)/7_finish.odb,$<,$(ECO_B_DIR)/count)

# Each fault case spoils a copy of the ECO layout. ECO_B_COUNT_BAD may name a whole ECO database
# that must fail as well.
eco-b-count-faults: $(ECO_B_OUT)/7_finish.odb | eco-b-base
	$(call eco_count_faults,$(ECO_B_BASE)/7_finish.odb,$<,$(ECO_B_DIR)/count_faults,$(ECO_B_COUNT_BAD))

# SCAN SHIFT
# The changed chain must shift through the two new registers: the chain trace and the shift bench
# run on the ECO netlist, against the scan record that the patch wrote.
eco-b-scan-shift: $(ECO_B_OUT)/7_finish.odb
	@$(MAKE) --no-print-directory scan-shift-dir_tracker BUILD=$(ECO_B_DIR) GLS=$(ECO_B_DIR)/gls \
	  GLS_RECORD_dir_tracker=$(ECO_B_DIR)/scan.log

eco-b: eco-b-gds eco-b-eq eco-b-base-eq eco-b-count eco-b-scan-shift
