TOP_BUILD ?= build/uci_top
TOP_EARLY := $(TOP_BUILD)/slice_early

# the slice's files are named by their absolute paths, which no rule of the slice flow matches,
# so the top's stages never start the slice's own
SLICE_DIR := $(abspath $(SLICE_BUILD))

# the slice's routed views replace the early ones, which the top writes from the placed slice,
# as soon as the slice flow has written both corners
ifneq ($(wildcard $(SLICE_DIR)/uci_slice_ss.lib),)
ifneq ($(wildcard $(SLICE_DIR)/uci_slice_ff.lib),)
TOP_SLICE_LEF ?= $(SLICE_DIR)/uci_slice.lef
TOP_SLICE_LIB ?= $(SLICE_DIR)/uci_slice_ss.lib
TOP_SLICE_FAST_LIB ?= $(SLICE_DIR)/uci_slice_ff.lib
endif
endif
ifndef TOP_SLICE_LIB
TOP_SLICE_LEF ?= $(TOP_EARLY)/uci_slice.lef
TOP_SLICE_LIB ?= $(TOP_EARLY)/uci_slice_ss.lib
TOP_SLICE_FAST_LIB ?= $(TOP_EARLY)/uci_slice_ff.lib
endif
TOP_SLICE_GDS ?= $(SLICE_DIR)/final.gds
export TOP_BUILD TOP_SLICE_LEF TOP_SLICE_LIB TOP_SLICE_FAST_LIB

TOP_SDC := constraints/uci_top_func.sdc
TOP_SHIFT_SDC := constraints/uci_top_shift.sdc
TOP_COMMON := flow/top/settings.tcl flow/top/load.tcl flow/top/timing.tcl flow/top/reports.tcl $(TOP_SDC) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(TOP_SLICE_FAST_LIB)
TOP_VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
TOP_VIEWER_GUI = QT_QPA_PLATFORM=offscreen openroad -gui -no_init
TOP_CPUS ?= 0-3
TOP_ROUTE_UNGATED ?= 0
TOP_PNR = taskset -c $(TOP_CPUS) $(PNR_RUN)

# the slices are hardened apart, so the top reads a copy of the slice's ports marked as a black box
TOP_RTL_FILES = rtl/uci_pkg.sv $(filter-out rtl/uci_pkg.sv rtl/uci_slice.sv,$(sort $(wildcard rtl/*.sv))) $(TOP_BUILD)/uci_slice_box.sv

# A stage runs again only when the content of its inputs or its command changes; the sha256 of
# both stands beside its target. Every stage is asked on each call, because the slice's views
# can change, or be replaced by others, without a newer date than the top's stages.
define top_stage
@mkdir -p $(@D)
@sum=$$( (sha256sum $(1); echo '$(2)') | sha256sum | cut -c1-64); \
if [ -f $@ ] && [ "$$sum" = "$$(cat $@.sha256 2>/dev/null)" ]; then \
  touch $@; echo "$@: inputs unchanged"; \
else \
  rm -f $@.sha256; echo "$@: $(2)"; \
  if ( $(2) ) > $(basename $@).log 2>&1; then echo $$sum > $@.sha256; \
  else tail -n 30 $(basename $@).log; echo "$@: failed, see $(basename $@).log"; exit 1; fi; \
fi
endef

.PHONY: top-force top-synth top-views top-floorplan top-pdn top-ir top-place top-cts top-grt top-route top-repair \
	top-final top-gds top-scan-check top-scan-check-negative top-flat-timing top-flat-timing-negative top-picture top-route-picture clean-top

top-force:

top-synth: $(TOP_BUILD)/1_synth.v
top-views: $(TOP_EARLY)/uci_slice_ss.lib
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-ir: $(TOP_BUILD)/ir/ir.rpt
top-place: $(TOP_BUILD)/4_place.odb
top-cts: $(TOP_BUILD)/5_cts.odb
top-grt: $(TOP_BUILD)/6_grt.odb
top-route: $(TOP_BUILD)/7_route.odb
top-repair: $(TOP_BUILD)/8_repair.odb
top-final: $(TOP_BUILD)/9_final.odb
top-gds: $(TOP_BUILD)/final.gds

$(TOP_BUILD)/uci_slice_box.sv: rtl/uci_slice.sv
	@mkdir -p $(@D)
	( echo '(* blackbox *)'; sed -n '/^module uci_slice\b/,/^);/p' $<; echo 'endmodule' ) > $@

$(TOP_BUILD)/1_synth.v: $(TOP_RTL_FILES) $(SYNTH_SCRIPT) $(TOP_SDC) top-force
	$(call top_stage,$(filter-out top-force,$^),$(SYNTH_RUN) uci_top $(TOP_SDC) $(TOP_BUILD)/synth $(TOP_RTL_FILES) && cp $(TOP_BUILD)/synth/synth.v $@)

# early slice views, one corner a session, from a copy of the placed slice
$(TOP_EARLY)/uci_slice_ss.lib: $(SLICE_DIR)/place.odb scripts/top_slice_views.tcl flow/top/settings.tcl constraints/uci_slice_func.sdc top-force
	$(call top_stage,$(filter-out top-force,$^),cp $(SLICE_DIR)/place.odb $(TOP_EARLY)/place.odb && VIEW_DIR=$(TOP_EARLY) VIEW_CORNER=ss $(TOP_PNR) scripts/top_slice_views.tcl && VIEW_DIR=$(TOP_EARLY) VIEW_CORNER=ff $(TOP_PNR) scripts/top_slice_views.tcl)

$(TOP_EARLY)/uci_slice.lef $(TOP_EARLY)/uci_slice_ff.lib: $(TOP_EARLY)/uci_slice_ss.lib

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v flow/top/floorplan.tcl flow/top/scan_replace.tcl $(TOP_COMMON) top-force
	$(call top_stage,$(filter-out top-force,$^),$(TOP_PNR) flow/top/floorplan.tcl)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb flow/top/pdn.tcl $(TOP_COMMON) top-force
	$(call top_stage,$(filter-out top-force,$^),$(TOP_PNR) flow/top/pdn.tcl)

$(TOP_BUILD)/ir/ir.rpt: $(TOP_BUILD)/3_pdn.odb scripts/ir_floorplan.tcl $(TOP_COMMON) top-force
	$(call top_stage,$(filter-out top-force,$^),$(TOP_PNR) scripts/ir_floorplan.tcl)

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/3_pdn.odb flow/top/place.tcl flow/spares.tcl flow/top/spares.tcl flow/top/spares.txt flow/top/scan_stitch.tcl $(TOP_COMMON) top-force
	$(call top_stage,$(filter-out top-force,$^),$(TOP_PNR) flow/top/place.tcl)

$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/4_place.odb flow/top/cts.tcl $(TOP_SHIFT_SDC) $(TOP_COMMON) top-force
	$(call top_stage,$(filter-out top-force,$^),$(TOP_PNR) flow/top/cts.tcl)

$(TOP_BUILD)/6_grt.odb: $(TOP_BUILD)/5_cts.odb flow/top/global_route.tcl $(TOP_COMMON) top-force
	$(call top_stage,$(filter-out top-force,$^),TOP_ROUTE_UNGATED=$(TOP_ROUTE_UNGATED) $(TOP_PNR) flow/top/global_route.tcl)

$(TOP_BUILD)/7_route.odb: $(TOP_BUILD)/6_grt.odb flow/top/route.tcl $(TOP_COMMON) top-force
	$(call top_stage,$(filter-out top-force,$^),$(TOP_PNR) flow/top/route.tcl)

$(TOP_BUILD)/8_repair.odb: $(TOP_BUILD)/7_route.odb flow/top/route_repair.tcl $(TOP_SHIFT_SDC) $(TOP_COMMON) top-force
	$(call top_stage,$(filter-out top-force,$^),$(TOP_PNR) flow/top/route_repair.tcl)

$(TOP_BUILD)/9_final.odb: $(TOP_BUILD)/8_repair.odb flow/top/finish.tcl $(TOP_COMMON) top-force
	$(call top_stage,$(filter-out top-force,$^),$(TOP_PNR) flow/top/finish.tcl)

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef: $(TOP_BUILD)/9_final.odb

# the merge stops with an error while the slice has no GDS of its own; the banks are black
# boxes of the kit, with no layout, inside the slice's GDS
$(TOP_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(TOP_SLICE_LEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_SLICE_LEF) \
		--reference-dir $(TOP_BUILD)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(TOP_BUILD)/klayout.lyt $(TOP_SLICE_GDS) top-force
	$(call top_stage,$(filter-out top-force,$^),GDS_ALLOW_EMPTY='fakeram_256x64' klayout -zz -rd design_name=uci_top -rd in_def=$(TOP_BUILD)/final.def \
		-rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds $(TOP_SLICE_GDS)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py)

# hand-off views of the routed top: abstract LEF, and a timing model for each corner, each
# written in a session with that corner alone. The routed top is read, never made here, so the
# late change (urgent read) gets its views from the base top's layout with the revised slice's
# views in their place:
#   make top-views-final top-views-gds TOP_VIEW_DIR=build/uci_top_urgent TOP_VIEW_SLICE=build/uci_slice_urgent
# Leave TOP_SLICE_LIB and the other slice views of the top's stages as they are for that call,
# or the stages run again on the revised slice.
TOP_VIEW_DIR ?= $(TOP_BUILD)
TOP_VIEW_SLICE ?= $(SLICE_DIR)
TOP_VIEW_SLICE_DIR := $(abspath $(TOP_VIEW_SLICE))
TOP_VIEW_INPUTS = $(TOP_BUILD)/9_final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.spef $(TOP_VIEW_SLICE_DIR)/uci_slice.lef

.PHONY: top-views-inputs top-views-final top-views-gds

top-views-inputs:
	@for file in $(TOP_VIEW_INPUTS) $(foreach corner,ss tt ff,$(TOP_VIEW_SLICE_DIR)/uci_slice_$(corner).lib); do \
	  [ -s $$file ] || { echo "top views: FAIL: $$file is missing"; exit 1; }; done

top-views-final: $(TOP_VIEW_DIR)/uci_top.lef $(TOP_VIEW_DIR)/uci_top_ss.lib $(TOP_VIEW_DIR)/uci_top_tt.lib $(TOP_VIEW_DIR)/uci_top_ff.lib

$(TOP_VIEW_DIR)/uci_top_views.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(TOP_VIEW_DIR)/uci_top_%.lib: $(TOP_VIEW_DIR)/uci_top_views.sdc flow/top/views.tcl flow/top/settings.tcl top-views-inputs
	$(call top_stage,$(TOP_VIEW_INPUTS) $(TOP_VIEW_SLICE_DIR)/uci_slice_$*.lib $(filter-out top-views-inputs,$^),TOP_CORNER=$* TOP_VIEW_DIR=$(TOP_VIEW_DIR) TOP_VIEW_SDC=$< TOP_VIEW_SLICE_LEF=$(TOP_VIEW_SLICE_DIR)/uci_slice.lef TOP_VIEW_SLICE_LIB=$(TOP_VIEW_SLICE_DIR)/uci_slice_$*.lib $(TOP_PNR) flow/top/views.tcl)

$(TOP_VIEW_DIR)/uci_top.lef: $(TOP_VIEW_DIR)/uci_top_ss.lib

# the top's GDS holds a copy of the slice's GDS, so a revised slice needs a merge of its own on
# the base top's DEF. The LEF paths in the technology file are taken relative to the DEF, which
# stays in TOP_BUILD.
ifeq ($(abspath $(TOP_VIEW_DIR)),$(abspath $(TOP_BUILD)))
top-views-gds: $(TOP_BUILD)/final.gds
else
top-views-gds: $(TOP_VIEW_DIR)/final.gds

$(TOP_VIEW_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt top-views-inputs
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_VIEW_SLICE_DIR)/uci_slice.lef \
		--reference-dir $(TOP_BUILD)

$(TOP_VIEW_DIR)/final.gds: $(TOP_VIEW_DIR)/klayout.lyt top-views-inputs
	@[ -s $(TOP_VIEW_SLICE_DIR)/final.gds ] || { echo "top views: FAIL: $(TOP_VIEW_SLICE_DIR)/final.gds is missing"; exit 1; }
	$(call top_stage,$(TOP_BUILD)/final.def $(TOP_VIEW_SLICE_DIR)/final.gds $(TOP_VIEW_DIR)/klayout.lyt,GDS_ALLOW_EMPTY='fakeram_256x64' klayout -zz -rd design_name=uci_top -rd in_def=$(TOP_BUILD)/final.def \
		-rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds $(TOP_VIEW_SLICE_DIR)/final.gds" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(TOP_VIEW_DIR)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py)
endif

# scan chain from scan_in through the top's flops and the slices to scan_out, on a DEF
TOP_SCAN_DEF ?= $(TOP_BUILD)/final.def
top-scan-check: $(TOP_SCAN_DEF)
	TOP_DEF=$(TOP_SCAN_DEF) $(TOP_VIEWER) scripts/top_scan_trace.tcl

# the same trace must fail on a copy with one link of the chain cut
top-scan-check-negative: $(TOP_SCAN_DEF)
	TOP_DEF=$(TOP_SCAN_DEF) $(TOP_VIEWER) scripts/top_cut_chain.tcl
	! TOP_DEF=$(TOP_BUILD)/cut_chain.def $(TOP_VIEWER) scripts/top_scan_trace.tcl > $(TOP_BUILD)/cut_chain.log 2>&1
	grep -q 'scan chain broken' $(TOP_BUILD)/cut_chain.log

# flat timing with the slices' routed netlists and parasitics, against the top's own figures
TOP_STA = taskset -c $(TOP_CPUS) sta -no_splash -exit
top-flat-timing: $(TOP_BUILD)/final.v
	$(TOP_PNR) scripts/flat_reference.tcl
	$(TOP_STA) scripts/flat_timing.tcl

# the comparison must fail when a section of the top's figures is missing
top-flat-timing-negative: $(TOP_BUILD)/final.v
	sed '/^== hold ff$$/,$$d' $(TOP_BUILD)/hier_endpoints.rpt > $(TOP_BUILD)/hier_endpoints_cut.rpt
	! grep -q '^== hold ff' $(TOP_BUILD)/hier_endpoints_cut.rpt
	$(TOP_PNR) scripts/flat_reference.tcl
	! FLAT_HIER=$(TOP_BUILD)/hier_endpoints_cut.rpt $(TOP_STA) scripts/flat_timing.tcl > $(TOP_BUILD)/flat_cut.log 2>&1
	grep -q "section 'hold ff' is missing" $(TOP_BUILD)/flat_cut.log

# pictures of the placed and the routed strip, and of the north band's congestion, under runs/
top-picture: $(TOP_BUILD)/4_place.odb
	$(TOP_VIEWER) flow/top/picture.tcl
	$(TOP_VIEWER_GUI) flow/top/congestion.tcl

top-route-picture: $(TOP_BUILD)/final.def
	$(TOP_VIEWER) flow/top/route_picture.tcl

clean-top:
	rm -rf $(TOP_BUILD)
