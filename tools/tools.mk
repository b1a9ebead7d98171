SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# synthesis: the script takes the top, its constraints, the output folder and the sources
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# layout: the router takes OpenROAD's command line and Tcl
PNR_RUN = $(PNR) -exit

# simulation: compiles and runs at once, four-state, and exits 1 on an error or a failed assertion
SIM_THREADS := 6
SIM_RUN = $(SIM) sim --threads $(SIM_THREADS)

# equivalence
EQUIV_RUN = $(EQUIV) --threads 6

# equivalence of the placed slice to its RTL
# the checker refuses paths through links and inputs in its own folder, so it runs in the real
# build folder with its inputs one folder below; scan_out carries the chain alone and leaves both
# sides, and scan_en is held at 0
SLICE_EQUIV = $(realpath $(SLICE_BUILD))/equiv
SLICE_EQUIV_LIBS = $(foreach vt,LVT SLVT,$(foreach kind,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind))) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

comma := ,
empty :=
space := $(empty) $(empty)
SLICE_EQUIV_LIB_LIST = $(subst $(space),$(comma)$(space),$(foreach lib,$(SLICE_EQUIV_LIBS),'$(lib)'))

.PHONY: equiv-slice
equiv-slice: $(SLICE_BUILD)/place.odb
	rm -rf $(SLICE_EQUIV) && mkdir -p $(SLICE_EQUIV)/in
	$(SYNTH) ref --top uci_slice $(addprefix --lib ,$(SLICE_EQUIV_LIBS)) --remove-port scan_out -o $(SLICE_EQUIV)/in/reference.v $(RTL_FILES)
	sed -e '/^    scan_out,$$/d' -e 's/^ output scan_out;$$/ wire scan_out;/' $(SLICE_BUILD)/place.v > $(SLICE_EQUIV)/in/placed.v
	! grep -q 'output scan_out' $(SLICE_EQUIV)/in/placed.v
	cp -r $(SLICE_BUILD)/stages $(SLICE_EQUIV)/in/stages
	( echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/placed.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'uci_slice'"; \
	  echo "verilog_design2_top: 'uci_slice'"; \
	  echo "liberty_files: [$(SLICE_EQUIV_LIB_LIST)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "hints: ['in/stages']"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 2"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "budget_wall_s: 600"; \
	  echo "threads: 6"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log" ) > $(SLICE_EQUIV)/job.yaml
	cd $(SLICE_EQUIV) && $(EQUIV) --config job.yaml

# gate-level checks: a netlist starts from X, with the cell models' paths and timing checks off
SIM_GATE_THREADS := 4
SIM_GATE_SEED := 1
SIM_GATE = $(SIM) sim --threads $(SIM_GATE_THREADS) --seed $(SIM_GATE_SEED) -nospecify --top $(1)

# the latency run of the testbench alone, for the latency check
LATENCY_SIM_THREADS := 2
LATENCY_SIM_RUN = $(SIM) sim --threads $(LATENCY_SIM_THREADS) --top $(BENCH_TOP) --seed $(BENCH_SEED) +test=latency
