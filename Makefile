LEVELS := dir_bank dir_tracker aweigh_dir
PARTITIONS := dir_bank dir_tracker
STAGES := synth floorplan pdn place cts route repair eco finish
# The layouts follow the thread count, and the router takes no more threads than the machine has
# cores: with 8 asked on a machine of 4, the top came out another layout. Every layout is made
# with 4 threads, which CI's machine has, and a machine with fewer stops here.
THREADS := 4
CORES := $(shell nproc)
ifneq ($(shell test $(CORES) -ge $(THREADS) && echo enough),enough)
$(error THREADS is $(THREADS) but this machine gives $(CORES) cores, and the layouts would differ)
endif
BUILD := build

RTL := rtl/dir_pkg.sv $(filter-out rtl/dir_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.DELETE_ON_ERROR:
.PHONY: all FORCE $(STAGES) eq views gds $(foreach stage,$(STAGES) eq gds,$(addprefix $(stage)-,$(LEVELS))) \
  $(addprefix views-,$(PARTITIONS))
all: place

include tools/tools.mk
-include tools/sim.mk
include model/model.mk
include checks/checks.mk
-include checks/fifo.mk
-include tools/gls.mk
-include checks/timing.mk
-include eco/eco.mk
-include eco/eco_a.mk
-include eco/eco_b.mk

# LEVELS
CLOCKS_dir_bank := core_clk
CLOCKS_dir_tracker := core_clk
CLOCKS_aweigh_dir := core_clk fabric_clk
RESETS_dir_bank := core_rst_n
RESETS_dir_tracker := core_rst_n
RESETS_aweigh_dir := core_rst_n fabric_rst_n
BLACKBOXES_aweigh_dir := dir_bank dir_tracker
SDC_PIECES_dir_bank := constraints/partition.sdc constraints/derates.sdc
SDC_PIECES_dir_tracker := constraints/partition.sdc constraints/derates.sdc
SDC_PIECES_aweigh_dir := constraints/top.sdc constraints/derates.sdc

# The top is laid out around the finished partitions, from their abstracts and slow views. It
# once started from views written at their placement, which the finished views overwrote while
# the top was placed, so its layout followed make's order.
BLOCKS_aweigh_dir := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(level).lef $(BUILD)/$(level)/$(level).slow.lib)

# STAGES
# Each layout stage reads the database of the stage before and saves its own, with a DEF beside it.
database_floorplan := 2_floorplan
database_pdn := 3_pdn
database_place := 4_place
database_cts := 5_cts
database_route := 6_route
database_repair := 6_repair
database_eco := 6_eco
database_finish := 7_finish
previous_floorplan := synth
previous_pdn := floorplan
previous_place := pdn
previous_cts := place
previous_route := cts
previous_repair := route
previous_eco := repair
previous_finish := eco
scripts_floorplan := flow/floorplan.tcl flow/scan.tcl
scripts_pdn := flow/pdn.tcl
scripts_place := flow/place.tcl flow/scan.tcl
# From the clock tree on, the stages also source the router's hooks, passed in LAYOUT_HOOKS.
scripts_cts := flow/cts.tcl $(layout_hooks)
scripts_route := flow/route.tcl $(layout_hooks)
scripts_repair := flow/repair.tcl $(layout_hooks)
scripts_eco := flow/repair.tcl $(layout_hooks)
scripts_finish := flow/finish.tcl $(layout_hooks)

# output of stage $2 at level $1
output = $(if $(filter synth,$2),$(BUILD)/$1/synth/$1.v,$(BUILD)/$1/$(database_$2).odb)

# HASH STAMPS
# A stage's stamp holds the hash of its command and of the content of its inputs. It is rewritten
# only when that hash changes, so make redoes a stage on new content and never on a new date alone.
define stamp
	@mkdir -p $(dir $1)
	@sha256sum $2 > $1.files
	@{ echo '$(strip $3)'; cat $1.files; } | sha256sum > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; echo "$1: inputs changed"; fi
endef

# SYNTHESIS
define synthesis_rules
synth_environment_$1 = DESIGN=$1 BUILD=$(BUILD)/$1 SDC=constraints/$1.func.sdc THREADS=$(THREADS) \
  RTL="$(RTL)" BLACKBOXES="$(BLACKBOXES_$1)" RESETS="$(RESETS_$1)"
synth_inputs_$1 = $(RTL) tools/synth.tcl tools/cell_counts.tcl flow/common.tcl constraints/$1.func.sdc $(SDC_PIECES_$1)

$(BUILD)/$1/stamps/synth.sha256: FORCE
	$$(call stamp,$$@,$$(synth_inputs_$1),$$(synth_environment_$1) $$(synthesis_command) $$(synthesis_version))

$(BUILD)/$1/synth/$1.v: $(BUILD)/$1/stamps/synth.sha256
	@mkdir -p $(BUILD)/$1/synth
	@echo "synth $1"
	@$$(synth_environment_$1) $$(synthesis_command) > $(BUILD)/$1/synth/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$1/synth/synth.log; rm -f $$@; exit 1; }
	@$$(call synthesis_slack,$(BUILD)/$1/synth/synth.log) > $(BUILD)/$1/synth/slack.txt
	@cat $(BUILD)/$1/synth/cells.txt $(BUILD)/$1/synth/slack.txt

synth-$1: $(BUILD)/$1/synth/$1.v
endef

# LAYOUT
# The ECO stage repairs the routed layout once a corner, each in a session with only that corner
# loaded: hold at the fast corner first, then setup and hold at the slow one.
define eco_passes
	@$(layout_environment_$1_eco) CORNER=fast OUTPUT=$(BUILD)/$1/6_eco_fast $(layout_command) flow/repair.tcl \
	  > $(BUILD)/$1/eco.fast.log 2>&1 || { tail -20 $(BUILD)/$1/eco.fast.log; exit 1; }
	@$(layout_environment_$1_eco) INPUT=$(BUILD)/$1/6_eco_fast.odb CORNER=slow OUTPUT=$(BUILD)/$1/6_eco \
	  $(layout_command) flow/repair.tcl > $(BUILD)/$1/eco.slow.log 2>&1 \
	  || { tail -20 $(BUILD)/$1/eco.slow.log; rm -f $(BUILD)/$1/6_eco.odb; exit 1; }
endef

define layout_rules
layout_environment_$1_$2 = DESIGN=$1 BUILD=$(BUILD)/$1 NETLIST=$(BUILD)/$1/synth/$1.v SDC=constraints/$1.func.sdc \
  INPUT=$(call output,$1,$(previous_$2)) THREADS=$(THREADS) \
  $(if $(filter $(layout_hooks),$(scripts_$2)),LAYOUT_HOOKS=$(layout_hooks))
layout_inputs_$1_$2 = $(call output,$1,$(previous_$2)) flow/common.tcl flow/$1.tcl $(scripts_$2) \
  constraints/$1.func.sdc $(SDC_PIECES_$1) $(if $(filter floorplan,$2),$(BLOCKS_$1)) \
  $(if $(filter cts route repair eco finish,$2),$(VIEWS_$1))

$(BUILD)/$1/stamps/$2.sha256: $(call output,$1,$(previous_$2)) $(if $(filter floorplan,$2),$(BLOCKS_$1)) FORCE
	$$(call stamp,$$@,$$(layout_inputs_$1_$2),$$(layout_environment_$1_$2) $$(layout_command) $$(layout_version))

$(call output,$1,$2): $(BUILD)/$1/stamps/$2.sha256
	@echo "$2 $1"
	$(if $(filter eco,$2),$$(call eco_passes,$1),@$$(layout_environment_$1_$2) $$(layout_command) flow/$2.tcl \
	  > $(BUILD)/$1/$2.log 2>&1 || { tail -20 $(BUILD)/$1/$2.log; rm -f $$@; exit 1; })

$2-$1: $(call output,$1,$2)
endef

# VIEWS AND GDS
# A partition's LEF and its Liberty at each corner come from its finished layout, each corner in a
# session of its own. The GDS merges the finished DEF with the cells' layouts, and the top's with
# those of the partitions.
VIEW_CORNERS := slow typical fast
define view_rules
$(BUILD)/$1/$1.$2.lib: $(call output,$1,finish) flow/views.tcl flow/common.tcl flow/$1.tcl $(layout_hooks) $(SDC_PIECES_$1)
	@echo "views $1 $2"
	@DESIGN=$1 BUILD=$(BUILD)/$1 SDC=constraints/$1.func.sdc INPUT=$(call output,$1,finish) THREADS=$(THREADS) \
	  LAYOUT_HOOKS=$(layout_hooks) CORNER=$2 PARTITION_VIEWS=1 $$(layout_command) flow/views.tcl > $(BUILD)/$1/views.$2.log 2>&1 \
	  || { tail -20 $(BUILD)/$1/views.$2.log; rm -f $$@; exit 1; }
endef

define finish_rules
$(BUILD)/$1/$1.gds: $(call output,$1,finish) flow/gds.py
	@echo "gds $1"
	@$$(stream_command) @$(BUILD)/$1/7_finish.gds.args --out $$@ > $(BUILD)/$1/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$1/gds.log; rm -f $$@; exit 1; }

$(BUILD)/$1/$1.lef: $(BUILD)/$1/$1.slow.lib
views-$1: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$1/$1.$(corner).lib) $(BUILD)/$1/$1.lef
gds-$1: $(BUILD)/$1/$1.gds
endef

# The top's later stages time the partitions by their finished views, and its GDS takes theirs.
# The views' contents count in those stages' stamps.
VIEWS_aweigh_dir := $(foreach level,$(PARTITIONS),$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(level)/$(level).$(corner).lib))
$(BUILD)/aweigh_dir/stamps/cts.sha256 $(BUILD)/aweigh_dir/stamps/route.sha256 $(BUILD)/aweigh_dir/stamps/repair.sha256 \
  $(BUILD)/aweigh_dir/stamps/eco.sha256 $(BUILD)/aweigh_dir/stamps/finish.sha256: $(VIEWS_aweigh_dir)
$(BUILD)/aweigh_dir/aweigh_dir.gds: $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(level).gds)

$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,$(filter-out synth,$(STAGES)),$(eval $(call layout_rules,$(level),$(stage)))))
$(foreach stage,$(STAGES),$(eval $(stage): $(addprefix $(stage)-,$(LEVELS))))
$(foreach level,$(PARTITIONS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rules,$(level),$(corner)))))
$(foreach level,$(LEVELS),$(eval $(call finish_rules,$(level))))
views: $(addprefix views-,$(PARTITIONS))
gds: $(addprefix gds-,$(LEVELS))

# EQUIVALENCE
# The last netlist of the flow, from EQ_STAGE, against the RTL.
EQ_STAGE ?= place
define equivalence_rules
eq-$1: $(call output,$1,$(EQ_STAGE))
	@echo "eq $1 ($(EQ_STAGE))"
	$$(call equivalence,$1,$(call output,$1,$(EQ_STAGE)))
endef
$(foreach level,$(LEVELS),$(eval $(call equivalence_rules,$(level))))
eq: $(addprefix eq-,$(LEVELS))

# PICTURES
# A layout picture of a stage's DEF, drawn by OpenROAD without a display.
PICTURE_STAGE ?= 4_place
picture-%:
	DESIGN=$* BUILD=$(BUILD)/$* STAGE=$(PICTURE_STAGE) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/picture.log; exit 1; }

# EARLY TRIALS
# The IR trial of one bank and the global route of the top, on their placed databases.
trial-ir: $(call output,dir_bank,place)
	DESIGN=dir_bank BUILD=$(BUILD)/dir_bank SDC=constraints/dir_bank.func.sdc \
	  $(layout_command) flow/trial_ir.tcl > $(BUILD)/dir_bank/trial_ir.log 2>&1
	@grep -E "Worstcase voltage|Average IR drop|Worstcase IR drop|Percentage drop" $(BUILD)/dir_bank/trial_ir.log

trial-groute: $(call output,aweigh_dir,place)
	DESIGN=aweigh_dir BUILD=$(BUILD)/aweigh_dir SDC=constraints/aweigh_dir.func.sdc \
	  $(layout_command) flow/trial_groute.tcl > $(BUILD)/aweigh_dir/trial_groute.log 2>&1
	@grep -E "Total overflow|overflow|Routing resources analysis" $(BUILD)/aweigh_dir/trial_groute.log | tail -12

# CI
# Every landing: the bench with its coverage and mutants at every level, the flow at full size
# (every level through detailed routing, repair and fill, and the partitions to their GDS), the
# early sign-off of each placed DEF, equivalence of the last netlist, the floorplan check, the
# flow's own gate and the project's checks of the finished netlists.
CI_STAGE_dir_bank := finish
CI_STAGE_dir_tracker := finish
CI_STAGE_aweigh_dir := finish
SIGNOFF := signoff

.PHONY: ci ci-function ci-flow ci-early ci-gate ci-eq ci-checks signoff pin-table
ci: ci-function ci-flow

ci-function:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/$$level.ci -j $(THREADS) \
	    || exit 1; \
	done

ci-flow:
	$(MAKE) --no-print-directory $(foreach level,$(LEVELS),$(CI_STAGE_$(level))-$(level)) views gds-dir_bank gds-dir_tracker
	$(MAKE) --no-print-directory ci-eq
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory ci-early
	$(MAKE) --no-print-directory ci-gate
	$(MAKE) --no-print-directory ci-checks

ci-eq:
	@for level in $(LEVELS); do \
	  stage=$$(case $$level in dir_bank) echo $(CI_STAGE_dir_bank);; dir_tracker) echo $(CI_STAGE_dir_tracker);; \
	    *) echo $(CI_STAGE_aweigh_dir);; esac); \
	  $(MAKE) --no-print-directory eq-$$level EQ_STAGE=$$stage || exit 1; \
	done

ci-early:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --early $(BUILD)/$$level/$(database_place).def \
	    --out $(BUILD)/signoff/$$level.early -j $(THREADS) || exit 1; \
	done

ci-gate:
	@status=0; \
	for level in $(LEVELS); do \
	  stage=$$(case $$level in dir_bank) echo $(CI_STAGE_dir_bank);; dir_tracker) echo $(CI_STAGE_dir_tracker);; \
	    *) echo $(CI_STAGE_aweigh_dir);; esac); \
	  tclsh checks/flow_gate.tcl $$level $$stage $(BUILD)/$$level/$$stage.log || status=1; \
	  netlist=$$(ls -t $(BUILD)/$$level/[0-9]_*.v | head -1); \
	  tclsh checks/vt_share.tcl $$level $$netlist || status=1; \
	done; exit $$status

# The project's checks of the finished levels. Each runs when an earlier one fails.
CI_CHECKS := scan-shift reset-x flat-timing clock-report check-vt-share prove-fifo
ci-checks:
	@status=0; \
	for check in $(CI_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; exit $$status

# SIGN-OFF
# From a clean checkout: every level to its GDS, a whole sign-off run of each level in turn
# (the partitions first, since the top's run reads theirs), then the project's own scripts.
# Every step runs when an earlier one fails, and the target fails at the end.
SIGNOFF_JOBS ?= 3
PROJECT_CHECKS := $(CI_CHECKS) check-floorplan check-power-sources check-ir-spread

signoff:
	$(MAKE) --no-print-directory gds views
	@status=0; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# HAND-OFF
include flow/handoff.mk

# PIN TABLES
# The partitions' pin order for the top, written from their LEF views into doc/. The LEF views
# of each revision in PIN_REVISIONS, written by the hand-off, must keep every pin of the base.
PIN_REVISIONS ?= eco
pin-table: $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(level).lef) \
  $(foreach revision,$(PIN_REVISIONS),$(foreach level,$(PARTITIONS),$(BUILD)/handoff/$(revision)/$(level)/$(level).lef))
	tclsh flow/pin_table.tcl doc/partition_pins.rst $(foreach level,$(PARTITIONS),$(level) $(BUILD)/$(level)/$(level).lef) \
	  $(foreach revision,$(PIN_REVISIONS),-revision $(revision) \
	    $(foreach level,$(PARTITIONS),$(level) $(BUILD)/handoff/$(revision)/$(level)/$(level).lef))
