# Bad input for scripts/layout_rules.tcl: cells with five or more signal pins moved to abut their right neighbour
# CASE_INPUT=GOOD.odb CASE_OUTPUT=BAD.odb openroad -exit -no_init tests/cases/layout_rules_padding.tcl

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$master isCore] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

proc signal_pins { master } {
  set count 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      incr count
    }
  }
  return $count
}

# Three cells, each moved right over its free sites to abut its neighbour.
# Any filler in the way is removed, so the cell stays on the site grid and
# overlaps nothing.
set moved 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set left ""
  foreach cell $cells {
    lassign $cell x_low x_high inst
    set type [[$inst getMaster] getType]
    if { $type eq "CORE_WELLTAP" } {
      set left ""
      continue
    }
    if { $type eq "CORE_SPACER" } {
      continue
    }
    if { $left ne "" } {
      lassign $left left_x_low left_x_high left_inst
      set gap [expr { $x_low - $left_x_high }]
      if { $gap >= $site && [signal_pins [$left_inst getMaster]] >= 5 } {
        foreach filler $cells {
          set filler_inst [lindex $filler 2]
          if { [[$filler_inst getMaster] getType] eq "CORE_SPACER" && [lindex $filler 0] >= $left_x_high && [lindex $filler 1] <= $x_low } {
            odb::dbInst_destroy $filler_inst
          }
        }
        $left_inst setLocation [expr { $left_x_low + $gap }] $y
        puts "[$left_inst getName] moved [expr { $gap / double([$block getDbUnitsPerMicron]) }] um to abut [$inst getName]"
        incr moved
        break
      }
    }
    set left $cell
  }
  if { $moved == 3 } {
    break
  }
}

write_db $::env(CASE_OUTPUT)
