# Fault for tests/scan/run.sh, which must then fail: one scan flop is taken out of its chain by
# joining the next flop's SI to the net before it, so the chain is one flop shorter than its file
# says and its polarity turns.

set block [ord::get_db_block]

proc scan_flop_driver { net } {
  if { $net eq "NULL" } {
    return "NULL"
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![string match SDF* [[[$driver getInst] getMaster] getName]] } {
    return "NULL"
  }
  return [$driver getInst]
}

set names {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    lappend names [$inst getName]
  }
}

# A link A -> B -> C, each SI driven straight from the QN before it
foreach name [lsort $names] {
  set last [$block findInst $name]
  set middle [scan_flop_driver [[$last findITerm SI] getNet]]
  if { $middle eq "NULL" } {
    continue
  }
  set before [[$middle findITerm SI] getNet]
  if { [scan_flop_driver $before] eq "NULL" } {
    continue
  }
  puts "took [$middle getName] out of its chain before $name"
  [$last findITerm SI] disconnect
  [$last findITerm SI] connect $before
  return
}
utl::error FLW 991 "No three linked scan flops found."
