#!/bin/bash
# Flat timing of psp_top with its slices at every corner and mode
# usage: scripts/flat_timing.sh SLICE_RESULTS TOP_RESULTS OUT  (env: FLAT_CORNERS, FLAT_MODES, FLAT_JOBS, THREADS)
set -uo pipefail

if [[ $# -ne 3 ]]; then
  echo "usage: $0 SLICE_RESULTS TOP_RESULTS OUT" >&2
  exit 2
fi
slice_results=$(realpath -m "$1")
top_results=$(realpath -m "$2")
out=$(realpath -m "$3")
root=$(cd "$(dirname "$0")/.." && pwd)
source "$root/scripts/log_problems.sh"
corners=${FLAT_CORNERS:-slow fast}
modes=${FLAT_MODES:-func shift}
threads=${THREADS:-4}
status=0

# Inputs
for pair in "psp_slice $slice_results" "psp_top $top_results"; do
  read -r design folder <<< "$pair"
  for file in 6_final.v 6_final.spef; do
    if [[ ! -s $folder/$file ]]; then
      echo "CHECK ${design}_$file FAIL missing $folder/$file"
      status=1
    fi
  done
  if [[ -s $folder/6_final.spef && $(grep -m 1 '^\*DESIGN ' "$folder/6_final.spef") != "*DESIGN \"$design\"" ]]; then
    echo "CHECK ${design}_spef_design FAIL $folder/6_final.spef is not the SPEF of $design"
    status=1
  fi
done
if [[ $status -ne 0 ]]; then
  echo "FLAT TIMING FAIL"
  exit 1
fi

# Each CHECK that a run must print, once
expected="slice_instances black_boxes unannotated_drivers partially_annotated_drivers unparsed_annotation_lines
constraint_problems setup_wns hold_wns boundary_slew_over sram_clock_pins untimed_clock_sinks inverted_clock_sinks
insertion_max skew"

# Runs
# FLAT_JOBS runs go side by side and share the THREADS.
parallel=${FLAT_JOBS:-1}
run_threads=$(( threads / parallel > 0 ? threads / parallel : 1 ))
for corner in $corners; do
  for mode in $modes; do
    run=$out/${corner}_$mode
    rm -rf "$run"
    mkdir -p "$run"
    while [[ $(jobs -rp | wc -l) -ge $parallel ]]; do
      wait -n
    done
    (
      FLAT_TOP_RESULTS=$top_results FLAT_SLICE_RESULTS=$slice_results FLAT_CORNER=$corner SIGNOFF_MODE=$mode \
        FLAT_OUT=$run TMPDIR=/tmp \
        timeout 1800 sta -no_init -no_splash -threads "$run_threads" -exit "$root/scripts/flat_timing.tcl" \
        > "$run/flat_timing.log" 2>&1
      echo $? > "$run/exit_code"
    ) &
  done
done
wait

# Results
for corner in $corners; do
  for mode in $modes; do
    run=$out/${corner}_$mode
    log=$run/flat_timing.log
    failed=0
    code=$(cat "$run/exit_code" 2>/dev/null || echo none)
    if [[ $code != 0 ]]; then
      echo "$corner $mode: sta exited with $code"
      failed=1
    fi
    # Every line is a figure, a check or a known note. The kit's Liberty gives warning 1212 on
    # every read; any other warning or error fails the run.
    if ! problems=$(log_problems "$log" "FLAT TIMING DONE" \
                      '^(FIGURE \S+ \S+|CHECK \S+ (PASS|FAIL) \S+ \S+)$' \
                      '^Warning 1212: \S+/platforms/asap7/lib/NLDM/\S+ line [0-9]+, timing group from output port\.$' \
                      '^(latest sink \S+, earliest sink \S+|(unannotated|partially annotated) driver \S+|untimed sink \S+|boundary slew \S+ [0-9.]+|unparsed annotation line: .*|constraint problem: .*)$'); then
      echo "$problems" | sed "s/^/$corner $mode: /"
      failed=1
    fi
    for name in $expected; do
      count=$(grep -c -E "^CHECK $name (PASS|FAIL) " "$log")
      if [[ $count -ne 1 ]]; then
        echo "$corner $mode: CHECK $name printed $count times"
        failed=1
      fi
    done
    if grep -q -E '^CHECK \S+ FAIL ' "$log"; then
      failed=1
    fi

    grep -E '^(FIGURE|CHECK) ' "$log" | sed -E "s/^(FIGURE|CHECK) /\1 ${corner}_${mode}_/"
    if [[ $failed -ne 0 ]]; then
      echo "CHECK ${corner}_${mode} FAIL see $log"
      status=1
    else
      echo "CHECK ${corner}_${mode} PASS"
    fi
  done
done

if [[ $status -ne 0 ]]; then
  echo "FLAT TIMING FAIL"
  exit 1
fi
echo "FLAT TIMING PASS"
