# Fault for tests/scan/run.sh, which must then fail: the SI pin of one scan flop in the middle of
# a chain is cut from the QN of the flop before it, so the rest of that chain shifts nothing.

set block [ord::get_db_block]

set names {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    lappend names [$inst getName]
  }
}

foreach name [lsort $names] {
  set inst [$block findInst $name]
  set net [[$inst findITerm SI] getNet]
  if { $net eq "NULL" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" && [string match SDF* [[[$driver getInst] getMaster] getName]] } {
    puts "cut SI of $name from [[$driver getInst] getName]"
    [$inst findITerm SI] disconnect
    return
  }
}
utl::error FLW 990 "No chain link to cut."
