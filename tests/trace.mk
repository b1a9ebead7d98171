TRACE := build/trace
TRACE_CPUS ?= 4-5
TRACE_SEED ?= 1
TRACE_PROBE := tests/cases/uci_input_trace.sv
TRACE_CHECK := tests/cases/check_input_trace.py
PYTHON ?= python3

.PHONY: trace-random-users trace-random-users-negative

# the random_users run with the input probe bound into the bench, and the table checked
trace-random-users: SIM_THREADS := 2
trace-random-users: $(BENCH_FILES) $(TRACE_PROBE) $(TRACE_CHECK)
	@mkdir -p $(TRACE)
	@status=0; taskset -c $(TRACE_CPUS) $(SIM_RUN) --top $(BENCH_TOP) --seed $(TRACE_SEED) $(BENCH_FILES) $(TRACE_PROBE) \
	  +test=random_users +seed=$(TRACE_SEED) > $(TRACE)/random_users.log 2>&1 || status=$$?; \
	grep '^input trace: ' $(TRACE)/random_users.log | grep -v ' slot users:'; \
	echo "simulator exit status $$status, log $(TRACE)/random_users.log"; \
	$(PYTHON) $(TRACE_CHECK) $(TRACE)/random_users.log && [ $$status -eq 0 ]

# a probe copy that never books stream 0's words must fail its agreement with the bench, and a
# log without the last row of the stream table must fail the check
trace-random-users-negative: SIM_THREADS := 2
trace-random-users-negative: $(BENCH_FILES) $(TRACE_PROBE) $(TRACE_CHECK)
	@rm -rf $(TRACE)/negative && mkdir -p $(TRACE)/negative
	@sed 's/uci_tb.llr_ready\[t\] === 1'"'"'b1;/uci_tb.llr_ready[t] === 1'"'"'b1 \&\& t != 0;/' $(TRACE_PROBE) > $(TRACE)/negative/uci_input_trace.sv
	@! cmp -s $(TRACE_PROBE) $(TRACE)/negative/uci_input_trace.sv || { echo "input trace check: FAIL: the broken probe could not be made"; exit 1; }
	@taskset -c $(TRACE_CPUS) $(SIM_RUN) --top $(BENCH_TOP) --seed $(TRACE_SEED) $(BENCH_FILES) $(TRACE)/negative/uci_input_trace.sv \
	  +test=random_users +seed=$(TRACE_SEED) > $(TRACE)/negative/random_users.log 2>&1 || true
	@if $(PYTHON) $(TRACE_CHECK) $(TRACE)/negative/random_users.log > $(TRACE)/negative/probe.txt; then \
	  echo "input trace check: FAIL: the broken probe passed"; exit 1; fi
	@grep -q '^input trace check: FAIL: check FAIL: ' $(TRACE)/negative/probe.txt || { cat $(TRACE)/negative/probe.txt; exit 1; }
	@echo "broken probe rejected: $$(cat $(TRACE)/negative/probe.txt)"
	@[ -s $(TRACE)/random_users.log ] || { echo "input trace check: FAIL: run make trace-random-users first"; exit 1; }
	@grep -v '^input trace: other (reset, enable) ' $(TRACE)/random_users.log > $(TRACE)/negative/short.log
	@if $(PYTHON) $(TRACE_CHECK) $(TRACE)/negative/short.log > $(TRACE)/negative/short.txt; then \
	  echo "input trace check: FAIL: a table without its last row passed"; exit 1; fi
	@grep -q "^input trace check: FAIL: row 'other (reset, enable)' of the stream table" $(TRACE)/negative/short.txt || { cat $(TRACE)/negative/short.txt; exit 1; }
	@echo "short table rejected: $$(cat $(TRACE)/negative/short.txt)"
	@echo "input trace check: PASS: both broken inputs rejected"
