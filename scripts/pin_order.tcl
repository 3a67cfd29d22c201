# Pin order of a routed level, grouped by interface, checked against the floorplan's pin placement
# usage: PIN_ORDER_ODB=ODB PIN_ORDER_LEVEL=LEVEL PIN_ORDER_OUT=FILE [PIN_ORDER_FLOORPLAN=TSV]
#        openroad -exit -no_init scripts/pin_order.tcl
# With a database already loaded, PIN_ORDER_ODB may be left out.

set level $::env(PIN_ORDER_LEVEL)
set out_file $::env(PIN_ORDER_OUT)
if { [info exists ::env(PIN_ORDER_ODB)] && $::env(PIN_ORDER_ODB) ne "" } {
  read_db $::env(PIN_ORDER_ODB)
}
set block [ord::get_db_block]
if { $block eq "NULL" } {
  puts "pin_order: FAIL (no database)"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um { value } {
  return [expr { $value / double($::dbu) }]
}

# Interfaces
# Each row is a group, the port patterns in it and the edge that the
# specification or the floorplan gives them.
switch $level {
  psp_slice {
    set interfaces {
      packet_in   {in_*}                 west
      packet_out  {out_*}                east
      key_request {key_req_*}            north
      key_fill    {key_fill_*}           north
      control     {cfg_* sts_*}          north
      events      {evt_*}                north
      clock       {core_clk}             north
      reset       {rst_n}                north
      scan        {scan_*}               north
    }
  }
  psp_top {
    set interfaces {}
    foreach stream {0 1 2 3} {
      lappend interfaces packet_in_$stream "in${stream}_*" west
    }
    foreach stream {0 1 2 3} {
      lappend interfaces packet_out_$stream "out${stream}_*" east
    }
    lappend interfaces \
      apb   {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr} north \
      clock {core_clk}                       west \
      clock {apb_pclk}                       north \
      reset {core_rst_n}                     west \
      reset {apb_presetn}                    north \
      scan  {scan_en scan_mode scan_in*}     west \
      scan  {scan_out*}                      east
  }
  default {
    puts "pin_order: FAIL (unknown level $level)"
    exit 1
  }
}

# Pins on the die's edges
set errors {}
set pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if { [llength $bpins] != 1 } {
    lappend errors "$name has [llength $bpins] pin shapes"
    continue
  }
  set boxes [[lindex $bpins 0] getBoxes]
  if { [llength $boxes] != 1 } {
    lappend errors "$name has [llength $boxes] boxes"
    continue
  }
  set box [lindex $boxes 0]
  if { [$box xMin] == [$die xMin] } {
    set edge west
    set position [expr { ([$box yMin] + [$box yMax]) / 2 }]
  } elseif { [$box xMax] == [$die xMax] } {
    set edge east
    set position [expr { ([$box yMin] + [$box yMax]) / 2 }]
  } elseif { [$box yMax] == [$die yMax] } {
    set edge north
    set position [expr { ([$box xMin] + [$box xMax]) / 2 }]
  } elseif { [$box yMin] == [$die yMin] } {
    set edge south
    set position [expr { ([$box xMin] + [$box xMax]) / 2 }]
  } else {
    lappend errors "$name is not on an edge of the die"
    continue
  }
  dict set pins $name [list $edge [[$box getTechLayer] getName] \
    [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $position]
}

# Order along each edge, from its south or west end
set order {}
foreach edge {west east north south} {
  set on_edge {}
  dict for {name pin} $pins {
    if { [lindex $pin 0] eq $edge } {
      lappend on_edge [list [lindex $pin 4] $name]
    }
  }
  set index 0
  foreach entry [lsort -integer -index 0 $on_edge] {
    dict set order [lindex $entry 1] [incr index]
  }
}

# Groups, and the edge that each must be on
set rows {}
set grouped {}
foreach {group patterns side} $interfaces {
  set members {}
  dict for {name pin} $pins {
    foreach pattern $patterns {
      if { [string match $pattern $name] && ![dict exists $grouped $name] } {
        dict set grouped $name $group
        lappend members [list [dict get $order $name] $name]
        if { [lindex $pin 0] ne $side } {
          lappend errors "$name is on the [lindex $pin 0] edge, not the $side ($group)"
        }
      }
    }
  }
  if { [llength $members] == 0 } {
    lappend errors "no port matches $patterns ($group)"
  }
  foreach member [lsort -integer -index 0 $members] {
    lappend rows [list $group [lindex $member 1]]
  }
}
dict for {name pin} $pins {
  if { ![dict exists $grouped $name] } {
    lappend errors "$name is in no interface group"
  }
}

# Agreement with the floorplan's own pin list
# The floorplan scripts write each pin's edge, layer and place as they put it
# down (flow/scripts/pins.tcl); the routed pins must be on the same edge and
# layer, at the same place along the edge.
set floorplan_file [expr { [info exists ::env(PIN_ORDER_FLOORPLAN)] ? $::env(PIN_ORDER_FLOORPLAN) : "" }]
set compared 0
if { $floorplan_file ne "" } {
  if { ![file readable $floorplan_file] } {
    lappend errors "no floorplan pin list $floorplan_file"
  } else {
    set handle [open $floorplan_file]
    set placed {}
    foreach line [split [read $handle] "\n"] {
      if { $line eq "" || [string match "#*" $line] || [string match "pin\t*" $line] } {
        continue
      }
      set fields [split $line "\t"]
      if { [llength $fields] != 5 } {
        lappend errors "floorplan pin list: unparsed line '$line'"
        continue
      }
      lassign $fields name edge layer x y
      dict set placed $name 1
      if { ![dict exists $pins $name] } {
        lappend errors "$name is in the floorplan pin list but not on an edge of the routed level"
        continue
      }
      lassign [dict get $pins $name] routed_edge routed_layer routed_x routed_y
      incr compared
      set along [expr { $edge in {west east} ? abs($y - [um $routed_y]) : abs($x - [um $routed_x]) }]
      if { $edge ne $routed_edge || $layer ne $routed_layer || $along > 0.0015 } {
        lappend errors [format "%s: floorplan %s %s at %.3f %.3f, routed %s %s at %.3f %.3f" $name $edge $layer $x $y \
          $routed_edge $routed_layer [um $routed_x] [um $routed_y]]
      }
    }
    close $handle
    dict for {name pin} $pins {
      if { ![dict exists $placed $name] } {
        lappend errors "$name is missing from the floorplan pin list"
      }
    }
  }
}

# Pin order file
set handle [open $out_file w]
puts $handle "# Generated by scripts/pin_order.tcl from the routed $level database. Do not edit."
puts $handle [format "# Die %.3f x %.3f um. Positions are pin centres in um; the order runs from the south end of the west and east edges and from the west end of the north edge." \
  [um [expr { [$die xMax] - [$die xMin] }]] [um [expr { [$die yMax] - [$die yMin] }]]]
puts $handle "group\tpin\tedge\tlayer\tx_um\ty_um\torder"
foreach row $rows {
  lassign $row group name
  lassign [dict get $pins $name] edge layer x y
  puts $handle [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%d" $group $name $edge $layer [um $x] [um $y] [dict get $order $name]]
}
close $handle

set counts {}
foreach edge {west east north south} {
  set count 0
  dict for {name pin} $pins {
    if { [lindex $pin 0] eq $edge } {
      incr count
    }
  }
  lappend counts "$count $edge"
}
puts "pin_order: $level, [dict size $pins] pins ([join $counts {, }]), [expr { $floorplan_file eq "" ? "no floorplan pin list given" : "$compared compared with $floorplan_file" }]"
foreach error [lrange $errors 0 19] {
  puts "pin_order:   $error"
}
if { [llength $errors] > 0 } {
  puts "pin_order: FAIL ([llength $errors] found)"
  exit 1
}
puts "pin_order: PASS, written to $out_file"
