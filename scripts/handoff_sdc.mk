HANDOFF_SDC_BUILD := build/handoff_sdc
HANDOFF_SDC_CPUS ?= 6-9
HANDOFF_SDC_THREADS ?= 4
HANDOFF_SDC_CORNERS := ss tt ff
HANDOFF_SDC_MODES := func shift
HANDOFF_SDC_LEVELS := slice top
HANDOFF_SDC_REVISIONS := rev_a rev_b
HANDOFF_SDC_TOLERANCE := 1.0
HANDOFF_TIMER = taskset -c $(HANDOFF_SDC_CPUS) openroad -no_init -exit
HANDOFF_SDC_WORK := $(HANDOFF_SDC_BUILD)/work
HANDOFF_SDC_SCRIPTS := scripts/handoff_sdc.tcl flow/slice/settings.tcl

# layouts of each revision; the top of revision B is the base top read with the revised slice's views
handoff_slice_layout_rev_a := $(SLICE_BUILD)
handoff_slice_layout_rev_b := $(URGENT_BUILD)
handoff_top_layout_rev_a := $(TOP_BUILD)
handoff_top_layout_rev_b := $(TOP_BUILD)
handoff_top_views_rev_a := $(SLICE_BUILD)
handoff_top_views_rev_b := $(URGENT_BUILD)
handoff_layout_name_slice = $(handoff_slice_layout_$(1))
handoff_layout_name_top = $(handoff_top_layout_$(1)) with the slice views of $(handoff_top_views_$(1))

# sequential libraries without the clock gates' falling-arc condition
HANDOFF_SDC_LIBERTY := $(HANDOFF_SDC_BUILD)/liberty
HANDOFF_SDC_SEQ_LIBS := $(foreach vt,LVT SLVT,$(foreach corner,SS TT FF,$(HANDOFF_SDC_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
GATE_CONDITION := when : "(ENA) + (!ENA * SE)";

$(HANDOFF_SDC_LIBERTY)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	perl -0pe 's/(combinational_fall;\s*)\Q$(GATE_CONDITION)\E/$$1/g' $< > $@.tmp
	[ $$(grep -cF '$(GATE_CONDITION)' $@.tmp) -lt $$(grep -cF '$(GATE_CONDITION)' $<) ]
	mv $@.tmp $@

# inputs of a session: $(1) revision, $(2) level, $(3) corner
handoff_inputs_slice = $(handoff_slice_layout_$(1))/final.def $(handoff_slice_layout_$(1))/final.spef
handoff_inputs_top = $(handoff_top_layout_$(1))/final.def $(handoff_top_layout_$(1))/final.spef \
	$(handoff_top_views_$(1))/uci_slice.lef $(handoff_top_views_$(1))/uci_slice_$(3).lib
handoff_env_slice = HANDOFF_LEVEL=slice HANDOFF_LAYOUT=$(handoff_slice_layout_$(1))
handoff_env_top = HANDOFF_LEVEL=top HANDOFF_LAYOUT=$(handoff_top_layout_$(1)) HANDOFF_VIEWS=$(handoff_top_views_$(1))

# $(1) revision, $(2) level, $(3) mode, $(4) corner, $(5) constraints, $(6) output prefix
define handoff_session
$(call handoff_env_$(2),$(1)) HANDOFF_CORNER=$(4) HANDOFF_SDC=$(5) HANDOFF_OUT=$(6) \
	HANDOFF_THREADS=$(HANDOFF_SDC_THREADS) HANDOFF_LIBERTY=$(HANDOFF_SDC_LIBERTY) $(HANDOFF_TIMER) scripts/handoff_sdc.tcl
endef

# Both layout levels are read and never made here, so their files are no prerequisites; the
# stage macro runs a session again only when the content of its inputs has changed.
# $(1) revision, $(2) level, $(3) mode, $(4) corner
define handoff_rules
$(HANDOFF_SDC_WORK)/$(1)/uci_$(2)_$(3)_$(4).project.slacks: constraints/uci_$(2)_$(3).sdc $(HANDOFF_SDC_SCRIPTS) $(HANDOFF_SDC_SEQ_LIBS) top-force
	$$(call top_stage,$$(call handoff_inputs_$(2),$(1),$(2),$(4)) $$(filter-out top-force,$$^),$$(call handoff_session,$(1),$(2),$(3),$(4),constraints/uci_$(2)_$(3).sdc,$$(basename $$@)))

$(HANDOFF_SDC_BUILD)/$(1)/uci_$(2)_$(3)_$(4).sdc: $(HANDOFF_SDC_WORK)/$(1)/uci_$(2)_$(3)_$(4).project.slacks scripts/handoff_sdc.py constraints/uci_$(2)_$(3).sdc
	@mkdir -p $$(@D)
	python3 scripts/handoff_sdc.py write --project constraints/uci_$(2)_$(3).sdc --references $$(basename $$<).references \
		--corner $(4) --layout "$$(call handoff_layout_name_$(2),$(1))" --out $$@

$(HANDOFF_SDC_WORK)/$(1)/uci_$(2)_$(3)_$(4).handoff.slacks: $(HANDOFF_SDC_BUILD)/$(1)/uci_$(2)_$(3)_$(4).sdc $(HANDOFF_SDC_SCRIPTS) $(HANDOFF_SDC_SEQ_LIBS) top-force
	$$(call top_stage,$$(call handoff_inputs_$(2),$(1),$(2),$(4)) $$(filter-out top-force,$$^),$$(call handoff_session,$(1),$(2),$(3),$(4),$$<,$$(basename $$@)))
endef

HANDOFF_SDC_CASES := $(foreach revision,$(HANDOFF_SDC_REVISIONS),$(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(revision)/$(level)/$(mode)/$(corner)))))
$(foreach case,$(HANDOFF_SDC_CASES),$(eval $(call handoff_rules,$(word 1,$(subst /, ,$(case))),$(word 2,$(subst /, ,$(case))),$(word 3,$(subst /, ,$(case))),$(word 4,$(subst /, ,$(case))))))

handoff_case_file = $(HANDOFF_SDC_BUILD)/$(word 1,$(subst /, ,$(1)))/$(subst $(space),_,uci_$(wordlist 2,4,$(subst /, ,$(1))))
handoff_case_work = $(HANDOFF_SDC_WORK)/$(word 1,$(subst /, ,$(1)))/$(subst $(space),_,uci_$(wordlist 2,4,$(subst /, ,$(1))))
HANDOFF_SDC_FILES := $(foreach case,$(HANDOFF_SDC_CASES),$(call handoff_case_file,$(case)).sdc)
HANDOFF_SDC_INPUTS = $(sort $(foreach revision,$(HANDOFF_SDC_REVISIONS),$(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(call handoff_inputs_$(level),$(revision),$(level),$(corner))))))

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-check-negative

# hand-off constraints of both revisions, one file for each level, mode and corner, and a table
# of the references in each revision's folder
handoff-sdc: $(HANDOFF_SDC_FILES)
	for revision in $(HANDOFF_SDC_REVISIONS); do \
	  for file in $(HANDOFF_SDC_WORK)/$$revision/*.project.references; do \
	    name=$$(basename $$file .project.references); \
	    awk -v name=$$name '{ print name, $$0 }' $$file; \
	  done > $(HANDOFF_SDC_BUILD)/$$revision/references.txt; \
	done

# every port's setup and hold slack with the project's constraints and with the hand-off ones,
# one session each for every level, mode and corner of both revisions
handoff-sdc-check: $(foreach case,$(HANDOFF_SDC_CASES),$(call handoff_case_work,$(case)).project.slacks $(call handoff_case_work,$(case)).handoff.slacks)
	@( for file in $(HANDOFF_SDC_INPUTS); do \
	  echo "input $$file $$(date -r $$file '+%F %T' 2>/dev/null || echo missing) $$(sha256sum $$file 2>/dev/null | cut -c1-16)"; \
	  done ) | tee $(HANDOFF_SDC_BUILD)/inputs.txt
	python3 scripts/handoff_sdc.py compare --tolerance $(HANDOFF_SDC_TOLERANCE) --report $(HANDOFF_SDC_BUILD)/check.rpt \
		$(foreach case,$(HANDOFF_SDC_CASES),$(case):$(call handoff_case_work,$(case)).project:$(call handoff_case_work,$(case)).handoff)

# The check must fail on the base slice's functional constraints at SS with the clock's reference
# moved to the register that FF picks, and on a slack table with one line cut short. The two
# registers can arrive within the slack tolerance of each other (0.3 ps on S37), and the
# constraints as held then show the move.
HANDOFF_SDC_BAD := $(HANDOFF_SDC_BUILD)/negative
handoff-sdc-check-negative: $(HANDOFF_SDC_WORK)/rev_a/uci_slice_func_ss.project.slacks $(HANDOFF_SDC_WORK)/rev_a/uci_slice_func_ff.project.slacks $(HANDOFF_SDC_BUILD)/rev_a/uci_slice_func_ss.sdc
	@mkdir -p $(HANDOFF_SDC_BAD)
	old=$$(awk '$$1 == "clk" { print $$2 }' $(HANDOFF_SDC_WORK)/rev_a/uci_slice_func_ss.project.references); \
	new=$$(awk '$$1 == "clk" { print $$2 }' $(HANDOFF_SDC_WORK)/rev_a/uci_slice_func_ff.project.references); \
	echo "reference moved from $$old to $$new"; \
	[ -n "$$old" ] && [ -n "$$new" ] && [ "$$old" != "$$new" ] || { echo "no second register to move the reference to"; exit 1; }; \
	awk -v old="{$$old}" -v new="{$$new}" '{ at = index($$0, old) } at { $$0 = substr($$0, 1, at - 1) new substr($$0, at + length(old)); moved++ } \
	  { print } END { if (moved != 1) exit 1 }' $(HANDOFF_SDC_BUILD)/rev_a/uci_slice_func_ss.sdc > $(HANDOFF_SDC_BAD)/uci_slice_func_ss.sdc
	! cmp -s $(HANDOFF_SDC_BUILD)/rev_a/uci_slice_func_ss.sdc $(HANDOFF_SDC_BAD)/uci_slice_func_ss.sdc
	$(call handoff_session,rev_a,slice,func,ss,$(HANDOFF_SDC_BAD)/uci_slice_func_ss.sdc,$(HANDOFF_SDC_BAD)/moved) > $(HANDOFF_SDC_BAD)/moved.log 2>&1
	! python3 scripts/handoff_sdc.py compare rev_a/slice/func/ss:$(HANDOFF_SDC_WORK)/rev_a/uci_slice_func_ss.project:$(HANDOFF_SDC_BAD)/moved > $(HANDOFF_SDC_BAD)/moved.out 2>&1
	cat $(HANDOFF_SDC_BAD)/moved.out
	grep -E '^handoff sdc check: FAIL: rev_a/slice/func/ss: ((setup|hold) slack of .* differs by [0-9.]+ ps|[0-9]+ lines of the constraints as held differ)$$' $(HANDOFF_SDC_BAD)/moved.out
	awk 'NR == 5 { NF = 2 } { print }' $(HANDOFF_SDC_WORK)/rev_a/uci_slice_func_ss.project.slacks > $(HANDOFF_SDC_BAD)/short.slacks
	cp $(HANDOFF_SDC_WORK)/rev_a/uci_slice_func_ss.project.sdc $(HANDOFF_SDC_BAD)/short.sdc
	! python3 scripts/handoff_sdc.py compare rev_a/slice/func/ss:$(HANDOFF_SDC_WORK)/rev_a/uci_slice_func_ss.project:$(HANDOFF_SDC_BAD)/short > $(HANDOFF_SDC_BAD)/short.out 2>&1
	cat $(HANDOFF_SDC_BAD)/short.out
	grep -E '^handoff sdc check: FAIL: .*short.slacks:5: unparsed line' $(HANDOFF_SDC_BAD)/short.out
