#!/bin/bash
# usage: scripts/handoff_check.sh DIR LEVEL [SLICE_HANDOFF]
# Reads every hand-off view of one level in DIR back once and fails when one cannot be read, does
# not match the others, or makes the tool warn. The top's netlist and models need the slice's
# hand-off folder.
set -uo pipefail

if [[ $# -lt 2 ]]; then
  echo "usage: $0 DIR LEVEL [SLICE_HANDOFF]" >&2
  exit 2
fi
dir=$(realpath "$1")
level=$2
slice_handoff=${3:+$(realpath "$3")}
root=$(cd "$(dirname "$0")/.." && pwd)
if [[ $level == psp_top && -z $slice_handoff ]]; then
  echo "handoff_check: the top needs the slice's hand-off folder" >&2
  exit 2
fi
source "$root/scripts/handoff_settings.sh"
if [[ -n $settings_missing ]]; then
  echo "handoff_check: FAIL (flow files missing:$settings_missing)"
  exit 1
fi

logs=$(mktemp -d)
trap 'rm -rf "$logs"' EXIT
: > "$logs/start.log"
expected="database lef_database pins gds lef liberty_slow netlist spef_slow liberty_typical spef_typical"
expected+=" liberty_fast spef_fast sdc_func sdc_shift"

# Every view present
views="$level.odb $level.gds $level.lef $level.v $level.pins"
for corner in slow typical fast; do
  views+=" ${level}_$corner.lib ${level}_$corner.spef"
done
views+=" ${level}_func.sdc ${level}_shift.sdc"
missing=""
for view in $views; do
  [[ -s $dir/$view ]] || missing+=" $view"
done

session() {
  local name=$1
  shift
  env HANDOFF_LEVEL="$level" HANDOFF_DIR="$dir" HANDOFF_LEFS="$lefs" "$@" \
    timeout 1800 openroad -exit -no_init -no_splash -threads 1 "$root/scripts/handoff_check.tcl" > "$logs/$name.log" 2>&1
  echo "session $name: exit status $?" >> "$logs/$name.log"
}

if [[ -z $missing ]]; then
  session database HANDOFF_STEP=database
  for corner in slow typical fast; do
    session $corner HANDOFF_STEP=corner HANDOFF_CORNER=$corner HANDOFF_LIBS="${libs[$corner]}"
  done
  for mode in func shift; do
    session $mode HANDOFF_STEP=mode HANDOFF_MODE=$mode HANDOFF_LIBS="${libs[slow]}"
  done

  # The layout as streamed: one top cell, named after the level. How far it
  # reaches past the abstract's outline is given for information.
  "${PYTHON_EXE:-python3}" - "$dir/$level.gds" "$level" "$dir/$level.lef" > "$logs/gds.log" 2>&1 <<'EOF'
import re
import sys
import klayout.db

gds, level, lef = sys.argv[1:4]
layout = klayout.db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
box = layout.top_cell().dbbox() if len(tops) == 1 else None
passed = tops == [level] and box is not None and not box.empty()
detail = f"top cell {', '.join(tops)}"
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", open(lef).read(), re.M)
if box is not None and size:
    width, height = float(size.group(1)), float(size.group(2))
    beyond = [max(0.0, -box.left), max(0.0, -box.bottom), max(0.0, box.right - width), max(0.0, box.top - height)]
    detail += f", {box.width():.3f} x {box.height():.3f} um"
    detail += ", within the LEF outline" if max(beyond) < 0.0005 else \
        ", past the LEF outline by {:.3f} (west) {:.3f} (south) {:.3f} (east) {:.3f} (north) um".format(*beyond)
print(f"VIEW gds {'PASS' if passed else 'FAIL'} {detail}")
EOF
  echo "session gds: exit status $?" >> "$logs/gds.log"
fi

# Verdicts
# A view fails on its own check, or on any warning or error that the tool
# printed while reading it.
cat "$logs"/*.log > "$logs/all"
failed=0
for view in $expected; do
  line=$(grep -m1 "^VIEW $view " "$logs/all")
  warnings=$(awk -v view="$view" '$0 == "VIEW-BEGIN " view {inside = 1; next} $0 == "VIEW-END " view {inside = 0}
    inside && /^(\[WARNING|\[ERROR|Error)/ {print}' "$logs/all")
  if [[ -z $line ]]; then
    echo "VIEW $view FAIL not read"
    failed=1
  elif [[ -n $warnings ]]; then
    echo "VIEW $view FAIL $(echo "$warnings" | wc -l) warnings or errors while reading it"
    echo "$warnings" | head -n 5 | sed 's/^/      /'
    failed=1
  else
    echo "$line"
    [[ $line == "VIEW $view PASS"* ]] || failed=1
  fi
done
grep -h "^      " "$logs"/*.log | head -n 20
if grep -h "^session .*exit status [^0]" "$logs"/*.log; then
  failed=1
fi
if [[ -n $missing ]]; then
  echo "handoff_check: $level: missing views:$missing"
  failed=1
fi
if [[ $failed -ne 0 ]]; then
  echo "handoff_check: $level: FAIL"
  exit 1
fi
echo "handoff_check: $level: PASS"
