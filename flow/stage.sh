#!/bin/bash
# Runs one flow stage of a level when the content of its inputs has changed.
# usage: flow/stage.sh LEVEL STAGE [VARIABLE=VALUE ...]
#
# Each stage has a key: the hash of the previous stage's key, of every input file's content and of the
# extra make variables. A stage whose key matches the one stored beside its result is skipped, so a new
# checkout with new file dates reuses the build folder, and an edited script redoes its stage and those after.
set -euo pipefail
shopt -s nullglob

level=$1
stage=$2
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

work=build/$level
results=$work/results/asap7/$level/base
keys=$work/keys
mkdir -p "$keys"

stages=(synth floorplan place cts grt route finish eco)
case $stage in
  synth)     targets="do-yosys-canonicalize do-yosys do-1_synth"
             result=1_synth.odb
             # Synthesis copies the constraints that every later stage reads.
             inputs="rtl/common/*.sv rtl/slice/*.sv flow/scripts/synth_psp.tcl flow/$level/config.mk constraints/$level.sdc"
             # The top's database takes the slice's abstract in, so a new abstract means a new synthesis.
             [[ $level == psp_top ]] && inputs="$inputs rtl/top/*.sv build/psp_slice/views/*" ;;
  floorplan) targets="do-floorplan"
             result=2_floorplan.odb
             inputs="constraints/$level.sdc flow/scripts/floorplan_*.tcl flow/scripts/pdn_*.tcl flow/scripts/pins.tcl
                     flow/scripts/scan_swap.tcl flow/scripts/rc_top.tcl"
             [[ $level == psp_top ]] && inputs="$inputs build/psp_slice/views/*" ;;
  place)     targets="do-place"
             result=3_place.odb
             inputs="flow/scripts/mfg_rules.tcl flow/scripts/place_top.tcl flow/scripts/scan_stitch.tcl
                     flow/scripts/scan_enable_tree.tcl" ;;
  cts)       targets="do-cts"
             result=4_cts.odb
             inputs="flow/scripts/cts_pre.tcl flow/scripts/post_cts.tcl flow/scripts/clock_*.tcl flow/scripts/clock_*.py" ;;
  grt)       targets="do-5_1_grt"
             result=5_1_grt.odb
             inputs="flow/scripts/grt_blocks.tcl flow/scripts/grt_pre.tcl flow/scripts/grt_post.tcl" ;;
  route)     targets="do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc"
             result=5_route.odb
             inputs="" ;;
  finish)    targets="do-finish do-gds"
             result=6_final.gds
             inputs="" ;;
  eco)       targets="run"
             result=../eco/6_final.gds
             inputs="flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/clock_balance.py" ;;
  abstract)  targets="run"
             result=$level.lef
             inputs="flow/scripts/abstract.tcl constraints/$level.sdc" ;;
  *)         echo "stage.sh: unknown stage $stage" >&2
             exit 2 ;;
esac

# The abstract is written from the stage that ABSTRACT_SOURCE names (the routed block by default).
source_stage=finish
variant=base
case ${ABSTRACT_SOURCE:-6_final} in
  eco)     source_stage=eco
           variant=eco ;;
  2_floorplan) source_stage=floorplan ;;
  3_place) source_stage=place ;;
  4_cts)   source_stage=cts ;;
esac

# An abstract's result lies among its source's variant's results.
[[ $stage == abstract ]] && results=$work/results/asap7/$level/$variant

previous=""
if [[ $stage == abstract ]]; then
  if [[ ! -f $keys/$source_stage ]]; then
    echo "stage.sh: $level $source_stage has not been built" >&2
    exit 1
  fi
  previous="$(cat "$keys/$source_stage") ${ABSTRACT_SOURCE:-6_final}"
fi
for index in "${!stages[@]}"; do
  if [[ ${stages[$index]} == "$stage" && $index -gt 0 ]]; then
    previous_stage=${stages[$((index - 1))]}
    if [[ ! -f $keys/$previous_stage ]]; then
      echo "stage.sh: $level $previous_stage has not been built" >&2
      exit 1
    fi
    previous=$(cat "$keys/$previous_stage")
  fi
done

# The key
# Every stage also depends on the flow itself and on the installed tools' versions.
key=$( {
  echo "$previous"
  echo "$*"
  openroad -version 2>/dev/null | head -1
  yosys -V 2>/dev/null | head -1
  for file in $inputs flow/stage.sh; do
    sha256sum "$file"
  done
} | sha256sum | cut -d' ' -f1)

# STAGE_RENEW_KEY=1 stores the key for the result as it stands, without running the stage: only
# for a change to this script that leaves the stage's own commands as they were.
if [[ -n ${STAGE_RENEW_KEY:-} ]]; then
  [[ -f $results/$result ]] || { echo "stage.sh: $level $stage has no result to keep" >&2; exit 1; }
  echo "$key" > "$keys/$stage"
  echo "$level $stage: key renewed, not run"
  exit 0
fi

if [[ -f $keys/$stage && $(cat "$keys/$stage") == "$key" && -f $results/$result ]]; then
  echo "$level $stage: up to date"
  exit 0
fi

rm -f "$keys/$stage"

threads=${THREADS:-8}
export TMPDIR=/tmp
# The platform's own list of unused cells is replaced here, because DFFHQx4 has no scan twin
# and must not be mapped; scan flops stay free so that repair can size them.
flow_make() {
  make -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$root/flow/$level/config.mk" \
    WORK_HOME="$root/$work" \
    NUM_CORES="$threads" \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*" \
    "$@"
}

# Timing views are written one corner a session: with both corners loaded, the fast view gets the
# slow corner's clock-to-output and hides hold misses at the top.
if [[ $stage == abstract ]]; then
  stem=${ABSTRACT_SOURCE:-6_final}
  [[ $variant == eco ]] && stem=6_final
  results=$work/results/asap7/$level/$variant
  for corner in slow fast typical; do
    rm -f "$results/${level}_$corner.lib"
    flow_make \
      FLOW_VARIANT="$variant" \
      ABSTRACT_SOURCE="$stem" \
      CORNERS="$corner" \
      RUN_SCRIPT="$root/flow/scripts/abstract.tcl" \
      RUN_LOG_NAME_STEM="abstract_$corner" \
      "$@" $targets
    # The flow's run target pipes the log through tee, so the view itself is the proof of the run.
    if [[ ! -s $results/${level}_$corner.lib ]] || ! grep -q "^library" "$results/${level}_$corner.lib"; then
      echo "stage.sh: no $corner timing view of $level" >&2
      exit 1
    fi
  done

  # The views that the level above reads, copied so that a later run of this level
  # does not change them under it.
  mkdir -p "$work/views"
  for view in $level.lef ${level}_slow.lib ${level}_fast.lib ${level}_typical.lib; do
    cp "$results/$view" "$work/views/$view"
  done
  echo "$key" > "$keys/$stage"
  exit 0
fi

# The ECO reads the routed database and writes the ECO variant's 6_0_eco_unrouted.odb, whose
# changed nets are then routed into its 6_1_fill.odb; the flow's own final report and GDS steps
# run in that variant. With ECO_ROUNDS=N among the arguments the ECO runs N rounds, each on the
# routed and extracted result of the one before: round r writes the variant eco<r>, the last
# round the variant eco. ECO_START=route starts again from the last round's first database, and
# ECO_START=round<r> from round r, on the rounds before it as built.
if [[ $stage == eco ]]; then
  rounds=1
  for arg in "$@"; do
    [[ $arg == ECO_ROUNDS=* ]] && rounds=${arg#ECO_ROUNDS=}
  done
  first=1
  [[ ${ECO_START:-} == round* ]] && first=${ECO_START#round}
  for ((round = first; round <= rounds; round++)); do
    source_variant=base
    (( round > 1 )) && source_variant=eco$((round - 1))
    variant=eco
    (( round < rounds )) && variant=eco$round
    eco_results=$work/results/asap7/$level/$variant
    steps="eco eco_route"
    if [[ ${ECO_START:-} == route ]]; then
      steps=eco_route
      (( round < rounds )) && continue
    else
      rm -rf "$eco_results" "$work/logs/asap7/$level/$variant" "$work/reports/asap7/$level/$variant"
    fi
    # A later round reads the constraints that the flow wrote beside the routed database.
    if (( round > 1 )); then
      cp "$results/6_final.sdc" "$work/results/asap7/$level/$source_variant/6_final.sdc"
    fi
    for step in $steps; do
      # A pin without an access point stops the router (DRT-1231): it is listed for eco_route.tcl,
      # whose next run takes the wires off that pin's net too, up to five pins.
      for attempt in 1 2 3 4 5 6; do
        if flow_make FLOW_VARIANT="$source_variant" ECO_VARIANT="$variant" ECO_ROUND="$round" \
             RUN_SCRIPT="$root/flow/scripts/$step.tcl" RUN_LOG_NAME_STEM=$step "$@" run; then
          break
        fi
        pin=$(grep -o 'DRT-1231\] Pin [^ ]* does not' "$work/logs/asap7/$level/$source_variant/$step.log" | tail -1 | cut -d' ' -f3)
        if [[ $step != eco_route || -z $pin || $attempt -eq 6 ]] || grep -qxF "$pin" "$eco_results/eco_route_pins.txt" 2>/dev/null; then
          echo "stage.sh: $step of round $round of the ECO of $level failed" >&2
          exit 1
        fi
        echo "$pin" >> "$eco_results/eco_route_pins.txt"
      done
    done
    if [[ ! -s $eco_results/6_1_fill.odb ]]; then
      echo "stage.sh: round $round of the ECO of $level wrote no database" >&2
      exit 1
    fi
    # The scan chains and pins stay those of the routed database.
    cp "$results"/*.tsv "$eco_results/"
    flow_make FLOW_VARIANT="$variant" "$@" do-6_report do-gds
    if [[ ! -s $eco_results/6_final.gds ]]; then
      echo "stage.sh: round $round of the ECO of $level left no 6_final.gds" >&2
      exit 1
    fi
  done
  echo "$key" > "$keys/$stage"
  exit 0
fi
flow_make "$@" $targets
if [[ ! -s $results/$result ]]; then
  echo "stage.sh: $level $stage left no $result" >&2
  exit 1
fi
echo "$key" > "$keys/$stage"
