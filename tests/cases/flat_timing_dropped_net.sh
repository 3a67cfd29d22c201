#!/bin/bash
# Bad input for scripts/flat_timing.sh: the slice's SPEF without one of its inner nets, so each of the
# four instances has one driver without parasitics, which must fail the run
# usage: tests/cases/flat_timing_dropped_net.sh SLICE_RESULTS TOP_RESULTS WORK
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
slice=$(realpath "$1")
work=$(realpath -m "$3")
rm -rf "$work"
mkdir -p "$work/slice"
ln -s "$slice/6_final.v" "$work/slice/6_final.v"

# The first net with a driver and a load and no port is left out.
awk '
  /^\*D_NET / { inside = 1; block = ""; ports = 0; pins = 0 }
  inside { block = block $0 "\n"; if ($1 == "*P") ports++; if ($1 == "*I") pins++ }
  !inside { print }
  inside && $1 == "*END" {
    inside = 0
    if (!dropped && ports == 0 && pins >= 2) { dropped = 1; split(block, first, "\n"); print "dropped " first[1] > "/dev/stderr" }
    else printf "%s", block
  }
' "$slice/6_final.spef" > "$work/slice/6_final.spef"

FLAT_CORNERS=slow FLAT_MODES=func "$root/scripts/flat_timing.sh" "$work/slice" "$2" "$work/out" | tee "$work/flat_timing.out"
status=${PIPESTATUS[0]}
if [[ $status -ne 0 ]] && grep -q "^CHECK slow_func_unannotated_drivers FAIL 4 " "$work/flat_timing.out"; then
  echo "CASE flat_timing_dropped_net PASS: the run failed on the four unannotated drivers"
  exit 0
fi
echo "CASE flat_timing_dropped_net FAIL: the run exited with $status"
exit 1
