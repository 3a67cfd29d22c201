#!/bin/bash
# Four-state reset simulation (Icarus) of a level's RTL or gate netlist
# usage: tests/reset_x/run.sh LEVEL [NETLIST [BLOCK_NETLIST]]
# Without a netlist the RTL comes from the level's design description. NETLIST is an .odb or a
# Verilog netlist; psp_top's also needs the slice's. RESET_X_CASE names a bad input from
# tests/cases (a .sv file that stands in for the RTL file of the same module, or a .args file of
# bench plusargs), RESET_X_WORK the build folder. Exit status 2 means that the run could not be made.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)

cannot_run() {
  echo "RESET_X ERROR: $*"
  exit 2
}

if [[ $# -lt 1 || $# -gt 3 ]]; then
  echo "usage: tests/reset_x/run.sh LEVEL [NETLIST [BLOCK_NETLIST]]" >&2
  exit 2
fi
level=$1
netlist=${2:+$(realpath -ms "$2")}
block_netlist=${3:+$(realpath -ms "$3")}
case_file=${RESET_X_CASE:+$(realpath -ms "$RESET_X_CASE")}
case $level in
  psp_slice) design=$root/designs/psp_slice.json
             defines=""
             [[ -z $block_netlist ]] || cannot_run "psp_slice has no block" ;;
  psp_top)   design=$root/design.json
             defines="-DRESET_X_TOP"
             [[ -z $netlist || -n $block_netlist ]] || cannot_run "psp_top's netlist needs the slice's too" ;;
  *)         cannot_run "unknown level $level" ;;
esac
for file in "$design" $netlist $block_netlist $case_file; do
  [[ -f $file ]] || cannot_run "missing $file"
done

work=$(realpath -ms "${RESET_X_WORK:-$root/build/reset_x/$level${netlist:+_gate}}")
[[ $work != / && $work != "$root" ]] || cannot_run "RESET_X_WORK may not be $work"
rm -rf "$work"
mkdir -p "$work"
cd "$work"
start=$SECONDS

write_netlist() {
  printf 'read_db {%s}\n' "$1" | cat - "$root/tests/scan/write_netlist.tcl" > "$2.tcl"
  NETLIST_FILE=$2 timeout 300 openroad -exit -no_init -threads 4 "$2.tcl" > "$2.log" 2>&1 \
    || cannot_run "openroad could not write $2 (see $work/$2.log)"
}

# Sources
plusargs=()
replaced=""
if [[ $case_file == *.args ]]; then
  mapfile -t plusargs < <(grep -v '^\s*\(#\|$\)' "$case_file")
  echo "bench plusargs from $case_file: ${plusargs[*]}"
elif [[ $case_file == *.sv ]]; then
  [[ -z $netlist ]] || cannot_run "a .sv case replaces RTL, not a netlist"
  module=$(sed -n 's/^\s*module\s\+\([A-Za-z0-9_]\+\).*/\1/p' "$case_file" | head -n 1)
  [[ -n $module ]] || cannot_run "no module in $case_file"
  replaced=$(grep -l "^\s*module\s\+$module\b" "$root"/rtl/*/*.sv || true)
  [[ -n $replaced ]] || cannot_run "no RTL file defines $module"
  echo "$replaced replaced by $case_file"
elif [[ -n $case_file ]]; then
  cannot_run "unknown kind of case $case_file"
fi

sources=()
if [[ -z $netlist ]]; then
  mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
  [[ ${#files[@]} -gt 0 ]] || cannot_run "no RTL files in $design"
  for file in "${files[@]}"; do
    if [[ $root/$file -ef $replaced ]]; then
      sources+=("$case_file")
    else
      sources+=("$root/$file")
    fi
  done
else
  if [[ $netlist == *.odb ]]; then
    write_netlist "$netlist" level.v
    netlist=$work/level.v
  fi
  sources+=("$netlist")
  if [[ $block_netlist == *.odb ]]; then
    write_netlist "$block_netlist" block.v
    block_netlist=$work/block.v
  fi
  [[ -z $block_netlist ]] || sources+=("$block_netlist")
  "$root/tests/scan/cell_models.sh" icarus cells.v || cannot_run "no cell models"
  sources+=("$work/cells.v")
fi

# Build and run
# Icarus apologises for two things that do not change the result here: processes sensitive to
# a whole vector where one bit would do, and specify paths, which are not read. Any other
# apology fails the run.
timeout 300 iverilog -g2012 $defines -s reset_x_tb -I"$root/rtl/common" -o bench.vvp \
  "$root/tests/reset_x/reset_x_tb.sv" "${sources[@]}" "$root"/tb/sram/*.v > build.log 2>&1 \
  || cannot_run "Icarus build failed or timed out (see $work/build.log)"
if grep -i "sorry" build.log | grep -v "constant selects in always_\* processes" \
     | grep -qv "ifnone with an edge-sensitive path"; then
  cannot_run "Icarus left out a construct (see $work/build.log)"
fi
timeout 300 vvp -n bench.vvp "${plusargs[@]}" > run.log 2>&1 \
  || cannot_run "simulation failed or timed out (see $work/run.log)"

grep -E "^(UNKNOWN|in_ready|RESET_X)" run.log | head -n 50
echo "$level${netlist:+ gate netlist}: $((SECONDS - start)) s"
if grep -q "^RESET_X PASS" run.log; then
  exit 0
fi
grep -q "^RESET_X FAIL" run.log || cannot_run "simulation did not finish (see $work/run.log)"
exit 1
