# Clock arrival at every register and SRAM clock pin of a level, one corner
# env: CLOCK_DB, CLOCK_LEVEL, CLOCK_CORNER (slow or fast), CLOCK_SPEF (routed) or placement estimates,
#      CLOCK_LIMIT_PS and CLOCK_SKEW_PS (the level's insertion and skew budgets), CLOCK_OUT (table)

set platform $::env(FLOW_HOME)/platforms/asap7
set corner_code [dict get {slow SS fast FF typical TT} $::env(CLOCK_CORNER)]
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${corner_code}_*.lib*]] {
  read_liberty $lib
}
foreach lib [glob $platform/lib/NLDM/{fakeram_256x128,fakeram7_256x34,fakeram7_128x64}.lib] {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)

set ::clock_tree_built 1
read_sdc $::env(PSP_ROOT)/constraints/$::env(CLOCK_LEVEL).sdc
source $platform/setRC.tcl
if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne "" } {
  read_spef $::env(CLOCK_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Arrivals
set rows {}
foreach pin [get_pins -hierarchical */CLK] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if { ![regexp {^(DFF|SDF|DHL|DLL)} $master] } {
    continue
  }
  lappend rows [list [get_property $pin arrival_max_rise] register [get_full_name $pin]]
}
foreach pin [get_pins -hierarchical */clk] {
  lappend rows [list [get_property $pin arrival_max_rise] sram [get_full_name $pin]]
}
if { [llength $rows] == 0 } {
  puts "CHECK clock FAIL no clock pins found"
  exit 1
}

set out [open $::env(CLOCK_OUT) w]
foreach row [lsort -real -index 0 $rows] {
  puts $out [join $row "\t"]
}
close $out

proc percentile { values fraction } {
  set index [expr { min([llength $values] - 1, int($fraction * [llength $values])) }]
  return [lindex $values $index]
}

set status 0
foreach kind {register sram all} {
  set values {}
  foreach row $rows {
    if { $kind eq "all" || [lindex $row 1] eq $kind } {
      lappend values [lindex $row 0]
    }
  }
  set values [lsort -real $values]
  if { [llength $values] == 0 } {
    continue
  }
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  puts [format "%-9s %6d pins  min %5.0f  p5 %5.0f  p50 %5.0f  mean %5.0f  p95 %5.0f  max %5.0f  skew %5.0f ps" \
    $kind [llength $values] [lindex $values 0] [percentile $values 0.05] [percentile $values 0.5] $mean \
    [percentile $values 0.95] [lindex $values end] [expr { [lindex $values end] - [lindex $values 0] }]]
  if { $kind eq "all" } {
    set insertion [lindex $values end]
    set skew [expr { [lindex $values end] - [lindex $values 0] }]
  }
}
foreach {name value limit} [list insertion $insertion $::env(CLOCK_LIMIT_PS) skew $skew $::env(CLOCK_SKEW_PS)] {
  if { $value > $limit } {
    puts [format "CHECK clock_%s FAIL %.0f ps against %s ps (%s)" $name $value $limit $::env(CLOCK_CORNER)]
    set status 1
  } else {
    puts [format "CHECK clock_%s PASS %.0f ps against %s ps (%s)" $name $value $limit $::env(CLOCK_CORNER)]
  }
}
exit $status
