# Slack with the fakeram views scaled to the kit's corner spread, against the stock typical view, at one corner
# usage: openroad -exit scripts/sram_corner_timing.tcl  (env: SRAM_TIMING_LEVEL, SRAM_TIMING_CORNER, SRAM_TIMING_DB,
#        SRAM_TIMING_SPEF or SRAM_TIMING_ESTIMATE_PARASITICS=placement, SRAM_TIMING_VIEWS, SRAM_TIMING_OUT)

set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(SRAM_TIMING_LEVEL)
set corner $::env(SRAM_TIMING_CORNER)
set out $::env(SRAM_TIMING_OUT)
file mkdir $out

proc fail {message} {
  puts "SRAM TIMING ESTIMATE FAIL $message"
  exit 1
}

if {$corner ni {slow fast}} {
  fail "unknown corner $corner"
}
set parasitics spef
if {[info exists ::env(SRAM_TIMING_ESTIMATE_PARASITICS)] && $::env(SRAM_TIMING_ESTIMATE_PARASITICS) ne ""} {
  if {$::env(SRAM_TIMING_ESTIMATE_PARASITICS) ne "placement"} {
    fail "SRAM_TIMING_ESTIMATE_PARASITICS is '$::env(SRAM_TIMING_ESTIMATE_PARASITICS)', not placement"
  }
  set parasitics placement
}

# Inputs
set srams {fakeram_256x128 fakeram7_256x34 fakeram7_128x64}
set suffix [dict get {slow _ss_scaled fast _ff_scaled} $corner]
set inputs [list $::env(SRAM_TIMING_DB) $root/constraints/$level.sdc]
foreach sram $srams {
  lappend inputs $platform/lib/NLDM/$sram.lib $::env(SRAM_TIMING_VIEWS)/$sram$suffix.lib
}
if {$parasitics eq "spef"} {
  lappend inputs $::env(SRAM_TIMING_SPEF)
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "cannot read $file"
  }
}

# Liberty of the corner
# Two scenes share the corner's kit cells. Only the SRAM views differ: the stock typical view in
# typical_view and the scaled view in scaled_view. The stock view is read first, so the design links to it.
define_corners typical_view scaled_view
set process [dict get {slow SS fast FF} $corner]
set kit_libs [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${process}_*.lib*]]
foreach scene {typical_view scaled_view} {
  foreach lib $kit_libs {
    read_liberty -corner $scene $lib
  }
}
foreach sram $srams {
  read_liberty -corner typical_view $platform/lib/NLDM/$sram.lib
}
foreach sram $srams {
  read_liberty -corner scaled_view $::env(SRAM_TIMING_VIEWS)/$sram$suffix.lib
}
read_db $::env(SRAM_TIMING_DB)

# Cells without a timing view
# Physical cells (taps, fillers) have no signal pin and need none.
set black_boxes 0
foreach cell [get_cells *] {
  if {[$cell liberty_cell] eq "NULL" && [llength [get_pins -of_objects $cell]] > 0} {
    incr black_boxes
    if {$black_boxes <= 10} {
      puts "no timing view: [get_full_name $cell] ([get_property $cell ref_name])"
    }
  }
}
if {$black_boxes > 0} {
  fail "$black_boxes instances have no timing view"
}
set sram_cells [get_cells -filter "ref_name =~ fakeram*" *]
if {[llength $sram_cells] == 0} {
  fail "no fakeram instance in $::env(SRAM_TIMING_DB)"
}

# Parasitics and constraints
# The SPEF is read before the SDC, so that the port budgets count from the same register as sign-off.
# A placement estimate needs the clocks first, to give the clock nets their own layer.
if {$parasitics eq "spef"} {
  read_spef $::env(SRAM_TIMING_SPEF)
}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $root/constraints/$level.sdc
set_propagated_clock [all_clocks]
if {$parasitics eq "placement"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Annotation
# A driver without loads needs no parasitics (an unused output buffer, say).
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set section ""
foreach line [split $annotation \n] {
  if {$line eq ""} continue
  if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
    set section partial
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> driver]} {
    set pin [get_pins -quiet $driver]
    if {$pin eq ""} {
      set pin [get_ports -quiet $driver]
    }
    if {$pin ne "" && [llength [get_fanout -from $pin -levels 1 -pin_levels 1]] <= 1} continue
    incr unannotated
    if {$unannotated <= 10} {
      puts "unannotated driver $driver"
    }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> driver]} {
    incr unannotated
    if {$unannotated <= 10} {
      puts "partially annotated driver $driver"
    }
  } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
    continue
  } else {
    fail "cannot parse the annotation report line '$line'"
  }
}
if {$section eq ""} {
  fail "no annotation report"
}
if {$unannotated > 0} {
  fail "$unannotated drivers with loads have no parasitics"
}

# Path searches
# A search frees the paths of the one before, so each search's figures are taken out at once.
proc picoseconds {value} {
  return [format %.1f [expr {[sta::time_ui_sta $value] * 1e12}]]
}

proc worst_paths {scene side count args} {
  set found {}
  foreach path_end [find_timing_paths {*}$args -scenes $scene -path_delay $side -sort_by_slack \
                      -group_path_count $count -endpoint_path_count 1] {
    set first [lindex [get_property $path_end points] 0]
    lappend found [list [picoseconds [get_property $path_end slack]] \
                     [get_full_name [get_property $path_end startpoint]] \
                     [get_full_name [get_property $path_end endpoint]] \
                     [picoseconds [get_property $first arrival]]]
  }
  return [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]]
}

proc worst_slack {scene side} {
  set slack [sta::worst_slack_scene [sta::find_scene $scene] $side]
  if {abs($slack) > 1e-3} {
    fail "no $side path is timed in $scene"
  }
  return [format %.1f [expr {$slack * 1e12}]]
}

set figures {}
proc estimate {label view value} {
  global corner figures
  puts "ESTIMATE $corner $label $view $value ps"
  dict set figures $label $view $value
}

proc report_view {view} {
  global corner out sram_cells
  set main [dict get {slow setup fast hold} $corner]
  foreach {check side} {setup max hold min} {
    estimate $check $view [worst_slack $view $side]

    foreach {group direction} {sram_launched -from sram_captured -to} {
      set paths [worst_paths $view $side 1 $direction $sram_cells]
      if {[llength $paths] == 0} {
        fail "no $check path $direction a fakeram instance in $view"
      }
      lassign [lindex $paths 0] slack start end
      estimate ${check}_$group $view $slack
      puts "  $start -> $end"
    }

    if {$check eq $main} {
      set rank 0
      foreach path [worst_paths $view $side 10] {
        lassign $path slack start end
        puts [format "ENDPOINT %s %s %s %2d %8.1f %s" $corner $check $view [incr rank] $slack $end]
      }
      if {$rank == 0} {
        fail "no $check endpoint in $view"
      }
    }
  }
  report_checks -scenes $view -from $sram_cells -path_delay max -format full_clock_expanded \
    -fields {slew capacitance} -digits 1 > $out/${view}_sram_launched_setup.rpt
  report_checks -scenes $view -path_delay [dict get {setup max hold min} $main] -format full_clock_expanded \
    -fields {slew capacitance} -digits 1 > $out/${view}_$main.rpt
}

# Stock typical view with the SDC's 10% SRAM derate
puts "SRAM TIMING ESTIMATE $level $corner corner, parasitics from [expr {$parasitics eq "spef" ? "the routed SPEF" : "placement estimates"}]"
report_view typical_view

# At the same derate the scaled view must move the SRAM's output, else its scene kept the stock view.
set probe [lindex [worst_paths typical_view max 1 -from $sram_cells] 0]
set output_typical [lindex $probe 3]
set output_scaled [lindex [lindex [worst_paths scaled_view max 1 -from [get_pins [lindex $probe 1]]] 0] 3]
puts "SRAM output [lindex $probe 1] late arrival at the SDC's derate: typical_view $output_typical ps, scaled_view $output_scaled ps"
if {$output_scaled eq "" || $output_typical == $output_scaled} {
  fail "the scaled view leaves the SRAM output arrival at $output_typical ps"
}

# Scaled view with the standard 5% derate
set sram_libs [get_lib_cells */fakeram*]
if {[llength $sram_libs] == 0} {
  fail "no fakeram cell in the libraries read"
}
set_timing_derate -early 0.95 -cell_delay $sram_libs
set_timing_derate -late 1.05 -cell_delay $sram_libs
report_view scaled_view

# Table
puts ""
puts "SRAM views at the $corner corner, worst slack in ps ([expr {$parasitics eq "spef" ? "routed SPEF" : "placement estimate"}])"
puts [format "%-6s %-14s %13s %12s %8s" check paths typical_view scaled_view change]
foreach check {setup hold} {
  foreach group {all sram_launched sram_captured} {
    set label [expr {$group eq "all" ? $check : "${check}_$group"}]
    set typical [dict get $figures $label typical_view]
    set scaled [dict get $figures $label scaled_view]
    puts [format "%-6s %-14s %13.1f %12.1f %8.1f" $check $group $typical $scaled [expr {$scaled - $typical}]]
  }
}
puts "SRAM TIMING ESTIMATE DONE"
