# Abstract, parasitics and pin order of one routed level (run by scripts/handoff.sh)

set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_ODB)

# Abstract
write_abstract_lef -bloat_occupied_layers $out/$level.lef

# Parasitics
# The layer and via resistances are the flow's own (the level's
# LAYER_PARASITICS_FILE, or the platform's setRC.tcl), so that the extraction
# is the one that the flow's final report made. They are given in the
# library's units, so one library is read first.
read_liberty $::env(HANDOFF_UNITS_LIB)
source $::env(HANDOFF_RC_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $out/${level}.spef

# Pin order
set ::env(PIN_ORDER_ODB) ""
set ::env(PIN_ORDER_LEVEL) $level
set ::env(PIN_ORDER_OUT) $out/$level.pins
source [file join [file dirname [info script]] pin_order.tcl]
