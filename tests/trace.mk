TRACE := build/trace
TRACE_CPUS ?= 4-5
TRACE_SEED ?= 1
TRACE_PROBE := tests/cases/uci_input_trace.sv
TRACE_CHECK := tests/cases/check_input_trace.py
PYTHON ?= python3

# another checkout (a worktree of an earlier commit) can be traced with the same probe
TRACE_ROOT ?= .
TRACE_NAME ?= random_users
TRACE_FILES = $(TRACE_ROOT)/rtl/uci_pkg.sv $(filter-out $(TRACE_ROOT)/rtl/uci_pkg.sv,$(sort $(wildcard $(TRACE_ROOT)/rtl/*.sv))) \
	$(sort $(wildcard $(TRACE_ROOT)/tb/models/*.sv)) $(TRACE_ROOT)/tb/uci_model.sv $(TRACE_ROOT)/tb/uci_tb.sv

# Verilator as the sign-off builds the bench, so its figure can be traced too
TRACE_VERILATOR := $(TRACE)/verilator_$(TRACE_NAME)
TRACE_VERILATOR_FLAGS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	-Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --prefix Vbench --top-module $(BENCH_TOP) -o bench \
	--x-initial unique --x-assign unique

.PHONY: trace-random-users trace-random-users-verilator trace-random-users-negative

# $(1) log; the table is printed and checked, and the run must also end cleanly
define trace_verdict
grep '^input trace: ' $(1) | grep -v ' slot users:'; \
echo "exit status $$status, log $(1)"; \
$(PYTHON) $(TRACE_CHECK) $(1) && [ $$status -eq 0 ]
endef

# the random_users run with the input probe bound into the bench
trace-random-users: SIM_THREADS := 2
trace-random-users: $(TRACE_PROBE) $(TRACE_CHECK)
	@mkdir -p $(TRACE)
	@status=0; taskset -c $(TRACE_CPUS) $(SIM_RUN) --top $(BENCH_TOP) --seed $(TRACE_SEED) $(TRACE_FILES) $(TRACE_PROBE) \
	  +test=random_users +seed=$(TRACE_SEED) > $(TRACE)/$(TRACE_NAME).log 2>&1 || status=$$?; \
	$(call trace_verdict,$(TRACE)/$(TRACE_NAME).log)

trace-random-users-verilator: $(TRACE_PROBE) $(TRACE_CHECK)
	@rm -rf $(TRACE_VERILATOR) && mkdir -p $(TRACE_VERILATOR)
	taskset -c $(TRACE_CPUS) verilator $(TRACE_VERILATOR_FLAGS) --Mdir $(TRACE_VERILATOR)/obj $(TRACE_FILES) $(TRACE_PROBE) > $(TRACE_VERILATOR)/build.log 2>&1
	taskset -c $(TRACE_CPUS) $(MAKE) -s -C $(TRACE_VERILATOR)/obj -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 > $(TRACE_VERILATOR)/compile.log 2>&1
	@status=0; taskset -c $(TRACE_CPUS) $(TRACE_VERILATOR)/obj/bench +verilator+seed+1 +test=random_users +seed=$(TRACE_SEED) \
	  +period_ns=1.176 > $(TRACE_VERILATOR)/run.log 2>&1 || status=$$?; \
	$(call trace_verdict,$(TRACE_VERILATOR)/run.log)

# a probe copy that never books stream 0's words must fail its agreement with the bench, and a
# log without the last row of the stream table must fail the check
trace-random-users-negative: SIM_THREADS := 2
trace-random-users-negative: $(TRACE_PROBE) $(TRACE_CHECK)
	@rm -rf $(TRACE)/negative && mkdir -p $(TRACE)/negative
	@sed 's/uci_tb.llr_ready\[t\] === 1'"'"'b1;/uci_tb.llr_ready[t] === 1'"'"'b1 \&\& t != 0;/' $(TRACE_PROBE) > $(TRACE)/negative/uci_input_trace.sv
	@! cmp -s $(TRACE_PROBE) $(TRACE)/negative/uci_input_trace.sv || { echo "input trace check: FAIL: the broken probe could not be made"; exit 1; }
	@taskset -c $(TRACE_CPUS) $(SIM_RUN) --top $(BENCH_TOP) --seed $(TRACE_SEED) $(TRACE_FILES) $(TRACE)/negative/uci_input_trace.sv \
	  +test=random_users +seed=$(TRACE_SEED) > $(TRACE)/negative/random_users.log 2>&1 || true
	@if $(PYTHON) $(TRACE_CHECK) $(TRACE)/negative/random_users.log > $(TRACE)/negative/probe.txt; then \
	  echo "input trace check: FAIL: the broken probe passed"; exit 1; fi
	@grep -q '^input trace check: FAIL: check FAIL: ' $(TRACE)/negative/probe.txt || { cat $(TRACE)/negative/probe.txt; exit 1; }
	@echo "broken probe rejected: $$(cat $(TRACE)/negative/probe.txt)"
	@grep '^input trace: ' $(TRACE)/negative/random_users.log | grep -v '^input trace: other (reset, enable) ' > $(TRACE)/negative/short.log
	@grep -q '^input trace: stream  ' $(TRACE)/negative/short.log || { echo "input trace check: FAIL: the broken probe's run gave no table to cut"; exit 1; }
	@if $(PYTHON) $(TRACE_CHECK) $(TRACE)/negative/short.log > $(TRACE)/negative/short.txt; then \
	  echo "input trace check: FAIL: a table without its last row passed"; exit 1; fi
	@grep -q "^input trace check: FAIL: row 'other (reset, enable)' of the stream table" $(TRACE)/negative/short.txt || { cat $(TRACE)/negative/short.txt; exit 1; }
	@echo "short table rejected: $$(cat $(TRACE)/negative/short.txt)"
	@echo "input trace check: PASS: both broken inputs rejected"
