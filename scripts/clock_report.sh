#!/bin/bash
# Clock arrival at every register and SRAM clock pin of a routed level, at the slow and fast corners,
# against the level's insertion and skew budgets
# usage: scripts/clock_report.sh LEVEL ODB SPEF OUT LIMIT_PS SKEW_PS  (env: THREADS)
set -uo pipefail

if [[ $# -ne 6 ]]; then
  echo "usage: $0 LEVEL ODB SPEF OUT LIMIT_PS SKEW_PS" >&2
  exit 2
fi
level=$1
odb=$(realpath -m "$2")
spef=$(realpath -m "$3")
out=$(realpath -m "$4")
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
status=0

for file in "$odb" "$spef"; do
  if [[ ! -s $file ]]; then
    echo "CHECK inputs FAIL missing $file"
    exit 1
  fi
done

for corner in slow fast; do
  log=$out/clock_$corner.log
  PSP_ROOT=$root CLOCK_DB=$odb CLOCK_SPEF=$spef CLOCK_LEVEL=$level CLOCK_CORNER=$corner \
    CLOCK_LIMIT_PS=$5 CLOCK_SKEW_PS=$6 CLOCK_OUT=$out/arrivals_$corner.tsv \
    timeout 1800 openroad -exit -no_init -threads "${THREADS:-2}" "$root/scripts/clock_report.tcl" > "$log" 2>&1
  run=$?
  grep -E "^(register|sram|all) |^CHECK" "$log"
  # Two CHECK lines are the proof of a whole run; a crash or a time-out leaves fewer.
  if [[ $run -ne 0 && $run -ne 1 ]] || [[ $(grep -c "^CHECK clock_" "$log") -ne 2 ]]; then
    echo "CHECK run FAIL clock_report.tcl at the $corner corner ended with status $run (see $log)"
    status=1
  elif [[ $run -ne 0 ]]; then
    status=1
  fi
done
exit $status
