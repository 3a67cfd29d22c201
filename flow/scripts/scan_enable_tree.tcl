# scan_en buffer tree (sourced by flow/scripts/scan_stitch.tcl)
# Repair buffers a high-fanout net for slew only, as a chain, which took scan_en through tens of
# slew-repair buffers to the scan flops (run r7). The tree here groups the sinks by location,
# SCAN_ENABLE_FANOUT to a buffer, and the buffers again, until one driver is left.
proc scan_enable_tree { net_name master_name fanout } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set net [$block findNet $net_name]
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set level 0
  while { [llength $sinks] > $fanout } {
    # Strips of about sqrt(fanout) sinks across, each cut into groups of fanout along y
    set sinks [lsort -integer -index 1 $sinks]
    set strips [expr { int(ceil(sqrt(double([llength $sinks]) / $fanout))) }]
    set per_strip [expr { int(ceil(double([llength $sinks]) / $strips)) }]
    set next {}
    for { set first 0 } { $first < [llength $sinks] } { incr first $per_strip } {
      set strip [lsort -integer -index 2 [lrange $sinks $first [expr { $first + $per_strip - 1 }]]]
      for { set start 0 } { $start < [llength $strip] } { incr start $fanout } {
        set group [lrange $strip $start [expr { $start + $fanout - 1 }]]
        set name "scan_en_tree_${level}_[llength $next]"
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block "${name}_net"]
        set sum_x 0
        set sum_y 0
        foreach sink $group {
          lassign $sink iterm x y
          $iterm disconnect
          $iterm connect $output
          incr sum_x $x
          incr sum_y $y
        }
        set x [expr { $sum_x / [llength $group] }]
        set y [expr { $sum_y / [llength $group] }]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $output
        [$buffer findITerm A] connect $net
        lappend next [list [$buffer findITerm A] $x $y]
      }
    }
    set sinks $next
    incr level
  }
  utl::info FLW 960 "$net_name: buffer tree of $level levels."
}
