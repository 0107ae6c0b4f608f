# ----------------------------------------------------------------------------
# Makefile : Murphi models of the linker bank protocol
# ----------------------------------------------------------------------------

BUILD   ?= ../../build/murphi
THREADS ?= 2
MODELS  := linker_objects linker_pipeline linker_envelope linker_walker

PIPELINE_RULES := HOLD_OWN_ROOT HOLD_ABSORBED_ROOT HOLD_CLOSE_READ HOLD_PORT SPACE_DATAPATH \
                  LINK_AT_ISSUE FORWARD_ANCHOR CLAIM_SLOT ONE_CLOSE_READ KEEP_CLOSE_ID \
                  ALLOC_AFTER_CLOSE JOIN_CLEAR
WALKER_RULES   := LOADER_REREAD RENAME_AT_MERGE STORE_BEFORE_MERGE STORE_SETS_LAST \
                  WAIT_FOR_LOADER CLOSE_OWN_STEP JOIN_CLEAR
OBJECT_RULES   := CONTINUE_ONLY_STORED

# Rules whose removal no model run tells apart yet
WEAK_RULES     := CANCEL_SUPERSEDED

# Deadlock is checked by the liveness property instead of the stuttering
# check, because an idle cycle legally repeats its state.
RUMUR := rumur --threads $(THREADS) --deadlock-detection off --counterexample-trace diff

.PHONY: all planned weak variant clean
.PRECIOUS: $(BUILD)/%.c $(BUILD)/% $(BUILD)/linker_envelope.m

# ----------------------------------------------------------------------------
# Models with the rules as specified
# ----------------------------------------------------------------------------

all: $(MODELS:%=$(BUILD)/%.log)

# The envelope run is the pipeline model with the envelope switch set
$(BUILD)/linker_envelope.m: linker_pipeline.m
	mkdir -p $(BUILD)
	sed "s/^  ENVELOPE       : false;/  ENVELOPE       : true;/" $< > $@

$(BUILD)/linker_envelope.c: $(BUILD)/linker_envelope.m
	$(RUMUR) $< -o $@

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	$(RUMUR) $< -o $@

$(BUILD)/%: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%
	timeout 300 $< > $@ || (grep -A2 "error trace for" $@; exit 1)
	grep -A2 "State Space" $@ | tail -1

# ----------------------------------------------------------------------------
# Rules as first planned, each of which must give a counterexample
# ----------------------------------------------------------------------------

# One variant is the model with one rule edited by EDIT.
variant:
	mkdir -p $(BUILD)/planned
	sed "$(EDIT)" $(MODEL).m > $(BUILD)/planned/$(NAME).m
	$(RUMUR) $(BUILD)/planned/$(NAME).m -o $(BUILD)/planned/$(NAME).c
	cc -O2 -mcx16 -o $(BUILD)/planned/$(NAME) $(BUILD)/planned/$(NAME).c -lpthread
	if timeout 300 $(BUILD)/planned/$(NAME) > $(BUILD)/planned/$(NAME).log; then \
	  echo "$(NAME): no counterexample"; exit 1; \
	fi
	grep -A2 "error trace for" $(BUILD)/planned/$(NAME).log | grep -v "^$$"

planned: $(BUILD)/linker_envelope.m
	for rule in $(PIPELINE_RULES); do \
	  $(MAKE) --no-print-directory variant MODEL=linker_pipeline NAME=without_$$rule \
	    EDIT="s/^  $$rule *: true;/  $$rule : false;/" || exit 1; \
	done
	for rule in $(WALKER_RULES); do \
	  $(MAKE) --no-print-directory variant MODEL=linker_walker NAME=walker_without_$$rule \
	    EDIT="s/^  $$rule *: true;/  $$rule : false;/" || exit 1; \
	done
	for rule in $(OBJECT_RULES); do \
	  $(MAKE) --no-print-directory variant MODEL=linker_objects NAME=without_$$rule \
	    EDIT="s/^  $$rule *: true;/  $$rule : false;/" || exit 1; \
	done
	$(MAKE) --no-print-directory variant MODEL=linker_objects NAME=retire_after_one_swap \
	  EDIT="s/^  RETIRE_SWAPS  : 2;/  RETIRE_SWAPS  : 1;/"

# Each weak rule is removed from both pipeline runs, and the target reports
# what the runs found without failing.
weak: $(BUILD)/linker_envelope.m
	for rule in $(WEAK_RULES); do \
	  for model in linker_pipeline $(BUILD)/linker_envelope; do \
	    $(MAKE) --no-print-directory variant MODEL=$$model \
	      NAME=weak_$$(basename $$model)_without_$$rule \
	      EDIT="s/^  $$rule *: true;/  $$rule : false;/" \
	      || echo "$$rule removed from $$(basename $$model): no counterexample"; \
	  done; \
	done

clean:
	rm -rf $(BUILD)
