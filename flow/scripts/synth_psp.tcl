# Yosys synthesis for psp_slice and psp_top (ORFS SYNTH_SCRIPT)

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Synchronizer instances
# The scan stitcher must not end a chain on a synchronizer's first stage, and
# the netlist loses module names, so the instance paths of every psp_sync*
# wrapper are written out here while the hierarchy is still whole.
proc instance_paths { module } {
  if { $module eq $::env(DESIGN_NAME) } {
    return [list ""]
  }
  set paths {}
  foreach parent [tee -q -s result.string select -list-mod =*] {
    foreach cell [tee -q -s result.string select -list =$parent/t:$module] {
      set name [string range $cell [expr { [string length $parent] + 1 }] end]
      foreach prefix [instance_paths $parent] {
        lappend paths [string trimleft "$prefix.$name" .]
      }
    }
  }
  return $paths
}

set sync_file [open $::env(RESULTS_DIR)/1_2_yosys_synchronizers.txt w]
foreach module [tee -q -s result.string select -list-mod =psp_sync*] {
  foreach path [instance_paths $module] {
    puts $sync_file $path
  }
}
close $sync_file

# Copies of a register that the RTL names *_dup stay apart, so that each can be placed by its own
# loads; without the keep attribute the merge of equal registers folds them into one.
yosys proc
setattr -set keep 1 w:*_dup %ci1 t:*dff* %i

# Coarse synthesis, keeping units above the size threshold
# Adders and comparators take the platform's Kogge-Stone carry tree.
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
if { $::env(SYNTH_HIERARCHICAL) } {
  synth -run :fine
  convert_liberty_areas
  keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
  synth -flatten -run coarse:fine {*}$synth_args
} else {
  synth -flatten -run :fine {*}$synth_args
}
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
delete t:\$scopeinfo
opt -purge

# Register names
# Each flop is named after its register bit (in_data_q[7]_reg), so that
# scan chains and reports can be read against the RTL. Tcl's own rename
# hides the Yosys command of that name.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Latches and clock gates
techmap -map $::env(LATCH_MAP_FILE)
# A gate's clock arrives ahead of its registers' by the tree below it, and the tree builder
# balances gated branches coarsely, so only the units named in SYNTH_GATED_MODULES get clock
# gates (all units where it is unset, none where it is 'none').
set gated [list *]
if { [env_var_exists_and_non_empty SYNTH_GATED_MODULES] } {
  set gated {}
  foreach module $::env(SYNTH_GATED_MODULES) {
    lappend gated $module*
  }
}
if { $gated ne [list none*] } {
  clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE {*}$gated
}

# Flops
# DFFHQx4 (output Q) has no scan twin, so DONT_USE_CELLS must name it and
# every flop maps to DFFHQN, which the scan swap replaces with SDFH.
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Logic
abc {*}$abc_args
splitnets
opt_clean -purge

# Ties and buffers
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
