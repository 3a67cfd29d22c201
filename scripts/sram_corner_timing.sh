#!/bin/bash
# Slack of a level with its fakeram views scaled to the kit's slow and fast spread, an estimate beside sign-off
# usage: scripts/sram_corner_timing.sh LEVEL RESULTS OUT
#   env: SRAM_TIMING_DB (default RESULTS/6_final.odb), SRAM_TIMING_SPEF (default RESULTS/6_final.spef),
#        SRAM_TIMING_ESTIMATE_PARASITICS=placement (no SPEF), SRAM_TIMING_CORNERS, SRAM_TIMING_JOBS, THREADS
set -uo pipefail

if [[ $# -ne 3 ]]; then
  echo "usage: $0 LEVEL RESULTS OUT" >&2
  exit 2
fi
level=$1
results=$(realpath -m "$2")
out=$(realpath -m "$3")
root=$(cd "$(dirname "$0")/.." && pwd)
database=$(realpath -m "${SRAM_TIMING_DB:-$results/6_final.odb}")
spef=$(realpath -m "${SRAM_TIMING_SPEF:-$results/6_final.spef}")
estimate=${SRAM_TIMING_ESTIMATE_PARASITICS:-}
corners=${SRAM_TIMING_CORNERS:-slow fast}
parallel=${SRAM_TIMING_JOBS:-2}
threads=${THREADS:-4}
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM

# Inputs
if [[ -n $estimate && $estimate != placement ]]; then
  echo "SRAM TIMING ESTIMATE FAIL SRAM_TIMING_ESTIMATE_PARASITICS is '$estimate', not placement"
  exit 1
fi
files=("$database")
if [[ -z $estimate ]]; then
  files+=("$spef")
fi
for file in "${files[@]}"; do
  if [[ ! -s $file ]]; then
    echo "SRAM TIMING ESTIMATE FAIL missing $file"
    exit 1
  fi
done
if [[ -z $estimate && $(grep -m 1 '^\*DESIGN ' "$spef") != "*DESIGN \"$level\"" ]]; then
  echo "SRAM TIMING ESTIMATE FAIL $spef is not the SPEF of $level"
  exit 1
fi
mkdir -p "$out"

# Scaled views
if ! python3 "$root/scripts/sram_corner_views.py" --jobs "$(( threads < 4 ? threads : 4 ))" "$out/views" \
       "$nldm/fakeram_256x128.lib" "$nldm/fakeram7_256x34.lib" "$nldm/fakeram7_128x64.lib" > "$out/views.log" 2>&1; then
  tail -n 5 "$out/views.log"
  echo "SRAM TIMING ESTIMATE FAIL sram_corner_views.py (see $out/views.log)"
  exit 1
fi
grep '^RATIO ' "$out/views.log"

# Runs
# SRAM_TIMING_JOBS sessions go side by side and share the THREADS.
run_threads=$(( threads / parallel > 0 ? threads / parallel : 1 ))
for corner in $corners; do
  while [[ $(jobs -rp | wc -l) -ge $parallel ]]; do
    wait -n
  done
  rm -rf "$out/$corner"
  mkdir -p "$out/$corner"
  (
    SRAM_TIMING_LEVEL=$level SRAM_TIMING_CORNER=$corner SRAM_TIMING_DB=$database SRAM_TIMING_SPEF=$spef \
      SRAM_TIMING_ESTIMATE_PARASITICS=$estimate SRAM_TIMING_VIEWS=$out/views SRAM_TIMING_OUT=$out/$corner \
      timeout 1800 openroad -exit -no_init -no_splash -threads "$run_threads" "$root/scripts/sram_corner_timing.tcl" \
      > "$out/$corner/sram_corner_timing.log" 2>&1
    echo $? > "$out/$corner/exit_code"
  ) &
done
wait

# Results
# Each session prints six figures for each view; a crash or a time-out leaves fewer.
status=0
for corner in $corners; do
  log=$out/$corner/sram_corner_timing.log
  code=$(cat "$out/$corner/exit_code" 2>/dev/null || echo none)
  grep -E '^(ESTIMATE|ENDPOINT|SRAM output|SRAM TIMING ESTIMATE FAIL|unannotated|partially annotated|no timing view)' "$log"
  if [[ $code != 0 ]] || ! grep -qx "SRAM TIMING ESTIMATE DONE" "$log" \
       || [[ $(grep -c "^ESTIMATE $corner " "$log") -ne 12 ]] || grep -q '^\[ERROR' "$log"; then
    grep '^\[ERROR\|^Error' "$log" | head -n 5
    echo "SRAM TIMING ESTIMATE FAIL $corner corner: openroad ended with status $code (see $log)"
    status=1
  fi
done
if [[ $status -ne 0 ]]; then
  exit 1
fi

# Table
echo
echo "Worst slack in ps with the stock typical SRAM view (SDC, 10% SRAM derate) and the scaled view (5%),"
echo "parasitics from $([[ -z $estimate ]] && echo "$spef" || echo "placement estimates on $database")"
for corner in $corners; do
  cat "$out/$corner/sram_corner_timing.log"
done | awk '
  /^ESTIMATE / { value[$2 " " $3 " " $4] = $5; if (!seen[$2 " " $3]++) order[++rows] = $2 " " $3 }
  END {
    printf "%-7s %-22s %13s %12s %8s\n", "corner", "check", "typical_view", "scaled_view", "change"
    for (row = 1; row <= rows; row++) {
      split(order[row], key, " ")
      typical = value[order[row] " typical_view"]
      scaled = value[order[row] " scaled_view"]
      printf "%-7s %-22s %13.1f %12.1f %8.1f\n", key[1], key[2], typical, scaled, scaled - typical
    }
  }'
echo "SRAM TIMING ESTIMATE DONE"
