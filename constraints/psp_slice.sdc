# psp_slice constraints, in ps and fF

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
  error "psp_slice.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "func"} {
  create_clock -name core_clk -period 943 [get_ports core_clk]
} else {
  create_clock -name core_clk -period 10000 [get_ports core_clk]
}
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode
if {$mode eq "func"} {
  # scan_mode is low in functional mode, so the resets act.
  set_case_analysis 0 [get_ports scan_mode]
  # scan_en is low, so each flop takes its functional input and the clock gates follow their enables.
  # The flow leaves it free, so that repair gives its net a buffer tree.
  if {!$flow} {
    set_case_analysis 0 [get_ports scan_en]
  } else {
    # In the flow only: scan_en changes only in shift, whose 10 ns period sign-off times it
    # against, and at 943 ps repair would build a fast tree to every scan flop for nothing.
    # Sign-off's functional mode holds it at 0 by the case analysis above.
    set_false_path -setup -from [get_ports scan_en]
  }
} else {
  # scan_mode is high in shift and holds the slice's reset inactive.
  set_case_analysis 1 [get_ports scan_mode]
  # scan_en is high, so every clock gate is open and every flop takes its scan input.
  set_case_analysis 1 [get_ports scan_en]
}

# Drive and load
# The supply ports are left out of the load. The slice's timing views are written without the
# driving cell (flow/scripts/abstract.tcl sets ::timing_view): the views would otherwise count
# its delay (about 25 ps) into every arc, on top of the real drivers at the top.
if {!([info exists ::timing_view] && $::timing_view)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [concat [all_inputs] [all_outputs]]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram macros have a typical view only, so they take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl

# Packet streams
# The top has no register between its packet pins and a slice. Each budget is the top's with 50 ps
# added for the top's port buffer and the wire from the die edge to the slice's edge.
set outside [at_mean_arrival core_clk]
set packet_inputs [get_ports {in_valid in_data[*] in_sop in_eop in_empty[*] in_psp_offset[*] out_ready}]
set packet_outputs [get_ports {in_ready out_valid out_data[*] out_sop out_eop out_empty[*] out_desc[*]}]
set_input_delay {*}$outside -max 430 $packet_inputs
set_input_delay {*}$outside -min 0 $packet_inputs
set_output_delay {*}$outside -max 475 $packet_outputs
set_output_delay {*}$outside -min 0 $packet_outputs

# Key requests and fills, configuration, events and reset
# Each of these ports meets a register at the top. The top takes 500 ps of the period for its register,
# its buffers and up to 220 um of wire over the next slice, and the slice keeps the rest.
set top_inputs [get_ports {key_req_ready key_fill_* cfg_*}]
set top_outputs [get_ports {key_req_valid key_req_spi* key_req_gen evt_* sts_gen_busy*}]
set_input_delay {*}$outside -max 500 $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs
set_output_delay {*}$outside -max 500 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# The reset reaches every flop of the slice, so its tree needs most of the period. The top drives it
# from one register per slice with nothing but repeaters behind it, and keeps 300 ps for that.
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
# OpenSTA times the SI pins and the chain ends whatever scan_en holds, so in functional mode the scan
# ports take the packet budgets. Each budget is the top's with 100 ps added for the wire from the die
# edge along the slice's north edge.
if {$mode eq "func"} {
  set scan_input_max 480
  set scan_output_max 525
} else {
  set scan_input_max 5100
  set scan_output_max 5100
}
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $scan_input_max $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_output_max $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
