URGENT_BENCH := build/urgent_bench
URGENT_MUT := build/urgent_mut
URGENT_CPUS ?= 0-3
URGENT_RTL_PATCH ?= eco/urgent_read_rtl.patch
URGENT_TB_PATCH := eco/urgent_read_tb.patch
URGENT_UNIT_FILES := tests/cases/uci_arbiter_check.sv tests/cases/uci_arbiter_tb.sv

# every run of the slice's bench list, which hosts the directed case, and the arbiter's own testbench
URGENT_LISTED = $(patsubst +test=%,%,$(shell jq -r '.bench.plusargs[]' designs/uci_slice.json))
URGENT_RUNS = $(URGENT_LISTED) arbiter

# file lists inside a patched copy
URGENT_BENCH_FILES = rtl/uci_pkg.sv $(filter-out rtl/uci_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard tb/models/*.sv)) tb/uci_model.sv tb/uci_tb.sv
URGENT_ARBITER_FILES = rtl/uci_pkg.sv rtl/uci_bank_arbiter.sv $(URGENT_UNIT_FILES)

# hand mutants of the patched arbiter: the change and the number of lines it must touch
URGENT_MUTANTS := counter_stuck bound_four urgent_ignored urgent_dropped grant_inverted second_passes
URGENT_MUTATE_counter_stuck := s/refusals <= refusals + 2'd1;/refusals <= refusals;/
URGENT_LINES_counter_stuck := 1
URGENT_MUTATE_bound_four := s/logic \[1:0\]       refusals;/logic [2:0]       refusals;/; s/refusals == 2'd3/refusals == 3'd4/; s/refusals + 2'd1/refusals + 3'd1/
URGENT_LINES_bound_four := 3
URGENT_MUTATE_urgent_ignored := s/read_over_second  = urgent;/read_over_second  = 1'b1;/
URGENT_LINES_urgent_ignored := 1
URGENT_MUTATE_urgent_dropped := s/read_over_second  = urgent;/read_over_second  = 1'b0;/
URGENT_LINES_urgent_dropped := 1
URGENT_MUTATE_grant_inverted := s/read_over_second  = urgent;/read_over_second  = !urgent;/
URGENT_LINES_grant_inverted := 1
URGENT_MUTATE_second_passes := s/= first_refused || (/= (/
URGENT_LINES_second_passes := 1

.PHONY: urgent-bench urgent-mutants

# $(1) folder that receives rtl/ and tb/ with both patches applied, and the arbiter's testbench
define urgent_copy
rm -rf $(1) && mkdir -p $(1)/tests/cases
cp -r rtl tb $(1)/
cp $(URGENT_UNIT_FILES) $(1)/tests/cases/
patch --batch --forward --no-backup-if-mismatch -r - -p1 -d $(1) < $(URGENT_RTL_PATCH)
patch --batch --forward --no-backup-if-mismatch -r - -p1 -d $(1) < $(URGENT_TB_PATCH)
endef

# one run in its folder; the run passes on exit status 0 with BENCH PASS as its last line
build/urgent_%.result: SIM_THREADS := 2
build/urgent_%.result:
	@cd $(@D) && run=$(*F); status=0; \
	if [ $$run = arbiter ]; then \
	  taskset -c $(URGENT_CPUS) $(SIM_RUN) --top uci_arbiter_tb --seed $(BENCH_SEED) $(URGENT_ARBITER_FILES) > $$run.log 2>&1 || status=$$?; \
	else \
	  taskset -c $(URGENT_CPUS) $(SIM_RUN) --top $(BENCH_TOP) --seed $(BENCH_SEED) $(URGENT_BENCH_FILES) +test=$$run > $$run.log 2>&1 || status=$$?; \
	fi; \
	last=$$(tail -n 1 $$run.log); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo pass > $$run.result; \
	else echo "fail (exit status $$status, last line: $${last:-none})" > $$run.result; fi

urgent-bench:
	@[ -n "$(URGENT_LISTED)" ] || { echo "urgent bench: FAIL: no bench runs listed in designs/uci_slice.json"; exit 1; }
	@$(call urgent_copy,$(URGENT_BENCH))
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(URGENT_RUNS:%=$(URGENT_BENCH)/%.result) || { echo "urgent bench: FAIL: the runs did not complete"; exit 1; }; \
	failed=0; \
	for run in $(URGENT_RUNS); do \
	  result=$$(cat $(URGENT_BENCH)/$$run.result 2>/dev/null || echo "fail (no result)"); \
	  echo "$$run: $$result"; \
	  [ "$$result" = pass ] || failed=$$((failed + 1)); \
	done; \
	echo "urgent bench: $(words $(URGENT_RUNS)) runs, $$failed failed, $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ]

# every mutant must fail at least one run
urgent-mutants:
	@[ -n "$(URGENT_LISTED)" ] || { echo "urgent mutants: FAIL: no bench runs listed in designs/uci_slice.json"; exit 1; }
	@$(call urgent_copy,$(URGENT_MUT)/patched)
	@$(foreach m,$(URGENT_MUTANTS),\
	  rm -rf $(URGENT_MUT)/$(m) && cp -r $(URGENT_MUT)/patched $(URGENT_MUT)/$(m) && \
	  sed -e "$(URGENT_MUTATE_$(m))" $(URGENT_MUT)/patched/rtl/uci_bank_arbiter.sv > $(URGENT_MUT)/$(m)/rtl/uci_bank_arbiter.sv && \
	  changed=$$(diff $(URGENT_MUT)/patched/rtl/uci_bank_arbiter.sv $(URGENT_MUT)/$(m)/rtl/uci_bank_arbiter.sv | grep -c '^>'); \
	  [ "$$changed" -eq $(URGENT_LINES_$(m)) ] || { echo "urgent mutants: FAIL: mutant $(m) changed $$changed lines, expected $(URGENT_LINES_$(m))"; exit 1; };)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(foreach m,$(URGENT_MUTANTS),$(URGENT_RUNS:%=$(URGENT_MUT)/$(m)/%.result)) || { echo "urgent mutants: FAIL: the runs did not complete"; exit 1; }; \
	survived=0; \
	for mutant in $(URGENT_MUTANTS); do \
	  killers=""; \
	  for run in $(URGENT_RUNS); do \
	    [ -s $(URGENT_MUT)/$$mutant/$$run.result ] || { echo "urgent mutants: FAIL: no result of $$run on $$mutant"; exit 1; }; \
	    [ "$$(cat $(URGENT_MUT)/$$mutant/$$run.result)" = pass ] || killers="$$killers $$run"; \
	  done; \
	  if [ -n "$$killers" ]; then echo "$$mutant: killed by$$killers"; \
	  else echo "$$mutant: SURVIVED"; survived=$$((survived + 1)); fi; \
	done; \
	echo "urgent mutants: $(words $(URGENT_MUTANTS)) mutants, $$survived survived, $$(( $$(date +%s) - start )) s"; \
	[ $$survived -eq 0 ]
