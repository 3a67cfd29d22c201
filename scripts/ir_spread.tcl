# Static drop of a level's grid with each macro's current drawn where the grid meets its supply pins
# usage: openroad -exit -no_init scripts/ir_spread.tcl
#   (env: IR_ODB, IR_POWER, IR_MACRO_MW, IR_BLOCK_MW, IR_VOLTS, IR_OUT, IR_SPREAD, IR_FEED_PITCH)
#
# The drop solver joins a macro's whole current to the middle of each of its supply pin shapes. Those
# are long thin bars (a slice's one-track M6 straps, an SRAM's M4 bars), so there each pin's share of
# the current runs along up to 5.4 um of bar. Here a macro's current enters at the grid's vias onto
# its pins instead, shared equally among the vias of each net over it: a sink instance stands on each
# via and the macro itself draws nothing. IR_SPREAD = 0 leaves the current on the macro, as the
# solver places it.

# No Liberty is read: with the kit's loaded, the solver gave 82% of drop on t13 at the same stated
# total power.
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set volts $::env(IR_VOLTS)
set spread [expr { [info exists ::env(IR_SPREAD)] ? $::env(IR_SPREAD) : 1 }]

# Resistances
# The platform's per-micron values at each layer's minimum width give the sheet resistance. M8 and
# M9 have none there and take M7's. Vias are per cut.
set rc_file [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set rc [read $rc_file]
close $rc_file
set sheet [dict create]
foreach {- layer value} [regexp -all -inline -line {^set_layer_rc -layer (M\d) -resistance (\S+)} $rc] {
  set width [expr { [[$tech findLayer $layer] getWidth] / double([$tech getDbUnitsPerMicron]) }]
  dict set sheet $layer [expr { $value * 1000.0 * $width }]
}
foreach {- layer value} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} $rc] {
  [$tech findLayer $layer] setResistance [expr { $value * 1000.0 }]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if { ![dict exists $sheet $layer] } {
    puts "CHECK resistances FAIL no resistance for $layer in setRC.tcl"
    exit 1
  }
}
dict set sheet M8 [dict get $sheet M7]
dict set sheet M9 [dict get $sheet M7]
dict for {layer value} $sheet {
  [$tech findLayer $layer] setResistance $value
}
puts "CHECK resistances PASS [dict size $sheet] layers"

# Instance power
# From the sign-off run's power of each instance. An SRAM gets the specification's figure on top of
# it, a hardened block its own run's (IR_BLOCK_MW).
set power [dict create]
set tsv [open $::env(IR_POWER)]
gets $tsv header
if { $header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w" } {
  puts "CHECK power_file FAIL unexpected header in $::env(IR_POWER)"
  exit 1
}
while { [gets $tsv line] >= 0 } {
  set fields [split $line \t]
  if { [llength $fields] != 6 || ![string is double -strict [lindex $fields 5]] } {
    puts "CHECK power_file FAIL unparsed line: $line"
    exit 1
  }
  dict set power [lindex $fields 0] [lindex $fields 5]
}
close $tsv
set macro_watts [dict create]
foreach {master milliwatts} $::env(IR_MACRO_MW) {
  dict set macro_watts $master [expr { $milliwatts / 1000.0 }]
}
set block_watts [dict create]
foreach {master milliwatts} $::env(IR_BLOCK_MW) {
  dict set block_watts $master [expr { $milliwatts / 1000.0 }]
}

set macros [dict create]
set missing 0
set total 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  # The database escapes a bus register's brackets; the power file does not.
  set plain [string map {\\ {}} $name]
  set master [[$inst getMaster] getName]
  if { [dict exists $block_watts $master] } {
    set watts [dict get $block_watts $master]
  } elseif { [dict exists $power $plain] } {
    set watts [dict get $power $plain]
    if { [dict exists $macro_watts $master] } {
      set watts [expr { $watts + [dict get $macro_watts $master] }]
    }
  } elseif { [[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP} } {
    set watts 0.0
  } else {
    incr missing
    continue
  }
  if { [[$inst getMaster] isBlock] } {
    dict set macros $inst $watts
  }
  set_pdnsim_inst_power -inst $name -power $watts
  set total [expr { $total + $watts }]
}
if { $missing > 0 } {
  puts "CHECK power_file FAIL $missing instances have no power"
  exit 1
}
puts "CHECK power_file PASS [dict size $power] instances"
puts "FIGURE power_mw [format %.1f [expr { $total * 1000 }]]"
puts "FIGURE macros [dict size $macros]"

# Sinks on the macros' supply vias
# A sink's one pin is a small box on the via's bottom layer, the macro's pin layer, at the via's
# centre, so the solver joins it to the via.
set lef_file $::env(IR_OUT)/ir_sinks.lef
set lef [open $lef_file w]
puts $lef "VERSION 5.8 ;"
foreach layer [$tech getLayers] {
  if { [$layer getType] ne "ROUTING" } {
    continue
  }
  foreach net_name {VDD VSS} use {POWER GROUND} {
    set sink ir_sink_${net_name}_[$layer getName]
    puts $lef "MACRO $sink\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.032 BY 0.032 ;"
    puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER [$layer getName] ;"
    puts $lef "        RECT 0 0 0.032 0.032 ;\n    END\n  END $net_name\nEND $sink"
  }
}
puts $lef "END LIBRARY"
close $lef
read_lef $lef_file

# Each net's vias by bottom layer, once
set net_vias [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { ![$shape isVia] } {
        continue
      }
      if { [$shape getTechVia] ne "NULL" } {
        set bottom [[[$shape getTechVia] getBottomLayer] getName]
      } else {
        set bottom [[[$shape getBlockVia] getBottomLayer] getName]
      }
      dict lappend net_vias "$net_name $bottom" [list [expr { ([$shape xMin] + [$shape xMax]) / 2 }] \
        [expr { ([$shape yMin] + [$shape yMax]) / 2 }]]
    }
  }
}

set sinks 0
dict for {macro watts} $macros {
  set box [$macro getBBox]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    # The macro's pin layer for this net: the highest of its pin shapes
    set pin_layer ""
    foreach mterm [[$macro getMaster] getMTerms] {
      if { [$mterm getSigType] ne [expr { $net_name eq "VDD" ? "POWER" : "GROUND" }] } {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          set layer [$geometry getTechLayer]
          if { $layer ne "NULL" && ($pin_layer eq "" || [$layer getRoutingLevel] > [$pin_layer getRoutingLevel]) } {
            set pin_layer $layer
          }
        }
      }
    }
    if { $pin_layer eq "" } {
      puts "CHECK [$macro getName]_${net_name}_pins FAIL no supply pin"
      exit 1
    }
    set vias {}
    if { [dict exists $net_vias "$net_name [$pin_layer getName]"] } {
      foreach via [dict get $net_vias "$net_name [$pin_layer getName]"] {
        lassign $via x y
        if { $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax] } {
          lappend vias $via
        }
      }
    }
    if { [llength $vias] == 0 } {
      puts "CHECK [$macro getName]_${net_name}_vias FAIL no via onto its [$pin_layer getName] pins"
      exit 1
    }
    if { !$spread } {
      continue
    }
    set master [[ord::get_db] findMaster ir_sink_${net_name}_[$pin_layer getName]]
    set share [expr { $watts / [llength $vias] }]
    set index 0
    foreach via $vias {
      lassign $via x y
      set sink [odb::dbInst_create $block $master ir_sink_${net_name}_${sinks}]
      $sink setLocation [expr { $x - 16 }] [expr { $y - 16 }]
      $sink setPlacementStatus FIRM
      [$sink findITerm $net_name] connect $net
      set_pdnsim_inst_power -inst [$sink getName] -power $share
      incr sinks
    }
  }
  if { $spread } {
    set_pdnsim_inst_power -inst [$macro getName] -power 0.0
  }
}
puts "FIGURE sinks $sinks"

# Feed points
# The solver feeds a net over all its pins, the followpin ends on M1 at the die's edge included.
# The supply reaches a level on its pins' highest layer, so each pin shape becomes wire and the
# shapes on that layer become the one pin. With IR_FEED_PITCH (um) the pin is instead a square
# on the nearest such shape at each point of a grid of that pitch, as the chip's supply points
# land on the straps: the grid is centred on the die, and the VSS points stand half a pitch from
# the VDD points in x and in y.
set feed_pitch [expr { [info exists ::env(IR_FEED_PITCH)] ? $::env(IR_FEED_PITCH) : 0 }]
set die [$block getDieArea]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set shapes {}
  set top_level 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set top_level [expr { max($top_level, [$layer getRoutingLevel]) }]
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set bterm [lindex [$net getBTerms] 0]
  set feed [odb::dbBPin_create $bterm]
  set feeds 0
  set straps {}
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
    if { [$layer getRoutingLevel] == $top_level } {
      lappend straps $shape
      if { $feed_pitch == 0 } {
        odb::dbBox_create $feed $layer $x0 $y0 $x1 $y1
        incr feeds
      }
    }
  }
  if { $feed_pitch > 0 } {
    set pitch [expr { round($feed_pitch * [$block getDbUnitsPerMicron]) }]
    set offset [expr { $net_name eq "VDD" ? 0 : $pitch / 2 }]
    set count [expr { max([$die dx], [$die dy]) / $pitch + 1 }]
    for { set column -$count } { $column <= $count } { incr column } {
      set x [expr { [$die xCenter] + $offset + $column * $pitch }]
      if { $x < [$die xMin] || $x > [$die xMax] } {
        continue
      }
      # The strap nearest the point's column, when one lies within half a pitch
      set nearest ""
      foreach shape $straps {
        lassign $shape layer x0 y0 x1 y1
        set distance [expr { abs(($x0 + $x1) / 2 - $x) }]
        if { $x1 - $x0 < $y1 - $y0 && $distance <= $pitch / 2 && ($nearest eq "" || $distance < $best) } {
          set nearest $shape
          set best $distance
        }
      }
      if { $nearest eq "" } {
        continue
      }
      lassign $nearest layer x0 y0 x1 y1
      set half [expr { ($x1 - $x0) / 2 }]
      for { set row -$count } { $row <= $count } { incr row } {
        set y [expr { [$die yCenter] + $offset + $row * $pitch }]
        if { $y - $half >= $y0 && $y + $half <= $y1 } {
          odb::dbBox_create $feed $layer $x0 [expr { $y - $half }] $x1 [expr { $y + $half }]
          incr feeds
        }
      }
    }
    if { $feeds == 0 } {
      puts "CHECK ${net_name}_feeds FAIL no point of the $feed_pitch um grid lands on a strap"
      exit 1
    }
  }
  $feed setPlacementStatus FIRM
  puts "FIGURE ${net_name}_feeds $feeds"
}

# Drop on each supply net
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net_name {VDD VSS} {
  set file $::env(IR_OUT)/$net_name.voltage.csv
  analyze_power_grid -net $net_name -voltage_file $file
  set worst 0.0
  set worst_at ""
  set csv [open $file]
  gets $csv header
  while { [gets $csv line] >= 0 } {
    lassign [split $line ,] instance - layer x y voltage
    set drop [expr { $net_name eq "VDD" ? $volts - $voltage : $voltage }]
    if { $drop > $worst } {
      set worst $drop
      set worst_at "$instance ($x, $y)"
    }
  }
  close $csv
  puts "FIGURE ${net_name}_drop_mv [format %.2f [expr { $worst * 1000 }]]"
  puts "FIGURE ${net_name}_drop_pct [format %.3f [expr { 100 * $worst / $volts }]]"
  puts "FIGURE ${net_name}_worst_at [string map {{ } {}} $worst_at]"
}
puts "IR SPREAD DONE"
