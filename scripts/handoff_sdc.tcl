# Constraints of one mode, written out flat for the chip (run by scripts/handoff.sh)

set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
set mode $::env(HANDOFF_MODE)

# The port budgets are set against the register nearest the clock's mean
# arrival at both sign-off corners, so both are loaded with their parasitics.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(HANDOFF_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_ODB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $out/${level}_$mode.sdc

# The tool writes no units, so they are named at the top.
set handle [open $out/${level}_$mode.sdc]
set text [read $handle]
close $handle
set handle [open $out/${level}_$mode.sdc w]
puts $handle "# $level constraints, $mode mode, written from constraints/$level.sdc on the routed database"
puts $handle "# Times in ps, capacitances in fF (the units of the ASAP7 libraries)"
puts -nonewline $handle $text
close $handle
