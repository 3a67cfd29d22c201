# Functional-mode timing model of one routed level at one corner (run by scripts/handoff.sh)

set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)

# One corner a session: with several loaded, the fast model took the slow
# corner's clock-to-output.
define_corners $corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(HANDOFF_ODB)

# Constraints of the functional mode
# The model starts its arcs at the level's own pins, so the constraints leave the inputs' driving
# cell out (::timing_view). Source latency is not counted into the model.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Parasitics after the constraints, as the flow's abstract reads them. Read
# before them, the constraints' 3 fF port load was counted into every pin's
# capacitance and every output's delay (9 ps on the slice).
read_spef -corner $corner $::env(HANDOFF_SPEF)

write_timing_model -scene $corner $out/${level}_$corner.lib
