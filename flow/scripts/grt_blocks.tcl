# Global routing over hardened blocks (ORFS PRE_GLOBAL_ROUTE_TCL of the top)
#
# The global router takes the whole outline of a CLASS BLOCK instance as blocked on every layer
# up to the highest routing layer, whatever the block's abstract obstructs. The slice's abstract
# obstructs M1 to M6 only, so M7 is free over it, but with the slices as blocks the router saw no
# M7 over them: 278,145 overflow on M3 and M5 over the slices with M7 1.5% used (run t10). With
# the slice's master as CLASS CORE for global routing alone, the router still honours the
# abstract's obstructions on M1 to M6 and its pins, and the same placed database routed with no
# overflow (run t11 in runs/).
#
# The master is a CORE cell only from pin access to the end of the first, whole global route:
# pin access, the placement checks, the incremental routes of the repairs (which keep the first
# route's capacities) and the detailed router see it as the block it is.
#
# GRT_OPEN_MASTERS lists the masters; an empty list leaves the stage as the flow has it.

proc psp_grt_blocks_class { class } {
  set count 0
  foreach name $::env(GRT_OPEN_MASTERS) {
    set master [[ord::get_db] findMaster $name]
    if { $master eq "NULL" } {
      utl::error FLW 930 "GRT_OPEN_MASTERS names $name, which is not in the database."
    }
    $master setType $class
    incr count
  }
  utl::info FLW 931 "$count master(s) of GRT_OPEN_MASTERS set to CLASS $class."
}

source $::env(FLOW_SCRIPTS)/mfg_rules.tcl

if { [llength $::env(GRT_OPEN_MASTERS)] > 0 && [info commands ::psp_pin_access_as_block] eq "" } {
  rename ::pin_access ::psp_pin_access_as_block
  proc ::pin_access { args } {
    ::psp_pin_access_as_block {*}$args
    psp_grt_blocks_class CORE
  }
  rename ::global_route ::psp_global_route_over_blocks
  proc ::global_route { args } {
    set whole [expr { [lsearch -glob $args "-*_incremental"] < 0 }]
    set status [catch { ::psp_global_route_over_blocks {*}$args } message options]
    if { $whole } {
      psp_grt_blocks_class BLOCK
    }
    return -options $options $message
  }
}
