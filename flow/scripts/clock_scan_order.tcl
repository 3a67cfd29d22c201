# Scan chains in clock-leaf order, after the tree (sourced by cts_pre.tcl)
#
# The chains were stitched by location before the tree existed, so neighbours on a chain often sat on
# different leaf drivers, and each such link needed hold buffers (run r9's first tree: 3,160 of the
# 4,921 endpoints behind hold buffers were scan inputs). Within each chain the flops are regrouped by
# leaf driver, the groups of one first-level branch together, each in the order the chain first met
# it, and the flops of a group in their old order. A chain keeps its flops, its first flop and its
# last, so its ports and the rule on synchronizer stages stay as stitched.

set block [ord::get_db_block]

# The chains as stitched, walked in the database from each scan input, since the chain file of an
# earlier run of this stage may already be in leaf order. Repair may have put buffers between a QN
# and the next SI.
proc scan_next { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" } {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set next [scan_next [[[$iterm getInst] findITerm Y] getNet]]
      if { $next ne "" } {
        return $next
      }
    }
  }
  return ""
}

set chain_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_scan_chains.tsv
set domains [dict create]
set header {}
set stream [open $chain_file]
while { [gets $stream line] >= 0 } {
  if { [string match #* $line] } {
    lappend header "# scan chain order written by flow/scripts/scan_stitch.tcl and put in clock-leaf order by flow/scripts/clock_scan_order.tcl; QN drives the next SI"
  } elseif { [string match chain\t* $line] } {
    lappend header $line
  } else {
    lassign [split $line \t] chain position domain name
    dict set domains $chain $domain
  }
}
close $stream

set chains [dict create]
dict for {chain domain} $domains {
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while { [set inst [scan_next $net]] ne "" && [llength $flops] < 100000 } {
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  if { [llength $flops] == 0 } {
    utl::error FLW 997 "Scan chain $chain has no flop after scan_in\[$chain\]."
  }
  dict set chains $chain $flops
}

proc clock_parent { inst pin } {
  set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
  if { $driver eq "NULL" } {
    return ""
  }
  return [$driver getInst]
}

set links 0
set before 0
set after 0
set stream [open $chain_file.new w]
foreach line $header {
  puts $stream $line
}
dict for {chain flops} $chains {
  # Leaf driver and first-level branch of each flop
  set group_order {}
  set groups [dict create]
  set previous_leaf ""
  foreach inst [lrange $flops 1 end-1] {
    set leaf [clock_parent $inst CLK]
    set input [expr { [string match ICG* [[$leaf getMaster] getName]] ? "CLK" : "A" }]
    set branch [clock_parent $leaf $input]
    set key [list $branch $leaf]
    if { ![dict exists $groups $key] } {
      lappend group_order $key
    }
    dict lappend groups $key $inst
  }
  set branch_first [dict create]
  set index 0
  foreach key $group_order {
    if { ![dict exists $branch_first [lindex $key 0]] } {
      dict set branch_first [lindex $key 0] $index
    }
    incr index
  }
  set sorted [lsort -command { apply {{a b} {
    upvar 1 branch_first first
    expr { [dict get $first [lindex $a 0]] - [dict get $first [lindex $b 0]] }
  }}} $group_order]
  set ordered [list [lindex $flops 0]]
  foreach key $sorted {
    lappend ordered {*}[dict get $groups $key]
  }
  lappend ordered [lindex $flops end]

  # Restitch: each SI takes the QN net of the flop before it
  for { set position 1 } { $position < [llength $ordered] } { incr position } {
    set inst [lindex $ordered $position]
    set previous [lindex $ordered [expr { $position - 1 }]]
    set net [[$previous findITerm QN] getNet]
    set scan_input [$inst findITerm SI]
    if { [$scan_input getNet] ne $net } {
      $scan_input disconnect
      $scan_input connect $net
      incr links
    }
  }
  foreach list {flops ordered} counter {before after} {
    set count 0
    for { set position 1 } { $position < [llength [set $list]] } { incr position } {
      if { [clock_parent [lindex [set $list] $position] CLK] ne [clock_parent [lindex [set $list] [expr { $position - 1 }]] CLK] } {
        incr count
      }
    }
    incr $counter $count
  }

  set position 0
  foreach inst $ordered {
    puts $stream "$chain\t$position\t[dict get $domains $chain]\t[$inst getName]"
    incr position
  }
}
close $stream
file rename -force $chain_file.new $chain_file

# Buffers that only fed a scan input before are now left without loads.
set removed 0
foreach inst [$block getInsts] {
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if { $output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0 } {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
utl::info FLW 998 "Scan chains in leaf order: $links links restitched, links between leaf drivers $before before and $after after; $removed unloaded buffers removed."
