#!/bin/bash
# usage: scripts/handoff.sh LEVEL RESULTS OUT [SLICE_HANDOFF]
# Writes the hand-off views of one routed level from its flow results into OUT. The top's timing
# models read the slice's models from SLICE_HANDOFF.
set -euo pipefail

if [[ $# -lt 3 ]]; then
  echo "usage: $0 LEVEL RESULTS OUT [SLICE_HANDOFF]" >&2
  exit 2
fi
level=$1
results=$(realpath "$2")
out=$3
slice_handoff=${4:+$(realpath "$4")}
root=$(cd "$(dirname "$0")/.." && pwd)
if [[ $level == psp_top && -z $slice_handoff ]]; then
  echo "handoff: the top needs the slice's hand-off folder" >&2
  exit 2
fi

mkdir -p "$out"
out=$(realpath "$out")
logs=$out/../logs/$level
mkdir -p "$logs"
logs=$(realpath "$logs")

# The flow's settings of the level
source "$root/scripts/handoff_settings.sh"
if [[ -n $settings_missing ]]; then
  echo "handoff: flow files missing:$settings_missing" >&2
  exit 1
fi
for file in 6_final.odb 6_final.gds 6_final.v ${level}_pins.tsv; do
  if [[ ! -s $results/$file ]]; then
    echo "handoff: no $results/$file" >&2
    exit 1
  fi
done

session() {
  local name=$1
  local log=$logs/$1.log
  local script=$2
  shift 2
  if ! env "$@" openroad -exit -no_init -no_splash -threads 1 "$root/scripts/$script" > "$log" 2>&1; then
    echo "handoff: $level, $script failed, see $log" >&2
    tail -n 5 "$log" >&2
    exit 1
  fi
  echo "handoff: $level, $name done"
}
common=(HANDOFF_LEVEL=$level HANDOFF_OUT=$out HANDOFF_ODB=$results/6_final.odb PLATFORM_DIR=$platform_dir)

# Layout, netlist
cp "$results/6_final.odb" "$out/$level.odb"
cp "$results/6_final.gds" "$out/$level.gds"
cp "$results/6_final.v" "$out/$level.v"

# Abstract, parasitics and pin order
# ASAP7's extraction rules hold one process corner, so one extraction serves
# the three corners and each corner's SPEF is a copy of it.
session views handoff_views.tcl "${common[@]}" HANDOFF_RC_FILE="$rc_file" HANDOFF_RCX_RULES="$rcx_rules" \
  HANDOFF_UNITS_LIB="${libs[slow]%% *}" \
  PIN_ORDER_FLOORPLAN="$results/${level}_pins.tsv"
for corner in slow typical fast; do
  cp "$out/$level.spef" "$out/${level}_$corner.spef"
done
rm "$out/$level.spef"

# Timing models, one corner a session
for corner in slow typical fast; do
  session timing_$corner handoff_timing.tcl "${common[@]}" HANDOFF_CORNER=$corner HANDOFF_LIBS="${libs[$corner]}" \
    HANDOFF_SPEF="$out/${level}_$corner.spef" HANDOFF_SDC="$root/constraints/$level.sdc"
  if ! grep -q "^library" "$out/${level}_$corner.lib"; then
    echo "handoff: the $corner model of $level is no Liberty library" >&2
    exit 1
  fi
done

# Constraints, one mode a session
for mode in func shift; do
  session sdc_$mode handoff_sdc.tcl "${common[@]}" HANDOFF_MODE=$mode HANDOFF_LIBS_SLOW="${libs[slow]}" \
    HANDOFF_LIBS_FAST="${libs[fast]}" HANDOFF_SPEF="$out/${level}_slow.spef" HANDOFF_SDC="$root/constraints/$level.sdc"
done
