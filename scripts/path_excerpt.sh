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
  # The report holds a path for each group; the least slack of them is the worst.
  read -r slack state start end < <(awk '/^Startpoint:/ {start = $2} /^Endpoint:/ {end = $2}
    /slack \(/ {if (!found || $1 + 0 < worst + 0) {worst = $1; line = $1 " " $3 " " start " " end; found = 1}}
    END {if (found) print line}' "$report")
  [[ -n ${end:-} ]] || { echo "path_excerpt: $report has no path" >&2; exit 1; }
  printf '%-6s %-3s %-6s %-22s %s -> %s\n' "$mode" "$corner" "$check" "$slack $state" "$start" "$end"
done
