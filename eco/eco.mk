# ECO BENCH
# The frozen RTL and bench stay as they are, and the late changes are patches.
# eco-sim applies them to a copy in $(BUILD)/eco and runs the whole bench there,
# the runs of the two changes included.
ECO_DIR := $(BUILD)/eco
ECO_RTL_PATCHES ?= eco/rtl_a.patch eco/rtl_b.patch
ECO_TEST_PATCHES ?= eco/tests_ab.patch
ECO_DOC_PATCHES ?= eco/doc_a.patch eco/doc_b.patch
ECO_RUNS ?= $(SIM_RUNS) victim_chain stray_ack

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
