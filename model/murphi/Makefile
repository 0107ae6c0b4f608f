# ----------------------------------------------------------------------------
# Makefile : Murphi models of the linker bank protocol
# ----------------------------------------------------------------------------

BUILD   ?= ../../build/murphi
THREADS ?= 2
MODELS  := linker_objects linker_pipeline

PIPELINE_RULES := HOLD_OWN_ROOT HOLD_ABSORBED_ROOT LINK_AT_ISSUE FORWARD_ANCHOR HOLD_CLOSE_READ
OBJECT_RULES   := CONTINUE_ONLY_STORED

# Deadlock is checked by the liveness property instead of the stuttering
# check, because an idle cycle legally repeats its state.
RUMUR := rumur --threads $(THREADS) --deadlock-detection off --counterexample-trace diff

.PHONY: all planned variant clean
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%

# ----------------------------------------------------------------------------
# Models with the rules as specified
# ----------------------------------------------------------------------------

all: $(MODELS:%=$(BUILD)/%.log)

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

planned:
	for rule in $(PIPELINE_RULES); do \
	  $(MAKE) --no-print-directory variant MODEL=linker_pipeline NAME=without_$$rule \
	    EDIT="s/^  $$rule *: true;/  $$rule : false;/" || exit 1; \
	done
	for rule in $(OBJECT_RULES); do \
	  $(MAKE) --no-print-directory variant MODEL=linker_objects NAME=without_$$rule \
	    EDIT="s/^  $$rule *: true;/  $$rule : false;/" || exit 1; \
	done
	$(MAKE) --no-print-directory variant MODEL=linker_objects NAME=retire_after_one_swap \
	  EDIT="s/^  RETIRE_SWAPS  : 2;/  RETIRE_SWAPS  : 1;/"

clean:
	rm -rf $(BUILD)
