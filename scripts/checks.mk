CHECKS_PD := build/checks_pd
CHECKS_PD_CPUS ?= 12-14
CHECK_OPENROAD = taskset -c $(CHECKS_PD_CPUS) openroad -no_init -exit
CHECK_TOP = CHECK_LEVEL=top $(CHECK_OPENROAD)

.PHONY: check-top-routed check-top-routed-negative check-total-ir check-total-ir-negative check-latency check-latency-negative \
	check-flat-timing check-flat-timing-negative check-flat-timing-urgent check-slvt-urgent check-total-ir-urgent

# the top's files are never prerequisites here, because their rules would start the top's layout
# flow; each script fails on a missing input instead, and the date of each input is printed first
TOP_CHECK_INPUTS = $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(TOP_SLICE_FAST_LIB)
define show_inputs
@for file in $(1); do echo "input $$file $$(date -r $$file '+%F %T' 2>/dev/null || echo missing)"; done
endef

# utilization, the SLVT share and the clock trees of the routed top
check-top-routed:
	$(call show_inputs,$(TOP_CHECK_INPUTS))
	$(CHECK_TOP) scripts/check_utilization.tcl
	$(CHECK_TOP) scripts/check_slvt.tcl
	$(CHECK_TOP) scripts/check_clock.tcl

# each must fail on a bad copy of its input: the netlist with every second cell statement left out,
# the layout with every LVT cell turned SLVT, and parasitics with the wires of the first leaf net
# of the core tree, and of the first one that clocks no slice, a thousand times more resistive;
# the clock check must also fail on a copy whose first leaf net takes the name of an instance
INSTANCE_LINE := ^ +[A-Za-z0-9_]+ +(\\[^ ]+|[^ ]+) +\((\.|\)|$$)
check-top-routed-negative:
	@mkdir -p $(CHECKS_PD)
	$(call show_inputs,$(TOP_CHECK_INPUTS))
	awk '/$(INSTANCE_LINE)/ { skip = ++cells % 2 } !skip { print } skip && /\);$$/ { skip = 0 }' \
	  $(TOP_BUILD)/final.v > $(CHECKS_PD)/top_half_cells.v
	! TOP_NETLIST=$(CHECKS_PD)/top_half_cells.v $(CHECK_TOP) scripts/check_utilization.tcl > $(CHECKS_PD)/top_half_cells.log 2>&1
	grep -E '^utilization check: FAIL: .*netlist and layout differ' $(CHECKS_PD)/top_half_cells.log
	sed -E '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_L /_ASAP7_75t_SL /' $(TOP_BUILD)/final.def > $(CHECKS_PD)/top_slvt.def
	! TOP_DEF=$(CHECKS_PD)/top_slvt.def $(CHECK_TOP) scripts/check_slvt.tcl > $(CHECKS_PD)/top_slvt.log 2>&1
	grep -E '^slvt check: FAIL: top: SLVT share' $(CHECKS_PD)/top_slvt.log
	awk '/^\*[0-9]+ clknet_leaf_[0-9]+_clk$$/ && !leaf { leaf = $$1 } $$1 == "*D_NET" { inside = ($$2 == leaf) } \
	  inside && /^\*RES/ { resistors = 1; print; next } /^\*END/ { resistors = 0 } \
	  inside && resistors && NF == 4 { $$4 *= 1000; changed++ } { print } END { if (!changed) exit 1 }' \
	  $(TOP_BUILD)/final.spef > $(CHECKS_PD)/top_clock_leaf.spef
	! TOP_SPEF=$(CHECKS_PD)/top_clock_leaf.spef $(CHECK_TOP) scripts/check_clock.tcl > $(CHECKS_PD)/top_clock_leaf.log 2>&1
	grep -E '^clock check: FAIL: .*from the' $(CHECKS_PD)/top_clock_leaf.log
	awk 'FNR == NR { if ($$1 == "*D_NET") net = $$2; else if (/ uci_slice$$/) slice[net] = 1; next } \
	  /^\*[0-9]+ clknet_leaf_[0-9]+_clk$$/ && !leaf && !($$1 in slice) { leaf = $$1 } $$1 == "*D_NET" { inside = ($$2 == leaf) } \
	  inside && /^\*RES/ { resistors = 1; print; next } /^\*END/ { resistors = 0 } \
	  inside && resistors && NF == 4 { $$4 *= 1000; changed++ } { print } END { if (!changed) exit 1 }' \
	  $(TOP_BUILD)/final.spef $(TOP_BUILD)/final.spef > $(CHECKS_PD)/top_register_leaf.spef
	! TOP_SPEF=$(CHECKS_PD)/top_register_leaf.spef $(CHECK_TOP) scripts/check_clock.tcl > $(CHECKS_PD)/top_register_leaf.log 2>&1
	grep -E '^clock check: FAIL: .*a register of clk lies' $(CHECKS_PD)/top_register_leaf.log
	name=$$(awk '/^COMPONENTS/ { getline; print $$2; exit }' $(TOP_BUILD)/final.def); \
	sed -E "/^NETS/,/^END NETS/s/^( +- )clknet_leaf_0_clk /\1$$name /" $(TOP_BUILD)/final.def > $(CHECKS_PD)/top_name_clash.def; \
	sed -E "s/^(\*[0-9]+ )clknet_leaf_0_clk$$/\1$$name/" $(TOP_BUILD)/final.spef > $(CHECKS_PD)/top_name_clash.spef
	! cmp -s $(TOP_BUILD)/final.def $(CHECKS_PD)/top_name_clash.def
	! TOP_DEF=$(CHECKS_PD)/top_name_clash.def TOP_SPEF=$(CHECKS_PD)/top_name_clash.spef $(CHECK_TOP) scripts/check_clock.tcl > $(CHECKS_PD)/top_name_clash.log 2>&1
	grep -E '^clock check: FAIL: 1 nets share their names with instances' $(CHECKS_PD)/top_name_clash.log

# static drop of both levels together, from each level's sign-off report
TOTAL_IR_SLICE_REPORT ?= build/signoff/uci_slice/report.json
TOTAL_IR_TOP_REPORT ?= build/signoff/uci_top/report.json
export TOTAL_IR_SLICE_REPORT TOTAL_IR_TOP_REPORT

check-total-ir:
	python3 scripts/total_ir.py

# revision B: its slice's and its top's whole runs
check-total-ir-urgent:
	TOTAL_IR_SLICE_REPORT=build/signoff/uci_slice_eco/report.json TOTAL_IR_SLICE_NAME=uci_slice_eco \
	TOTAL_IR_TOP_REPORT=build/signoff/uci_top_eco/report.json TOTAL_IR_TOP_NAME=uci_top_eco python3 scripts/total_ir.py

# the slice's report stands in for the top's, which only a whole top run writes, and a copy with
# the slice's VDD drop raised to 2.9% must fail; so must copies without the ir check or with a
# rail's figure unread
IR_INFLATE = (.checks.ir.items[] | select(.name == "drop/VDD") | .text) |= sub("^[-+0-9.eE]+ % (?<bar>[(][^)]*[)]), [-+0-9.eE]+ mV"; "2.9 % \(.bar), 20.3 mV") | .figures.ir_drop_pct = 2.9 | .figures.ir_drop_mv = 20.3
check-total-ir-negative:
	@mkdir -p $(CHECKS_PD)
	jq '.name = "uci_top"' $(TOTAL_IR_SLICE_REPORT) > $(CHECKS_PD)/top_ir_stand_in.json
	jq '$(IR_INFLATE)' $(TOTAL_IR_SLICE_REPORT) > $(CHECKS_PD)/slice_ir_inflated.json
	! cmp -s $(TOTAL_IR_SLICE_REPORT) $(CHECKS_PD)/slice_ir_inflated.json
	! TOTAL_IR_SLICE_REPORT=$(CHECKS_PD)/slice_ir_inflated.json TOTAL_IR_TOP_REPORT=$(CHECKS_PD)/top_ir_stand_in.json \
	  python3 scripts/total_ir.py > $(CHECKS_PD)/total_ir_inflated.log 2>&1
	grep -E '^total ir check: FAIL: VDD drops' $(CHECKS_PD)/total_ir_inflated.log
	jq 'del(.checks.ir)' $(TOTAL_IR_SLICE_REPORT) > $(CHECKS_PD)/slice_ir_missing.json
	! TOTAL_IR_SLICE_REPORT=$(CHECKS_PD)/slice_ir_missing.json TOTAL_IR_TOP_REPORT=$(CHECKS_PD)/top_ir_stand_in.json \
	  python3 scripts/total_ir.py > $(CHECKS_PD)/total_ir_missing.log 2>&1
	grep -E '^total ir check: FAIL: slice: .* has no ir check' $(CHECKS_PD)/total_ir_missing.log
	jq '(.checks.ir.items[] | select(.name == "drop/VSS") | .text) = "no value was measured (got None)"' \
	  $(TOTAL_IR_SLICE_REPORT) > $(CHECKS_PD)/slice_ir_unread.json
	! TOTAL_IR_SLICE_REPORT=$(CHECKS_PD)/slice_ir_unread.json TOTAL_IR_TOP_REPORT=$(CHECKS_PD)/top_ir_stand_in.json \
	  python3 scripts/total_ir.py > $(CHECKS_PD)/total_ir_unread.log 2>&1
	grep -E '^total ir check: FAIL: slice: unparsable ir item drop/VSS' $(CHECKS_PD)/total_ir_unread.log

# part-2 latency of the testbench's latency run
check-latency: $(BENCH_FILES)
	@mkdir -p $(CHECKS_PD)
	python3 scripts/check_latency.py $(CHECKS_PD)/latency.log -- taskset -c $(CHECKS_PD_CPUS) $(LATENCY_SIM_RUN) $(BENCH_FILES)

# the same parse must fail on a copy of that log whose second user takes 16 cycles, and on one
# without latency lines
check-latency-negative: check-latency
	awk '/ first CSI part-2 word at edge / && ++users == 2 { $$15 = ($$8 + 16) ","; $$16 = 16; changed = 1 } \
	  /^FIGURE part2_latency_cycles / { $$3 = 16 } { print } END { if (!changed) exit 1 }' \
	  $(CHECKS_PD)/latency.log > $(CHECKS_PD)/latency_16.log
	! python3 scripts/check_latency.py $(CHECKS_PD)/latency_16.log > $(CHECKS_PD)/latency_16.out 2>&1
	grep -E '^latency check: FAIL: worst part-2 latency 16 cycles, over 15$$' $(CHECKS_PD)/latency_16.out
	grep -v ' first CSI part-2 word at edge ' $(CHECKS_PD)/latency.log > $(CHECKS_PD)/latency_none.log
	! python3 scripts/check_latency.py $(CHECKS_PD)/latency_none.log > $(CHECKS_PD)/latency_none.out 2>&1
	grep -E '^latency check: FAIL: .*no latency line' $(CHECKS_PD)/latency_none.out

# flat timing of the top with the slices' routed netlists and parasitics, against the top's own
# figures, with the worst paths of the whole design; the record goes to a folder of its own, so
# that the top's build is only read
FLAT_TIMING_DIR ?= $(CHECKS_PD)/flat
FLAT_TIMING_INPUTS = $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef $(TOP_BUILD)/hier_endpoints.rpt $(SLICE_BUILD)/final.v $(SLICE_BUILD)/final.spef
CHECK_STA_THREADS ?= 4
CHECK_STA = taskset -c $(CHECKS_PD_CPUS) sta -no_splash -threads $(CHECK_STA_THREADS) -exit
CHECK_PNR = taskset -c $(CHECKS_PD_CPUS) $(PNR_RUN)

check-flat-timing:
	$(call show_inputs,$(FLAT_TIMING_INPUTS))
	FLAT_OUT=$(FLAT_TIMING_DIR) $(CHECK_PNR) scripts/flat_reference.tcl
	FLAT_OUT=$(FLAT_TIMING_DIR) $(CHECK_STA) scripts/flat_timing.tcl

# the check must fail when a section of the top's figures is missing, and when the core clock's
# port budgets count from the clock tree's root buffer, ahead of the tree's insertion delay. A
# register inside slice 6, which a mean over every register of the flat design once chose, made
# hold at FF fail on T58 (-2.6 ps) but not on T60 (+4.2 ps), so the bad copy takes the root.
FLAT_MOVED_REFERENCE = clkbuf_0_clk/A

check-flat-timing-negative:
	@mkdir -p $(FLAT_TIMING_DIR)/cut $(FLAT_TIMING_DIR)/moved
	$(call show_inputs,$(FLAT_TIMING_INPUTS))
	sed '/^== hold ff$$/,$$d' $(TOP_BUILD)/hier_endpoints.rpt > $(FLAT_TIMING_DIR)/cut/hier_endpoints.rpt
	! grep -q '^== hold ff' $(FLAT_TIMING_DIR)/cut/hier_endpoints.rpt
	FLAT_HIER=$(FLAT_TIMING_DIR)/cut/hier_endpoints.rpt FLAT_OUT=$(FLAT_TIMING_DIR)/cut $(CHECK_PNR) scripts/flat_reference.tcl
	! FLAT_OUT=$(FLAT_TIMING_DIR)/cut $(CHECK_STA) scripts/flat_timing.tcl > $(FLAT_TIMING_DIR)/cut/flat_timing.log 2>&1
	grep -q "section 'hold ff' is missing" $(FLAT_TIMING_DIR)/cut/flat_timing.log
	test -s $(FLAT_TIMING_DIR)/hier_worst.rpt
	grep -q '^apb_pclk ' $(FLAT_TIMING_DIR)/reference_pins.txt
	grep -q '^ *BUFx[0-9a-z]*_ASAP7_75t_[A-Z]* clkbuf_0_clk (.A(clk),' $(TOP_BUILD)/final.v
	grep '^apb_pclk ' $(FLAT_TIMING_DIR)/reference_pins.txt > $(FLAT_TIMING_DIR)/moved/reference_pins.txt
	printf 'clk {%s}\n' '$(FLAT_MOVED_REFERENCE)' >> $(FLAT_TIMING_DIR)/moved/reference_pins.txt
	cp $(FLAT_TIMING_DIR)/hier_worst.rpt $(FLAT_TIMING_DIR)/moved/hier_worst.rpt
	! FLAT_OUT=$(FLAT_TIMING_DIR)/moved $(CHECK_STA) scripts/flat_timing.tcl > $(FLAT_TIMING_DIR)/moved/flat_timing.log 2>&1
	grep -E '^Error: .*flat timing: FAIL: .*hold ff -' $(FLAT_TIMING_DIR)/moved/flat_timing.log

# the same with revision B's routed slice in the base top, as its sign-off configuration has it
check-flat-timing-urgent:
	$(MAKE) check-flat-timing SLICE_BUILD=$(URGENT_BUILD) FLAT_TIMING_DIR=$(CHECKS_PD)/flat_urgent \
		TOP_SLICE_LEF=$(abspath $(URGENT_BUILD))/uci_slice.lef TOP_SLICE_LIB=$(abspath $(URGENT_BUILD))/uci_slice_ss.lib \
		TOP_SLICE_FAST_LIB=$(abspath $(URGENT_BUILD))/uci_slice_ff.lib

# revision B's routed slice against the SLVT limit; the bad copy of check-routed-negative serves
# the same script
check-slvt-urgent:
	SLICE_BUILD=$(URGENT_BUILD) openroad -no_init -exit scripts/check_slvt.tcl
