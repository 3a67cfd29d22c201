# Murphi models of the key protocol, checked with rumur

BUILD ?= ../build/protocol
THREADS ?= 4
TIME_LIMIT ?= 300
RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection off --pack-state off

VARIANTS_messages = 1 2 3 4 5 6
VARIANTS_lookup = 1 2 3 4

.PHONY: all models variants messages lookup clean tool

all: models variants

models: messages lookup

# Each model must finish inside the time limit with no error.
messages lookup: tool
	mkdir -p $(BUILD)
	rumur $(RUMUR_FLAGS) --output $(BUILD)/$@.c $@.m
	cc -O2 -mcx16 -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || { tail -n 40 $(BUILD)/$@.log; echo "FAIL $@"; exit 1; }
	grep -q "No error found" $(BUILD)/$@.log || { echo "FAIL $@"; exit 1; }
	@echo "PASS $@: `grep 'states, .* rules fired in' $(BUILD)/$@.log | tail -n 1 | sed 's/^[[:space:]]*//'`"

# Each known-bad variant must be rejected with a counterexample, not a time-out.
variants: tool
	mkdir -p $(BUILD)
	@for model in messages lookup; do \
	  case $$model in messages) list="$(VARIANTS_messages)";; lookup) list="$(VARIANTS_lookup)";; esac; \
	  for variant in $$list; do \
	    name=$${model}_variant$$variant; \
	    sed "s/^  VARIANT: 0;/  VARIANT: $$variant;/" $$model.m > $(BUILD)/$$name.m; \
	    grep -q "^  VARIANT: $$variant;" $(BUILD)/$$name.m || { echo "FAIL $$name: no VARIANT constant"; exit 1; }; \
	    rumur $(RUMUR_FLAGS) --output $(BUILD)/$$name.c $(BUILD)/$$name.m > /dev/null || exit 1; \
	    cc -O2 -mcx16 -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || exit 1; \
	    timeout $(TIME_LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; status=$$?; \
	    if [ $$status -ne 1 ] || ! grep -q "error(s) found" $(BUILD)/$$name.log; then \
	      echo "FAIL $$name: expected a counterexample, exit status $$status"; exit 1; \
	    fi; \
	    echo "REJECTED $$name: `grep -m 1 -A 2 'error trace for the error' $(BUILD)/$$name.log | tail -n 1 | sed 's/^[[:space:]]*//'`"; \
	  done; \
	done

tool:
	@command -v rumur > /dev/null || { echo "FAIL rumur not found (Debian package rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "FAIL no C compiler"; exit 1; }

clean:
	rm -rf $(BUILD)
