# psp_top constraints, in ps and fF

# Sign-off names the mode. The flow names none and times the functional mode with scan_en free.
set flow 0
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
  set flow 1
}
if {$mode ni {func shift}} {
  error "psp_top.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "func"} {
  create_clock -name core_clk -period 943 [get_ports core_clk]
} else {
  create_clock -name core_clk -period 10000 [get_ports core_clk]
}
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode
if {$mode eq "func"} {
  # scan_mode is low in functional mode, so the resets act. scan_en is low, so each flop takes its
  # functional input and the clock gates follow their enables. The flow leaves both free, so that
  # repair buffers their nets: held at 0, scan_mode's port drove its loads across the die at up
  # to 1.13 ns of slew (t13).
  if {!$flow} {
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
  } else {
    # In the flow only: scan_en changes only in shift, whose 10 ns period sign-off times it
    # against, and scan_mode only between tests; at 943 ps repair would build fast trees from
    # them for nothing. Sign-off's functional mode holds both at 0 by the case analysis above.
    set_false_path -setup -from [get_ports {scan_en scan_mode}]
  }
} else {
  # scan_mode is high in shift and holds the reset synchronizers' outputs inactive.
  set_case_analysis 1 [get_ports scan_mode]
  # scan_en is high, so every clock gate is open and every flop takes its scan input.
  set_case_analysis 1 [get_ports scan_en]
}

# Drive and load
# A timing view of the top starts its arcs at the top's own pins, so it is written without the
# inputs' driving cell (::timing_view).
if {!([info exists ::timing_view] && $::timing_view)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
# The supply ports are left out of the load.
set_load 3 [concat [all_inputs] [all_outputs]]
# The cells hold the slew at their inputs within the kit's 320 ps, but an output port has no limit
# of its own: repair and sign-off left nets of up to 424 um to the die edge at up to 983 ps at the
# slow corner (t17). The outputs take the cells' limit, which the receiver beyond the port sees.
set_max_transition 320 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram macros have a typical view only, so they take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl

# core_clk ports
set outside [at_mean_arrival core_clk]
set packet_inputs [get_ports {in* out*} -filter "direction == input"]
set packet_outputs [get_ports {in* out*} -filter "direction == output"]
set_input_delay {*}$outside -max 380 $packet_inputs
set_input_delay {*}$outside -min 0 $packet_inputs
set_output_delay {*}$outside -max 425 $packet_outputs
set_output_delay {*}$outside -min 0 $packet_outputs

# OpenSTA times the SI pins and the chain ends whatever scan_en holds, so in functional mode the scan
# ports take the packet budgets. That keeps every chain end constrained without an exception.
if {$mode eq "func"} {
  set scan_input_max 380
  set scan_output_max 425
} else {
  set scan_input_max 5000
  set scan_output_max 5000
}
set core_scan_inputs {scan_en scan_mode}
set core_scan_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max $scan_input_max [get_ports $core_scan_inputs]
set_input_delay {*}$outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$outside -max $scan_output_max [get_ports $core_scan_outputs]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_outputs]

# apb_pclk ports
set outside [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$outside -max 5000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 5000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

set_input_delay {*}$outside -max $scan_input_max [get_ports {scan_in[35]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[35]}]
set_input_delay {*}$outside -max $scan_input_max -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -min 0 -add_delay [get_ports {scan_en scan_mode}]
set_output_delay {*}$outside -max $scan_output_max [get_ports {scan_out[35]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[35]}]

# Resets
# core_rst_n asserts asynchronously and is released through its two-stage synchronizer. Its path to the
# synchronizer is bounded to one core_clk period.
set_max_delay 943 -ignore_clock_latency -from [get_ports core_rst_n]
# Release is synchronized, so the pin has no hold check.
set_false_path -hold -from [get_ports core_rst_n]
# apb_presetn likewise, bounded to one apb_pclk period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_presetn]
# Release is synchronized, so the pin has no hold check.
set_false_path -hold -from [get_ports apb_presetn]

# Crossings between core_clk and apb_pclk
# Every crossing ends in a two-stage synchronizer or in a register that a synchronized toggle enables,
# with its data held until the other side acknowledges. One core_clk period keeps the data ahead of the
# toggle that qualifies it.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# The clocks are asynchronous, so a crossing has no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# The same bound from apb_pclk to core_clk.
set_max_delay 943 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a crossing has no hold check.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
