BUILD := $(abspath ../build/model)

RUMUR := rumur
RUMUR_FLAGS := --threads 2
CC := gcc
CFLAGS := -std=c11 -O2 -mcx16
TIME_LIMIT := 300

MODELS := region_messages bank_pipeline
CONFIGS := base eco

# deliberately wrong variants, each of which must fail
FAULTS := \
  region_messages.fault1-eco \
  region_messages.fault2-base \
  region_messages.fault3-base \
  region_messages.fault4-base \
  region_messages.fault5-base \
  region_messages.fault6-base \
  region_messages.fault7-base \
  region_messages.fault8-base \
  region_messages.fault9-base \
  region_messages.fault10-base \
  region_messages.fault11-base \
  region_messages.fault12-base \
  bank_pipeline.fault1-eco \
  bank_pipeline.fault2-base \
  bank_pipeline.fault3-base \
  bank_pipeline.fault4-base \
  bank_pipeline.fault5-base \
  bank_pipeline.fault6-base \
  bank_pipeline.fault7-base \
  bank_pipeline.fault8-base \
  bank_pipeline.fault9-base \
  bank_pipeline.fault10-base \
  bank_pipeline.fault11-base \
  bank_pipeline.fault12-base \
  bank_pipeline.fault13-base

RUNS := $(foreach m,$(MODELS),$(foreach c,$(CONFIGS),$(m).$(c)))

.PHONY: model faults clean
.SECONDARY:
.SECONDEXPANSION:

model: $(RUNS:%=$(BUILD)/%.log)
	@status=0; \
	for run in $(RUNS); do \
	  log=$(BUILD)/$$run.log; \
	  if grep -q "^	No error found" $$log && grep -q "^exit 0$$" $$log; then \
	    echo "$$run: pass, $$(grep -E '^	[0-9]+ states' $$log | sed 's/^	//')"; \
	  else \
	    echo "$$run: FAIL, see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status

faults: $(FAULTS:%=$(BUILD)/%.log)
	@status=0; \
	for run in $(FAULTS); do \
	  log=$(BUILD)/$$run.log; \
	  if grep -q "error(s) found" $$log && ! grep -q "^exit 124$$" $$log; then \
	    steps=$$(grep -cE '^Rule .* fired\.$$' $$log); \
	    cycles=$$(grep -cE '^Rule "cycle".* fired\.$$' $$log); \
	    what=$$(grep -m1 -E 'Assertion failed|invariant|liveness|deadlock|read of undefined' $$log | sed 's/^.*: //; s/^	//; s/^invariant //'); \
	    echo "$$run: caught after $$steps steps ($$cycles cycles): $$what"; \
	  else \
	    echo "$$run: NOT CAUGHT, see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status

$(BUILD):
	mkdir -p $@

# a variant is the model with its ECO and FAULT constants replaced
$(BUILD)/%.m: $$(firstword $$(subst ., ,$$*)).m | $(BUILD)
	@config=$(word 2,$(subst ., ,$*)); \
	eco=false; case $$config in *eco) eco=true;; esac; \
	fault=0; case $$config in fault*) fault=$${config#fault}; fault=$${fault%%-*};; esac; \
	sed -e "s/^  ECO: false;/  ECO: $$eco;/" -e "s/^  FAULT: 0;/  FAULT: $$fault;/" $< > $@.tmp; \
	grep -q "^  ECO: $$eco;" $@.tmp && grep -q "^  FAULT: $$fault;" $@.tmp; \
	mv $@.tmp $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a run past the time limit counts as a failure
$(BUILD)/%.log: $(BUILD)/%.bin
	@echo "checking $*"
	@timeout $(TIME_LIMIT) $< > $@.tmp 2>&1; echo "exit $$?" >> $@.tmp; mv $@.tmp $@

clean:
	rm -rf $(BUILD)
