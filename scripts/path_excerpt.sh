#!/bin/bash
# usage: scripts/path_excerpt.sh SIGNOFF_OUT
# Prints the worst setup and hold path of each mode and corner of a sign-off run as start, end and
# slack, for the records in runs/.
set -euo pipefail
out=$1
echo "# Worst paths of each mode and corner, from $(basename "$out")'s timing reports; written by scripts/path_excerpt.sh"
for report in "$out"/timing/*/*/setup.rpt "$out"/timing/*/*/hold.rpt; do
  [[ -f $report ]] || { echo "path_excerpt: no report $report" >&2; exit 1; }
  corner=$(basename "$(dirname "$report")")
  mode=$(basename "$(dirname "$(dirname "$report")")")
  check=$(basename "$report" .rpt)
  start=$(awk '/^Startpoint:/ {print $2; exit}' "$report")
  end=$(awk '/^Endpoint:/ {print $2; exit}' "$report")
  slack=$(awk '/slack \(/ {print $1, $3; exit}' "$report")
  [[ -n $start && -n $end && -n $slack ]] || { echo "path_excerpt: $report has no path" >&2; exit 1; }
  printf '%-6s %-3s %-6s %-22s %s -> %s\n' "$mode" "$corner" "$check" "$slack" "$start" "$end"
done
