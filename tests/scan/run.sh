#!/bin/bash
# Scan shift simulation of a level's gate netlist, held to its chain file
# usage: tests/scan/run.sh LEVEL NETLIST CHAINS [BLOCK_NETLIST BLOCK_CHAINS]
# NETLIST is an .odb or a Verilog netlist; psp_top also needs the slice's netlist and chain file.
# SCAN_CASE names a Tcl file from tests/cases that alters the database first, SCAN_WORK the build
# folder. Exit status 2 means that the run could not be made.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)

cannot_run() {
  echo "SCAN ERROR: $*"
  exit 2
}

if [[ $# -ne 3 && $# -ne 5 ]]; then
  echo "usage: tests/scan/run.sh LEVEL NETLIST CHAINS [BLOCK_NETLIST BLOCK_CHAINS]" >&2
  exit 2
fi
level=$1
netlist=$(realpath -ms "$2")
chain_file=$(realpath -ms "$3")
block_netlist=""
block_chain_file=""
if [[ $# -eq 5 ]]; then
  block_netlist=$(realpath -ms "$4")
  block_chain_file=$(realpath -ms "$5")
fi
case $level in
  psp_slice) [[ -z $block_netlist ]] || cannot_run "psp_slice has no block" ;;
  psp_top)   [[ -n $block_netlist ]] || cannot_run "psp_top needs the slice's netlist and chain file" ;;
  *)         cannot_run "unknown level $level" ;;
esac
case_file=${SCAN_CASE:+$(realpath -ms "$SCAN_CASE")}
for file in "$netlist" "$chain_file" $block_netlist $block_chain_file $case_file; do
  [[ -f $file ]] || cannot_run "missing $file"
done

work=$(realpath -ms "${SCAN_WORK:-$root/build/scan/$level}")
[[ $work != / && $work != "$root" ]] || cannot_run "SCAN_WORK may not be $work"
rm -rf "$work"
mkdir -p "$work"
cd "$work"
start=$SECONDS

# Netlists
# A database is written out as it stands, less its physical cells; a case alters it first.
write_netlist() {
  local database=$1
  local output=$2
  local alteration=$3
  {
    echo "read_db {$database}"
    if [[ -n $alteration ]]; then
      echo "puts {altered by $alteration}"
      echo "source {$alteration}"
    fi
    cat "$root/tests/scan/write_netlist.tcl"
  } > "$output.tcl"
  NETLIST_FILE=$output timeout 300 openroad -exit -no_init -threads 4 "$output.tcl" > "$output.log" 2>&1 \
    || cannot_run "openroad could not write $output (see $work/$output.log)"
}

if [[ $netlist == *.odb ]]; then
  write_netlist "$netlist" level.v "$case_file"
  netlist=$work/level.v
elif [[ -n $case_file ]]; then
  cannot_run "SCAN_CASE needs a database, not $netlist"
fi
if [[ $block_netlist == *.odb ]]; then
  write_netlist "$block_netlist" block.v ""
  block_netlist=$work/block.v
fi

# Chain lengths from the chain files
# Each file lists chain, position and flop; positions must run from 0 without a gap.
chain_lengths() {
  awk -F'\t' '
    /^#/ || $1 == "chain" { next }
    NF < 4 { print "bad line " NR ": " $0; bad = 1; next }
    {
      if ($2 != count[$1] + 0) { print "chain " $1 " position " $2 " out of order"; bad = 1 }
      count[$1]++
    }
    END { for (chain in count) print chain, count[chain]; exit bad }
  ' "$1"
}

chains=$(sed -n 's/^\s*input \[\([0-9]*\):0\] scan_in;.*/\1/p' "$netlist" | head -n 1)
[[ -n $chains ]] || cannot_run "no scan_in port in $netlist"
chains=$((chains + 1))

declare -A expected
chain_lengths "$chain_file" > own_chains.txt || cannot_run "unreadable chain file (see $work/own_chains.txt)"
while read -r chain length; do
  expected[$chain]=$length
done < own_chains.txt
own_flops=$(awk '{sum += $2} END {print sum + 0}' own_chains.txt)
if [[ -n $block_chain_file ]]; then
  chain_lengths "$block_chain_file" > block_chains.txt || cannot_run "unreadable chain file (see $work/block_chains.txt)"
  for slice in 0 1 2 3; do
    while read -r chain length; do
      [[ -z ${expected[$((8 * slice + chain))]:-} ]] || cannot_run "chain $((8 * slice + chain)) is in both chain files"
      expected[$((8 * slice + chain))]=$length
    done < block_chains.txt
  done
  block_flops=$(awk '{sum += $2} END {print sum + 0}' block_chains.txt)
fi

longest=0
for length in "${expected[@]}"; do
  if (( length > longest )); then
    longest=$length
  fi
done
depth=$((longest + 32))

# Every scan flop of a netlist must stand in its chain file
failures=0
count_flops() {
  grep -cE '^\s*SDF[A-Za-z0-9]*_ASAP7_75t_[A-Z]+\s' "$1" || true
}
flops=$(count_flops "$netlist")
if [[ $flops -ne $own_flops ]]; then
  echo "FAIL $level has $flops scan flops, its chain file lists $own_flops"
  failures=$((failures + 1))
fi
if [[ -n $block_netlist ]]; then
  flops=$(count_flops "$block_netlist")
  if [[ $flops -ne $block_flops ]]; then
    echo "FAIL psp_slice has $flops scan flops, its chain file lists $block_flops"
    failures=$((failures + 1))
  fi
fi

# Build and run
"$root/tests/scan/cell_models.sh" shift cells.v || cannot_run "no cell models"
defines="-DSCAN_CHAINS=$chains -DSCAN_DEPTH=$depth"
if [[ $level == psp_top ]]; then
  defines="$defines -DSCAN_TOP"
fi
timeout 600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-SPECIFYIGN $defines \
  --top-module scan_shift_tb --Mdir obj -o scan_tb -j 4 --output-split 20000 \
  "$root/tests/scan/scan_shift_tb.sv" "$netlist" $block_netlist cells.v \
  "$root"/tb/sram/psp_sram_model.v "$root"/tb/sram/fake*.v > build.log 2>&1 \
  || cannot_run "Verilator build failed or timed out (see $work/build.log)"
timeout 300 obj/scan_tb > run.log 2>&1 || cannot_run "simulation failed or timed out (see $work/run.log)"
grep -q "^SCAN DONE $chains chains" run.log || cannot_run "simulation did not finish (see $work/run.log)"

# Compare
printf '%-6s %-8s %-9s %-9s %s\n' chain file measured inverted result
for ((chain = 0; chain < chains; chain++)); do
  line=$(grep "^SCAN chain $chain " run.log || true)
  [[ -n $line && $line != *$'\n'* ]] || cannot_run "no single result for chain $chain"
  want=${expected[$chain]:-none}
  if [[ $line =~ length\ ([0-9]+)\ inverted\ ([01])\ mismatches\ ([0-9]+)\ unknown\ ([0-9]+)$ ]]; then
    length=${BASH_REMATCH[1]}
    inverted=${BASH_REMATCH[2]}
    mismatches=${BASH_REMATCH[3]}
    result=ok
    if [[ $want == none ]]; then
      result="FAIL not in the chain file"
    elif [[ $length -ne $want ]]; then
      result="FAIL length differs"
    elif [[ $inverted -ne $((length % 2)) ]]; then
      result="FAIL polarity"
    elif [[ $mismatches -ne 0 || ${BASH_REMATCH[4]} -ne 0 ]]; then
      result="FAIL $mismatches bits wrong"
    fi
    printf '%-6s %-8s %-9s %-9s %s\n' "$chain" "$want" "$length" "$inverted" "$result"
  elif [[ $line =~ ^SCAN\ chain\ $chain\ (.*)$ ]]; then
    result="FAIL ${BASH_REMATCH[1]}"
    printf '%-6s %-8s %-9s %-9s %s\n' "$chain" "$want" - - "$result"
  else
    cannot_run "unparsed line: $line"
  fi
  [[ $result == ok ]] || failures=$((failures + 1))
done
for chain in "${!expected[@]}"; do
  if (( chain >= chains )); then
    echo "FAIL chain $chain of the chain file has no scan port"
    failures=$((failures + 1))
  fi
done

echo "$level: $chains chains, longest $longest in the chain file, $((SECONDS - start)) s"
if [[ $failures -ne 0 ]]; then
  echo "SCAN FAIL: $failures"
  exit 1
fi
echo "SCAN PASS"
