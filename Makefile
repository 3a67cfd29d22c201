# Dawlish-PSP build

SHELL   := /bin/bash
THREADS ?= 8
export THREADS
export TMPDIR := /tmp

SIGNOFF_CI := lock,design,bench,coverage,mutants
SLICE_RESULTS := build/psp_slice/results/asap7/psp_slice/eco
TOP_RESULTS   := build/psp_top/results/asap7/psp_top/base

.PHONY: all ci ci-bench ci-flow test-model bench-slice bench-top early-slice early-top check-floorplan \
        model slice top signoff own-checks check-cases flat-timing handoff clean

all: signoff

# Stages run one after another; each uses THREADS cores.
.NOTPARALLEL:

# Checks that CI runs
# The flow (six threads) and the testbenches (three for the slice's, six for the top's, whose
# mutant runs take longest) run side by side; either failing fails CI.
CI_THREADS ?= 6
ci:
	$(MAKE) ci-flow THREADS=$(CI_THREADS) > build/ci-flow.log 2>&1 & flow=$$!; \
	$(MAKE) ci-bench; bench=$$?; \
	wait $$flow; flow_status=$$?; \
	tail -n 40 build/ci-flow.log; \
	test $$bench -eq 0 -a $$flow_status -eq 0

ci-bench: test-model
	$(MAKE) bench-slice BENCH_JOBS=3 > build/ci-bench-slice.log 2>&1 & slice=$$!; \
	$(MAKE) bench-top BENCH_JOBS=6; top=$$?; \
	wait $$slice; slice_status=$$?; \
	tail -n 20 build/ci-bench-slice.log; \
	test $$top -eq 0 -a $$slice_status -eq 0

# The slice's floorplan and its timing views from it, which the top's synthesis needs; then,
# side by side, the slice through placement with its early sign-off run and the floorplan check,
# and the top's synthesis with its early run. The floorplan check judges legal placement (padding,
# blockages), so it reads the detailed placement.
ci-flow: slice-floorplan
	ABSTRACT_SOURCE=2_floorplan flow/stage.sh psp_slice abstract
	$(MAKE) early-top > build/ci-top-flow.log 2>&1 & top=$$!; \
	$(MAKE) early-slice check-floorplan; slice=$$?; \
	wait $$top; top_status=$$?; \
	tail -n 20 build/ci-top-flow.log; \
	test $$slice -eq 0 -a $$top_status -eq 0

test-model:
	python3 tests/test_model.py

BENCH_JOBS ?= 4
bench-slice:
	signoff run signoff/psp_slice.toml --only $(SIGNOFF_CI) --out build/signoff/ci_psp_slice -j $(BENCH_JOBS)

bench-top:
	signoff run signoff/psp_top.toml --only $(SIGNOFF_CI) --out build/signoff/ci_psp_top -j $(BENCH_JOBS)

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

# The kit has no layout for the fakeram macros, so the GDS merge leaves them empty.
slice-finish: slice-route
	flow/stage.sh psp_slice finish GDS_ALLOW_EMPTY='fakeram.*'

top-finish: top-route
	flow/stage.sh psp_top finish GDS_ALLOW_EMPTY='fakeram.*'

slice-floorplan: slice-synth
slice-place: slice-floorplan
slice-cts: slice-place
slice-grt: slice-cts
slice-route: slice-grt
top-floorplan: top-synth
top-place: top-floorplan
top-cts: top-place
top-grt: top-cts
top-route: top-grt

# The slice's last repairs are an ECO on its routed database, and its views come from the ECO.
slice-eco: slice-finish
	flow/stage.sh psp_slice eco GDS_ALLOW_EMPTY='fakeram.*'

slice: $(addprefix slice-,$(STAGES)) slice-eco

slice-abstract: slice-eco
	ABSTRACT_SOURCE=eco flow/stage.sh psp_slice abstract

top: slice slice-abstract $(addprefix top-,$(STAGES))


# Sign-off: the command's whole run on each level, then the project's own checks. A failing
# run does not stop the ones after it; the target fails at the end if any own check failed,
# and the command prints its own verdict for each level.
OWN_CHECKS := layout-slice layout-top scan-slice scan-top reset-x-slice reset-x-top \
              reset-x-slice-gates reset-x-top-gates flat-timing ir-top check-cases

signoff: slice slice-abstract top
	-signoff run signoff/psp_slice.toml -j $(THREADS)
	-signoff run signoff/psp_top.toml -j $(THREADS)
	$(MAKE) own-checks

own-checks:
	scripts/run_check.sh layout-slice scripts/layout_rules.sh $(SLICE_RESULTS)/6_final.odb psp_slice
	scripts/run_check.sh layout-top scripts/layout_rules.sh $(TOP_RESULTS)/6_final.odb psp_top
	scripts/run_check.sh scan-slice tests/scan/run.sh psp_slice $(SLICE_RESULTS)/6_final.odb \
	  $(SLICE_RESULTS)/psp_slice_scan_chains.tsv
	scripts/run_check.sh scan-top tests/scan/run.sh psp_top $(TOP_RESULTS)/6_final.odb \
	  $(TOP_RESULTS)/psp_top_scan_chains.tsv $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/psp_slice_scan_chains.tsv
	scripts/run_check.sh reset-x-slice tests/reset_x/run.sh psp_slice
	scripts/run_check.sh reset-x-top tests/reset_x/run.sh psp_top
	scripts/run_check.sh reset-x-slice-gates tests/reset_x/run.sh psp_slice $(SLICE_RESULTS)/6_final.odb
	scripts/run_check.sh reset-x-top-gates tests/reset_x/run.sh psp_top $(TOP_RESULTS)/6_final.odb \
	  $(SLICE_RESULTS)/6_final.odb
	scripts/run_check.sh flat-timing $(MAKE) flat-timing
	scripts/run_check.sh ir-top scripts/ir_top.sh $(TOP_RESULTS) build/signoff/psp_top build/signoff/psp_slice \
	  build/ir_top
	scripts/run_check.sh check-cases $(MAKE) check-cases
	scripts/check_summary.sh $(OWN_CHECKS)

flat-timing:
	FLAT_JOBS=4 scripts/flat_timing.sh $(SLICE_RESULTS) $(TOP_RESULTS) build/flat_timing

# Each own check is seen to fail on a bad input: these runs must fail, with status 1.
check-cases:
	for fault in scan_broken_link scan_skipped_flop; do \
	  SCAN_CASE=tests/cases/$$fault.tcl SCAN_WORK=build/cases/$$fault \
	    tests/scan/run.sh psp_slice $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/psp_slice_scan_chains.tsv; \
	  test $$? -eq 1 || exit 1; \
	done
	RESET_X_CASE=tests/cases/reset_x_short_reset.args RESET_X_WORK=build/cases/short_reset \
	  tests/reset_x/run.sh psp_slice; test $$? -eq 1
	RESET_X_CASE=tests/cases/reset_x_reset_sync_undriven.sv RESET_X_WORK=build/cases/sync_undriven \
	  tests/reset_x/run.sh psp_top; test $$? -eq 1
	mkdir -p build/cases
	for rule in reserved trunk padding slvt utilization; do \
	  CASE_INPUT=$(TOP_RESULTS)/6_final.odb CASE_OUTPUT=build/cases/layout_$$rule.odb \
	    openroad -exit -no_init -threads 1 tests/cases/layout_rules_$$rule.tcl > build/cases/layout_$$rule.log 2>&1 || exit 1; \
	  scripts/layout_rules.sh build/cases/layout_$$rule.odb psp_top > build/cases/layout_$$rule.check 2>&1; \
	  test $$? -eq 1 || exit 1; \
	done
	for fault in missing_spef dropped_net; do \
	  tests/cases/flat_timing_$$fault.sh $(SLICE_RESULTS) build/cases/flat_timing_$$fault || exit 1; \
	  FLAT_CORNERS=slow FLAT_MODES=func scripts/flat_timing.sh build/cases/flat_timing_$$fault $(TOP_RESULTS) \
	    build/cases/flat_timing_$$fault/out > build/cases/flat_timing_$$fault.check 2>&1; \
	  test $$? -eq 1 || exit 1; \
	done
	IR_SPREAD=0 scripts/ir_top.sh $(TOP_RESULTS) build/signoff/psp_top build/signoff/psp_slice build/cases/ir_top_lumped \
	  > build/cases/ir_top_lumped.check 2>&1; test $$? -eq 1
	scripts/check_summary.sh no_such_check; test $$? -eq 1

# Hand-off views for chip integration: each level's layout, abstract, timing views, netlist,
# parasitics and constraints, gathered under build/handoff.
handoff: slice slice-abstract top
	rm -rf build/handoff
	mkdir -p build/handoff/psp_slice build/handoff/psp_top
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.spef \
	  build/psp_slice/views/* constraints/psp_slice.sdc build/handoff/psp_slice/
	cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef \
	  constraints/psp_top.sdc build/handoff/psp_top/
	cd build/handoff && sha256sum */* > SHA256SUMS

clean:
	rm -rf build/psp_slice build/psp_top build/signoff build/handoff
