# Flow settings of one level for the hand-off scripts, sourced with level, root and slice_handoff set.
# Gives libs[slow|typical|fast] (the platform's cells, the level's macros and, at the top, the
# slice's models) and lefs (technology, cells and macros, the slice's abstract at the top).

settings_scratch=$(mktemp -d)
flow_setting() {
  make -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/$level/config.mk" WORK_HOME="$settings_scratch" \
    SLICE_LEF= SLICE_SLOW_LIB= SLICE_FAST_LIB= "print-$1" | sed -n "s/^$1: //p"
}

platform_dir=$(flow_setting PLATFORM_DIR)
macro_libs=$(flow_setting ADDITIONAL_LIBS)
rc_file=$(flow_setting LAYER_PARASITICS_FILE)
[[ -n $rc_file ]] || rc_file=$(flow_setting SET_RC_TCL)
rcx_rules=$(flow_setting RCX_RULES)
lefs="$(flow_setting TECH_LEF) $(flow_setting SC_LEF) $(flow_setting ADDITIONAL_LEFS)"

declare -A libs
for corner in slow typical fast; do
  case $corner in
    slow)    platform_libs=$(flow_setting WC_NLDM_LIB_FILES) ;;
    typical) platform_libs=$(flow_setting TC_NLDM_LIB_FILES) ;;
    fast)    platform_libs=$(flow_setting BC_NLDM_LIB_FILES) ;;
  esac
  libs[$corner]="$platform_libs $macro_libs"
  if [[ $level == psp_top ]]; then
    libs[$corner]+=" $slice_handoff/psp_slice_$corner.lib"
  fi
done
if [[ $level == psp_top ]]; then
  lefs+=" $slice_handoff/psp_slice.lef"
fi
rm -rf "$settings_scratch"

settings_missing=""
for file in ${libs[slow]} ${libs[typical]} ${libs[fast]} $lefs $rc_file $rcx_rules; do
  [[ -s $file ]] || settings_missing+=" $file"
done
