# Scan chain stitching by placement (ORFS POST_GLOBAL_PLACE_TCL)
# Chains run per clock domain, so no lockup latches are needed. SDFH has only
# QN, which feeds the next flop's SI: a bit is inverted at every stage.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 950 "Scan port $name is missing."
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc connect_pin { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

# Clock domain of a flop: the port that its clock comes from, through clock
# gates, buffers and inverters.
proc clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net ne "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set cell [$driver getInst]
    set input_net "NULL"
    foreach iterm [$cell getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set pin [[$iterm getMTerm] getName]
        if { $pin eq "CLK" || $pin eq "A" } {
          set input_net [$iterm getNet]
        }
      }
    }
    set net $input_net
  }
  utl::error FLW 951 "No clock port found for [$inst getName]."
}

# Synchronizer first stages
# Synthesis lists the instance paths of the psp_sync* wrappers. A flop in one
# whose D does not come from a flop of the same wrapper is a first stage, and
# no chain may end on it, since its output is not stable in the capture cycle.
set synchronizers {}
set sync_file [open $::env(RESULTS_DIR)/1_2_yosys_synchronizers.txt]
foreach line [split [read $sync_file] "\n"] {
  if { [string trim $line] ne "" } {
    lappend synchronizers [string trim $line]
  }
}
close $sync_file

proc synchronizer_of { inst synchronizers } {
  set name [string map {/ .} [$inst getName]]
  foreach path $synchronizers {
    if { [string first "$path." $name] == 0 } {
      return $path
    }
  }
  return ""
}

proc is_first_stage { inst synchronizers } {
  set path [synchronizer_of $inst $synchronizers]
  if { $path eq "" } {
    return 0
  }
  set driver [[[$inst findITerm D] getNet] getFirstOutput]
  if { $driver ne "NULL" && [synchronizer_of [$driver getInst] $synchronizers] eq $path
       && [string match SDF* [[[$driver getInst] getMaster] getName]] } {
    return 0
  }
  return 1
}

# Scan flops by clock domain
array set domain_flops {}
set flop_count 0
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    if { ![$inst isPlaced] } {
      utl::error FLW 952 "Scan flop [$inst getName] is not placed."
    }
    lappend domain_flops([clock_root $inst]) $inst
    incr flop_count
  }
}
if { $flop_count == 0 } {
  utl::error FLW 953 "No scan flops to stitch."
}

# Chains per domain
# SCAN_CHAINS is either a count, shared among the domains in proportion to their flops, or a list of
# domain:count pairs. Chain indexes start at SCAN_FIRST_CHAIN, since a top's lower scan ports pass
# through to its blocks.
set domains [lsort [array names domain_flops]]
array set domain_chains {}
if { [string first : $::env(SCAN_CHAINS)] >= 0 } {
  set listed {}
  foreach pair $::env(SCAN_CHAINS) {
    lassign [split $pair :] domain count
    set domain_chains($domain) $count
    lappend listed $domain
  }
  foreach domain $domains {
    if { ![info exists domain_chains($domain)] } {
      utl::error FLW 958 "SCAN_CHAINS gives no chain to clock domain $domain."
    }
  }
  set domains $listed
  foreach domain $domains {
    if { ![info exists domain_flops($domain)] } {
      utl::error FLW 959 "SCAN_CHAINS names clock domain $domain, which has no scan flop."
    }
  }
} else {
  set chain_count $::env(SCAN_CHAINS)
  if { [llength $domains] > $chain_count } {
    utl::error FLW 954 "[llength $domains] clock domains need more than $chain_count chains."
  }
  set spare $chain_count
  foreach domain $domains {
    set domain_chains($domain) 1
    incr spare -1
  }
  while { $spare > 0 } {
    set longest [lindex $domains 0]
    foreach domain $domains {
      if { [llength $domain_flops($domain)] / double($domain_chains($domain)) >
           [llength $domain_flops($longest)] / double($domain_chains($longest)) } {
        set longest $domain
      }
    }
    incr domain_chains($longest)
    incr spare -1
  }
}

# Order by location
# A domain's flops are cut into equal vertical strips, one a chain. Each
# strip is walked from the north edge, where the scan ports are, in 10 um
# bands that alternate direction.
proc flop_x { inst } {
  return [lindex [$inst getLocation] 0]
}

proc serpentine { flops band } {
  set rows {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend rows [list [expr { -int($y / $band) }] $x $inst]
  }
  foreach row $rows {
    lappend bands([lindex $row 0]) $row
  }
  set ordered {}
  set direction -increasing
  foreach key [lsort -integer [array names bands]] {
    foreach row [lsort -integer $direction -index 1 $bands($key)] {
      lappend ordered [lindex $row 2]
    }
    set direction [expr { $direction eq "-increasing" ? "-decreasing" : "-increasing" }]
  }
  return $ordered
}

set chains {}
foreach domain $domains {
  set flops [lsort -command { apply {{a b} { expr { [flop_x $a] - [flop_x $b] }}} } $domain_flops($domain)]
  set count $domain_chains($domain)
  for { set strip 0 } { $strip < $count } { incr strip } {
    set first [expr { $strip * [llength $flops] / $count }]
    set last [expr { ($strip + 1) * [llength $flops] / $count - 1 }]
    set chain [serpentine [lrange $flops $first $last] [expr { 10 * $dbu }]]

    # End on a flop that is no synchronizer's first stage
    for { set tail [expr { [llength $chain] - 1 }] } { $tail > 0 } { incr tail -1 } {
      if { ![is_first_stage [lindex $chain $tail] $synchronizers] } {
        break
      }
    }
    if { [is_first_stage [lindex $chain $tail] $synchronizers] } {
      utl::error FLW 955 "Chain of domain $domain has no flop to end on."
    }
    set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]
    lappend chains [list $domain $chain]
  }
}

# Stitch
set scan_enable [port_net scan_en]
set order_file [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_scan_chains.tsv w]
puts $order_file "# scan chain order written by flow/scripts/scan_stitch.tcl; QN drives the next SI"
puts $order_file "chain\tposition\tclock\tflop"
set index [expr { [info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0 }]
foreach entry $chains {
  lassign $entry domain chain
  set previous [port_net "scan_in\[$index\]"]
  set position 0
  foreach inst $chain {
    connect_pin $inst SI $previous
    if { [[$inst findITerm SE] getNet] ne $scan_enable } {
      connect_pin $inst SE $scan_enable
    }
    puts $order_file "$index\t$position\t$domain\t[$inst getName]"
    set previous [output_net $inst QN]
    incr position
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if { $scan_out eq "NULL" } {
    utl::error FLW 956 "Scan port scan_out\[$index\] is missing."
  }
  # The RTL ties the port low, through the flow's port buffer where it has one. A tie or buffer
  # left driving the old net kept the port's name in the written netlist, so the port had two
  # drivers there (run t12, scan_out[32] to [35]).
  set tied [$scan_out getNet]
  if { $tied ne "NULL" } {
    $scan_out disconnect
  }
  while { $tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1 } {
    set cell [[lindex [$tied getITerms] 0] getInst]
    set master [[$cell getMaster] getName]
    set next "NULL"
    if { [string match BUF* $master] } {
      set next [[$cell findITerm A] getNet]
    } elseif { ![string match TIE* $master] } {
      break
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $tied
    set tied $next
  }
  $scan_out connect $previous
  utl::info FLW 957 "Chain $index in $domain: [llength $chain] flops."
  incr index
}
close $order_file

# scan_en reaches every scan flop through a tree that is built here, before repair
# would string slew buffers along the net.
source $::env(FLOW_SCRIPTS)/scan_enable_tree.tcl
scan_enable_tree [$scan_enable getName] $::env(SCAN_ENABLE_BUFFER) $::env(SCAN_ENABLE_FANOUT)
