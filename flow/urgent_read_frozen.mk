# frozen list of the urgent-read change: the cells of the routed base that it may disturb,
# predicted from the base and the netlist difference before the layout, and the sign-off's
# [frozen] table, which holds the predicted cells that the layout did remove or move
FROZEN_BUILD := build/frozen_list
FROZEN_FRAGMENT := signoff/uci_slice_eco_frozen.toml
FROZEN_CPUS ?= 14
FROZEN_START := $(SLICE_BUILD)/final.def
FROZEN_REVISED := $(URGENT_BUILD)/final.def
FROZEN_KEEP := ports,pins,pin_order,outline,clock_tree,placement
FROZEN_KEEP_OUT := spare_*
FROZEN_FLOPS := ^(SDF|DFF)
FROZEN_FILL := ^(DECAP|FILLER)
FROZEN_FLAVOURS := _ASAP7_75t_(L|SL)$$
FROZEN_GATES := ^(AND|OR|NAND|NOR|XOR|XNOR|AO|OA)
FROZEN_LIBS = $(foreach vt,LVT SLVT,$(foreach kind,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*.lib.gz)) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
FROZEN_LIST = taskset -c $(FROZEN_CPUS) $(PYTHON) flow/urgent_read/frozen_list.py
FROZEN_SIGNOFF = taskset -c $(FROZEN_CPUS) signoff run signoff/uci_slice_eco.toml --only frozen -j 1
FROZEN_PREDICTED := $(FROZEN_BUILD)/predicted.txt

# Neither the base nor the revision is made here, since their rules would start the layout
# stages: a missing input fails instead.
FROZEN_INPUTS = $(SLICE_BUILD)/finish.odb $(SLICE_BUILD)/synth.v $(URGENT_BUILD)/synth/synth.v $(URGENT_BUILD)/target.v
define frozen_need
@for file in $(1); do [ -s $$file ] || { echo "frozen list: FAIL: $$file is missing"; exit 1; }; done
endef

.PHONY: urgent-read-frozen-predict urgent-read-frozen-check urgent-read-frozen-list urgent-read-frozen-signoff urgent-read-frozen-negative

# the base's cells, and the netlist change alone in a session of its own, then the prediction
urgent-read-frozen-predict:
	$(call frozen_need,$(FROZEN_INPUTS))
	@mkdir -p $(FROZEN_BUILD)
	PLATFORM_DIR=$(PLATFORM_DIR) SLICE_BUILD=$(SLICE_BUILD) URGENT_NETLIST_HOOK=$(URGENT_NETLIST_HOOK) \
	  FROZEN_BASE_ODB=$(SLICE_BUILD)/finish.odb FROZEN_NETLIST=$(URGENT_BUILD)/target.v FROZEN_DUMP=$(FROZEN_BUILD)/base_cells.txt \
	  taskset -c $(FROZEN_CPUS) $(PNR_RUN) flow/urgent_read/frozen_dump.tcl > $(FROZEN_BUILD)/base_cells.log 2>&1 \
	  || { tail -n 20 $(FROZEN_BUILD)/base_cells.log; echo "frozen list: FAIL: dump of the base, see $(FROZEN_BUILD)/base_cells.log"; exit 1; }
	$(FROZEN_LIST) predict --liberty $(FROZEN_LIBS) --base-synth $(SLICE_BUILD)/synth.v --patched-synth $(URGENT_BUILD)/synth/synth.v \
	  --base-cells $(FROZEN_BUILD)/base_cells.txt --keep-out '$(FROZEN_KEEP_OUT)' --out $(FROZEN_PREDICTED)

# every cell of the base that the revision moved, removed or resized, and every register that it
# added, must be predicted; the sign-off's table is then written from them
urgent-read-frozen-check: urgent-read-frozen-predict
	$(call frozen_need,$(FROZEN_START) $(FROZEN_REVISED))
	$(FROZEN_LIST) check --predicted $(FROZEN_PREDICTED) --base-def $(FROZEN_START) --revised-def $(FROZEN_REVISED) \
	  --flop-masters '$(FROZEN_FLOPS)' --fill-masters '$(FROZEN_FILL)' --flavours '$(FROZEN_FLAVOURS)' --fragment $(FROZEN_BUILD)/$(notdir $(FROZEN_FRAGMENT)) \
	  --keep $(FROZEN_KEEP) --target urgent-read-frozen-list --sources $(FROZEN_INPUTS) $(FROZEN_START) $(FROZEN_REVISED)

# the table again, which must equal the committed copy
urgent-read-frozen-list: urgent-read-frozen-check
	@diff $(FROZEN_FRAGMENT) $(FROZEN_BUILD)/$(notdir $(FROZEN_FRAGMENT)) > $(FROZEN_BUILD)/fragment.diff \
	  || { head -n 40 $(FROZEN_BUILD)/fragment.diff; echo "frozen list: FAIL: $(FROZEN_FRAGMENT) differs from the table of the current layouts; copy $(FROZEN_BUILD)/$(notdir $(FROZEN_FRAGMENT)) over it"; exit 1; }
	@echo "frozen list: PASS: $(FROZEN_FRAGMENT) follows the current layouts"

urgent-read-frozen-signoff:
	$(call frozen_need,$(FROZEN_START) $(FROZEN_REVISED))
	$(FROZEN_SIGNOFF) --out $(FROZEN_BUILD)/frozen

# a copy of the revision with one gate of the store outside the prediction moved by four sites:
# the check and the sign-off's frozen check must both fail on it, and both must name the gate
# A second copy gives one gate of the store outside every predicted class its low-threshold twin
# in place, and the check must fail on it and name the gate.
FROZEN_MOVED := $(FROZEN_BUILD)/moved.def
FROZEN_LOWERED := $(FROZEN_BUILD)/lowered.def
urgent-read-frozen-negative: urgent-read-frozen-predict
	$(call frozen_need,$(FROZEN_START) $(FROZEN_REVISED))
	$(FROZEN_LIST) shift --predicted $(FROZEN_PREDICTED) --def $(FROZEN_REVISED) --cell 'u_store.*' \
	  --gate-masters '$(FROZEN_GATES)' --sites 4 --out $(FROZEN_MOVED)
	! $(FROZEN_LIST) check --predicted $(FROZEN_PREDICTED) --base-def $(FROZEN_START) --revised-def $(FROZEN_MOVED) \
	  --flop-masters '$(FROZEN_FLOPS)' --fill-masters '$(FROZEN_FILL)' --flavours '$(FROZEN_FLAVOURS)' > $(FROZEN_BUILD)/moved_check.log
	cat $(FROZEN_BUILD)/moved_check.log
	grep -F "  not predicted: moved $$(cat $(FROZEN_MOVED).cell) (" $(FROZEN_BUILD)/moved_check.log
	! $(FROZEN_SIGNOFF) --out $(FROZEN_BUILD)/frozen_negative -D revised_def=$(FROZEN_MOVED) > $(FROZEN_BUILD)/moved_signoff.log 2>&1
	tail -n 5 $(FROZEN_BUILD)/moved_signoff.log
	$(FROZEN_LIST) verdict --report $(FROZEN_BUILD)/frozen_negative/report.json --cell "$$(cat $(FROZEN_MOVED).cell)"
	$(FROZEN_LIST) lower --predicted $(FROZEN_PREDICTED) --base-def $(FROZEN_START) --def $(FROZEN_REVISED) --cell 'u_store.*' \
	  --gate-masters '$(FROZEN_GATES)' --from-suffix _ASAP7_75t_L --to-suffix _ASAP7_75t_SL --out $(FROZEN_LOWERED)
	! $(FROZEN_LIST) check --predicted $(FROZEN_PREDICTED) --base-def $(FROZEN_START) --revised-def $(FROZEN_LOWERED) \
	  --flop-masters '$(FROZEN_FLOPS)' --fill-masters '$(FROZEN_FILL)' --flavours '$(FROZEN_FLAVOURS)' > $(FROZEN_BUILD)/lowered_check.log
	cat $(FROZEN_BUILD)/lowered_check.log
	grep -F "  not predicted: resized $$(cat $(FROZEN_LOWERED).cell) (" $(FROZEN_BUILD)/lowered_check.log
