# Worst setup paths of a placed or routed database at the slow corner, one line per endpoint
# usage: openroad -exit -no_init scripts/report_paths.tcl  (env: LEVEL, ODB, SDC, COUNT)
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [glob $platform/lib/NLDM/*_SS_nldm_*.lib* $platform/lib/NLDM/*LVT_SS*FAKE.lib] {
  read_liberty $lib
}
foreach lib [glob $platform/lib/NLDM/fakeram*.lib] {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max
report_tns
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 60}]
foreach path [find_timing_paths -sort_by_slack -group_path_count $count -endpoint_path_count 1] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "%8.1f  %-50s -> %s" [get_property $path slack] $start $end]
}
