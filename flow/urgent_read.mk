# late change "urgent read": the patched RTL taken into the routed base slice as a netlist change
URGENT_BUILD := build/uci_slice_urgent
URGENT_PATCH := eco/urgent_read_rtl.patch
# rtl, or a git revision whose RTL the routed base was built from
URGENT_RTL_FROM ?= rtl
URGENT_CELL_LIMIT := 250
URGENT_READ_CPUS ?= 12-13
URGENT_LAYOUT_CPUS ?= 12-13
URGENT_THREADS ?= 2
URGENT_BUFFERED_FANOUT ?= 8
URGENT_SCRIPTS := flow/urgent_read/scan_target.py
URGENT_RUN = SLICE_BUILD=$(SLICE_BUILD) URGENT_BUILD=$(URGENT_BUILD)

include tools/urgent_read.mk

# The routed base is read, never made here: its files are no prerequisites, since make would then
# run the base's own stages. Every stage below runs its recipe, and the stage macro redoes the work
# only when the content of its inputs, the base's files among them, has changed.
URGENT_BASE_ODB := $(SLICE_BUILD)/finish.odb
URGENT_BASE_DEF := $(SLICE_BUILD)/final.def
URGENT_BASE_NETLIST := $(SLICE_BUILD)/synth.v

.PHONY: urgent-read-inputs
urgent-read-inputs:
	@for file in $(URGENT_BASE_ODB) $(URGENT_BASE_DEF) $(URGENT_BASE_NETLIST); do \
	  [ -s $$file ] || { echo "urgent read: FAIL: the routed base lacks $$file"; exit 1; }; done

.PHONY: urgent-read urgent-read-check urgent-read-negative urgent-read-views urgent-read-designs urgent-read-gds

urgent-read: urgent-read-check urgent-read-views urgent-read-gds urgent-read-designs

# patched copy of the RTL beside a plain copy of the same base
$(URGENT_BUILD)/rtl/sources.txt: $(URGENT_PATCH) flow/urgent_read/patched_rtl.sh $(RTL_FILES) urgent-read-inputs
	@mkdir -p $(URGENT_BUILD)/rtl
	$(call stage,$(filter-out urgent-read-inputs,$^),flow/urgent_read/patched_rtl.sh $(URGENT_RTL_FROM) $(URGENT_PATCH) $(URGENT_BUILD)/rtl)

# the testbench of the revision, and design files of both levels that read the patched copies
URGENT_TB_PATCH := eco/urgent_read_tb.patch

$(URGENT_BUILD)/tb/sources.txt: $(URGENT_TB_PATCH) $(wildcard tb/*.sv tb/models/*.sv)
	rm -rf $(URGENT_BUILD)/tb && mkdir -p $(URGENT_BUILD)/tb
	cp tb/*.sv $(URGENT_BUILD)/tb/
	patch --batch --forward --no-backup-if-mismatch -r - -p2 -d $(URGENT_BUILD)/tb < $(URGENT_TB_PATCH)
	sha256sum $(URGENT_BUILD)/tb/*.sv > $@

$(URGENT_BUILD)/design/%.json: designs/%.json flow/urgent_read/design_json.py $(URGENT_BUILD)/rtl/sources.txt $(URGENT_BUILD)/tb/sources.txt
	@mkdir -p $(@D)
	$(PYTHON) flow/urgent_read/design_json.py --base $< --rtl $(URGENT_BUILD)/rtl/patched --tb $(URGENT_BUILD)/tb --out $@

urgent-read-designs: $(URGENT_BUILD)/design/uci_slice.json $(URGENT_BUILD)/design/uci_top.json

# the base's synthesis again, which must give the netlist of the routed base, with its build
# recorded; then the patched RTL built as the base was
$(URGENT_BUILD)/base_synth/synth.v: $(URGENT_BUILD)/rtl/sources.txt $(SYNTH_SCRIPT) tools/urgent_read_synth.tcl $(SLICE_SDC) urgent-read-inputs
	@mkdir -p $(@D)
	$(call stage,$(filter-out urgent-read-inputs,$^),taskset -c $(URGENT_LAYOUT_CPUS) $(URGENT_SYNTH_RUN) record $(@D)/choices.txt uci_slice $(SLICE_SDC) $(@D) $$(cat $(URGENT_BUILD)/rtl/base.f))
	@cmp -s $@ $(URGENT_BASE_NETLIST) || { echo "urgent read: FAIL: the base RTL ($(URGENT_RTL_FROM)) does not give the netlist of the routed slice in $(SLICE_BUILD); rebuild the base or set URGENT_RTL_FROM"; exit 1; }

$(URGENT_BUILD)/synth/synth.v: $(URGENT_BUILD)/base_synth/synth.v $(URGENT_BUILD)/rtl/sources.txt $(SYNTH_SCRIPT) tools/urgent_read_synth.tcl $(SLICE_SDC)
	@mkdir -p $(@D)
	$(call stage,$^,taskset -c $(URGENT_LAYOUT_CPUS) $(URGENT_SYNTH_RUN) follow $(URGENT_BUILD)/base_synth/choices.txt uci_slice $(SLICE_SDC) $(@D) $$(cat $(URGENT_BUILD)/rtl/patched.f))

# the routed base's cells, pins and nets, and the new netlist with the base's scan chain
$(URGENT_BUILD)/base_netlist.txt: flow/urgent_read/netlist_dump.tcl urgent-read-inputs
	$(call stage,$(URGENT_BASE_ODB) $(filter-out urgent-read-inputs,$^),$(URGENT_RUN) taskset -c $(URGENT_READ_CPUS) $(PNR_RUN) flow/urgent_read/netlist_dump.tcl)

$(URGENT_BUILD)/target.v: $(URGENT_BUILD)/synth/synth.v $(URGENT_BUILD)/base_netlist.txt $(URGENT_SCRIPTS)
	$(call stage,$^,$(PYTHON) flow/urgent_read/scan_target.py --base $(URGENT_BUILD)/base_netlist.txt --new $(URGENT_BUILD)/synth/synth.v --out $@)

# netlist change, placement, clock and scan, repair, routing, fill and extraction
$(URGENT_BUILD)/finish.odb: $(URGENT_BUILD)/target.v flow/urgent_read/layout.tcl flow/urgent_read/loaded.tcl $(URGENT_NETLIST_HOOK) $(SLICE_CORNERS) $(SLICE_COMMON) flow/slice/v1_guard.tcl urgent-read-inputs
	$(call stage,$(URGENT_BASE_ODB) $(filter-out urgent-read-inputs,$^),$(URGENT_RUN) URGENT_NETLIST=$(URGENT_BUILD)/target.v URGENT_NETLIST_HOOK=$(URGENT_NETLIST_HOOK) URGENT_THREADS=$(URGENT_THREADS) URGENT_BUFFERED_FANOUT=$(URGENT_BUFFERED_FANOUT) taskset -c $(URGENT_LAYOUT_CPUS) $(PNR_RUN) flow/urgent_read/layout.tcl)

# cells added, removed, resized and moved against the base; the stage stops above the limit
urgent-read-check: $(URGENT_BUILD)/finish.odb
	$(PYTHON) flow/urgent_read/count_changes.py --base $(URGENT_BASE_DEF) --revised $(URGENT_BUILD)/final.def --limit $(URGENT_CELL_LIMIT) --list $(URGENT_BUILD)/changes.txt

# the check passes on the base against itself and must fail on a copy of the base with 300 cells
# shifted by one site
urgent-read-negative: urgent-read-inputs
	@mkdir -p $(URGENT_BUILD)
	$(PYTHON) flow/urgent_read/count_changes.py --base $(URGENT_BASE_DEF) --revised $(URGENT_BASE_DEF) --limit $(URGENT_CELL_LIMIT)
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && / \+ PLACED \( / && $$3 !~ /^(DECAP|FILLER|TAPCELL)/ && shifted < 300 { \
	    match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); sub(/\( [0-9]+ /, "( " x + 54 " "); shifted++ } \
	  { print } END { if (shifted < 300) exit 1 }' $(URGENT_BASE_DEF) > $(URGENT_BUILD)/bad_moved.def
	! $(PYTHON) flow/urgent_read/count_changes.py --base $(URGENT_BASE_DEF) --revised $(URGENT_BUILD)/bad_moved.def --limit $(URGENT_CELL_LIMIT) > $(URGENT_BUILD)/bad_moved.log
	cat $(URGENT_BUILD)/bad_moved.log
	grep -E '^change check: FAIL: 300 cells changed' $(URGENT_BUILD)/bad_moved.log

# views of the revised slice for the top, made by the base's views script, one corner a session
urgent-read-views: $(URGENT_BUILD)/uci_slice.lef $(URGENT_BUILD)/uci_slice_ss.lib $(URGENT_BUILD)/uci_slice_tt.lib $(URGENT_BUILD)/uci_slice_ff.lib

$(URGENT_BUILD)/uci_slice_views.sdc: $(SLICE_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(URGENT_BUILD)/uci_slice_%.lib: $(URGENT_BUILD)/finish.odb $(URGENT_BUILD)/uci_slice_views.sdc flow/slice/views.tcl $(SLICE_CORNERS) $(SLICE_COMMON)
	$(call stage,$^,SLICE_BUILD=$(URGENT_BUILD) SLICE_CORNER=$* SLICE_VIEW_SDC=$(URGENT_BUILD)/uci_slice_views.sdc taskset -c $(URGENT_READ_CPUS) $(PNR_RUN) flow/slice/views.tcl)

$(URGENT_BUILD)/uci_slice.lef: $(URGENT_BUILD)/uci_slice_ss.lib

# GDS of the revised slice, streamed as the base's
urgent-read-gds: $(URGENT_BUILD)/final.gds

$(URGENT_BUILD)/final.gds: $(URGENT_BUILD)/finish.odb flow/slice/stream_gds.py
	$(call stage,$(URGENT_BUILD)/final.def $(word 2,$^),klayout -zz -r flow/slice/stream_gds.py -rd def_file=$(URGENT_BUILD)/final.def -rd gds=$@ -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(SLICE_GDS_LEFS)" -rd cells="$(SLICE_GDS_CELLS)" -rd black_boxes=fakeram_256x64)
