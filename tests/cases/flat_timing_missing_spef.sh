#!/bin/bash
# Bad input for scripts/flat_timing.sh: the slice's netlist without its SPEF, which must fail the run
# usage: tests/cases/flat_timing_missing_spef.sh SLICE_RESULTS TOP_RESULTS WORK
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -m "$3")
rm -rf "$work"
mkdir -p "$work/slice"
ln -s "$(realpath "$1")/6_final.v" "$work/slice/6_final.v"

FLAT_CORNERS=slow FLAT_MODES=func "$root/scripts/flat_timing.sh" "$work/slice" "$2" "$work/out" | tee "$work/flat_timing.out"
status=${PIPESTATUS[0]}
if [[ $status -ne 0 ]] && grep -q "^CHECK psp_slice_6_final.spef FAIL " "$work/flat_timing.out"; then
  echo "CASE flat_timing_missing_spef PASS: the run failed on the missing SPEF"
  exit 0
fi
echo "CASE flat_timing_missing_spef FAIL: the run exited with $status"
exit 1
