URGENT_GATE := build/urgent_gate
URGENT_GATE_DIR ?= $(URGENT_GATE)/check
URGENT_GATE_CPUS ?= 10-11
URGENT_GATE_CASE := tests/cases/urgent_read_gate
URGENT_GATE_RTL_PATCH := eco/urgent_read_rtl.patch
URGENT_GATE_TB_PATCH := eco/urgent_read_tb.patch

# routed slice netlists; an empty top netlist takes the top's own modules from the RTL
URGENT_GATE_REVISED ?= build/uci_slice_urgent/final.v
URGENT_GATE_BASE ?= $(SLICE_BUILD)/final.v
URGENT_GATE_TOP_NETLIST ?=

.PHONY: urgent-read-gate urgent-read-gate-negative

urgent-read-gate urgent-read-gate-negative: SIM_GATE_THREADS := 2

# the kit's regular-Vt models, renamed to the two flavours that the netlists use
$(URGENT_GATE)/cells.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	( for vt in L SL; do sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$vt'/g' $^; done ) > $@

# the revision's testbench and model, patched in a copy
$(URGENT_GATE)/tb/sources.txt: $(URGENT_GATE_TB_PATCH) tb/uci_model.sv tb/uci_tb.sv
	rm -rf $(@D) && mkdir -p $(@D)
	cp tb/uci_model.sv tb/uci_tb.sv $(@D)/
	patch --batch --forward --no-backup-if-mismatch -r - -p2 -d $(@D) < $(URGENT_GATE_TB_PATCH)
	sha256sum $(@D)/*.sv > $@

URGENT_GATE_BENCH = tb/models/fakeram_256x64.sv $(URGENT_GATE)/tb/uci_model.sv $(URGENT_GATE)/tb/uci_tb.sv

# $(1) folder, $(2) design files
define urgent_gate_run
status=0; start=$$(date +%s); \
taskset -c $(URGENT_GATE_CPUS) $(call SIM_GATE,$(BENCH_TOP)) $(URGENT_GATE)/cells.v $(2) $(URGENT_GATE_BENCH) +test=bank_conflict > $(1)/run.log 2>&1 || status=$$?; \
echo $$status > $(1)/status; \
echo "$(1): bank_conflict, exit status $$status after $$(( $$(date +%s) - start )) s"
endef

# The bench's bank_conflict run on the top with a routed slice. The patch changes no file of the
# top, so both slices sit in the same top. Revision B's slice must pass, and the base's must fail
# the span check of the urgent read and no other check.
urgent-read-gate: $(URGENT_GATE)/cells.v $(URGENT_GATE)/tb/sources.txt
	@rm -rf $(URGENT_GATE_DIR) && mkdir -p $(URGENT_GATE_DIR)/revised $(URGENT_GATE_DIR)/base
	@$(call take_netlist,urgent read gate,$(URGENT_GATE_REVISED),$(URGENT_GATE_DIR)/revised/uci_slice.v)
	@$(call take_netlist,urgent read gate,$(URGENT_GATE_BASE),$(URGENT_GATE_DIR)/base/uci_slice.v)
	@! cmp -s $(URGENT_GATE_DIR)/revised/uci_slice.v $(URGENT_GATE_DIR)/base/uci_slice.v \
	  || { echo "urgent read gate: FAIL: both slice netlists have the same content"; exit 1; }

	@$(PYTHON) $(URGENT_GATE_CASE)/top_rtl_files.py --top uci_top --netlist-module uci_slice $(RTL_FILES) > $(URGENT_GATE_DIR)/top_rtl.txt
	@for file in $$(sed -n 's|^+++ b/||p' $(URGENT_GATE_RTL_PATCH) | cut -f1); do \
	  ! grep -qx "$$file" $(URGENT_GATE_DIR)/top_rtl.txt || { echo "urgent read gate: FAIL: the RTL patch changes $$file of the top"; exit 1; }; \
	done
	@if [ -n "$(URGENT_GATE_TOP_NETLIST)" ]; then \
	  $(call take_netlist,urgent read gate,$(URGENT_GATE_TOP_NETLIST),$(URGENT_GATE_DIR)/uci_top.v); \
	  echo rtl/uci_pkg.sv $(URGENT_GATE_DIR)/uci_top.v > $(URGENT_GATE_DIR)/top_files.txt; \
	else \
	  cp $(URGENT_GATE_DIR)/top_rtl.txt $(URGENT_GATE_DIR)/top_files.txt; \
	fi; \
	echo "top: $$(cat $(URGENT_GATE_DIR)/top_files.txt | xargs)"

	@$(call urgent_gate_run,$(URGENT_GATE_DIR)/revised,$$(cat $(URGENT_GATE_DIR)/top_files.txt) $(URGENT_GATE_DIR)/revised/uci_slice.v)
	@$(call urgent_gate_run,$(URGENT_GATE_DIR)/base,$$(cat $(URGENT_GATE_DIR)/top_files.txt) $(URGENT_GATE_DIR)/base/uci_slice.v)
	@failed=0; \
	$(PYTHON) $(URGENT_GATE_CASE)/judge.py --name "urgent read gate, revision B" --expect pass \
	  --log $(URGENT_GATE_DIR)/revised/run.log --status $$(cat $(URGENT_GATE_DIR)/revised/status) || failed=1; \
	$(PYTHON) $(URGENT_GATE_CASE)/judge.py --name "urgent read gate, base" --expect urgent-fail \
	  --log $(URGENT_GATE_DIR)/base/run.log --status $$(cat $(URGENT_GATE_DIR)/base/status) || failed=1; \
	if [ $$failed -ne 0 ]; then echo "urgent read gate: FAIL"; exit 1; fi; \
	echo "urgent read gate: PASS: revision B's routed slice passes bank_conflict, and the base's fails it on the urgent read alone"

# The same check with the two netlists swapped must fail on both runs. A copy of a passing log cut
# before its last line then checks that a run without a verdict fails.
urgent-read-gate-negative:
	@mkdir -p $(URGENT_GATE)
	@status=0; \
	$(MAKE) --no-print-directory urgent-read-gate URGENT_GATE_DIR=$(URGENT_GATE)/swapped \
	  URGENT_GATE_REVISED=$(URGENT_GATE_BASE) URGENT_GATE_BASE=$(URGENT_GATE_REVISED) > $(URGENT_GATE)/swapped.log 2>&1 || status=$$?; \
	cat $(URGENT_GATE)/swapped.log; \
	if [ $$status -ne 0 ] \
	  && grep -qE "^urgent read gate, revision B: FAIL: BENCH FAIL with 1 error, the first: ERROR at cycle [0-9]+: urgent read: words spread over" $(URGENT_GATE)/swapped.log \
	  && grep -qE "^urgent read gate, base: FAIL: BENCH PASS, where the urgent-read span check must fail" $(URGENT_GATE)/swapped.log; then \
	  echo "urgent read gate: PASS: negative case rejected, swapped netlists fail both runs"; \
	else \
	  echo "urgent read gate: FAIL: negative case not rejected as expected, swapped netlists"; exit 1; \
	fi
	@head -n -1 $(URGENT_GATE)/swapped/base/run.log > $(URGENT_GATE)/cut.log
	@! grep -q '^BENCH ' $(URGENT_GATE)/cut.log
	@line=$$($(PYTHON) $(URGENT_GATE_CASE)/judge.py --name "urgent read gate, cut log" --expect pass --log $(URGENT_GATE)/cut.log --status 0); \
	echo "$$line"; \
	if [ "$$line" = "urgent read gate, cut log: FAIL: the run gave no verdict" ]; then \
	  echo "urgent read gate: PASS: negative case rejected, a run without a verdict fails"; \
	else \
	  echo "urgent read gate: FAIL: negative case not rejected as expected, a run without a verdict"; exit 1; \
	fi
