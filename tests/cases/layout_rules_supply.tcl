# Bad input for scripts/layout_rules.tcl: the M8 strap over one of a slice's VDD pins taken out
# CASE_INPUT=GOOD.odb CASE_OUTPUT=BAD.odb openroad -exit -no_init tests/cases/layout_rules_supply.tcl

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The middle VDD pin of the first slice
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "psp_slice" } {
    break
  }
}
set pins {}
foreach mpin [[[$inst getMaster] findMTerm VDD] getMPins] {
  foreach geometry [$mpin getGeometry] {
    lappend pins [expr { ([$geometry yMin] + [$geometry yMax]) / 2 }]
  }
}
set pin_y [lindex [lsort -integer $pins] [expr { [llength $pins] / 2 }]]
set outline [$inst getBBox]
if { [$inst getOrient] eq "MX" } {
  set y [expr { [$outline yMax] - $pin_y }]
} else {
  set y [expr { [$outline yMin] + $pin_y }]
}

set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if { ![$box isVia] && [[$box getTechLayer] getName] eq "M8" && [$box yMin] <= $y && [$box yMax] >= $y } {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
if { $removed == 0 } {
  puts "no M8 strap over [$inst getName]'s VDD pin at [expr { $y / double($dbu) }] um"
  exit 1
}
puts "[$inst getName]: $removed M8 strap taken off its VDD pin at [expr { $y / double($dbu) }] um"

write_db $::env(CASE_OUTPUT)
