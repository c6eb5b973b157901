FIFO_PROOF := $(BUILD)/fifo_proof
FIFO_CASES ?= tests/cases/fifo_proof
FIFO_RTL := rtl/dir_pkg.sv rtl/top_bridge.sv rtl/top_async_fifo.sv rtl/sync_cell.sv rtl/clock_gate.sv \
  models/ICGx1_ASAP7_75t_R.sv
FIFO_SETS := gray slots data
FIFO_INDUCTION_DEPTH := 4
FIFO_TRACE_DEPTH := 32
# A run that takes longer than this many seconds fails.
FIFO_LIMIT := 300

fifo_reader := read_slang

.PHONY: prove-fifo prove-fifo-faults

# INSTANCES
# The bridge is elaborated and each FIFO instance's width and address width are read off its
# ports, so that the proofs follow the parameters that the bridge really gives.
fifo_bridge_ports = $(fifo_reader) $(FIFO_RTL) --top top_bridge --keep-hierarchy; \
  tee -q -o $(FIFO_PROOF)/ports.txt portlist top_async_fifo$$top_bridge.*

$(FIFO_PROOF)/instances.txt: FORCE
	@mkdir -p $(FIFO_PROOF)
	@yosys -q -l $(FIFO_PROOF)/instances.log -p '$(fifo_bridge_ports)' > /dev/null 2>&1 \
	  || { echo "FAIL fifo instances: the bridge did not elaborate, see $(FIFO_PROOF)/instances.log"; exit 1; }
	@awk '/^module / { name = $$2; sub(/.*\.u_/, "", name); sub(/_fifo$$/, "", name) } \
	  / write_data$$/ { split($$2, range, /[^0-9]+/); width[name] = range[2] + 1 } \
	  / write_count$$/ { split($$2, range, /[^0-9]+/); address[name] = range[2] } \
	  END { for (name in width) print name, width[name], address[name] }' $(FIFO_PROOF)/ports.txt | sort > $@
	@[ $$(wc -l < $@) -eq 2 ] && grep -q '^request ' $@ && grep -q '^response ' $@ \
	  || { echo "FAIL fifo instances: expected request and response in the bridge, found '$$(cat $@)'"; exit 1; }

# ONE RUN
# $(call fifo_run,DIR,MODE,DEPTH,TOP,PARAMETERS,SET,LABEL) runs harness TOP from the sources in
# DIR/src and prints one verdict line with its wall time. MODE is prove, bmc or cover, and SET
# is a property set or reach. Only sby's own PASS counts, so a failed, undecided or timed-out
# run fails. Every property of the set that TOP labels must also be in the model, or one could
# have been dropped without a word.
fifo_sources = $(addprefix $1/src/,fifo_proof.sv $(notdir $(FIFO_RTL)))

define fifo_run
dir=$1; \
{ printf '[options]\nmode %s\ndepth %s\nmulticlock on\ntimeout $(FIFO_LIMIT)\n\n' $2 $3; \
  printf '[engines]\nsmtbmc yices\n\n[script]\n'; \
  printf '$(fifo_reader) %s --top %s %s\n' "$5" $4 "$(notdir $(call fifo_sources,$$dir))"; \
  printf 'prep -flatten -top %s\n\n[files]\n' $4; \
  for file in $(call fifo_sources,$$dir); do realpath $$file; done; } > $$dir/proof.sby; \
start=$$(date +%s.%N); \
timeout $$(($(FIFO_LIMIT) + 60)) sby -f -d $$dir/proof $$dir/proof.sby > $$dir/sby.log 2>&1; \
status=$$?; \
seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f", $$2 - $$1 }'); \
verdict=$$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' $$dir/sby.log | tail -1); \
failed=$$(grep -m1 -o 'failed assertion [^ ]*' $$dir/sby.log | sed 's/.*[.\\]//'); \
unreached=$$(grep -m1 -o 'unreached cover statement [^ ]*' $$dir/sby.log | sed 's/.*[.\\]//'); \
prefix=$6; \
if [ $$prefix = reach ]; then kind=cover; else kind=assert; fi; \
expected=$$(awk -v top="$4" '$$0 == "module " top, /^endmodule/' $$dir/src/fifo_proof.sv | grep -c -E "^ *$${prefix}_[a-z_]+: $$kind"); \
found=$$(grep -c -E "cell .$$kind .*[.\\]$${prefix}_[a-z_]+$$" $$dir/proof/model/design_prep.il 2>/dev/null); \
found=$${found:-0}; \
if [ $$status -eq 0 ] && [ "$$verdict" = PASS ] && [ $$expected -gt 0 ] && [ "$$expected" -eq "$$found" ]; then \
  echo "PASS fifo $7: $2 at depth $3, $$found $${prefix}_* $$kind statements ($$seconds s)"; \
else \
  echo "FAIL fifo $7: $2 $${verdict:-gave no verdict} (exit $$status)$${failed:+, $$failed failed}$${unreached:+, $$unreached not reached}, $$found of $$expected $${prefix}_* $$kind statements ($$seconds s), see $$dir/sby.log"; \
  false; \
fi
endef

# $(call fifo_parameters,SET,WIDTH,ADDR_W) selects a set in the FIFO harness.
fifo_parameters = -G WIDTH=$2 -G ADDR_W=$3 -G CHECK_GRAY=$(if $(filter gray,$1),1,0) \
  -G CHECK_SLOTS=$(if $(filter slots,$1),1,0) -G CHECK_DATA=$(if $(filter data,$1),1,0)

# PROOFS
# Each property set at each instance's parameters by k-induction, then the bridge's writers
# against the rule that the FIFO proofs assume. Each harness also runs in cover mode, where it
# must reach a full FIFO, a pointer wrap and a tracked word popped after the FIFO was full, or
# each writer's last free slot. Runs go one after another, since each proof runs its base case
# and its induction side by side. Every run goes ahead when one fails, and the target fails at
# the end.
prove-fifo: $(FIFO_PROOF)/instances.txt
	@status=0; \
	while read instance width address; do \
	  for set in $(FIFO_SETS) reach; do \
	    dir=$(FIFO_PROOF)/$$instance.$$set; \
	    rm -rf $$dir; mkdir -p $$dir/src; \
	    cp checks/fifo_proof.sv $(FIFO_RTL) $$dir/src/; \
	    case $$set in \
	      gray) parameters="$(call fifo_parameters,gray,$$width,$$address)";; \
	      slots) parameters="$(call fifo_parameters,slots,$$width,$$address)";; \
	      data) parameters="$(call fifo_parameters,data,$$width,$$address)";; \
	      *) parameters="$(call fifo_parameters,,$$width,$$address)";; \
	    esac; \
	    if [ $$set = reach ]; then mode=cover; depth=$(FIFO_TRACE_DEPTH); else mode=prove; depth=$(FIFO_INDUCTION_DEPTH); fi; \
	    ($(call fifo_run,$$dir,$$mode,$$depth,fifo_proof,$$parameters,$$set,$$instance $$set)) || status=1; \
	  done; \
	done < $(FIFO_PROOF)/instances.txt; \
	parameters="$$(awk '{ printf "-G %s_ADDR_W=%s ", toupper($$1), $$3 }' $(FIFO_PROOF)/instances.txt)"; \
	for set in contract reach; do \
	  dir=$(FIFO_PROOF)/bridge.$$set; \
	  rm -rf $$dir; mkdir -p $$dir/src; \
	  cp checks/fifo_proof.sv $(FIFO_RTL) $$dir/src/; \
	  if [ $$set = reach ]; then mode=cover; depth=$(FIFO_TRACE_DEPTH); else mode=prove; depth=$(FIFO_INDUCTION_DEPTH); fi; \
	  ($(call fifo_run,$$dir,$$mode,$$depth,fifo_bridge_proof,$$parameters,$$set,bridge $$set)) || status=1; \
	done; \
	exit $$status

# FAULT CASES
# Each case in tests/cases/fifo_proof/NAME edits a scratch copy of one source file with
# NAME/case.sed. Its property set (NAME/case.env) is then run as a bounded check, at the request
# instance's parameters or on the bridge, without the invariants that only serve the induction.
# It must fail with a counterexample on a property that matches NAME/expect. The proofs on the
# sources as they stand must pass first. Every case runs, and the target fails if any is missed.
prove-fifo-faults: prove-fifo
	@read instance width address < $(FIFO_PROOF)/instances.txt; \
	misses=0; \
	for dir in $(sort $(dir $(wildcard $(FIFO_CASES)/*/case.sed))); do \
	  name=$$(basename $$dir); \
	  file=$$(sed -n 's/^FILE=//p' $$dir/case.env); \
	  set=$$(sed -n 's/^SET=//p' $$dir/case.env); \
	  run=$(FIFO_PROOF)/faults/$$name; \
	  rm -rf $$run; mkdir -p $$run/src; \
	  cp checks/fifo_proof.sv $(FIFO_RTL) $$run/src/; \
	  if [ -z "$$file" ] || [ ! -f $$run/src/$$(basename $$file) ]; then \
	    echo "$$name: not run, case.env names no source of the proofs"; misses=$$((misses + 1)); continue; \
	  fi; \
	  sed -f $$dir/case.sed $$file > $$run/src/$$(basename $$file); \
	  if cmp -s $$file $$run/src/$$(basename $$file); then \
	    echo "$$name: not injected, case.sed changed nothing in $$file"; misses=$$((misses + 1)); continue; \
	  fi; \
	  case $$set in \
	    gray) top=fifo_proof; parameters="$(call fifo_parameters,gray,$$width,$$address)";; \
	    slots) top=fifo_proof; parameters="$(call fifo_parameters,slots,$$width,$$address)";; \
	    data) top=fifo_proof; parameters="$(call fifo_parameters,data,$$width,$$address)";; \
	    contract) top=fifo_bridge_proof; \
	      parameters="$$(awk '{ printf "-G %s_ADDR_W=%s ", toupper($$1), $$3 }' $(FIFO_PROOF)/instances.txt)";; \
	    *) echo "$$name: not run, no property set '$$set'"; misses=$$((misses + 1)); continue;; \
	  esac; \
	  if ($(call fifo_run,$$run,bmc,$(FIFO_TRACE_DEPTH),$$top,$$parameters -G SUPPORT=0,$$set,$$name)) > $$run/verdict.txt; then \
	    echo "$$name: not caught, the bounded check passed"; misses=$$((misses + 1)); continue; \
	  fi; \
	  failure=$$(grep -o 'failed assertion .* step [0-9]*' $$run/sby.log | grep -E -m1 -f $$dir/expect); \
	  trace=$$(ls $$run/proof/engine_0/trace*.vcd 2>/dev/null | head -1); \
	  if grep -q 'DONE (FAIL, rc=2)' $$run/sby.log && [ -n "$$trace" ] && [ -n "$$failure" ]; then \
	    echo "$$name: caught: $$(echo "$$failure" | sed 's/^failed assertion [^ ]*[.\\]\([a-z_]*\) at .* step \([0-9]*\)$$/\1 fails at step \2/'), trace $$trace"; \
	  else \
	    echo "$$name: not caught:"; cat $$run/verdict.txt; misses=$$((misses + 1)); \
	  fi; \
	done; \
	[ $$misses -eq 0 ]
