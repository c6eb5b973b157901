# ECO BENCH
# The frozen RTL and bench stay as they are, and the late changes are patches.
# eco-sim applies them to a copy in $(BUILD)/eco and runs the whole bench there,
# the runs of the two changes included.
ECO_DIR := $(BUILD)/eco
ECO_RTL_PATCHES ?= eco/rtl_a.patch eco/rtl_b.patch
ECO_TEST_PATCHES ?= eco/tests_ab.patch
ECO_DOC_PATCHES ?= eco/doc_a.patch eco/doc_b.patch
ECO_RUNS ?= $(SIM_RUNS) cases_eco

.PHONY: eco-sim

# The patches apply without fuzz, so one that no longer fits the frozen files
# stops here rather than landing a few lines off.
eco-sim:
	@rm -rf $(ECO_DIR)
	@mkdir -p $(ECO_DIR)/doc
	@cp -r rtl tb $(ECO_DIR)/
	@cp doc/interface.rst $(ECO_DIR)/doc/
	@for file in $(ECO_RTL_PATCHES) $(ECO_TEST_PATCHES) $(ECO_DOC_PATCHES); do \
	  echo "patch $$file"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_DIR) < $$file \
	    > $(ECO_DIR)/patch.log 2>&1 || { cat $(ECO_DIR)/patch.log; exit 1; }; \
	done
	@rtl="$(ECO_DIR)/rtl/dir_pkg.sv $$(ls $(ECO_DIR)/rtl/*.sv | LC_ALL=C sort | grep -v '/dir_pkg\.sv$$' | tr '\n' ' ')"; \
	  bench="$$(ls $(ECO_DIR)/tb/*.sv | LC_ALL=C sort | tr '\n' ' ')"; \
	  $(MAKE) --no-print-directory sim-all SIM_DIR=$(ECO_DIR)/sim SIM_RUNS="$(ECO_RUNS)" SIM_RTL="$$rtl" \
	    SIM_FILES="$$rtl $(sort $(wildcard models/*.sv)) $$bench"

# CHANGE COUNT
# An ECO layout against its base by cell name, master and place: at most 400 cells added and at
# most 800 removed, resized or moved, fill aside. The clock tree's cells and nets, the macros and
# the pins must stay, and a clock net may only take new sinks.
ECO_ADDED_LIMIT := 400
ECO_MOVED_LIMIT := 800
ECO_COUNT_FAULTS := added moved clock pin macro

# $(call eco_list,DATABASE,LIST[,FAULT]) lists a database's cells, clock nets and pins.
eco_list = INPUT=$1 OUTPUT=$2 FAULT=$3 $(layout_command) eco/count_changes.tcl > $2.log 2>&1 \
  || { tail -5 $2.log; exit 1; }

# $(call eco_count,BASE,ECO,FOLDER) counts the ECO's changes into FOLDER/count.txt.
define eco_count
	@mkdir -p $3
	@$(call eco_list,$1,$3/base.list)
	@$(call eco_list,$2,$3/eco.list)
	@tclsh eco/count_changes.tcl $3/base.list $3/eco.list $(ECO_ADDED_LIMIT) $(ECO_MOVED_LIMIT) > $3/count.txt; \
	  status=$$?; cat $3/count.txt; exit $$status
endef

# $(call eco_count_faults,BASE,ECO,FOLDER,BAD) spoils the ECO's database once for each case, and
# the count must then fail with the line that names the fault. BAD, if given, is another ECO
# database that must fail the count as it is.
define eco_count_faults
	@mkdir -p $3
	@$(call eco_list,$1,$3/base.list)
	@for case in $(ECO_COUNT_FAULTS); do \
	  INPUT=$2 OUTPUT=$3/$$case.list FAULT=$$case $(layout_command) eco/count_changes.tcl > $3/$$case.list.log 2>&1 \
	    || { echo "count fault $$case: not injected"; tail -5 $3/$$case.list.log; exit 1; }; \
	  if tclsh eco/count_changes.tcl $3/base.list $3/$$case.list $(ECO_ADDED_LIMIT) $(ECO_MOVED_LIMIT) > $3/$$case.txt; then \
	    echo "count fault $$case: not caught"; exit 1; fi; \
	  expect=$$(case $$case in added) echo 'cells added, over';; moved) echo 'moved in all, over';; \
	    clock) echo 'clock-tree cell .* changed';; pin) echo 'pin .* changed';; macro) echo 'macro .* changed';; esac); \
	  grep -q "^FAIL count: .*$$expect" $3/$$case.txt \
	    || { echo "count fault $$case: failed for another reason"; cat $3/$$case.txt; exit 1; }; \
	  echo "count fault $$case: caught: $$(grep -m1 "^FAIL count: .*$$expect" $3/$$case.txt)"; \
	done
	@$(if $4,test -e $4 || { echo "count fault: no database $4"; exit 1; }; \
	  $(call eco_list,$4,$3/bad.list); \
	  if tclsh eco/count_changes.tcl $3/base.list $3/bad.list $(ECO_ADDED_LIMIT) $(ECO_MOVED_LIMIT) > $3/bad.txt; then \
	    echo "count fault: $4 was not caught"; exit 1; fi; \
	  echo "count fault $4: caught: $$(grep '^FAIL' $3/bad.txt | tr '\n' ' ')",true)
endef

# EQUIVALENCE WITH THE BASE
# $(call eco_same_points,EXPECTED,FOUND) passes when an ECO netlist differs from the base at
# exactly the points where the changed RTL's netlist differs from it.
eco_same_points = if cmp -s $1 $2; then echo "PASS: the points that differ from the base are the $$(wc -l < $1) of $1"; \
  else echo "FAIL: the points that differ from the base are not those of $1"; diff $1 $2 | head -20; exit 1; fi
