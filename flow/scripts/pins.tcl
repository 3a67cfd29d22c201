# Pin placement shared by the slice and top floorplans

proc place_one_pin { name edge layer_name position } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr { [[[ord::get_db_tech] findLayer $layer_name] getWidth] / double($dbu) }]
  set length 0.24
  switch $edge {
    west {
      set location [list [expr { [$die xMin] / double($dbu) }] $position]
      set size [list $length $width]
    }
    east {
      set location [list [expr { [$die xMax] / double($dbu) }] $position]
      set size [list $length $width]
    }
    north {
      set location [list $position [expr { [$die yMax] / double($dbu) }]]
      set size [list $width $length]
    }
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
  lappend ::pin_rows [list $name $edge $layer_name {*}$location]
}

# Pins spread in order over a stretch of an edge, one every few tracks
proc place_spread_pins { names edge layer_name from to } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { $edge eq "north" } {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set free {}
  for { set index 0 } { $index < [llength $tracks] } { incr index } {
    set track [lindex $tracks $index]
    if { $track < $from * $dbu || $track > $to * $dbu } {
      continue
    }
    if { $layer_name eq $::env(MFG_RESERVED_LAYER) && $index % 4 == 0 } {
      continue
    }
    lappend free $track
  }
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set step [expr { [llength $free] / double($count) }]
  if { $step < 2.0 } {
    utl::error FLW 968 "$count pins do not fit on $layer_name between $from and $to um."
  }
  for { set i 0 } { $i < $count } { incr i } {
    set track [lindex $free [expr { int(($i + 0.5) * $step) }]]
    place_one_pin [lindex $names $i] $edge $layer_name [expr { $track / double($dbu) }]
  }
}

proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if { [string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND} } {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}
