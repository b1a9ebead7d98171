PYTHON ?= python3
URGENT_BUILD ?= build/uci_slice_urgent
TOP_BUILD ?= build/uci_top
SPARES_CPUS ?= 14
SPARES_CHECK := build/spares_check
SPARE_LIST = taskset -c $(SPARES_CPUS) $(PYTHON) scripts/spare_list.py
SPARE_DEF = taskset -c $(SPARES_CPUS) $(PYTHON) tests/cases/spares/spare_def.py

SPARE_CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SPARE_TOP_LEFS = $(SPARE_CELL_LEFS) $(SLICE_BUILD)/uci_slice.lef
SPARE_SLICE_PLAN := flow/slice/spares.txt
SPARE_TOP_PLAN := flow/top/spares.txt

SPARES_SLICE_CSV ?= $(SLICE_BUILD)/spares.csv
SPARES_TOP_CSV ?= $(TOP_BUILD)/spares.csv
SPARES_URGENT_CSV ?= $(URGENT_BUILD)/spares.csv
SPARES_URGENT_OPTIONS ?=

.PHONY: spares-slice spares-slice-placed spares-top spares-urgent spares-lists spares-slice-negative spares-selftest

# the layouts are never prerequisites, because their rules would start the layout flows; the
# script fails on a missing DEF, LEF, plan or region file instead
define spare_check
@for file in $(1) $(4); do echo "input $$file $$(date -r $$file '+%F %T' 2>/dev/null || echo missing)"; done
$(SPARE_LIST) $(1) $(addprefix --lef ,$(2)) --plan $(3) --regions $(4) --csv $(5) $(6)
endef

spares-slice:
	$(call spare_check,$(SLICE_BUILD)/final.def,$(SPARE_CELL_LEFS),$(SPARE_SLICE_PLAN),$(SLICE_BUILD)/spare_regions.txt,$(SPARES_SLICE_CSV))

# the placed slice, where the spare flops still take clk at its port
spares-slice-placed:
	$(call spare_check,$(SLICE_BUILD)/place.def,$(SPARE_CELL_LEFS),$(SPARE_SLICE_PLAN),$(SLICE_BUILD)/spare_regions.txt,$(SLICE_BUILD)/spares_placed.csv)

spares-top:
	$(call spare_check,$(TOP_BUILD)/final.def,$(SPARE_TOP_LEFS),$(SPARE_TOP_PLAN),$(TOP_BUILD)/spare_regions.txt,$(SPARES_TOP_CSV))

# revision B is a change on the routed base slice, so its spares keep the base's regions
spares-urgent:
	$(call spare_check,$(URGENT_BUILD)/final.def,$(SPARE_CELL_LEFS),$(SPARE_SLICE_PLAN),$(SLICE_BUILD)/spare_regions.txt,$(SPARES_URGENT_CSV),$(SPARES_URGENT_OPTIONS))

spares-lists: spares-slice spares-top spares-urgent
	@mkdir -p runs/spares
	cp $(SPARES_SLICE_CSV) runs/spares/uci_slice.csv
	cp $(SPARES_TOP_CSV) runs/spares/uci_top.csv
	cp $(SPARES_URGENT_CSV) runs/spares/uci_slice_urgent.csv

# the check must fail on copies of the routed slice in which a logic input is joined to the
# output of a spare gate, and in which an input of a spare gate leaves its tie net
SPARE_SLICE_NEGATIVE = $(SPARE_LIST) $(SPARES_CHECK)/$(1).def $(addprefix --lef ,$(SPARE_CELL_LEFS)) \
	--plan $(SPARE_SLICE_PLAN) --regions $(SLICE_BUILD)/spare_regions.txt --csv $(SPARES_CHECK)/$(1).csv

spares-slice-negative:
	@mkdir -p $(SPARES_CHECK)
	$(SPARE_DEF) load $(SLICE_BUILD)/final.def $(SPARES_CHECK)/slice_load.def $(addprefix --lef ,$(SPARE_CELL_LEFS))
	! $(call SPARE_SLICE_NEGATIVE,slice_load) > $(SPARES_CHECK)/slice_load.log
	grep -E '^spare check: FAIL: spare_[a-z0-9_]+ \([^)]+\) in [a-z0-9_]+ is used: [A-Z0-9]+ drives [^ ]+/' $(SPARES_CHECK)/slice_load.log
	$(SPARE_DEF) untie $(SLICE_BUILD)/final.def $(SPARES_CHECK)/slice_untie.def $(addprefix --lef ,$(SPARE_CELL_LEFS))
	! $(call SPARE_SLICE_NEGATIVE,slice_untie) > $(SPARES_CHECK)/slice_untie.log
	grep -E '^spare check: FAIL: spare_[a-z0-9_]+ \([^)]+\) in [a-z0-9_]+ is used: [A-Z0-9]+ is on [^ ]+, not on a spare tie net' $(SPARES_CHECK)/slice_untie.log

# test of the script on a copy of the routed slice into which spare_def.py puts the spares of a
# small plan: the copy must pass, and each copy with one fault must fail with its own message
SPARE_CASES := tests/cases/spares
SPARE_TEST = $(SPARE_LIST) $(addprefix --lef ,$(SPARE_CELL_LEFS)) --regions $(SPARE_CASES)/regions.txt
SPARE_GOOD := $(SPARES_CHECK)/good.def

# fault, expected line, options
define spare_fault
$(SPARE_DEF) $(1) $(SPARE_GOOD) $(SPARES_CHECK)/$(1).def $(addprefix --lef ,$(SPARE_CELL_LEFS)) --regions $(SPARE_CASES)/regions.txt
! $(SPARE_TEST) --plan $(SPARE_CASES)/plan.txt $(3) $(SPARES_CHECK)/$(1).def --csv $(SPARES_CHECK)/$(1).csv > $(SPARES_CHECK)/$(1).log
grep -E '^spare check: FAIL: $(2)' $(SPARES_CHECK)/$(1).log
endef

spares-selftest:
	@mkdir -p $(SPARES_CHECK)
	$(SPARE_DEF) add $(SLICE_BUILD)/final.def $(SPARE_GOOD) $(addprefix --lef ,$(SPARE_CELL_LEFS)) \
	  --plan $(SPARE_CASES)/plan.txt --regions $(SPARE_CASES)/regions.txt
	$(SPARE_TEST) --plan $(SPARE_CASES)/plan.txt $(SPARE_GOOD) --csv $(SPARES_CHECK)/good.csv > $(SPARES_CHECK)/good.log
	grep -E '^spare check: PASS: 9 spares \(gates 7, flops 2\) in 3 regions, all free;' $(SPARES_CHECK)/good.log
	grep -E '^# spare list written by scripts/spare_list.py from $(SPARE_GOOD) \(sha256 [0-9a-f]{16}\)$$' $(SPARES_CHECK)/good.csv
	test $$(grep -cE '^spare_(west|centre|east)_[0-9]+,[A-Za-z0-9_]+,[0-9.]+,[0-9.]+,[NSEFW]+,(west|centre|east),free,$$' $(SPARES_CHECK)/good.csv) -eq 9
	$(call spare_fault,load,spare_centre_0 \(NAND2x1_ASAP7_75t_L\) in centre is used: Y drives [^ ]+/A )
	$(call spare_fault,untie,spare_centre_0 \(NAND2x1_ASAP7_75t_L\) in centre is used: A is on [^ ]+$(comma) not on a spare tie net)
	$(call spare_fault,tie,tie net spare_low_centre_0 of spare_tie_centre_0 reaches [^ ]+/A .*not a spare input)
	$(call spare_fault,d,spare_centre_1 \(SDFHx1_ASAP7_75t_L\) in centre is used: D is on )
	$(call spare_fault,clk,spare_centre_1 .* is used: CLK is on .*not by a clock buffer or port clk)
	$(call spare_fault,se,spare_centre_1 .* is used: SE is on .*not to port scan_en)
	$(call spare_fault,si,spare_centre_1 .* is used: SI is on .*not to a scan chain link)
	$(call spare_fault,qn,spare_centre_1 .* is used: QN reaches logic outside the scan chain: [^ ]+/A )
	$(call spare_fault,outside,spare_centre_0 at \(50.000$(comma) [0-9.]+\) um lies outside the centre box)
	$(call spare_fault,unknown,spare_centre_1: cannot judge SI on )
	grep -E '^spare_centre_0,.*,used,Y drives ' $(SPARES_CHECK)/load.csv

# a revision allowed to use spares lists them apart, and still fails on a tie net that reaches logic
	$(SPARE_TEST) --plan $(SPARE_CASES)/plan.txt --allow-used $(SPARES_CHECK)/load.def --csv $(SPARES_CHECK)/load_allowed.csv > $(SPARES_CHECK)/load_allowed.log
	grep -E '^spare check: used: spare_centre_0 \(NAND2x1_ASAP7_75t_L\) in centre: Y drives ' $(SPARES_CHECK)/load_allowed.log
	grep -E '^spare check: PASS: 9 spares \(gates 7, flops 2\) in 3 regions, 1 used as allowed, 8 free;' $(SPARES_CHECK)/load_allowed.log
	! $(SPARE_TEST) --plan $(SPARE_CASES)/plan.txt --allow-used $(SPARES_CHECK)/tie.def --csv $(SPARES_CHECK)/tie_allowed.csv > $(SPARES_CHECK)/tie_allowed.log
	grep -E '^spare check: FAIL: tie net spare_low_centre_0 ' $(SPARES_CHECK)/tie_allowed.log

# plans that the copy does not meet
	sed -E 's/^west NAND2x1_ASAP7_75t_L 2$$/west NAND2x1_ASAP7_75t_L 3/' $(SPARE_CASES)/plan.txt > $(SPARES_CHECK)/plan_short.txt
	! $(SPARE_TEST) --plan $(SPARES_CHECK)/plan_short.txt $(SPARE_GOOD) --csv $(SPARES_CHECK)/short.csv > $(SPARES_CHECK)/short.log
	grep -E '^spare check: FAIL: region west has 2 free NAND2x1_ASAP7_75t_L, the plan asks for 3$$' $(SPARES_CHECK)/short.log
	( cat $(SPARE_CASES)/plan.txt; echo "south INVx1_ASAP7_75t_L 1" ) > $(SPARES_CHECK)/plan_unboxed.txt
	! $(SPARE_TEST) --plan $(SPARES_CHECK)/plan_unboxed.txt $(SPARE_GOOD) --csv $(SPARES_CHECK)/unboxed.csv > $(SPARES_CHECK)/unboxed.log
	grep -E '^spare check: FAIL: $(SPARES_CHECK)/plan_unboxed.txt:[0-9]+: region south has no box in ' $(SPARES_CHECK)/unboxed.log

# inputs that cannot be read
	! $(SPARE_TEST) --plan $(SPARE_CASES)/plan.txt $(SPARE_GOOD).missing --csv $(SPARES_CHECK)/missing.csv > $(SPARES_CHECK)/missing.log
	grep -E '^spare check: FAIL: cannot read DEF $(SPARE_GOOD).missing' $(SPARES_CHECK)/missing.log
	sed -E 's/^( +- spare_west_0 [^ ]+ ).*/\1+ PLACED ( 26352 ) N ;/' $(SPARE_GOOD) > $(SPARES_CHECK)/component.def
	! cmp -s $(SPARE_GOOD) $(SPARES_CHECK)/component.def
	! $(SPARE_TEST) --plan $(SPARE_CASES)/plan.txt $(SPARES_CHECK)/component.def --csv $(SPARES_CHECK)/component.csv > $(SPARES_CHECK)/component.log
	grep -E '^spare check: FAIL: $(SPARES_CHECK)/component.def:[0-9]+: cannot parse component: - spare_west_0 ' $(SPARES_CHECK)/component.log
	sed -E '/^ +- spare_low_west_0 /s/\( spare_west_0 A \)/( spare_west_0 )/' $(SPARE_GOOD) > $(SPARES_CHECK)/net.def
	! cmp -s $(SPARE_GOOD) $(SPARES_CHECK)/net.def
	! $(SPARE_TEST) --plan $(SPARE_CASES)/plan.txt $(SPARES_CHECK)/net.def --csv $(SPARES_CHECK)/net.csv > $(SPARES_CHECK)/net.log
	grep -E '^spare check: FAIL: $(SPARES_CHECK)/net.def:[0-9]+: cannot parse net: - spare_low_west_0 ' $(SPARES_CHECK)/net.log

# a layout without spares
	$(SPARE_DEF) strip $(SPARE_GOOD) $(SPARES_CHECK)/none.def $(addprefix --lef ,$(SPARE_CELL_LEFS))
	! $(SPARE_TEST) --plan $(SPARE_CASES)/plan.txt $(SPARES_CHECK)/none.def --csv $(SPARES_CHECK)/none.csv > $(SPARES_CHECK)/none.log
	grep -E '^spare check: FAIL: no spare instance' $(SPARES_CHECK)/none.log
