# Reads one level's hand-off views back (run by scripts/handoff_check.sh)
# Each view is read between VIEW-BEGIN and VIEW-END lines, so that the shell
# script can count the tool's warnings and errors against it, and gets one
# VIEW line of its own.

set level $::env(HANDOFF_LEVEL)
set dir $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)

proc view { name passed detail } {
  utl::report "VIEW $name [expr { $passed ? "PASS" : "FAIL" }] $detail"
}

proc begin_view { name } {
  utl::report "VIEW-BEGIN $name"
}

proc end_view { name } {
  utl::report "VIEW-END $name"
}

# Signal pins of a master's or a block's terminals, as name and direction
proc signal_pins { terms } {
  set pins {}
  foreach term $terms {
    if { [$term getSigType] ni {POWER GROUND} } {
      dict set pins [$term getName] [string tolower [$term getIoType]]
    }
  }
  return $pins
}

# Differences between two pin lists, the first few named
proc pin_differences { expected found } {
  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $expected {
    if { ![dict exists $found $name] } {
      lappend missing $name
    } elseif { [dict get $found $name] ne $direction } {
      lappend turned "$name ($direction, [dict get $found $name])"
    }
  }
  dict for {name direction} $found {
    if { ![dict exists $expected $name] } {
      lappend extra $name
    }
  }
  set problems {}
  foreach {label names} [list missing $missing extra $extra "other direction" $turned] {
    if { [llength $names] > 0 } {
      lappend problems "[llength $names] $label: [join [lrange $names 0 4] {, }]"
    }
  }
  return [join $problems {; }]
}

# The LEF and the netlist are judged once, in the slow corner's session.
proc read_lefs { judge } {
  foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
  }
  if { $judge } {
    begin_view lef
  }
  read_lef $::env(HANDOFF_DIR)/$::level.lef
  if { $judge } {
    end_view lef
  }
  set master [[ord::get_db] findMaster $::level]
  if { $master eq "NULL" } {
    view lef 0 "no macro $::level"
    return {}
  }
  set pins [signal_pins [$master getMTerms]]
  set ::supply_pins {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      lappend ::supply_pins [$mterm getName]
    }
  }
  if { $judge } {
    view lef [expr { [$master isBlock] && [dict size $pins] > 0 }] \
      [format "macro %s, class %s, %.3f x %.3f um, %d signal pins" $::level [$master getType] \
        [expr { [$master getWidth] / 1000.0 }] [expr { [$master getHeight] / 1000.0 }] [dict size $pins]]
  }
  return $pins
}

proc read_netlist { lef_pins judge } {
  if { $judge } {
    begin_view netlist
  }
  read_verilog $::env(HANDOFF_DIR)/$::level.v
  link_design $::level
  if { !$judge } {
    return
  }
  end_view netlist
  set block [ord::get_db_block]
  set instances [llength [$block getInsts]]
  set differences [pin_differences $lef_pins [signal_pins [$block getBTerms]]]
  view netlist [expr { $differences eq "" && $instances > 0 }] \
    [expr { $differences eq "" ? "$instances instances, ports match the LEF's pins" : "against the LEF's pins: $differences" }]
}

switch $step {
  corner {
    # Liberty beside the platform's, netlist and parasitics at one corner
    set corner $::env(HANDOFF_CORNER)
    foreach lib $::env(HANDOFF_LIBS) {
      read_liberty $lib
    }
    set judge [expr { $corner eq "slow" }]
    set lef_pins [read_lefs $judge]

    begin_view liberty_$corner
    read_liberty $dir/${level}_$corner.lib
    end_view liberty_$corner
    set cell [get_lib_cells -quiet $level/$level]
    if { [llength $cell] != 1 } {
      view liberty_$corner 0 "no cell $level in library $level"
    } else {
      set lib_pins {}
      set ports [$cell liberty_port_iterator]
      while { [$ports has_next] } {
        set port [$ports next]
        # The model gives the supply pins as inputs.
        if { [$port is_pwr_gnd] || [$port name] in $::supply_pins } {
          continue
        }
        set bits [list $port]
        if { [$port is_bus] } {
          set bits {}
          set members [$port member_iterator]
          while { [$members has_next] } {
            lappend bits [$members next]
          }
        }
        foreach bit $bits {
          dict set lib_pins [$bit name] [get_property $bit direction]
        }
      }
      set differences [pin_differences $lef_pins $lib_pins]
      view liberty_$corner [expr { $differences eq "" }] \
        [expr { $differences eq "" ? "cell $level, [dict size $lib_pins] pins match the LEF's" : "against the LEF's pins: $differences" }]
    }

    read_netlist $lef_pins $judge

    begin_view spef_$corner
    read_spef $dir/${level}_$corner.spef
    end_view spef_$corner
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    # A driver whose net reaches no other pin (a clock tree's dummy load, an
    # unused input) has no parasitics to carry and is not counted.
    set block [ord::get_db_block]
    set unannotated {}
    set floating 0
    set reported -1
    foreach line [split $report "\n"] {
      if { [string match "Found *" $line] } {
        utl::report "      $line"
      }
      if { [regexp {^Found (\d+) unannotated drivers} $line match count] } {
        set reported $count
        continue
      }
      if { ![regexp {^\s+(\S+)$} $line match name] } {
        continue
      }
      set net NULL
      if { [regexp {^(.*)/([^/]+)$} $name match instance pin] && [$block findInst $instance] ne "NULL" } {
        set net [[[$block findInst $instance] findITerm $pin] getNet]
      } elseif { [$block findBTerm $name] ne "NULL" } {
        set net [[$block findBTerm $name] getNet]
      } else {
        lappend unannotated "$name (not found)"
        continue
      }
      if { $net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
        incr floating
      } else {
        lappend unannotated $name
      }
    }
    if { $reported < 0 } {
      view spef_$corner 0 "no annotation report"
    } elseif { $floating + [llength $unannotated] != $reported } {
      view spef_$corner 0 "$reported drivers reported without parasitics, [expr { $floating + [llength $unannotated] }] listed"
    } else {
      view spef_$corner [expr { [llength $unannotated] == 0 }] \
        "[llength $unannotated] driven nets without parasitics[expr { [llength $unannotated] > 0 ? " ([join [lrange $unannotated 0 4] {, }])" : "" }], $floating drivers of nothing left out"
    }
  }

  mode {
    # Constraints of one mode on the netlist
    set mode $::env(HANDOFF_MODE)
    foreach lib $::env(HANDOFF_LIBS) {
      read_liberty $lib
    }
    foreach lef [concat $::env(HANDOFF_LEFS) $dir/$level.lef] {
      read_lef $lef
    }
    read_verilog $dir/$level.v
    link_design $level

    begin_view sdc_$mode
    read_sdc $dir/${level}_$mode.sdc
    end_view sdc_$mode
    set clocks [lmap clock [all_clocks] { get_property $clock name }]
    view sdc_$mode [expr { [llength $clocks] > 0 }] "clocks [join $clocks {, }]"
  }

  database {
    # Routed database against the abstract and the pin order
    begin_view database
    read_db $dir/$level.odb
    end_view database
    set block [ord::get_db_block]
    set db_pins [signal_pins [$block getBTerms]]
    set routed 0
    foreach net [$block getNets] {
      if { [$net getWire] ne "NULL" } {
        incr routed
      }
    }
    view database [expr { [$block getName] eq $level && $routed > 0 }] \
      "block [$block getName], [dict size $db_pins] signal ports, $routed routed nets"

    begin_view lef_database
    read_lef $dir/$level.lef
    end_view lef_database
    set master [[ord::get_db] findMaster $level]
    if { $master eq "NULL" } {
      view lef_database 0 "no macro $level"
    } else {
      set differences [pin_differences $db_pins [signal_pins [$master getMTerms]]]
      set die [$block getDieArea]
      set same_size [expr { [$master getWidth] == [$die dx] && [$master getHeight] == [$die dy] }]
      view lef_database [expr { $differences eq "" && $same_size }] \
        [expr { $differences ne "" ? "against the database's ports: $differences" : \
          ($same_size ? "pins and size match the database" : "size differs from the database's die") }]
    }

    begin_view pins
    set handle [open $dir/$level.pins]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    end_view pins
    set listed {}
    set problems {}
    if { ![string match "# Generated by *" [lindex $lines 0]] } {
      lappend problems "first line does not name its generator"
    }
    foreach line $lines {
      if { [string match "#*" $line] || [string match "group\t*" $line] } {
        continue
      }
      set fields [split $line "\t"]
      if { [llength $fields] != 7 } {
        lappend problems "unparsed line '$line'"
        continue
      }
      dict set listed [lindex $fields 1] 1
    }
    dict for {name direction} $db_pins {
      if { ![dict exists $listed $name] } {
        lappend problems "$name not listed"
      }
    }
    if { [dict size $listed] != [dict size $db_pins] } {
      lappend problems "[dict size $listed] pins listed for [dict size $db_pins] ports"
    }
    view pins [expr { [llength $problems] == 0 }] \
      [expr { [llength $problems] == 0 ? "[dict size $listed] pins, every port listed" : [join [lrange $problems 0 4] {; }] }]
  }
}
