# Bad input for scripts/layout_rules.tcl: a top with one slice instance removed, so that its logic
# band cannot be found and utilization cannot be measured
# CASE_INPUT=GOOD_TOP.odb CASE_OUTPUT=BAD.odb openroad -exit -no_init tests/cases/layout_rules_utilization.tcl

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "psp_slice" } {
    # The ECO's runs past the slices are dont_touch, which bars disconnecting their pins.
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" } {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
    break
  }
}
write_db $::env(CASE_OUTPUT)
