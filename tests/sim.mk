CHECK_SIM := build/checks_sim
CHECK_SIM_CPUS ?= 10-13
CHECK_SIM_SLICE_NETLIST ?= $(SLICE_BUILD)/final.v
CHECK_SIM_TOP_NETLIST ?= build/uci_top/final.v
CHECK_SIM_RUN = taskset -c $(CHECK_SIM_CPUS) $(call SIM_GATE,$(1))
PYTHON ?= python3

SCAN_SEED ?= 1ace5eed
SCAN_BITS ?= 16384

CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS = $(foreach kind,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020,$(CELL_MODEL_DIR)/asap7sc7p5t_$(kind).v) $(CELL_MODEL_DIR)/empty.v
FLOP_CELLS := '^ (SDF|DFF|ASYNC_DFF)[A-Za-z0-9]*_ASAP7_75t_S?L '

.PHONY: scan-sim-slice scan-sim-slice-negative scan-sim-top scan-sim-top-negative \
	reset-sim-slice reset-sim-slice-negative reset-sim-top reset-sim-top-negative

# the kit models only its regular-Vt cells; the netlists use the L and SL flavours of the same
# logic, so each flavour gets a renamed copy
$(CHECK_SIM)/cells.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	( for vt in L SL; do sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$vt'/g' $^; done ) > $@

# netlists are copied before use, so a layout run that rewrites them cannot change a count or a run
# halfway; they are never prerequisites, because that would start the layout flow
# $(1) check name, $(2) netlist, $(3) copy
define take_netlist
[ -s $(2) ] || { echo "$(1): FAIL: $(2) is missing"; exit 1; }; \
cp $(2) $(3); \
echo "netlist $(2) of $$(date -r $(2) '+%F %T'), sha256 $$(sha256sum $(3) | cut -c1-16)"
endef

# $(1) check name, $(2) folder, $(3) bench, $(4) design files, $(5) plusargs
define run_bench
status=0; start=$$(date +%s); \
$(call CHECK_SIM_RUN,$(3)) $(CHECK_SIM)/cells.v $(4) tb/models/fakeram_256x64.sv $(5) > $(2)/run.log 2>&1 || status=$$?; \
verdict=$$(grep -E '^$(1): (PASS|FAIL): ' $(2)/run.log | tail -n 1); \
echo "$(3): exit status $$status after $$(( $$(date +%s) - start )) s, log $(2)/run.log"
endef

# a pass needs a passing verdict and a clean exit
# $(1) check name, $(2) folder, $(3) bench, $(4) design files, $(5) plusargs
define sim_check
$(call run_bench,$(1),$(2),$(3),$(4),$(5)); \
if [ -z "$$verdict" ]; then echo "$(1): FAIL: the run gave no verdict"; exit 1; fi; \
echo "$$verdict"; \
case "$$verdict" in *": PASS: "*) ;; *) exit 1 ;; esac; \
if [ $$status -ne 0 ]; then echo "$(1): FAIL: the simulator exited with status $$status"; exit 1; fi
endef

# a broken copy must fail with the expected message
# $(1) check name, $(2) folder, $(3) bench, $(4) design files, $(5) plusargs, $(6) expected message
define sim_check_negative
$(call run_bench,$(1),$(2),$(3),$(4),$(5)); \
echo "$${verdict:-no verdict}"; \
if [ $$status -ne 0 ] && echo "$$verdict" | grep -qE '^$(1): FAIL: $(6)'; then \
  echo "$(1): PASS: negative case rejected, $$(sed 's/^mutate: //' $(2)/change.txt)"; \
else \
  echo "$(1): FAIL: negative case not rejected as expected, $$(sed 's/^mutate: //' $(2)/change.txt)"; exit 1; \
fi
endef

# flop counts, read from the netlists apart from any simulation
# $(1) check name, $(2) folder
define count_slice_flops
flops=$$(grep -cE $(FLOP_CELLS) $(2)/uci_slice.v || true); \
[ "$$flops" -gt 0 ] || { echo "$(1): FAIL: no flops found in the slice netlist"; exit 1; }; \
echo "slice netlist: $$flops flops"; echo $$flops > $(2)/flops.txt
endef

define count_top_flops
own=$$(grep -cE $(FLOP_CELLS) $(2)/uci_top.v || true); \
slices=$$(grep -cE '^ uci_slice ' $(2)/uci_top.v || true); \
slice_flops=$$(grep -cE $(FLOP_CELLS) $(2)/uci_slice.v || true); \
[ "$$own" -gt 0 ] && [ "$$slices" -gt 0 ] && [ "$$slice_flops" -gt 0 ] || { echo "$(1): FAIL: flops or slices missing in the netlists"; exit 1; }; \
echo "top netlist: $$own flops of its own and $$slices slices of $$slice_flops, $$(( own + slices * slice_flops )) flops"; \
echo $$(( own + slices * slice_flops )) > $(2)/flops.txt
endef

SCAN_ARGS = tests/cases/scan_shift_tb.sv +scan_seed=$(SCAN_SEED) +scan_bits=$(SCAN_BITS) +scan_expected=$$(cat $(1)/flops.txt)

# scan shift through the slice's chain from X, at 10 ns
scan-sim-slice: $(CHECK_SIM)/cells.v
	@rm -rf $(CHECK_SIM)/scan_slice && mkdir -p $(CHECK_SIM)/scan_slice
	@$(call take_netlist,scan shift check,$(CHECK_SIM_SLICE_NETLIST),$(CHECK_SIM)/scan_slice/uci_slice.v)
	@$(call count_slice_flops,scan shift check,$(CHECK_SIM)/scan_slice)
	@$(call sim_check,scan shift check,$(CHECK_SIM)/scan_slice,scan_shift_slice_tb,$(CHECK_SIM)/scan_slice/uci_slice.v,$(call SCAN_ARGS,$(CHECK_SIM)/scan_slice))

# one flop of the copy takes the scan input of the flop before it, so the chain is one flop short
scan-sim-slice-negative: $(CHECK_SIM)/cells.v
	@rm -rf $(CHECK_SIM)/scan_slice_bad && mkdir -p $(CHECK_SIM)/scan_slice_bad
	@$(call take_netlist,scan shift check,$(CHECK_SIM_SLICE_NETLIST),$(CHECK_SIM)/scan_slice_bad/good.v)
	@$(PYTHON) tests/mutate_netlist.py --module uci_slice --skip-scan-flop $(CHECK_SIM)/scan_slice_bad/good.v $(CHECK_SIM)/scan_slice_bad/uci_slice.v > $(CHECK_SIM)/scan_slice_bad/change.txt \
	  || { echo "scan shift check: FAIL: the broken copy could not be made"; exit 1; }
	@! cmp -s $(CHECK_SIM)/scan_slice_bad/good.v $(CHECK_SIM)/scan_slice_bad/uci_slice.v
	@$(call count_slice_flops,scan shift check,$(CHECK_SIM)/scan_slice_bad)
	@$(call sim_check_negative,scan shift check,$(CHECK_SIM)/scan_slice_bad,scan_shift_slice_tb,$(CHECK_SIM)/scan_slice_bad/uci_slice.v,$(call SCAN_ARGS,$(CHECK_SIM)/scan_slice_bad),chain length [0-9]+. but the netlist holds)

# the chain from scan_in through the apb flops, the lockup latch, the core flops and the eight
# slices to scan_out, with both clocks in phase
scan-sim-top: $(CHECK_SIM)/cells.v
	@rm -rf $(CHECK_SIM)/scan_top && mkdir -p $(CHECK_SIM)/scan_top
	@$(call take_netlist,scan shift check,$(CHECK_SIM_SLICE_NETLIST),$(CHECK_SIM)/scan_top/uci_slice.v)
	@$(call take_netlist,scan shift check,$(CHECK_SIM_TOP_NETLIST),$(CHECK_SIM)/scan_top/uci_top.v)
	@$(call count_top_flops,scan shift check,$(CHECK_SIM)/scan_top)
	@$(call sim_check,scan shift check,$(CHECK_SIM)/scan_top,scan_shift_top_tb,$(CHECK_SIM)/scan_top/uci_slice.v $(CHECK_SIM)/scan_top/uci_top.v,$(call SCAN_ARGS,$(CHECK_SIM)/scan_top))

# one flop of the top's own takes the scan input of the flop before it
scan-sim-top-negative: $(CHECK_SIM)/cells.v
	@rm -rf $(CHECK_SIM)/scan_top_bad && mkdir -p $(CHECK_SIM)/scan_top_bad
	@$(call take_netlist,scan shift check,$(CHECK_SIM_SLICE_NETLIST),$(CHECK_SIM)/scan_top_bad/uci_slice.v)
	@$(call take_netlist,scan shift check,$(CHECK_SIM_TOP_NETLIST),$(CHECK_SIM)/scan_top_bad/good.v)
	@$(PYTHON) tests/mutate_netlist.py --module uci_top --skip-scan-flop $(CHECK_SIM)/scan_top_bad/good.v $(CHECK_SIM)/scan_top_bad/uci_top.v > $(CHECK_SIM)/scan_top_bad/change.txt \
	  || { echo "scan shift check: FAIL: the broken copy could not be made"; exit 1; }
	@! cmp -s $(CHECK_SIM)/scan_top_bad/good.v $(CHECK_SIM)/scan_top_bad/uci_top.v
	@$(call count_top_flops,scan shift check,$(CHECK_SIM)/scan_top_bad)
	@$(call sim_check_negative,scan shift check,$(CHECK_SIM)/scan_top_bad,scan_shift_top_tb,$(CHECK_SIM)/scan_top_bad/uci_slice.v $(CHECK_SIM)/scan_top_bad/uci_top.v,$(call SCAN_ARGS,$(CHECK_SIM)/scan_top_bad),chain length [0-9]+. but the netlist holds)

# resets from X with every input idle, and again in mid-run; no control output may be unknown
reset-sim-slice: $(CHECK_SIM)/cells.v
	@rm -rf $(CHECK_SIM)/reset_slice && mkdir -p $(CHECK_SIM)/reset_slice
	@$(call take_netlist,reset check,$(CHECK_SIM_SLICE_NETLIST),$(CHECK_SIM)/reset_slice/uci_slice.v)
	@$(call sim_check,reset check,$(CHECK_SIM)/reset_slice,reset_x_slice_tb,$(CHECK_SIM)/reset_slice/uci_slice.v,tests/cases/reset_x_tb.sv)

# the flop behind cfg_ack gets an undriven data input, so no reset reaches it
reset-sim-slice-negative: $(CHECK_SIM)/cells.v
	@rm -rf $(CHECK_SIM)/reset_slice_bad && mkdir -p $(CHECK_SIM)/reset_slice_bad
	@$(call take_netlist,reset check,$(CHECK_SIM_SLICE_NETLIST),$(CHECK_SIM)/reset_slice_bad/good.v)
	@$(PYTHON) tests/mutate_netlist.py --module uci_slice --unreset-port cfg_ack $(CHECK_SIM)/reset_slice_bad/good.v $(CHECK_SIM)/reset_slice_bad/uci_slice.v > $(CHECK_SIM)/reset_slice_bad/change.txt \
	  || { echo "reset check: FAIL: the broken copy could not be made"; exit 1; }
	@! cmp -s $(CHECK_SIM)/reset_slice_bad/good.v $(CHECK_SIM)/reset_slice_bad/uci_slice.v
	@$(call sim_check_negative,reset check,$(CHECK_SIM)/reset_slice_bad,reset_x_slice_tb,$(CHECK_SIM)/reset_slice_bad/uci_slice.v,tests/cases/reset_x_tb.sv,(.* )?cfg_ack( .*)? unknown at)

reset-sim-top: $(CHECK_SIM)/cells.v
	@rm -rf $(CHECK_SIM)/reset_top && mkdir -p $(CHECK_SIM)/reset_top
	@$(call take_netlist,reset check,$(CHECK_SIM_SLICE_NETLIST),$(CHECK_SIM)/reset_top/uci_slice.v)
	@$(call take_netlist,reset check,$(CHECK_SIM_TOP_NETLIST),$(CHECK_SIM)/reset_top/uci_top.v)
	@$(call sim_check,reset check,$(CHECK_SIM)/reset_top,reset_x_top_tb,$(CHECK_SIM)/reset_top/uci_slice.v $(CHECK_SIM)/reset_top/uci_top.v,tests/cases/reset_x_tb.sv)

# the flop behind part1_ready gets an undriven data input
reset-sim-top-negative: $(CHECK_SIM)/cells.v
	@rm -rf $(CHECK_SIM)/reset_top_bad && mkdir -p $(CHECK_SIM)/reset_top_bad
	@$(call take_netlist,reset check,$(CHECK_SIM_SLICE_NETLIST),$(CHECK_SIM)/reset_top_bad/uci_slice.v)
	@$(call take_netlist,reset check,$(CHECK_SIM_TOP_NETLIST),$(CHECK_SIM)/reset_top_bad/good.v)
	@$(PYTHON) tests/mutate_netlist.py --module uci_top --unreset-port part1_ready $(CHECK_SIM)/reset_top_bad/good.v $(CHECK_SIM)/reset_top_bad/uci_top.v > $(CHECK_SIM)/reset_top_bad/change.txt \
	  || { echo "reset check: FAIL: the broken copy could not be made"; exit 1; }
	@! cmp -s $(CHECK_SIM)/reset_top_bad/good.v $(CHECK_SIM)/reset_top_bad/uci_top.v
	@$(call sim_check_negative,reset check,$(CHECK_SIM)/reset_top_bad,reset_x_top_tb,$(CHECK_SIM)/reset_top_bad/uci_slice.v $(CHECK_SIM)/reset_top_bad/uci_top.v,tests/cases/reset_x_tb.sv,(.* )?part1_ready( .*)? unknown at)

PORT_STAGE_EQUIV ?= build/port_stage_equiv
PORT_STAGE_CASE := tests/cases/port_stage_equiv
PORT_STAGE_CASE_FILES := $(addprefix $(PORT_STAGE_CASE)/,port_stage_equiv.sby port_stage_miter.sv uci_port_stage_registered.sv)
SBY ?= sby

.PHONY: port-stage-equiv port-stage-equiv-negative

# $(1) folder holding the case and the stage under test
define port_stage_proof
status=0; (cd $(1) && $(SBY) -f -d run port_stage_equiv.sby > sby.log 2>&1) || status=$$?; \
verdict=$$(grep -oE 'DONE \([A-Z]+, rc=[0-9]+\)' $(1)/sby.log | tail -n 1); \
echo "sby: exit status $$status, $${verdict:-no verdict}, log $(1)/sby.log"
endef

# the stage against its earlier registered form, by k-induction from reset at a width of 3
port-stage-equiv:
	@rm -rf $(PORT_STAGE_EQUIV)/good && mkdir -p $(PORT_STAGE_EQUIV)/good
	@cp $(PORT_STAGE_CASE_FILES) rtl/uci_port_stage.sv $(PORT_STAGE_EQUIV)/good/
	@$(call port_stage_proof,$(PORT_STAGE_EQUIV)/good); \
	if [ $$status -eq 0 ] && [ "$$verdict" = "DONE (PASS, rc=0)" ] && grep -q 'successful proof by k-induction' $(PORT_STAGE_EQUIV)/good/sby.log; then \
	  echo "port stage equivalence: PASS: every output equal from reset, proven by k-induction (out_data of an empty stage except in the cycle after a reset's first cycle)"; \
	else \
	  echo "port stage equivalence: FAIL: no proof"; exit 1; \
	fi

# the broken copy reads the entry that the read pointer does not select; the run must find a trace
# from reset on which out_data differs
port-stage-equiv-negative:
	@rm -rf $(PORT_STAGE_EQUIV)/broken && mkdir -p $(PORT_STAGE_EQUIV)/broken
	@cp $(PORT_STAGE_CASE_FILES) $(PORT_STAGE_EQUIV)/broken/
	@sed 's/entry\[read_pointer\]/entry[!read_pointer]/' rtl/uci_port_stage.sv > $(PORT_STAGE_EQUIV)/broken/uci_port_stage.sv
	@! cmp -s rtl/uci_port_stage.sv $(PORT_STAGE_EQUIV)/broken/uci_port_stage.sv || { echo "port stage equivalence: FAIL: the broken copy could not be made"; exit 1; }
	@$(call port_stage_proof,$(PORT_STAGE_EQUIV)/broken); \
	line=$$(grep -oE 'basecase: .*Assert failed in port_stage_miter: port_stage_miter\.sv:[0-9]+' $(PORT_STAGE_EQUIV)/broken/sby.log | head -n 1 | sed 's/.*\.sv://'); \
	failed=$$([ -n "$$line" ] && sed -n "$${line}p" $(PORT_STAGE_CASE)/port_stage_miter.sv | sed 's/^ *//'); \
	if [ $$status -eq 2 ] && [ "$$verdict" = "DONE (FAIL, rc=2)" ] && [ "$$failed" = "assert (stage_out_data == reference_out_data);" ]; then \
	  echo "port stage equivalence: PASS: negative case rejected, $$failed fails on a trace from reset"; \
	else \
	  echo "port stage equivalence: FAIL: negative case not rejected as expected ($${failed:-no failed assertion from reset})"; exit 1; \
	fi
