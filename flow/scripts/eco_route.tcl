# Detailed routing after the ECO (run by flow/stage.sh through the flow's 'run' target)
# Routes the database that eco.tcl wrote, fills the rows again and writes 6_1_fill.odb of the ECO
# variant.
source $::env(SCRIPTS_DIR)/load.tcl
set eco_dir [file join [file dirname $::env(RESULTS_DIR)] $::env(ECO_VARIANT)]
read_db $eco_dir/6_0_eco_unrouted.odb

# With only the changed nets unrouted, the router stopped in its third pass on a pin of an
# untouched net that had no access point beside the ECO's cells (DRT-1231, run r8e). Every
# signal net is routed again along its guides.
foreach net [[ord::get_db_block] getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $eco_dir/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $eco_dir/6_1_fill.sdc
