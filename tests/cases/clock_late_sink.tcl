# Bad input for scripts/clock_report.sh: one register's clock pin behind a chain of thirty buffers
# CASE_INPUT=GOOD.odb CASE_OUTPUT=BAD.odb openroad -exit -no_init tests/cases/clock_late_sink.tcl

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

set register ""
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    set register $inst
    break
  }
}
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
lassign [$register getLocation] x y
for { set index 0 } { $index < 30 } { incr index } {
  set buffer [odb::dbInst_create $block $master "case_clock_delay_$index"]
  set output [odb::dbNet_create $block "case_clock_delay_${index}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net $output
}
$clock_pin disconnect
$clock_pin connect $net
puts "[$register getName] clocked through thirty buffers"
write_db $::env(CASE_OUTPUT)
