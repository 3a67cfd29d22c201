# Timing view and abstract of a hardened level, one corner a session (run by flow/stage.sh
# through the flow's 'run' target, with CORNERS set to the one corner).
# The constraints are read from the project's file, not from the flow's copy of them, so that
# the view is written without the inputs' driving cell (::timing_view): the block's arcs then
# start at its own pins, and the top adds its real drivers.
source $::env(SCRIPTS_DIR)/load.tcl

set stem [expr { [env_var_exists_and_non_empty ABSTRACT_SOURCE] ? $::env(ABSTRACT_SOURCE) : "6_final" }]
set view_corner $::env(CORNERS)
if { [llength $view_corner] != 1 } {
  utl::error FLW 970 "abstract.tcl writes one corner a session; CORNERS is '$view_corner'."
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stem.odb
# The clock tree is built from stage 4 (4_cts) on.
set built [regexp {^[4-6]_} $stem]
set ::clock_tree_built $built
set ::timing_view 1
read_sdc $::env(PSP_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

if { $stem eq "6_final" } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
if { $built } {
  set_propagated_clock [all_clocks]
}
# write_timing_model counts the source latency into the model
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $view_corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
