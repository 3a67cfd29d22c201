# Dawlish-PSP build

SHELL   := /bin/bash
THREADS ?= 8
export THREADS
export TMPDIR := /tmp

SIGNOFF_CI := lock,design,bench,coverage,mutants
SLICE_RESULTS := build/psp_slice/results/asap7/psp_slice/eco
# The slice's share of the insertion delay and skew (the plan's clock budget)
SLICE_CLOCK_PS := 350
SLICE_SKEW_PS  := 50
TOP_RESULTS   := build/psp_top/results/asap7/psp_top/eco

.PHONY: all ci ci-bench ci-flow test-model bench-slice bench-top early-slice early-top check-floorplan \
        model slice top signoff check-signoff-status own-checks check-cases sram-estimate flat-timing handoff pin-orders clean

all: signoff

# Stages run one after another; each uses THREADS cores.
.NOTPARALLEL:

# Checks that CI runs
# The slice's placement is the longest part of CI, so the flow starts first, on four threads, since
# its global placement ran no faster on eight. The testbenches run beside it at a lower priority and
# take the other cores, most of them for the top's mutant runs. Either failing fails CI.
CI_THREADS ?= 4
ci:
	$(MAKE) ci-flow THREADS=$(CI_THREADS) > build/ci-flow.log 2>&1 & flow=$$!; \
	nice -n 10 $(MAKE) ci-bench; bench=$$?; \
	wait $$flow; flow_status=$$?; \
	tail -n 40 build/ci-flow.log; \
	test $$bench -eq 0 -a $$flow_status -eq 0

ci-bench: test-model check-signoff-status
	$(MAKE) bench-slice BENCH_JOBS=4 > build/ci-bench-slice.log 2>&1 & slice=$$!; \
	$(MAKE) bench-top BENCH_JOBS=11; top=$$?; \
	wait $$slice; slice_status=$$?; \
	tail -n 20 build/ci-bench-slice.log; \
	test $$top -eq 0 -a $$slice_status -eq 0

# After the slice's floorplan, two branches run side by side. One places the slice and then runs its
# early sign-off run beside the floorplan check, which judges legal placement (padding, blockages) and
# so reads the detailed placement. The other writes the slice's timing views from its floorplan for
# the top's synthesis and early run.
# The flow's timing reports are skipped, because CI reads none of them. The databases are the same
# with or without them, so the stage keys leave the setting out.
ci-flow: export SKIP_REPORT_METRICS = 1
ci-flow: slice-floorplan
	{ ABSTRACT_SOURCE=2_floorplan flow/stage.sh psp_slice abstract && $(MAKE) early-top; } \
	  > build/ci-top-flow.log 2>&1 & top=$$!; \
	$(MAKE) slice-place; slice=$$?; \
	if [ $$slice -eq 0 ]; then \
	  $(MAKE) early-slice > build/ci-early-slice.log 2>&1 & early=$$!; \
	  $(MAKE) check-floorplan; slice=$$?; \
	  wait $$early || slice=1; \
	  tail -n 20 build/ci-early-slice.log; \
	fi; \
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

# The slice's tree is balanced again on global-route parasitics, in four passes of at most 80
# edits toward a band of 25 ps either side of the median (flow/scripts/clock_tree.tcl), and in
# three more on the global route stage's own route after its repairs (flow/scripts/grt_post.tcl).
CLOCK_GRT_BALANCE := CLOCK_TREE_GRT_EDITS=80 CLOCK_TREE_GRT_BAND_PS=25
slice-cts: slice-place
	flow/stage.sh psp_slice cts CLOCK_TREE_GRT_BALANCE=4 $(CLOCK_GRT_BALANCE)

slice-grt: slice-cts
	flow/stage.sh psp_slice grt CLOCK_TREE_GRT_BALANCE_POST=3 $(CLOCK_GRT_BALANCE)

# The kit has no layout for the fakeram macros, so the GDS merge leaves them empty.
slice-finish: slice-route
	flow/stage.sh psp_slice finish GDS_ALLOW_EMPTY='fakeram.*'

top-finish: top-route
	flow/stage.sh psp_top finish GDS_ALLOW_EMPTY='fakeram.*'

slice-floorplan: slice-synth
slice-place: slice-floorplan
slice-route: slice-grt
top-floorplan: top-synth
top-place: top-floorplan
top-cts: top-place
top-grt: top-cts
top-route: top-grt

# The slice's last repairs are an ECO on its routed database, and its views come from the ECO.
# The build takes three rounds (values by round, the last value for the rounds after;
# flow/scripts/eco.tcl). The first repairs with the resizer, and output ports more than 100 um from
# their drivers get repeaters: the scan chains' last flops stand 181 to 332 um from their
# north-edge pins (r10). The second, on the routed and extracted result of the first, makes no
# repair of the resizer's, which judges its own buffers by wire-load models
# (runs/r10_slice_eco_rounds.rst): it splits the loads of a buffer's net over the slew limit and
# swaps threshold-voltage flavours, which keep every wire, for the port registers' clock skew,
# setup, hold and slew, and routes only the nets that it changed; it reads the parasitics before
# the constraints, so that the port budgets count from the register that sign-off picks. The
# third swaps again and repairs hold alone with the resizer. The tree is balanced on global-route
# parasitics before any repair (make slice-cts), so the port registers' skew needs no leaf copies.
# The earlier builds' rounds that regroup, lift and balance the tree on its routed arrivals
# (ECO_CLOCK_REGROUP, ECO_CLOCK_LIFT, ECO_CLOCK_BALANCE) stay in eco.tcl, unused here.
slice-eco: slice-finish
	flow/stage.sh psp_slice eco GDS_ALLOW_EMPTY='fakeram.*' ECO_ROUNDS=3 ECO_PORT_REPEATER_UM='100 0' \
	  ECO_REPAIR='1 0 hold' ECO_GATE_CLONING=1 ECO_SLEW_SPLIT='0 40' ECO_VT_SWAP='0 1' \
	  ECO_VT_SKEW_PS='0 44' ECO_VT_LEAF_COPIES=0 ECO_VT_SETUP_MARGIN='0 5' ECO_VT_HOLD_MARGIN='0 3' \
	  ECO_ROUTE_ALL='1 0' ECO_PARASITICS_FIRST='0 1'

slice: $(addprefix slice-,$(STAGES)) slice-eco

slice-abstract: slice-eco
	ABSTRACT_SOURCE=eco flow/stage.sh psp_slice abstract

# The top's last repairs are an ECO on its routed database too (flow/psp_top/config.mk). The
# resizer counts the slices into the top's utilization (90% of its core), so its growth limit is
# set above that.
# Its output ports take the cells' slew limit, which the flow's repair leaves alone, so each output
# more than 100 um from its driver gets repeaters there too.
# Nets that run past a slice on M7 get a free track on each side and a BUFx16f driver, since at
# the layer's minimum pitch their coupling gave up to 541 ps of slew at the slices' pins (t18).
# A net with more than 150 um of wire in a die-edge margin gets repeaters in the margin's rows
# (key_req_ready[0], 214 um down the west margin, 474.7 ps at u_slice0's pin in t19).
# A second round repairs with the resizer on the routed and extracted result of the first, with the
# parasitics read before the constraints, so that the port budgets count from sign-off's reference
# register, and adds no repeaters: the first round's output repeaters come after its repairs, and
# its repairs judge their own buffers by wire-load models (t24: scan_in[4] into u_slice0 -34.5 ps
# and scan_out[10] -14.4 ps at sign-off, runs/t24_top_on_r11c.rst).
# A third round swaps the chain of delay buffers ahead of the register tree's root to SLVT, one at
# a time while the slow corner's worst setup slack rises (flow/scripts/eco.tcl, ECO_LEAD_SWAP). The
# swaps keep every wire. The tree aims the top registers' lead over the slices' clock pins at the
# fast corner; the input budgets count from those registers, and t24b missed by up to 15.5 ps from
# the input ports into the slices at the slow corner while the slices' paths to the output ports had
# 19.3 ps to spare (runs/t25_top_lead_swap.rst). Each swap takes 0.6 ps of hold at the fast corner
# from the paths from the input ports into the slices (13.2 ps after hold repair), so the step may
# take the worst hold down to ECO_VT_HOLD_MARGIN.
# A fourth round puts a repeater at each input port whose loads lie more than 100 um from it and
# whose worst path at the slow corner has under 10 ps of setup (ECO_INPUT_REPEATER_UM): the flow's
# input buffers stand beside the slices' scan pins, so the port drives the wire to them, and after
# the third round's swaps the input side and the output side of the lead each had about 1 ps
# (t26: scan_in[28] into u_slice3 -1.1 ps, u_slice1 to scan_out[10] +3.1 ps at the slow corner),
# where another swap only moves the miss across (runs/t27_top_input_repeater.rst).
top-eco: top-finish
	flow/stage.sh psp_top eco GDS_ALLOW_EMPTY='fakeram.*' ECO_ROUNDS=4 ECO_MAX_UTILIZATION=99 \
	  ECO_PORT_REPEATER_UM='100 0' ECO_MARGIN_REPEATER_UM='150 0' ECO_PARASITICS_FIRST='0 1' \
	  ECO_CROSSING_MASTERS=psp_slice ECO_CROSSING_LAYER=M7 ECO_CROSSING_BUFFER=BUFx16f_ASAP7_75t_L \
	  ECO_REPAIR='1 1 0' ECO_LEAD_SWAP='0 0 1 0' ECO_VT_HOLD_MARGIN=3 \
	  ECO_INPUT_REPEATER_UM='0 0 0 100' ECO_INPUT_REPEATER_SLACK_PS=10

top: slice slice-abstract $(addprefix top-,$(STAGES)) top-eco


# Sign-off: the command's whole run on each level, then the project's own checks. A failing
# run does not stop the ones after it; the target fails at the end unless both levels' runs and
# every own check passed.
OWN_CHECKS := layout-slice layout-top clock-slice scan-slice scan-top reset-x-slice reset-x-top \
              reset-x-slice-gates reset-x-top-gates flat-timing ir-top ir-top-points check-cases

# The slice's run needs only the slice, so it runs beside the top's flow on the cores that the flow
# leaves; its output follows once both have ended.
SIGNOFF_SLICE_JOBS ?= 6
# Each step is a variable, so that check-signoff-status can run the recipe with stand-ins.
SIGNOFF_COMMAND     ?= signoff
SIGNOFF_SLICE_BUILD ?= $(MAKE) slice slice-abstract
SIGNOFF_TOP_BUILD   ?= $(MAKE) top
SIGNOFF_OWN         ?= $(MAKE) own-checks
SIGNOFF_SLICE_LOG   ?= build/signoff-psp_slice.log
signoff:
	mkdir -p build
	$(SIGNOFF_SLICE_BUILD)
	$(SIGNOFF_COMMAND) run signoff/psp_slice.toml -j $(SIGNOFF_SLICE_JOBS) > $(SIGNOFF_SLICE_LOG) 2>&1 & slice=$$!; \
	$(SIGNOFF_TOP_BUILD); flow=$$?; \
	wait $$slice; slice=$$?; \
	cat $(SIGNOFF_SLICE_LOG); \
	top=1; \
	if [ $$flow -eq 0 ]; then $(SIGNOFF_COMMAND) run signoff/psp_top.toml -j $(THREADS); top=$$?; fi; \
	$(SIGNOFF_OWN); own=$$?; \
	echo "make signoff: psp_slice exit $$slice, top flow exit $$flow, psp_top exit $$top, own checks exit $$own"; \
	test $$slice -eq 0 -a $$flow -eq 0 -a $$top -eq 0 -a $$own -eq 0

# make signoff fails when either level's run fails, and passes when every step passes.
check-signoff-status:
	mkdir -p build/cases
	for case in slice:1:0 top:0:1 none:0:0; do \
	  name=$${case%%:*}; rest=$${case#*:}; \
	  SIGNOFF_CASE_SLICE=$${rest%%:*} SIGNOFF_CASE_TOP=$${rest#*:} \
	    $(MAKE) --no-print-directory signoff SIGNOFF_COMMAND=tests/cases/signoff_exit.sh SIGNOFF_SLICE_BUILD=true \
	    SIGNOFF_TOP_BUILD=true SIGNOFF_OWN=true \
	    SIGNOFF_SLICE_LOG=build/cases/signoff_status_$$name.slice > build/cases/signoff_status_$$name.log 2>&1; status=$$?; \
	  echo "signoff status case $$name: make signoff exit $$status"; \
	  if [ $$name = none ]; then test $$status -eq 0 || exit 1; else test $$status -ne 0 || exit 1; fi; \
	done

own-checks:
	scripts/run_check.sh layout-slice scripts/layout_rules.sh $(SLICE_RESULTS)/6_final.odb psp_slice
	scripts/run_check.sh layout-top scripts/layout_rules.sh $(TOP_RESULTS)/6_final.odb psp_top
	scripts/run_check.sh clock-slice scripts/clock_report.sh psp_slice $(SLICE_RESULTS)/6_final.odb \
	  $(SLICE_RESULTS)/6_final.spef build/clock_slice $(SLICE_CLOCK_PS) $(SLICE_SKEW_PS)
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
	scripts/run_check.sh ir-top scripts/ir_spread.sh psp_top $(TOP_RESULTS) build/signoff/psp_top build/ir_top \
	  psp_slice build/signoff/psp_slice
	IR_FEED_PITCH=50 scripts/run_check.sh ir-top-points scripts/ir_spread.sh psp_top $(TOP_RESULTS) \
	  build/signoff/psp_top build/ir_top_points psp_slice build/signoff/psp_slice
	scripts/run_check.sh check-cases $(MAKE) check-cases
	scripts/check_summary.sh $(OWN_CHECKS)

# Slice timing with its SRAM views scaled by the kit's own corner spread, beside the stock typical
# view: an estimate for the open item of the SRAMs' typical-only views, not a check
sram-estimate:
	THREADS=$(THREADS) scripts/sram_corner_timing.sh psp_slice $(SLICE_RESULTS) build/sram_corner_timing/psp_slice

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
	-scripts/layout_rules.sh $(TOP_RESULTS)/6_final.odb psp_top > build/cases/layout_good.check 2>&1
	for case in reserved:reserved_tracks trunk:trunk_layers trunk_pin:trunk_layers padding:padding supply:supply_straps \
	            slvt:slvt_pct utilization:utilization_pct; do \
	  fault=$${case%%:*}; line=$${case#*:}; \
	  CASE_INPUT=$(TOP_RESULTS)/6_final.odb CASE_OUTPUT=build/cases/layout_$$fault.odb \
	    openroad -exit -no_init -threads 1 tests/cases/layout_rules_$$fault.tcl > build/cases/layout_$$fault.log 2>&1 || exit 1; \
	  scripts/layout_rules.sh build/cases/layout_$$fault.odb psp_top > build/cases/layout_$$fault.check 2>&1; \
	  test $$? -eq 1 || exit 1; \
	  good=$$(awk -v name=$$line '$$1 ~ /^(RULE|TARGET)$$/ && $$2 == name {print $$3, $$4}' build/cases/layout_good.check); \
	  bad=$$(awk -v name=$$line '$$1 ~ /^(RULE|TARGET)$$/ && $$2 == name {print $$3, $$4}' build/cases/layout_$$fault.check); \
	  echo "layout case $$fault: $$line $$good on the routed top, $$bad on the case"; \
	  test -n "$$good" -a "$${bad%% *}" = FAIL -a "$$bad" != "$$good" || exit 1; \
	done
	tests/cases/handoff_missing_pin.sh $(SLICE_RESULTS) build/cases/handoff_missing_pin/psp_slice
	scripts/handoff_check.sh build/cases/handoff_missing_pin/psp_slice psp_slice > build/cases/handoff_missing_pin.check 2>&1; \
	  test $$? -eq 1 && grep -q "^VIEW netlist FAIL against the LEF's pins: 1 extra: in_valid$$" build/cases/handoff_missing_pin.check
	sed 's/^in_valid\twest/in_valid\teast/' $(SLICE_RESULTS)/psp_slice_pins.tsv > build/cases/pin_order_wrong_edge.tsv
	PIN_ORDER_ODB=$(SLICE_RESULTS)/6_final.odb PIN_ORDER_LEVEL=psp_slice PIN_ORDER_OUT=build/cases/pin_order_wrong_edge.pins \
	  PIN_ORDER_FLOORPLAN=build/cases/pin_order_wrong_edge.tsv openroad -exit -no_init -threads 1 scripts/pin_order.tcl \
	  > build/cases/pin_order_wrong_edge.check 2>&1; \
	  test $$? -eq 1 && grep -q "^pin_order:   in_valid: floorplan east" build/cases/pin_order_wrong_edge.check
	for fault in missing_spef dropped_net; do \
	  tests/cases/flat_timing_$$fault.sh $(SLICE_RESULTS) build/cases/flat_timing_$$fault || exit 1; \
	  FLAT_CORNERS=slow FLAT_MODES=func scripts/flat_timing.sh build/cases/flat_timing_$$fault $(TOP_RESULTS) \
	    build/cases/flat_timing_$$fault/out > build/cases/flat_timing_$$fault.check 2>&1; \
	  test $$? -eq 1 || exit 1; \
	done
	CASE_INPUT=$(SLICE_RESULTS)/6_final.odb CASE_OUTPUT=build/cases/clock_late_sink.odb \
	  openroad -exit -no_init -threads 1 tests/cases/clock_late_sink.tcl > build/cases/clock_late_sink.log 2>&1
	-scripts/clock_report.sh psp_slice $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.spef \
	  build/cases/clock_good $(SLICE_CLOCK_PS) $(SLICE_SKEW_PS) > build/cases/clock_good.check 2>&1
	scripts/clock_report.sh psp_slice build/cases/clock_late_sink.odb $(SLICE_RESULTS)/6_final.spef \
	  build/cases/clock_late_sink $(SLICE_CLOCK_PS) $(SLICE_SKEW_PS) > build/cases/clock_late_sink.check 2>&1; \
	  test $$? -eq 1 || exit 1; \
	  good=$$(awk '/^CHECK clock_insertion/ && /slow/ {print $$4}' build/cases/clock_good.check); \
	  bad=$$(awk '/^CHECK clock_insertion FAIL/ && /slow/ {print $$4}' build/cases/clock_late_sink.check); \
	  echo "clock case: insertion $$good ps on the routed slice, $$bad ps on the case"; \
	  test -n "$$good" -a -n "$$bad" && test $$bad -gt $$good
	IR_SPREAD=0 IR_FEED_PITCH=50 scripts/ir_spread.sh psp_top $(TOP_RESULTS) build/signoff/psp_top \
	  build/cases/ir_top_lumped psp_slice build/signoff/psp_slice > build/cases/ir_top_lumped.check 2>&1; \
	  test $$? -eq 1 && grep -q '^CHECK VDD_drop FAIL' build/cases/ir_top_lumped.check
	IR_FEED_PITCH=2000 scripts/ir_spread.sh psp_top $(TOP_RESULTS) build/signoff/psp_top build/cases/ir_top_no_feed \
	  psp_slice build/signoff/psp_slice > build/cases/ir_top_no_feed.check 2>&1; \
	  test $$? -eq 1 && grep -q '^CHECK VSS_feeds FAIL' build/cases/ir_top_no_feed.check
	scripts/check_summary.sh no_such_check; test $$? -eq 1

# Hand-off views for chip integration: each level's database, layout, abstract, timing models,
# netlist, parasitics, constraints by mode and pin order, gathered under build/handoff and read
# back once.
handoff: slice slice-abstract top
	rm -rf build/handoff
	scripts/handoff.sh psp_slice $(SLICE_RESULTS) build/handoff/psp_slice
	scripts/handoff.sh psp_top $(TOP_RESULTS) build/handoff/psp_top build/handoff/psp_slice
	scripts/handoff_check.sh build/handoff/psp_slice psp_slice
	scripts/handoff_check.sh build/handoff/psp_top psp_top build/handoff/psp_slice
	cd build/handoff && sha256sum psp_slice/* psp_top/* > SHA256SUMS

# The pin orders kept in doc/pins, from the hand-off of a release
pin-orders: handoff
	mkdir -p doc/pins
	cp build/handoff/psp_slice/psp_slice.pins build/handoff/psp_top/psp_top.pins doc/pins/

clean:
	rm -rf build/psp_slice build/psp_top build/signoff build/handoff
