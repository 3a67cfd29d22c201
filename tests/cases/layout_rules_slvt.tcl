# Bad input for scripts/layout_rules.tcl: standard cells swapped to their SLVT masters until 40% are SLVT
# CASE_INPUT=GOOD.odb CASE_OUTPUT=BAD.odb openroad -exit -no_init tests/cases/layout_rules_slvt.tcl

read_db $::env(CASE_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]

set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
    continue
  }
  lappend cells $inst
  if { [string match *_SL [$master getName]] } {
    incr slvt
  }
}

set swapped 0
foreach inst $cells {
  if { $slvt >= 0.4 * [llength $cells] } {
    break
  }
  set name [[$inst getMaster] getName]
  if { [regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL slvt_name] } {
    set slvt_master [$db findMaster $slvt_name]
    if { $slvt_master ne "NULL" && [$inst swapMaster $slvt_master] } {
      incr slvt
      incr swapped
    }
  }
}
puts "$swapped cells swapped, $slvt SLVT of [llength $cells]"

write_db $::env(CASE_OUTPUT)
