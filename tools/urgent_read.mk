# late change "urgent read": synthesis that records the routed base's build and follows it for
# the patched RTL, the router's netlist change, and equivalence of the revised slice
URGENT_SYNTH_RUN = $(SYNTH) tools/urgent_read_synth.tcl
URGENT_NETLIST_HOOK := tools/urgent_read_hooks.tcl

# equivalence of the revised routed slice to the patched RTL, and its failure against the base
# RTL; both jobs are written as for equiv-slice, in the real build folder with inputs one below.
# A difference from the base needs an urgent job whose read meets a write on its bank, many clocks
# after the reset. That job holds job_urgent at 1, which narrows the search and still leaves a
# difference a real one, and gets 2,700 s. On run U6 it still ended undecided after 2,206 s, so the
# target fails there.
URGENT_EQUIV = $(realpath $(URGENT_BUILD))/equiv

define urgent_equiv_job
( echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/routed.v', 'in/reference.v.boxes']"; \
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
  echo "constants: {scan_en: 0$(3)}"; \
  echo "budget_wall_s: $(2)"; \
  echo "threads: 2"; \
  echo "report_json: report.json"; \
  echo "log_file: equiv.log"; \
  echo "trace_vcd: difference.vcd" ) > $(1)/job.yaml
endef

# $(1) folder, $(2) list of RTL files, $(3) wall budget in seconds, $(4) more held inputs
define urgent_equiv_inputs
rm -rf $(1) && mkdir -p $(1)/in
$(SYNTH) ref --top uci_slice $(addprefix --lib ,$(SLICE_EQUIV_LIBS)) --remove-port scan_out -o $(1)/in/reference.v $$(cat $(2))
sed -e '/^ *scan_out,$$/d' -e 's/^ *output scan_out;$$/ wire scan_out;/' $(URGENT_BUILD)/final.v > $(1)/in/routed.v
! grep -q 'output scan_out' $(1)/in/routed.v
cp -r $(URGENT_BUILD)/synth/stages $(1)/in/stages
$(call urgent_equiv_job,$(1),$(3),$(4))
endef

.PHONY: urgent-read-equiv
urgent-read-equiv: $(URGENT_BUILD)/finish.odb
	$(call urgent_equiv_inputs,$(URGENT_EQUIV)/patched,$(URGENT_BUILD)/rtl/patched.f,900)
	cd $(URGENT_EQUIV)/patched && taskset -c $(URGENT_READ_CPUS) $(EQUIV) --config job.yaml
	@echo "urgent read equivalence: PASS: the revised routed slice equals the patched RTL"
	$(call urgent_equiv_inputs,$(URGENT_EQUIV)/base,$(URGENT_BUILD)/rtl/base.f,2700,$(comma) job_urgent: 1)
	cd $(URGENT_EQUIV)/base && { taskset -c $(URGENT_READ_CPUS) $(EQUIV) --config job.yaml; echo $$? > status; }
	@status=$$(cat $(URGENT_EQUIV)/base/status); \
	if [ "$$status" = 1 ]; then echo "urgent read equivalence: PASS: the revised routed slice differs from the base RTL"; \
	else echo "urgent read equivalence: FAIL: against the base RTL the checker ended with $$status, not with a difference"; exit 1; fi
