# Dawlish-PSP build

SHELL   := /bin/bash
THREADS ?= 8
export THREADS
export TMPDIR := /tmp

SIGNOFF_CI := lock,design,bench,mutants

.PHONY: all ci ci-bench ci-flow test-model bench-slice bench-top early-slice early-top check-floorplan \
        model slice top signoff handoff clean

all: signoff

# Stages run one after another; each uses THREADS cores.
.NOTPARALLEL:

# Checks that CI runs
# The flow (eight threads) and the testbenches (four) run side by side; either failing fails CI.
ci:
	$(MAKE) ci-flow > build/ci-flow.log 2>&1 & flow=$$!; \
	$(MAKE) ci-bench; bench=$$?; \
	wait $$flow; flow_status=$$?; \
	tail -n 40 build/ci-flow.log; \
	test $$bench -eq 0 -a $$flow_status -eq 0

ci-bench: test-model bench-slice bench-top

ci-flow: slice-place early-slice check-floorplan slice-abstract-placed top-synth early-top

slice-abstract-placed: slice-place
	ABSTRACT_SOURCE=3_place flow/stage.sh psp_slice abstract

test-model:
	python3 tests/test_model.py

bench-slice:
	signoff run signoff/psp_slice.toml --only $(SIGNOFF_CI) --out build/signoff/ci_psp_slice -j 4

bench-top:
	signoff run signoff/psp_top.toml --only $(SIGNOFF_CI) --out build/signoff/ci_psp_top -j 4

early-slice: slice-place
	signoff run signoff/psp_slice.toml --early build/psp_slice/results/asap7/psp_slice/base/3_place.odb \
	  --out build/signoff/early_psp_slice -j $(THREADS)

early-top: top-synth
	signoff run signoff/psp_top.toml --early build/psp_top/results/asap7/psp_top/base/1_2_yosys.v \
	  --out build/signoff/early_psp_top -j $(THREADS)

check-floorplan: slice-place
	openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

# Protocol models (outside CI)
model:
	$(MAKE) -C protocol

# Flow stages, each redone only when the content of its inputs changed
STAGES := synth floorplan place cts grt route finish

slice-%:
	flow/stage.sh psp_slice $*

top-%:
	flow/stage.sh psp_top $*

slice-floorplan: slice-synth
slice-place: slice-floorplan
slice-cts: slice-place
slice-grt: slice-cts
slice-route: slice-grt
slice-finish: slice-route
top-floorplan: top-synth
top-place: top-floorplan
top-cts: top-place
top-grt: top-cts
top-route: top-grt
top-finish: top-route

slice: $(addprefix slice-,$(STAGES))

slice-abstract: slice-finish
	flow/stage.sh psp_slice abstract

top: slice slice-abstract $(addprefix top-,$(STAGES))

signoff: slice top
	signoff run signoff/psp_slice.toml -j $(THREADS)
	signoff run signoff/psp_top.toml -j $(THREADS)

clean:
	rm -rf build/psp_slice build/psp_top build/signoff
