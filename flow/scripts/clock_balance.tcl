# Clock tree balance by flow/scripts/clock_balance.py, shared by the tree builder's balance on
# global-route parasitics (clock_tree.tcl, CLOCK_TREE_GRT_BALANCE) and the ECO's balance on the
# routed nets (eco.tcl, ECO_CLOCK_BALANCE). The tree runs from the clock port CLOCK_TREE_PORT down:
# buffers and clock gates are its nodes, every other clock pin a sink.

proc clock_balance_arrival { pin corner } {
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    if { [dict exists $corners $corner] } {
      return [format %.2f [sta::time_sta_ui [dict get $corners $corner]]]
    }
  }
  utl::error FLW 903 "clock_balance.tcl: no clock arrival at [get_full_name $pin] at the $corner corner."
}

proc clock_balance_input { inst } {
  return [$inst findITerm [expr { [string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A" }]]
}

proc clock_balance_output { inst } {
  return [$inst findITerm [expr { [string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y" }]]
}

# Writes DIR/nodes.tsv (each node with its place, parent and arrivals at both corners) and
# DIR/sinks.tsv (each sink with its arrivals, whether it is a port register, its worst setup and
# hold slack as a path's end and as its start, and the chain of nodes from the root). With
# WITH_SLACKS 0 the slacks are written as 1e6 ps, so that clock_balance.py's guard never binds:
# before timing repair they say nothing.
proc clock_balance_write { dir with_slacks } {
  set block [ord::get_db_block]
  file mkdir $dir
  sta::worst_slack_cmd max
  set tree_nodes {}
  set tree_sinks {}
  set clock_net [[$block findBTerm $::env(CLOCK_TREE_PORT)] getNet]
  set queue [list [list $clock_net {} PORT]]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue entry]
    lassign $entry net chain parent
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|ICG)} $master] && [$iterm getMTerm] eq [[clock_balance_input $inst] getMTerm] } {
        set output [clock_balance_output $inst]
        lappend tree_nodes [list $inst $parent]
        if { [$output getNet] ne "NULL" } {
          lappend queue [list [$output getNet] [concat $chain [list [$inst getName]]] [$inst getName]]
        }
      } elseif { [regexp {^(DFF|SDF|DHL|DLL|fakeram)} $master] } {
        lappend tree_sinks [list $iterm $chain]
      } else {
        utl::error FLW 904 "clock_balance.tcl: the clock reaches [$inst getName] ($master), neither a buffer, a gate nor a sink."
      }
    }
  }
  # The port registers by their database names: the registers that a packet port's paths reach in
  # the functional mode (the scan ports reach none there).
  set port_names [dict create]
  foreach port [all_inputs -no_clocks] {
    if { ![string match scan_* [get_name $port]] } {
      foreach pin [get_fanout -from $port -endpoints_only -flat] {
        dict set port_names [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
      }
    }
  }
  foreach port [all_outputs] {
    if { ![string match scan_* [get_name $port]] } {
      foreach pin [get_fanin -to $port -startpoints_only -flat] {
        dict set port_names [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
      }
    }
  }
  set table [open $dir/nodes.tsv w]
  foreach entry $tree_nodes {
    lassign $entry inst parent
    set name [$inst getName]
    set in_pin [sta::find_pin $name/[[[clock_balance_input $inst] getMTerm] getName]]
    set out_pin [sta::find_pin $name/[[[clock_balance_output $inst] getMTerm] getName]]
    lassign [[clock_balance_input $inst] getAvgXY] found x y
    if { !$found } {
      lassign [$inst getLocation] x y
    }
    puts $table [join [list $name [[$inst getMaster] getName] [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] $parent \
      [clock_balance_arrival $in_pin slow] [clock_balance_arrival $out_pin slow] \
      [clock_balance_arrival $in_pin fast] [clock_balance_arrival $out_pin fast]] "\t"]
  }
  close $table
  set table [open $dir/sinks.tsv w]
  set port_sinks 0
  foreach entry $tree_sinks {
    lassign $entry iterm chain
    set inst [$iterm getInst]
    set name [$inst getName]
    set clock_pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
    set worst [dict create setup_end 1e6 setup_start 1e6 hold_end 1e6 hold_start 1e6]
    if { $with_slacks } {
      foreach pin [get_pins -of_objects [get_cells $name]] {
        if { [get_full_name $pin] eq [get_full_name $clock_pin] } {
          continue
        }
        set end [expr { [get_property $pin direction] eq "input" ? "end" : "start" }]
        foreach {side key} {max setup min hold} {
          set slack [get_property $pin slack_$side]
          if { [string is double -strict $slack] && $slack < [dict get $worst ${key}_$end] } {
            dict set worst ${key}_$end $slack
          }
        }
      }
    }
    set port [expr { [dict exists $port_names $name] ? 1 : 0 }]
    incr port_sinks $port
    puts $table [join [list [get_full_name $clock_pin] [clock_balance_arrival $clock_pin slow] \
      [clock_balance_arrival $clock_pin fast] $port [dict get $worst setup_end] [dict get $worst setup_start] \
      [dict get $worst hold_end] [dict get $worst hold_start] $chain] "\t"]
  }
  close $table
  utl::info FLW 905 "Clock tree: [llength $tree_nodes] nodes and [llength $tree_sinks] sinks ($port_sinks port registers)\
    written for the balance."
  if { $port_sinks == 0 } {
    utl::error FLW 999 "clock_balance.tcl: no port register among the clock tree's sinks."
  }
}

# Runs clock_balance.py on DIR, which writes DIR/actions.tsv.
proc clock_balance_choose { dir setup_ps hold_ps edits band_ps } {
  if { [catch { exec python3 $::env(FLOW_SCRIPTS)/clock_balance.py $dir $setup_ps $hold_ps $edits $band_ps 2>@1 } message] } {
    utl::error FLW 906 "clock_balance.tcl: clock_balance.py failed: $message"
  }
  puts $message
}

# Makes the edits of DIR/actions.tsv; an inserted buffer of MASTER is named PREFIX_<n>. Returns the
# number of edits.
proc clock_balance_apply { dir prefix master } {
  set block [ord::get_db_block]
  set count 0
  set inserted 0
  set table [open $dir/actions.tsv]
  foreach line [split [string trim [read $table]] \n] {
    if { $line eq "" } {
      continue
    }
    lassign [split $line \t] kind name ancestor
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      utl::error FLW 907 "clock_balance.tcl: the balance names $name, which is not in the design."
    }
    set input [clock_balance_input $inst]
    switch -- $kind {
      rm {
        set in_net [$input getNet]
        set out_net [[clock_balance_output $inst] getNet]
        foreach load [$out_net getITerms] {
          if { [$load isInputSignal] } {
            $load disconnect
            $load connect $in_net
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
      }
      ins {
        set buffer_name ${prefix}_$inserted
        set buffer [odb::dbInst_create $block $master $buffer_name]
        set buffer_net [odb::dbNet_create $block ${buffer_name}_net]
        $buffer_net setSigType CLOCK
        lassign [$input getAvgXY] found x y
        if { !$found } {
          lassign [$inst getLocation] x y
        }
        $buffer setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [$input getNet]
        $input disconnect
        $input connect $buffer_net
        [$buffer findITerm Y] connect $buffer_net
        incr inserted
      }
      lift {
        set target [$block findInst $ancestor]
        if { $target eq "NULL" } {
          utl::error FLW 908 "clock_balance.tcl: the balance lifts $name to $ancestor, which is not in the design."
        }
        $input disconnect
        $input connect [[clock_balance_input $target] getNet]
      }
      default {
        utl::error FLW 909 "clock_balance.tcl: clock_balance.py wrote an edit of kind '$kind'."
      }
    }
    utl::info FLW 928 "Clock balance: $kind $name $ancestor"
    incr count
  }
  close $table
  return $count
}

# Passes of the balance on global-route parasitics, in a session whose design is routed globally:
# each reads the arrivals, chooses and makes edits (an inserted buffer of MASTER is named
# PREFIX<pass>_<n>) and routes the changed nets again incrementally, until PASSES passes or one
# with no edit. Before timing repair slack says nothing, and after it the ECO's rounds repair what
# the edits spend, so the balance judges arrivals alone. The tree as it ends is written to
# DIR/final, and its spread printed.
proc clock_balance_passes { dir passes edits band_ps master prefix } {
  for { set pass 1 } { $pass <= $passes } { incr pass } {
    estimate_parasitics -global_routing
    clock_balance_write $dir/pass$pass 0
    clock_balance_choose $dir/pass$pass 0 0 $edits $band_ps
    global_route -start_incremental
    set count [clock_balance_apply $dir/pass$pass $prefix$pass $master]
    detailed_placement
    global_route -end_incremental
    utl::info FLW 890 "Clock tree balance on the global route, pass $pass: $count edits."
    if { $count == 0 } {
      break
    }
  }
  estimate_parasitics -global_routing
  clock_balance_write $dir/final 0
  set table [open $dir/final/sinks.tsv]
  set arrivals {{} {}}
  foreach line [split [string trim [read $table]] \n] {
    lassign [split $line \t] pin slow fast
    lset arrivals 0 end+1 $slow
    lset arrivals 1 end+1 $fast
  }
  close $table
  foreach corner {slow fast} times $arrivals {
    set times [lsort -real $times]
    utl::info FLW 891 [format "Clock tree: %d sinks at %.0f to %.0f ps (%s, global route)." \
      [llength $times] [lindex $times 0] [lindex $times end] $corner]
  }
}
