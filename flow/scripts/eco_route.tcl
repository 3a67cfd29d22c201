# Detailed routing after the ECO (run by flow/stage.sh through the flow's 'run' target)
# Routes the database that eco.tcl wrote, fills the rows again and writes 6_1_fill.odb of the ECO
# variant.
source $::env(SCRIPTS_DIR)/load.tcl
set eco_dir [file join [file dirname $::env(RESULTS_DIR)] $::env(ECO_VARIANT)]
read_db $eco_dir/6_0_eco_unrouted.odb

# ECO_ROUTE_ALL (one value a round, as in eco.tcl; 1 by default) routes every signal net again
# along its guides: with only the changed nets unrouted, the router stopped in its third pass on a
# pin of an untouched net that had no access point beside the ECO's cells (DRT-1231, run r8e).
# With 0 only the nets that eco.tcl took the wires off are routed, so the rest keep the wires and
# parasitics that the ECO's repairs read (see below for a router that stops).
set round [expr { [info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1 }]
set route_all 1
if { [info exists ::env(ECO_ROUTE_ALL)] && [llength $::env(ECO_ROUTE_ALL)] > 0 } {
  set route_all [lindex $::env(ECO_ROUTE_ALL) [expr { min($round, [llength $::env(ECO_ROUTE_ALL)]) - 1 }]]
}

proc eco_unroute_all {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  utl::info FLW 945 "$count nets lose their wires and are routed again."
}

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
# A pin without an access point (DRT-1231) on an untouched net stops the router, and a second
# detailed route in the same session does not start afresh (r10's second round: the violations of
# the stopped run stayed through 64 passes). flow/stage.sh then lists the pin in
# eco_route_pins.txt beside the database and starts this script again, and each listed pin's net
# loses its wires too.
if { !$route_all && [file exists $eco_dir/eco_route_pins.txt] } {
  set stream [open $eco_dir/eco_route_pins.txt]
  set pins [split [string trim [read $stream]] \n]
  close $stream
  foreach pin_name $pins {
    set slash [string last / $pin_name]
    set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr { $slash - 1 }]]]
    if { $inst eq "NULL" } {
      utl::error FLW 947 "eco_route_pins.txt names $pin_name, which is not in the database."
    }
    set net [[$inst findITerm [string range $pin_name [expr { $slash + 1 }] end]] getNet]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 948 "[$net getName] loses its wires, since $pin_name stopped the router."
  }
}
if { $route_all } {
  eco_unroute_all
}
detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $eco_dir/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $eco_dir/6_1_fill.sdc
