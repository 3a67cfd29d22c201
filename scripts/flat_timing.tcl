# Flat timing of psp_top and its slices at one corner and mode, from the routed netlists and their SPEF
# usage: sta -exit scripts/flat_timing.tcl  (env: FLAT_TOP_RESULTS, FLAT_SLICE_RESULTS, FLAT_CORNER, SIGNOFF_MODE, FLAT_OUT)

set started [clock milliseconds]
set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(FLAT_OUT)
file mkdir $out

# SPEF of the nets that cross a slice's edge
# Each SPEF file holds only its own level's half of such a net. OpenSTA keeps one network per net,
# the last one read, so the other half would be lost: a slice's output buffer would see no top wire.
# These procs join both halves into one network per net, written as a SPEF of its own.

proc spef_name {map token} {
  if {[regexp {^\*(\d+)(.*)$} $token -> index rest]} {
    if {![dict exists $map $index]} {
      error "SPEF name *$index is not in the name map"
    }
    return "[dict get $map $index]$rest"
  }
  return $token
}

# A slice's netlist is flat, so a '/' in one of its names is part of the name. Below the instance
# path it must be escaped.
proc spef_below {instance name} {
  return "$instance/[regsub -all {(^|[^\\])/} $name {\1\\/}]"
}

proc spef_unit {words} {
  lassign $words number unit
  set scale [dict get {F 1 PF 1e-12 FF 1e-15 OHM 1 KOHM 1e3} [string toupper $unit]]
  return [expr {$number * $scale}]
}

# The nets of a SPEF file that have a port (with keep = port) or a pin on one of the instances
# named in keep. Returns the header lines, the units and, per net, its name, total, CONN, CAP and RES,
# each line as a list of words. Names keep their escapes, so lines are split on blanks, never as Tcl lists.
proc spef_nets {file keep} {
  set header {}
  set units {}
  set map {}
  set nets {}
  set section header
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {$section eq "skip"} {
      if {[string match {\*END*} $line]} {
        set section between
      }
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} continue
    set keyword [lindex $words 0]
    if {[string index $keyword 0] ne "*" || [string is digit [string index $keyword 1]]} {
      switch -- $section {
        map {
          dict set map [string range $keyword 1 end] [lindex $words 1]
        }
        ports {
        }
        cap - res {
          dict lappend net $section $words
        }
        default {
          error "$file: unexpected line in $section: $line"
        }
      }
      continue
    }
    switch -- $keyword {
      *NAME_MAP {
        set section map
      }
      *PORTS {
        set section ports
      }
      *D_NET {
        set section conn
        set net [dict create name [spef_name $map [lindex $words 1]] total [lindex $words 2] conn {} cap {} res {}]
        set wanted 0
      }
      *CONN {
      }
      *CAP - *RES {
        set section [expr {$wanted ? [string tolower [string range $keyword 1 end]] : "skip"}]
      }
      *END {
        if {$wanted} {
          lappend nets $net
        }
        set section between
      }
      *P - *I {
        if {$section ne "conn"} {
          error "$file: $keyword outside a CONN section: $line"
        }
        set name [spef_name $map [lindex $words 1]]
        dict lappend net conn [lreplace $words 1 1 $name]
        if {$keep eq "port"} {
          if {$keyword eq "*P"} {
            set wanted 1
          }
        } elseif {$keyword eq "*I" && [lindex [split $name :] 0] in $keep} {
          set wanted 1
        }
      }
      default {
        if {$section ne "header"} {
          error "$file: unexpected line in $section: $line"
        }
        if {$keyword in {*C_UNIT *R_UNIT}} {
          dict set units $keyword [spef_unit [lrange $words 1 2]]
        }
        lappend header $line
      }
    }
  }
  close $channel
  return [dict create header $header units $units map $map nets $nets]
}

# Writes one network per top net that reaches a slice port, with each slice's half joined at the
# port. The port becomes an inner node of the top net; the slice's nodes are renamed into it.
# Coupling capacitance is grounded on this net's node, as read_spef does without -keep_capacitive_coupling.
proc stitch_boundary {top_spef slice_spef instances file} {
  set top [spef_nets $top_spef $instances]
  set slice [spef_nets $slice_spef port]
  foreach keyword {*DIVIDER *DELIMITER *BUS_DELIMITER} {
    set top_line [lsearch -inline [dict get $top header] "$keyword *"]
    set slice_line [lsearch -inline [dict get $slice header] "$keyword *"]
    if {$top_line ne $slice_line} {
      error "SPEF files differ in $keyword: '$top_line' and '$slice_line'"
    }
  }
  set top_units [dict get $top units]
  set slice_units [dict get $slice units]
  set cap_scale [expr {[dict get $slice_units *C_UNIT] / [dict get $top_units *C_UNIT]}]
  set res_scale [expr {[dict get $slice_units *R_UNIT] / [dict get $top_units *R_UNIT]}]

  # Slice halves by port
  set halves {}
  foreach net [dict get $slice nets] {
    set ports {}
    foreach conn [dict get $net conn] {
      if {[lindex $conn 0] eq "*P"} {
        lappend ports [lindex $conn 1]
      }
    }
    if {[llength $ports] != 1} {
      error "slice net [dict get $net name] has [llength $ports] ports; a feedthrough can't be stitched"
    }
    dict set halves [string map {\\ {}} [lindex $ports 0]] $net
  }

  set channel [open $file w]
  foreach line [dict get $top header] {
    puts $channel $line
  }
  set stitched 0
  foreach net [dict get $top nets] {
    set name [dict get $net name]

    # Own nodes and the slice halves of this net
    set rename {}
    set own {}
    set conns {}
    set parts {}
    set part 0
    foreach conn [dict get $net conn] {
      set pin [lindex $conn 1]
      lassign [split $pin :] instance port
      set port [string map {\\ {}} $port]
      if {[lindex $conn 0] eq "*I" && $instance in $instances && [dict exists $halves $port]} {
        incr part
        set base [expr {$part * 10000000}]
        dict set rename $pin "$name:$base"
        lappend parts [list $instance $base [dict get $halves $port]]
      } else {
        lappend conns $conn
        dict set own $pin 1
      }
    }
    if {$part == 0} continue
    incr stitched
    lappend ::stitched_net_names $name

    set caps {}
    set resistors {}
    set total [dict get $net total]
    foreach line [dict get $net cap] {
      set nodes [lmap node [lrange $line 1 end-1] { spef_name [dict get $top map] $node }]
      set nodes [lmap node $nodes { expr {[dict exists $rename $node] ? [dict get $rename $node] : $node} }]
      lappend caps [list $nodes [lindex $line end]]
    }
    foreach line [dict get $net res] {
      set nodes [lmap node [lrange $line 1 end-1] { spef_name [dict get $top map] $node }]
      set nodes [lmap node $nodes { expr {[dict exists $rename $node] ? [dict get $rename $node] : $node} }]
      lappend resistors [list $nodes [lindex $line end]]
    }

    foreach item $parts {
      lassign $item instance base half
      set half_name [dict get $half name]
      set total [expr {$total + [dict get $half total] * $cap_scale}]
      set half_rename {}
      foreach conn [dict get $half conn] {
        set pin [lindex $conn 1]
        if {[lindex $conn 0] eq "*P"} {
          dict set half_rename $pin "$name:$base"
        } else {
          dict set half_rename $pin [spef_below $instance $pin]
          lappend conns [lreplace $conn 1 1 [spef_below $instance $pin]]
          dict set own [spef_below $instance $pin] 1
        }
      }
      foreach section {cap res} scale [list $cap_scale $res_scale] {
        foreach line [dict get $half $section] {
          set nodes {}
          foreach node [lrange $line 1 end-1] {
            set node [spef_name [dict get $slice map] $node]
            if {[dict exists $half_rename $node]} {
              lappend nodes [dict get $half_rename $node]
            } elseif {[string first "$half_name:" $node] == 0} {
              set index [string range $node [string length "$half_name:"] end]
              if {![string is digit -strict $index]} {
                error "slice net $half_name has a node $node that is not numbered"
              }
              lappend nodes "$name:[expr {$base + 1 + $index}]"
            } else {
              lappend nodes [spef_below $instance $node]
            }
          }
          set value [expr {[lindex $line end] * $scale}]
          if {$section eq "cap"} {
            lappend caps [list $nodes $value]
          } else {
            lappend resistors [list $nodes $value]
          }
        }
      }
    }

    # One network
    puts $channel "\n*D_NET $name $total"
    puts $channel "*CONN"
    foreach conn $conns {
      puts $channel [join $conn]
    }
    puts $channel "*CAP"
    set index 0
    foreach cap $caps {
      lassign $cap nodes value
      set node [lindex $nodes 0]
      if {[llength $nodes] == 2 && [string first "$name:" $node] != 0 && ![dict exists $own $node]} {
        set node [lindex $nodes 1]
      }
      if {[string first "$name:" $node] != 0 && ![dict exists $own $node]} {
        error "net $name: capacitance on nodes '$nodes', none of them its own"
      }
      puts $channel "[incr index] $node $value"
    }
    puts $channel "*RES"
    set index 0
    foreach resistor $resistors {
      lassign $resistor nodes value
      foreach node $nodes {
        if {[string first "$name:" $node] != 0 && ![dict exists $own $node]} {
          error "net $name: resistor to node $node of another net"
        }
      }
      puts $channel "[incr index] [join $nodes] $value"
    }
    puts $channel "*END"
  }
  close $channel
  return $stitched
}

proc figure {name value} {
  puts "FIGURE $name $value"
}

proc check {name value limit bound} {
  switch -- $bound {
    max { set pass [expr {$value <= $limit}] }
    min { set pass [expr {$value >= $limit}] }
    exact { set pass [expr {$value == $limit}] }
  }
  puts "CHECK $name [expr {$pass ? "PASS" : "FAIL"}] $value $limit"
}

# Liberty of the corner
# The fakeram views are typical only, so they serve both corners (the SDC derates them by 10%).
set process [dict get {slow SS fast FF} $::env(FLAT_CORNER)]
foreach vt {L R SL} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
}
foreach sram {fakeram_256x128 fakeram7_256x34 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$sram.lib
}

# Netlists
set top_results $::env(FLAT_TOP_RESULTS)
set slice_results $::env(FLAT_SLICE_RESULTS)
read_verilog $slice_results/6_final.v
read_verilog $top_results/6_final.v
link_design psp_top

set slices [lmap cell [get_cells -filter "ref_name == psp_slice" *] { get_full_name $cell }]
figure slice_instances [llength $slices]
check slice_instances [llength $slices] 4 exact

# OpenSTA links a missing module as an empty black box, with a warning only.
set cells 0
set black_boxes 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  incr cells
  if {[$cell liberty_cell] eq "NULL"} {
    incr black_boxes
  }
}
figure leaf_instances $cells
check black_boxes $black_boxes 0 max

# Parasitics
foreach slice $slices {
  read_spef -path $slice $slice_results/6_final.spef
}
read_spef $top_results/6_final.spef
set crossing [stitch_boundary $top_results/6_final.spef $slice_results/6_final.spef $slices $out/boundary.spef]
read_spef $out/boundary.spef
figure stitched_nets $crossing

# A driver without loads needs no parasitics (an unused input port, say).
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set unloaded 0
set partial 0
set unparsed 0
set section ""
foreach line [split $annotation \n] {
  if {$line eq ""} continue
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line]} {
    set section partial
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> driver]} {
    set pin [get_pins -quiet $driver]
    if {$pin eq ""} {
      set pin [get_ports -quiet $driver]
    }
    set loads [expr {$pin eq "" ? -1 : [llength [get_fanout -from $pin -levels 1 -pin_levels 1]] - 1}]
    if {$loads == 0} {
      incr unloaded
    } else {
      incr unannotated
      if {$unannotated <= 10} {
        puts "unannotated driver $driver"
      }
    }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> driver]} {
    incr partial
    if {$partial <= 10} {
      puts "partially annotated driver $driver"
    }
  } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
    continue
  } else {
    incr unparsed
    puts "unparsed annotation line: $line"
  }
}
figure unloaded_unannotated_drivers $unloaded
check unannotated_drivers $unannotated 0 max
check partially_annotated_drivers $partial 0 max
check unparsed_annotation_lines $unparsed 0 max

# Clock gates
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1 (in shift, every gate):
# the condition of its falling arc holds, so the unconditional arc is dropped and every register
# behind the gate goes untimed. We keep constants off those two pins, so each gate passes both
# edges and its enable check is timed in every mode.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
set gate_pins {}
foreach gate $gates {
  lappend gate_pins [get_full_name $gate]/ENA [get_full_name $gate]/SE
}
suppress_msg 1521
set_logic_dc [get_pins $gate_pins]
figure clock_gates [llength $gates]

# Constraints
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc $root/constraints/psp_top.sdc

# The gates' ENA and SE pins are free of constants now, so where a constant drove them they show
# as unconstrained endpoints. Those are left out.
with_output_to_variable unchecked { check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks }
set freed {}
foreach pin $gate_pins {
  dict set freed $pin 1
}
set problems 0
set listed 0
set stated 0
set kind ""
foreach line [split $unchecked \n] {
  if {$line eq ""} continue
  if {[regexp {^Warning: There (?:are|is) (\d+) (.*)\.$} $line -> count kind]} {
    incr stated $count
  } elseif {[regexp {^  (\S+)$} $line -> item]} {
    incr listed
    if {$kind eq "unconstrained endpoints" && [dict exists $freed $item]} continue
    incr problems
    if {$problems <= 10} {
      puts "constraint problem: $kind: $item"
    }
  } else {
    incr problems
    puts "constraint problem: $line"
  }
}
if {$listed != $stated} {
  puts "constraint problem: check_setup stated $stated items and listed $listed"
  incr problems
}
check constraint_problems $problems 0 max

# Slack
report_checks -path_delay max -digits 1 > $out/setup.rpt
report_checks -path_delay min -digits 1 > $out/hold.rpt
foreach {kind side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  if {abs($worst) > 1e20} {
    error "no $kind check was timed"
  }
  figure ${kind}_wns_ps [format %.1f $worst]
  figure ${kind}_tns_ps [format %.1f $total]
  check ${kind}_wns [format %.1f $worst] 0 min
}

# Slew at the pins of the nets that cross a slice's edge
# Each level's sign-off sees the other half of such a net through a timing view: a slice's output
# pin shows its driver's slew, not the wire's inside the slice, and a net that drives a slice's
# input pin ends at that pin. Here both halves are one network, so each cell input on such a net is
# held to the cells' limit, the kit's default_max_transition (320 ps). In t17 the top's buffer
# behind u_slice2's scan_out[1] saw 511 ps, and the cells behind u_slice3's key inputs more than 566.
set boundary_limit 320.0
set boundary_pins 0
set boundary_over 0
set boundary_worst 0.0
set boundary_over_inside 0
set ::stitched_net_names [expr {[info exists ::stitched_net_names] ? $::stitched_net_names : {}}]
foreach name $::stitched_net_names {
  set net [sta::find_net [string map {\\ {}} $name]]
  if {$net eq "NULL" || $net eq ""} {
    error "net $name of the boundary SPEF is not in the netlist"
  }
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_hierarchical] || [$pin is_top_level_port] || [sta::pin_direction $pin] ne "input"} {
      continue
    }
    incr boundary_pins
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set boundary_worst [expr {max($boundary_worst, $slew)}]
    if {$slew > $boundary_limit} {
      incr boundary_over
      if {[lsearch -exact $slices [lindex [split [get_full_name $pin] /] 0]] >= 0} {
        incr boundary_over_inside
      }
      if {$boundary_over <= 10} {
        puts "boundary slew [get_full_name $pin] [format %.1f $slew]"
      }
    }
  }
  $iterator finish
}
if {$boundary_pins == 0} {
  error "no cell input on a net that crosses a slice's edge"
}
figure boundary_pins $boundary_pins
figure boundary_slew_worst_ps [format %.1f $boundary_worst]
figure boundary_slew_over_inside_slices $boundary_over_inside
check boundary_slew_over $boundary_over 0 max

# Insertion delay and skew
# Every flop clocked by core_clk and every SRAM clock pin is a sink. The tree has no inverting
# stage, so each sink takes the rising edge; a sink whose rise arrives after its fall is counted
# as inverted and fails, as does a sink that no rising edge reaches. Skew is global: latest minus
# earliest late arrival over the timed sinks. The limits are the specification's, 600 ps of
# insertion delay and 100 ps of skew.
set sinks [all_registers -clock core_clk -clock_pins]
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
set sram_clocks 0
foreach sram $srams {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      lappend sinks $pin
      incr sram_clocks
    }
  }
}
figure srams [llength $srams]
check sram_clock_pins $sram_clocks [llength $srams] exact

set source [get_property [sta::get_port_pin_error port [get_ports core_clk]] arrival_max_rise]
set latest -1e30
set earliest_late 1e30
set earliest 1e30
set inverted 0
set untimed 0
foreach sink $sinks {
  set late [get_property $sink arrival_max_rise]
  set early [get_property $sink arrival_min_rise]
  if {abs($late) > 1e20 || abs($early) > 1e20} {
    incr untimed
    if {$untimed <= 10} {
      puts "untimed sink [get_full_name $sink]"
    }
    continue
  }
  if {$late > [get_property $sink arrival_max_fall]} {
    incr inverted
  }
  if {$late > $latest} {
    set latest $late
    set latest_sink [get_full_name $sink]
  }
  set earliest_late [expr {min($earliest_late, $late)}]
  if {$early < $earliest} {
    set earliest $early
    set earliest_sink [get_full_name $sink]
  }
}
figure clock_sinks [llength $sinks]
check untimed_clock_sinks $untimed 0 max
check inverted_clock_sinks $inverted 0 max
if {$untimed == [llength $sinks]} {
  error "no clock sink is timed"
}
puts "latest sink $latest_sink, earliest sink $earliest_sink"
figure insertion_max_ps [format %.1f [expr {$latest - $source}]]
figure insertion_min_ps [format %.1f [expr {$earliest - $source}]]
check insertion_max [format %.1f [expr {$latest - $source}]] 600 max
figure skew_ps [format %.1f [expr {$latest - $earliest_late}]]
check skew [format %.1f [expr {$latest - $earliest_late}]] 100 max

figure runtime_s [expr {([clock milliseconds] - $started) / 1000}]
puts "FLAT TIMING DONE"
