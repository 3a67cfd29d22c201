# Bad input for scripts/layout_rules.tcl: 3 um of M3 on a clock trunk net, starting at a clock buffer's input pin
# CASE_INPUT=GOOD.odb CASE_OUTPUT=BAD.odb openroad -exit -no_init tests/cases/layout_rules_trunk_pin.tcl

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A buffer of the core_clk tree, driven by another one
foreach inst [$block getInsts] {
  if { ![string match clkbuf_* [$inst getName]] } {
    continue
  }
  set pin [$inst findITerm A]
  set net [$pin getNet]
  if { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    break
  }
}

# From the middle of its pin, north on the vertical M3
set layer [[ord::get_db_tech] findLayer M3]
set box [$pin getBBox]
set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr { $y + 3 * $dbu }]
$encoder end
puts "[$net getName]: 3 um of M3 from [$inst getName]/A at ([expr { $x / double($dbu) }] [expr { $y / double($dbu) }])"

write_db $::env(CASE_OUTPUT)
