SEED7 := build/seed7
SEED7_CPUS ?= 4-5
SEED7_PROBE := tests/cases/uci_job_trace.sv

# the bench in Verilator as the sign-off builds it, with and without the job probe
SEED7_VERILATOR_FLAGS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	-Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --prefix Vbench --top-module $(BENCH_TOP) -o bench \
	--x-initial unique --x-assign unique
SEED7_RUN := +verilator+seed+1 +test=random_users +seed=7 +period_ns=1.176 +trace

# $(1) folder, $(2) files
define seed7_bench
rm -rf $(1) && mkdir -p $(1)
taskset -c $(SEED7_CPUS) verilator $(SEED7_VERILATOR_FLAGS) --Mdir $(1)/obj $(2) > $(1)/build.log 2>&1
taskset -c $(SEED7_CPUS) $(MAKE) -s -C $(1)/obj -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 > $(1)/compile.log 2>&1
endef

$(SEED7)/bench/obj/bench: $(BENCH_FILES)
	$(call seed7_bench,$(SEED7)/bench,$(BENCH_FILES))

$(SEED7)/trace/obj/bench: $(BENCH_FILES) $(SEED7_PROBE)
	$(call seed7_bench,$(SEED7)/trace,$(BENCH_FILES) $(SEED7_PROBE))

# A listed miss passes only while the run fails with exactly its recorded first error.
# $(1) log, $(2) name, $(3) variable holding the first error
define expect_miss
first=$$(grep -m1 '^ERROR' $(1)); \
if [ "$$first" != "$($(3))" ] || ! grep -q '^BENCH FAIL' $(1); then \
  echo "$(2): FAIL: the recorded miss did not recur, first error: $${first:-none}, log $(1)"; exit 1; \
fi; \
echo "$(2): listed miss recurs: $$first"
endef


.PHONY: random-users-seed7 random-users-seed7-trace random-users-misses-sim

# random_users with seed 7 in Verilator failed while the model held a slice busy until its job's
# last word had left; the model now frees the readout as the slice does, and the run must pass
random-users-seed7: $(SEED7)/bench/obj/bench
	@taskset -c $(SEED7_CPUS) $< $(SEED7_RUN) > $(SEED7)/bench/seed7.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(SEED7)/bench/seed7.log; then \
	  echo "random_users seed 7: FAIL: $$(grep -m1 '^ERROR' $(SEED7)/bench/seed7.log || echo 'no verdict'), log $(SEED7)/bench/seed7.log"; exit 1; \
	fi; \
	echo "random_users seed 7: PASS"

# the same run with the job probe on slice 6 around the cycle of the former first error
random-users-seed7-trace: $(SEED7)/trace/obj/bench
	@taskset -c $(SEED7_CPUS) $< $(SEED7_RUN) +job_trace +job_slice=6 +job_from=30040 +job_to=30170 > $(SEED7)/trace/seed7.log 2>&1 || true
	@grep -E '^\[[0-9]+\] (probe|model|part-1|user)' $(SEED7)/trace/seed7.log > $(SEED7)/trace/chain.log
	@echo "chain of events in $(SEED7)/trace/chain.log, $$(wc -l < $(SEED7)/trace/chain.log) lines"

# random_users misses in the event simulator, seeds 1 to 300, each with its first error; seeds 167,
# 180 and 290 joined with the read buffer of four entries, and seed 51 with the model that keeps
# regions behind other users' jobs
SIM_MISS_SEEDS := 15 22 51 60 98 109 113 138 167 180 186 191 194 234 290 292
SIM_MISS_15 := ERROR at cycle 28505: uci stream 0: unexpected CSI part-2 word, tag 1000289 data 0000000000000000
SIM_MISS_22 := ERROR at cycle 29492: data stream 7: unexpected held word, tag 400007 data 00000000000000e8
SIM_MISS_51 := ERROR at cycle 28884: uci stream 1: unexpected CSI part-2 word, tag 2000084 data 0000000000003861
SIM_MISS_60 := ERROR at cycle 29383: uci stream 0: unexpected CSI part-2 word, tag 1000080 data 00000000a2fddd90
SIM_MISS_98 := ERROR at cycle 31103: uci stream 1: unexpected CSI part-2 word, tag 3000097 data 0000000000005189
SIM_MISS_109 := ERROR at cycle 28680: data stream 2: unexpected held word, tag 400092 data 00000000a589ea22
SIM_MISS_113 := ERROR at cycle 28695: data stream 6: unexpected held word, tag 40008e data 0000000000000000
SIM_MISS_138 := ERROR at cycle 30310: data stream 5: unexpected held word, tag 400015 data 0000000000000000
SIM_MISS_167 := ERROR at cycle 29475: uci stream 0: unexpected CSI part-2 word, tag 1000190 data 0000000000000089
SIM_MISS_180 := ERROR at cycle 30417: data stream 1: unexpected held word, tag 400051 data 00000000918052d7
SIM_MISS_186 := ERROR at cycle 30288: data stream 0: unexpected held word, tag 400088 data 000017e11da7690e
SIM_MISS_191 := ERROR at cycle 29567: data stream 2: unexpected held word, tag 400012 data 0000000000000095
SIM_MISS_194 := ERROR at cycle 29249: uci stream 0: unexpected CSI part-2 word, tag 1000088 data e54657e3d56e1e04
SIM_MISS_234 := ERROR at cycle 28477: data stream 5: unexpected held word, tag 400045 data 0000000000000000
SIM_MISS_290 := ERROR at cycle 29203: data stream 5: unexpected held word, tag 400005 data 00000000f93e8b34
SIM_MISS_292 := ERROR at cycle 28432: data stream 4: unexpected held word, tag 400084 data 0000000000008d27

random-users-misses-sim: SIM_THREADS := 2
random-users-misses-sim: $(BENCH_FILES)
	@mkdir -p $(SEED7)/sim
	@$(foreach seed,$(SIM_MISS_SEEDS),\
	  taskset -c $(SEED7_CPUS) $(SIM_RUN) --top $(BENCH_TOP) --seed $(seed) $(BENCH_FILES) +test=random_users +seed=$(seed) \
	    > $(SEED7)/sim/seed_$(seed).log 2>&1 || true; \
	  $(call expect_miss,$(SEED7)/sim/seed_$(seed).log,random_users seed $(seed) in the event simulator,SIM_MISS_$(seed));)
