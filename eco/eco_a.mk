# CHANGE A ON THE FROZEN BANK
# The routed bank stays as built. Change A is synthesized from a patched copy of the RTL, and the
# changed registers' cones are patched into a copy of the finished layout. The base files are read
# and never made here: a rule for them would let make rebuild the frozen bank.
ECO_A_DIR := $(BUILD)/eco_a
ECO_A_BASE := $(BUILD)/dir_bank
ECO_A_OUT := $(ECO_A_DIR)/dir_bank
ECO_A_RTL := $(patsubst rtl/%,$(ECO_A_DIR)/rtl/%,$(RTL))
ECO_A_PREFIX := eco_a_

.PHONY: eco-a eco-a-rtl eco-a-synth eco-a-points eco-a-patch eco-a-layout eco-a-gds eco-a-eq \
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

# CHANGED REGISTERS
# The base layout against the patched RTL. The check must fail, and its differing compare points
# are the registers whose cones change. A pass or an undecided run stops here.
$(ECO_A_DIR)/registers.txt: $(ECO_A_OUT)/synth/dir_bank.v | eco-a-base
	@echo "eq dir_bank base against change A"
	$(call equivalence_differences,dir_bank,$(ECO_A_BASE)/7_finish.odb,$(ECO_A_DIR)/points,$(ECO_A_RTL),$(ECO_A_OUT)/synth/stages,$(ECO_A_OUT)/synth/dir_bank.v,$@)

eco-a-points: $(ECO_A_DIR)/registers.txt
