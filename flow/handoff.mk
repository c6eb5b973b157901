# HAND-OFF
# The block as the tile owner receives it, one folder a revision and level in build/handoff. Every
# file is made from the level's finished database and what stands beside it, which are inputs
# here and never made: a rule for them would let make lay a level out again. A missing input
# stops the target.
REVISION ?= base
HANDOFF_REVISIONS := base eco
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

ifeq ($(filter $(REVISION),$(HANDOFF_REVISIONS)),)
$(error REVISION is '$(REVISION)', and the hand-off knows $(HANDOFF_REVISIONS))
endif

# FINISHED DATABASES
# The netlist, the DEF, the GDS arguments and the partitions' GDS stand beside each database
# under the flow's names. Change A is laid out by eco/eco_a.mk, change B has no layout yet, and
# the top is changed by neither, so the ECO revision takes the base top with its own partitions.
HANDOFF_DATABASE_base_dir_bank := $(BUILD)/dir_bank/7_finish.odb
HANDOFF_DATABASE_base_dir_tracker := $(BUILD)/dir_tracker/7_finish.odb
HANDOFF_DATABASE_base_aweigh_dir := $(BUILD)/aweigh_dir/7_finish.odb
ECO_DATABASE_dir_bank ?= $(BUILD)/eco_a/dir_bank/7_finish.odb
ECO_DATABASE_dir_tracker ?= $(BUILD)/eco_b/dir_tracker/7_finish.odb
ECO_DATABASE_aweigh_dir ?= $(BUILD)/aweigh_dir/7_finish.odb
HANDOFF_DATABASE_eco_dir_bank = $(ECO_DATABASE_dir_bank)
HANDOFF_DATABASE_eco_dir_tracker = $(ECO_DATABASE_dir_tracker)
HANDOFF_DATABASE_eco_aweigh_dir = $(ECO_DATABASE_aweigh_dir)

handoff_database = $(HANDOFF_DATABASE_$1_$2)
handoff_beside = $(dir $(call handoff_database,$1,$2))$3
handoff_netlist = $(call handoff_beside,$1,$2,7_finish.v)
handoff_gds = $(call handoff_beside,$1,$2,$2.gds)
# The top's GDS is streamed here again, with its revision's partitions inside.
handoff_inputs = $(call handoff_database,$1,$2) $(call handoff_netlist,$1,$2) \
  $(if $(filter $(PARTITIONS),$2),$(call handoff_gds,$1,$2),$(call handoff_beside,$1,$2,7_finish.def) \
  $(call handoff_beside,$1,$2,7_finish.gds.args))

handoff_folder = $(BUILD)/handoff/$1
handoff_work = $(BUILD)/handoff/$1/work/$2
handoff_views = $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_folder,$1)/$2/$2.$(corner).lib) \
  $(call handoff_folder,$1)/$2/$2.lef
handoff_files = $(call handoff_views,$1,$2) $(call handoff_folder,$1)/$2/$2.gds $(call handoff_folder,$1)/$2/$2.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_folder,$1)/$2/$2.$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(call handoff_folder,$1)/$2/$2.$(mode).sdc)

# The top's views, SDC and GDS read its revision's partition views.
handoff_partition_views = $(if $(filter aweigh_dir,$2),$(foreach level,$(PARTITIONS),$(call handoff_views,$1,$(level))))

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_REVISIONS)) $(addsuffix -inputs,$(addprefix handoff-,$(HANDOFF_REVISIONS)))
handoff: handoff-$(REVISION)

define handoff_rules
# INPUTS
# The stamp holds the content of the level's inputs, so every later step is redone when the
# database changes and never for a new date alone.
$(call handoff_work,$1,$2)/inputs.sha256: FORCE
	@for file in $(call handoff_inputs,$1,$2); do \
	  test -f $$$$file || { echo "FAIL handoff $1 $2: no $$$$file, and the hand-off makes no layout"; exit 1; }; \
	done
	$$(call stamp,$$@,$(call handoff_inputs,$1,$2),handoff $1 $2)

$(call handoff_folder,$1)/$2/$2.lef: $(call handoff_folder,$1)/$2/$2.slow.lib
	@test -f $$@ || { echo "FAIL handoff $1 $2: the slow views session wrote no LEF"; exit 1; }

# NETLIST
$(call handoff_folder,$1)/$2/$2.v: $(call handoff_work,$1,$2)/inputs.sha256
	@mkdir -p $$(@D)
	cp $(call handoff_netlist,$1,$2) $$@

# SPEF
# The kit's rules file holds one extraction model with no corner or temperature of its own, so
# the level is extracted once and each corner's SPEF is a copy of that extraction.
$(call handoff_work,$1,$2)/spef.sha256: $(call handoff_work,$1,$2)/inputs.sha256 FORCE
	$$(call stamp,$$@,$$< flow/spef.tcl flow/common.tcl $$(extraction_rules),spef $$(layout_command) $$(layout_version))

$(call handoff_work,$1,$2)/$2.spef: $(call handoff_work,$1,$2)/spef.sha256
	@echo "handoff $1 spef $2"
	@INPUT=$(call handoff_database,$1,$2) OUTPUT=$$@ THREADS=$(THREADS) $$(layout_command) flow/spef.tcl \
	  > $(call handoff_work,$1,$2)/spef.log 2>&1 || { tail -20 $(call handoff_work,$1,$2)/spef.log; rm -f $$@; exit 1; }

endef

# VIEWS
# The flow's views script, one corner a session, with the LEF from the slow session. The abstract
# writer covers the top's bounding box, notch included, on every layer. The top's obstructions
# are therefore cut to its outline from the DEF, and Pad is left to the tile over the block,
# since the top draws nothing there and the tile's bumps reach its M9 feed points through it.
HANDOFF_TILE_LAYERS := Pad
handoff_outline = $(if $(filter aweigh_dir,$2),$(if $(filter slow,$3),$4))

define handoff_view_rules
$(call handoff_work,$1,$2)/views.$3.sha256: $(call handoff_work,$1,$2)/inputs.sha256 $(call handoff_partition_views,$1,$2) FORCE
	$$(call stamp,$$@,$$< flow/views.tcl flow/common.tcl flow/$2.tcl $(layout_hooks) constraints/$2.func.sdc \
	  $(SDC_PIECES_$2) $(call handoff_partition_views,$1,$2) $(call handoff_outline,$1,$2,$3,flow/outline_lef.py), \
	  views $3 $$(layout_command) $$(layout_version) $(call handoff_outline,$1,$2,$3,$(HANDOFF_TILE_LAYERS)))

$(call handoff_folder,$1)/$2/$2.$3.lib: $(call handoff_work,$1,$2)/views.$3.sha256
	@echo "handoff $1 views $2 $3"
	@mkdir -p $$(@D)
	@DESIGN=$2 BUILD=$(call handoff_folder,$1)/$2 SDC=constraints/$2.func.sdc INPUT=$(call handoff_database,$1,$2) \
	  THREADS=$(THREADS) LAYOUT_HOOKS=$(layout_hooks) CORNER=$3 PARTITION_VIEWS=1 $$(layout_command) flow/views.tcl \
	  > $(call handoff_work,$1,$2)/views.$3.log 2>&1 \
	  || { tail -20 $(call handoff_work,$1,$2)/views.$3.log; rm -f $$@; exit 1; }
	$(call handoff_outline,$1,$2,$3,@python3 flow/outline_lef.py --def $(call handoff_beside,$1,$2,7_finish.def) \
	  --lef $(call handoff_folder,$1)/$2/$2.lef $(addprefix --free ,$(HANDOFF_TILE_LAYERS)) || { rm -f $$@; exit 1; })

$(call handoff_folder,$1)/$2/$2.$3.spef: $(call handoff_work,$1,$2)/$2.spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# SDC
# Each mode's constraints as the timer holds them once read on the finished layout, with every
# sourced piece and port budget written out.
define handoff_sdc_rules
$(call handoff_work,$1,$2)/sdc.$3.sha256: $(call handoff_work,$1,$2)/inputs.sha256 $(call handoff_partition_views,$1,$2) FORCE
	$$(call stamp,$$@,$$< flow/handoff_sdc.tcl flow/common.tcl flow/$2.tcl constraints/$2.$3.sdc $(SDC_PIECES_$2) \
	  constraints/scan_chains.tcl rtl/dir_pkg.sv $(call handoff_partition_views,$1,$2),sdc $3 $$(layout_command) $$(layout_version))

$(call handoff_folder,$1)/$2/$2.$3.sdc: $(call handoff_work,$1,$2)/sdc.$3.sha256
	@echo "handoff $1 sdc $2 $3"
	@mkdir -p $$(@D)
	@DESIGN=$2 BUILD=$(call handoff_folder,$1)/$2 SDC=constraints/$2.$3.sdc INPUT=$(call handoff_database,$1,$2) \
	  OUTPUT=$$@ THREADS=$(THREADS) $$(layout_command) flow/handoff_sdc.tcl > $(call handoff_work,$1,$2)/sdc.$3.log 2>&1 \
	  || { tail -20 $(call handoff_work,$1,$2)/sdc.$3.log; rm -f $$@; exit 1; }
endef

# GDS
# A partition's GDS is its revision's own. The top's is streamed again from its DEF with the
# revision's partition views and layouts in place of those that the finish stage named.
define handoff_partition_gds
$(call handoff_folder,$1)/$2/$2.gds: $(call handoff_work,$1,$2)/inputs.sha256
	@mkdir -p $$(@D)
	cp $(call handoff_gds,$1,$2) $$@
endef

handoff_stream_inputs = $(call handoff_work,$1,aweigh_dir)/inputs.sha256 \
  $(foreach level,$(PARTITIONS),$(call handoff_work,$1,$(level))/inputs.sha256 $(call handoff_folder,$1)/$(level)/$(level).lef)

define handoff_top_gds
$(call handoff_work,$1,aweigh_dir)/gds.sha256: $(handoff_stream_inputs) FORCE
	$$(call stamp,$$@,$(handoff_stream_inputs) flow/gds.py,gds $$(stream_command))

$(call handoff_folder,$1)/aweigh_dir/aweigh_dir.gds: $(call handoff_work,$1,aweigh_dir)/gds.sha256
	@echo "handoff $1 gds aweigh_dir"
	@mkdir -p $$(@D)
	@awk 'NR % 2 == 1 { option = $$$$0; next } \
	  option == "--def" { $$$$0 = "$(call handoff_beside,$1,aweigh_dir,7_finish.def)" } \
	  option ~ /^--(lef|gds)$$$$/ && $$$$0 ~ /(^|\/)($(subst $(space),|,$(PARTITIONS)))\.(lef|gds)$$$$/ { next } \
	  { print option; print $$$$0 }' $(call handoff_beside,$1,aweigh_dir,7_finish.gds.args) \
	  > $(call handoff_work,$1,aweigh_dir)/gds.args
	@$$(stream_command) @$(call handoff_work,$1,aweigh_dir)/gds.args \
	  $(foreach level,$(PARTITIONS),--lef $(call handoff_folder,$1)/$(level)/$(level).lef --gds $(call handoff_gds,$1,$(level))) \
	  --out $$@ > $(call handoff_work,$1,aweigh_dir)/gds.log 2>&1 \
	  || { tail -20 $(call handoff_work,$1,aweigh_dir)/gds.log; rm -f $$@; exit 1; }
	@cat $(call handoff_work,$1,aweigh_dir)/gds.log
endef

# PINS
# A revision other than the base must keep every pin of the partitions' base views, with which
# the top was laid out. Those are named only here, so that no view rule of the flow can start, and
# the comparison runs at every call, since it reads them by content.
handoff_base_lefs = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(level).lef)

define handoff_pins
$(call handoff_work,$1,pins)/partition_pins.rst: $(foreach level,$(PARTITIONS),$(call handoff_folder,$1)/$(level)/$(level).lef) FORCE
	@for file in $(handoff_base_lefs); do \
	  test -f $$$$file || { echo "FAIL handoff $1 pins: no $$$$file"; exit 1; }; \
	done
	@mkdir -p $$(@D)
	@tclsh flow/pin_table.tcl $$@.new $(foreach level,$(PARTITIONS),$(level) $(BUILD)/$(level)/$(level).lef) \
	  -revision $1 $(foreach level,$(PARTITIONS),$(level) $(call handoff_folder,$1)/$(level)/$(level).lef) \
	  || { rm -f $$@.new; echo "FAIL handoff $1 pins: the partitions' pins differ from the base views"; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
	@echo "handoff $1 pins: every pin of $(PARTITIONS) as in the base views"
endef

# MANIFEST
# One sha256 line a file, paths from the revision's folder (sha256sum -c manifest.sha256 there),
# and the inputs that each level came from beside it.
define handoff_manifest
$(call handoff_folder,$1)/manifest.sha256: $(foreach level,$(LEVELS),$(call handoff_files,$1,$(level))) \
  $(if $(filter-out base,$1),$(call handoff_work,$1,pins)/partition_pins.rst)
	@cd $(call handoff_folder,$1) && sha256sum $(foreach level,$(LEVELS),$(patsubst $(call handoff_folder,$1)/%,%,$(call handoff_files,$1,$(level)))) \
	  > manifest.sha256.new && mv manifest.sha256.new manifest.sha256
	@cat $(foreach level,$(LEVELS),$(call handoff_work,$1,$(level))/inputs.sha256.files) > $(call handoff_folder,$1)/inputs.sha256
	@cd $(call handoff_folder,$1) && ls -l $(foreach level,$(LEVELS),$(patsubst $(call handoff_folder,$1)/%,%,$(call handoff_files,$1,$(level)))) \
	  | awk '{ printf "%14d  %s\n", $$$$5, $$$$9 }'
	@echo "handoff $1: $(call handoff_folder,$1)/manifest.sha256"

# Every input is looked for first, so that a missing one stops the target before any session.
handoff-$1-inputs:
	@status=0; \
	for file in $(foreach level,$(LEVELS),$(call handoff_inputs,$1,$(level))); do \
	  test -f $$$$file || { echo "FAIL handoff $1: no $$$$file, and the hand-off makes no layout"; status=1; }; \
	done; exit $$$$status

handoff-$1: handoff-$1-inputs $(call handoff_folder,$1)/manifest.sha256
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(revision),$(level)))))
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_view_rules,$(revision),$(level),$(corner))))))
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES), \
  $(eval $(call handoff_sdc_rules,$(revision),$(level),$(mode))))))
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(PARTITIONS),$(eval $(call handoff_partition_gds,$(revision),$(level)))))
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_top_gds,$(revision))))
$(foreach revision,$(filter-out base,$(HANDOFF_REVISIONS)),$(eval $(call handoff_pins,$(revision))))
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_manifest,$(revision))))
