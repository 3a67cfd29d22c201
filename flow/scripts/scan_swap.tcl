# Scan flop swap (ORFS POST_FLOORPLAN_TCL)
# OpenROAD's scan_replace fails on ASAP7, so each DFFHQNxN becomes its twin
# SDFHxN of the same Vt here, and the chains are stitched after placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable eq "NULL" } {
  utl::error FLW 930 "Port scan_en has no net."
}

proc connect_scan_enable { inst pin net } {
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  if { $old_net ne "NULL" } {
    $iterm disconnect
    remove_dead_tie $old_net
  }
  $iterm connect $net
}

# A tie cell left without loads is removed with its net.
proc remove_dead_tie { net } {
  if { [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0 } {
    return
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  if { [string match TIE* [[$driver getMaster] getName]] } {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# odb swaps masters only between equal pin lists, so the scan flop is a new
# instance of the same name that takes over the flop's nets.
proc swap_flop { inst scan_master } {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename "$name.swapped"
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  return $scan_flop
}

# Flops
set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFFHQN(x\d)(_ASAP7_75t_\w+)$} $master_name match drive vt] } {
    set scan_master [$db findMaster SDFH$drive$vt]
    if { $scan_master eq "NULL" } {
      utl::error FLW 931 "No scan twin SDFH$drive$vt for [$inst getName]."
    }
    set scan_flop [swap_flop $inst $scan_master]
    connect_scan_enable $scan_flop SE $scan_enable
    incr swapped
  } elseif { [regexp {^(DFF|DHL|DLL|SDF)} $master_name] } {
    lappend unswapped "[$inst getName] ($master_name)"
  }
}
utl::info FLW 932 "$swapped flops swapped for scan flops."
if { [llength $unswapped] > 0 } {
  utl::warn FLW 933 "Left out of scan, no scan twin: [join $unswapped {, }]."
}

# Clock gates open in shift
set gates 0
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    connect_scan_enable $inst SE $scan_enable
    incr gates
  }
}
utl::info FLW 934 "$gates clock gates enabled by scan_en."
