SHELL := /bin/bash
.DEFAULT_GOAL := place

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SLICE_BUILD := build/uci_slice
export PLATFORM_DIR SLICE_BUILD

include tools/tools.mk
-include flow/top.mk

RTL_FILES := rtl/uci_pkg.sv $(filter-out rtl/uci_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_FILES := $(RTL_FILES) $(sort $(wildcard tb/models/*.sv)) tb/uci_model.sv tb/uci_tb.sv
BENCH_TOP ?= uci_tb
BENCH_SEED ?= 1

SLICE_SDC := constraints/uci_slice_func.sdc
SLICE_COMMON := flow/slice/settings.tcl flow/slice/load.tcl flow/slice/timing.tcl $(SLICE_SDC)

# A stage runs again only when the content of its inputs or its command changes. Its target then
# carries the sha256 of both beside it, and an unchanged stage only has its date renewed.
define stage
@mkdir -p $(SLICE_BUILD)
@sum=$$( (sha256sum $(1); echo '$(2)') | sha256sum | cut -c1-64); \
if [ -f $@ ] && [ "$$sum" = "$$(cat $@.sha256 2>/dev/null)" ]; then \
  touch $@; echo "$@: inputs unchanged"; \
else \
  rm -f $@.sha256; echo "$@: $(2)"; \
  if $(2) > $(basename $@).log 2>&1; then echo $$sum > $@.sha256; \
  else tail -n 30 $(basename $@).log; echo "$@: failed, see $(basename $@).log"; exit 1; fi; \
fi
endef

.PHONY: synth floorplan pdn place cts route eco finish views views-early picture-route picture-spares check-routed check-routed-negative check check-floorplan-negative picture ci-flow ci handoff signoff model bench clean-slice

# slice stages, each saving its database
synth: $(SLICE_BUILD)/synth.v
floorplan: $(SLICE_BUILD)/floorplan.odb
pdn: $(SLICE_BUILD)/pdn.odb
place: $(SLICE_BUILD)/place.odb
cts: $(SLICE_BUILD)/cts.odb
route: $(SLICE_BUILD)/route.odb
eco: $(SLICE_BUILD)/eco.odb
finish: $(SLICE_BUILD)/final.gds

$(SLICE_BUILD)/synth.v: $(RTL_FILES) $(SYNTH_SCRIPT) $(SLICE_SDC)
	$(call stage,$^,$(SYNTH_RUN) uci_slice $(SLICE_SDC) $(SLICE_BUILD) $(RTL_FILES))

$(SLICE_BUILD)/floorplan.odb: $(SLICE_BUILD)/synth.v flow/slice/floorplan.tcl flow/slice/scan_replace.tcl $(SLICE_COMMON)
	$(call stage,$^,$(PNR_RUN) flow/slice/floorplan.tcl)

$(SLICE_BUILD)/pdn.odb: $(SLICE_BUILD)/floorplan.odb flow/slice/pdn.tcl $(SLICE_COMMON)
	$(call stage,$^,$(PNR_RUN) flow/slice/pdn.tcl)

$(SLICE_BUILD)/place.odb: $(SLICE_BUILD)/pdn.odb flow/slice/place.tcl flow/spares.tcl flow/slice/spares.tcl flow/slice/spares.txt flow/slice/scan_stitch.tcl $(SLICE_COMMON)
	$(call stage,$^,$(PNR_RUN) flow/slice/place.tcl)

SLICE_CORNERS := flow/slice/load_corners.tcl flow/slice/report.tcl flow/slice/scan_timing.tcl

# clock tree, routing, post-route repair and the final database
$(SLICE_BUILD)/cts.odb: $(SLICE_BUILD)/place.odb flow/slice/cts.tcl flow/slice/bank_clock.tcl $(SLICE_CORNERS) $(SLICE_COMMON)
	$(call stage,$^,$(PNR_RUN) flow/slice/cts.tcl)

$(SLICE_BUILD)/route.odb: $(SLICE_BUILD)/cts.odb flow/slice/route.tcl flow/slice/v1_guard.tcl $(SLICE_CORNERS) $(SLICE_COMMON)
	$(call stage,$^,$(PNR_RUN) flow/slice/route.tcl)

$(SLICE_BUILD)/eco.odb: $(SLICE_BUILD)/route.odb flow/slice/eco.tcl flow/slice/v1_guard.tcl $(SLICE_CORNERS) $(SLICE_COMMON)
	$(call stage,$^,$(PNR_RUN) flow/slice/eco.tcl)

$(SLICE_BUILD)/finish.odb: $(SLICE_BUILD)/eco.odb flow/slice/finish.tcl flow/slice/v1_guard.tcl $(SLICE_CORNERS) $(SLICE_COMMON)
	$(call stage,$^,$(PNR_RUN) flow/slice/finish.tcl)

# GDS from the final DEF with the platform's layer map, the cells kept as instances of their
# libraries' layouts; the bank has no layout in the platform and stays an empty black box
SLICE_GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SLICE_GDS_CELLS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/finish.odb flow/slice/stream_gds.py
	$(call stage,$(SLICE_BUILD)/final.def $(word 2,$^),klayout -zz -r flow/slice/stream_gds.py -rd def_file=$(SLICE_BUILD)/final.def -rd gds=$@ -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(SLICE_GDS_LEFS)" -rd cells="$(SLICE_GDS_CELLS)" -rd black_boxes=fakeram_256x64)

# views of the routed slice for the top: abstract LEF, and a timing model for each corner, each
# written in a session with that corner alone
views: $(SLICE_BUILD)/uci_slice.lef $(SLICE_BUILD)/uci_slice_ss.lib $(SLICE_BUILD)/uci_slice_tt.lib $(SLICE_BUILD)/uci_slice_ff.lib

$(SLICE_BUILD)/uci_slice_views.sdc: $(SLICE_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(SLICE_BUILD)/uci_slice_%.lib: $(SLICE_BUILD)/finish.odb $(SLICE_BUILD)/uci_slice_views.sdc flow/slice/views.tcl $(SLICE_CORNERS) $(SLICE_COMMON)
	$(call stage,$^,SLICE_CORNER=$* SLICE_VIEW_SDC=$(SLICE_BUILD)/uci_slice_views.sdc $(PNR_RUN) flow/slice/views.tcl)

$(SLICE_BUILD)/uci_slice.lef: $(SLICE_BUILD)/uci_slice_ss.lib

# early slow-corner model of the placed slice under ideal clocks, for a top that starts before
# the slice is routed
views-early: $(SLICE_BUILD)/uci_slice.lib

$(SLICE_BUILD)/uci_slice.lib: $(SLICE_BUILD)/place.odb flow/slice/views_early.tcl $(SLICE_COMMON)
	$(call stage,$^,$(PNR_RUN) flow/slice/views_early.tcl)

# floorplan and scan targets on the placed slice
check: $(SLICE_BUILD)/place.odb
	openroad -no_init -exit scripts/check_floorplan.tcl

# the same check must fail on a copy of the placed slice with one R0 bank turned to R180
check-floorplan-negative: $(SLICE_BUILD)/place.odb
	sed -E '0,/fakeram_256x64 \+ (FIXED|FIRM|PLACED) \( ([0-9]+ [0-9]+) \) N ;/s//fakeram_256x64 + \1 ( \2 ) S ;/' $(SLICE_BUILD)/place.def > $(SLICE_BUILD)/bad_orientation.def
	! cmp -s $(SLICE_BUILD)/place.def $(SLICE_BUILD)/bad_orientation.def
	! SLICE_DEF=$(SLICE_BUILD)/bad_orientation.def openroad -no_init -exit scripts/check_floorplan.tcl > $(SLICE_BUILD)/bad_orientation.log 2>&1
	grep -E '^orientation +FAIL' $(SLICE_BUILD)/bad_orientation.log

# checks on the routed slice: utilization, the SLVT share and the clock tree
check-routed: $(SLICE_BUILD)/finish.odb
	openroad -no_init -exit scripts/check_utilization.tcl
	openroad -no_init -exit scripts/check_slvt.tcl
	openroad -no_init -exit scripts/check_clock.tcl

# each of them must fail on a bad copy of its input: a netlist with every second cell left out,
# a layout with every LVT cell turned SLVT, and parasitics with the wires of one clock leaf made
# a thousand times more resistive; the utilization case reads no pending list, since the slice's
# own utilization row would report the bad netlist as open
check-routed-negative: $(SLICE_BUILD)/finish.odb
	awk '/^ +[A-Za-z0-9_]+ +(\\[^ ]+|[^ ]+) +\($$/ { if (++cells % 2) next } { print }' $(SLICE_BUILD)/synth.v > $(SLICE_BUILD)/bad_half_cells.v
	! PENDING_FILE=/dev/null SLICE_NETLIST=$(SLICE_BUILD)/bad_half_cells.v openroad -no_init -exit scripts/check_utilization.tcl > $(SLICE_BUILD)/bad_utilization.log 2>&1
	grep -E '^utilization check: FAIL: starting utilization' $(SLICE_BUILD)/bad_utilization.log
	sed -E '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_L /_ASAP7_75t_SL /' $(SLICE_BUILD)/final.def > $(SLICE_BUILD)/bad_slvt.def
	! SLICE_DEF=$(SLICE_BUILD)/bad_slvt.def openroad -no_init -exit scripts/check_slvt.tcl > $(SLICE_BUILD)/bad_slvt.log 2>&1
	grep -E '^slvt check: FAIL' $(SLICE_BUILD)/bad_slvt.log
	awk '/^\*[0-9]+ clknet_leaf_/ && !leaf { leaf = $$1 } $$1 == "*D_NET" { inside = ($$2 == leaf) } \
	  inside && /^\*RES/ { resistors = 1; print; next } /^\*END/ { resistors = 0 } \
	  inside && resistors && NF == 4 { $$4 *= 1000; changed++ } { print } END { if (!changed) exit 1 }' \
	  $(SLICE_BUILD)/final.spef > $(SLICE_BUILD)/bad_clock_leaf.spef
	! SLICE_SPEF=$(SLICE_BUILD)/bad_clock_leaf.spef openroad -no_init -exit scripts/check_clock.tcl > $(SLICE_BUILD)/bad_clock.log 2>&1
	grep -E '^clock check: FAIL: .*from the mean' $(SLICE_BUILD)/bad_clock.log

# picture of the placed slice, committed as runs/uci_slice_place.png
picture: $(SLICE_BUILD)/place.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/slice/picture.tcl

# picture of the routed slice, committed as runs/uci_slice_route.png
picture-route: $(SLICE_BUILD)/finish.odb
	SLICE_DEF=$(SLICE_BUILD)/final.def SLICE_IMAGE=runs/uci_slice_route.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/slice/picture.tcl

# the spare cells of the routed slice with its banks, committed as runs/uci_slice_spares.png
picture-spares: $(SLICE_BUILD)/finish.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/slice/spare_picture.tcl

ci-flow: place check

ci:
	bash scripts/ci_steps.sh

# hand-off views of both levels for the base (rev_a) and the late change, urgent read (rev_b),
# each copied with a manifest under build/handoff. The late change's top is the base top's
# layout, netlist and parasitics, with the revised slice merged into its GDS and read by its
# timing models.
HANDOFF := build/handoff
TOP_URGENT_BUILD := build/uci_top_urgent
# constraints with every port budget's reference register named, one file for each level, mode
# and corner, written by make handoff-sdc (scripts/handoff_sdc.mk)
handoff_sdc = $(foreach level,slice top,$(foreach mode,func shift,$(foreach corner,ss tt ff,uci_$(level)_$(mode)_$(corner).sdc=build/handoff_sdc/$(1)/uci_$(level)_$(mode)_$(corner).sdc)))
handoff_slice = uci_slice.gds=$(1)/final.gds uci_slice.v=$(1)/final.v uci_slice.spef=$(1)/final.spef uci_slice.lef=$(1)/uci_slice.lef \
	$(foreach corner,ss tt ff,uci_slice_$(corner).lib=$(1)/uci_slice_$(corner).lib)
handoff_top_views = uci_top.lef=$(1)/uci_top.lef $(foreach corner,ss tt ff,uci_top_$(corner).lib=$(1)/uci_top_$(corner).lib)

# Each sub-make chooses the slice's views for the top itself (flow/top.mk): this make exports the
# choice that it made as it started, which names the early views whenever the slice was not yet
# routed then, and a top built on them would differ from one built on the routed slice's views.
SUBMAKE = env -u TOP_SLICE_LEF -u TOP_SLICE_LIB -u TOP_SLICE_FAST_LIB $(MAKE)

handoff:
	$(SUBMAKE) finish views
	$(SUBMAKE) top-gds
	$(SUBMAKE) top-views-final
	$(SUBMAKE) urgent-read
	$(SUBMAKE) top-views-final top-views-gds TOP_VIEW_DIR=$(TOP_URGENT_BUILD) TOP_VIEW_SLICE=$(URGENT_BUILD)
	$(SUBMAKE) spares-slice spares-top spares-urgent
	$(SUBMAKE) handoff-sdc
	rm -rf $(HANDOFF)
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF)/rev_a $(call handoff_slice,$(SLICE_BUILD)) \
		uci_top.gds=$(TOP_BUILD)/final.gds uci_top.v=$(TOP_BUILD)/final.v uci_top.spef=$(TOP_BUILD)/final.spef \
		$(call handoff_top_views,$(TOP_BUILD)) $(call handoff_sdc,rev_a) uci_slice_spares.csv=$(SLICE_BUILD)/spares.csv uci_top_spares.csv=$(TOP_BUILD)/spares.csv
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF)/rev_b $(call handoff_slice,$(URGENT_BUILD)) \
		uci_top.gds=$(TOP_URGENT_BUILD)/final.gds uci_top.v=$(TOP_BUILD)/final.v uci_top.spef=$(TOP_BUILD)/final.spef \
		$(call handoff_top_views,$(TOP_URGENT_BUILD)) $(call handoff_sdc,rev_b) uci_slice_spares.csv=$(URGENT_BUILD)/spares.csv uci_top_spares.csv=$(TOP_BUILD)/spares.csv

# both levels to GDS, the sign-off command at both levels, and the project's own checks; outside CI
signoff:
	env -u TOP_SLICE_LEF -u TOP_SLICE_LIB -u TOP_SLICE_FAST_LIB bash scripts/signoff_steps.sh

model:
	$(MAKE) -C model

bench: $(BENCH_FILES)
	$(SIM_RUN) --top $(BENCH_TOP) --seed $(BENCH_SEED) $(BENCH_FILES)

clean-slice:
	rm -rf $(SLICE_BUILD)

-include tests/sim.mk
-include scripts/checks.mk
-include eco/urgent_read.mk
-include flow/urgent_read.mk
-include scripts/spares.mk
-include scripts/handoff_sdc.mk
-include flow/urgent_read_frozen.mk
-include eco/urgent_read_gate.mk
-include tests/trace.mk
-include tests/seed7.mk
