#!/bin/bash
# Static drop of a level's grid with each macro's current at the grid's vias onto its supply pins
# usage: scripts/ir_spread.sh LEVEL RESULTS SIGNOFF OUT [BLOCK BLOCK_SIGNOFF ...]  (env: IR_SPREAD, IR_FEED_PITCH, THREADS)
#
# SIGNOFF is the level's sign-off run folder, which gives each instance's power; a hardened BLOCK
# (a master's name) draws the power of its own run in BLOCK_SIGNOFF. The limit is the level's
# share of the drop in signoff/LEVEL.limits.toml.
set -uo pipefail

if [[ $# -lt 4 || $(( $# % 2 )) -ne 0 ]]; then
  echo "usage: $0 LEVEL RESULTS SIGNOFF OUT [BLOCK BLOCK_SIGNOFF ...]" >&2
  exit 2
fi
level=$1
results=$(realpath -m "$2")
signoff=$(realpath -m "$3")
out=$(realpath -m "$4")
shift 4
root=$(cd "$(dirname "$0")/.." && pwd)
source "$root/scripts/log_problems.sh"
limits=$root/signoff/$level.limits.toml
platform=$FLOW_HOME/platforms/asap7
status=0

# Inputs
for file in "$results/6_final.odb" "$signoff/power/instances.tsv" "$limits"; do
  if [[ ! -s $file ]]; then
    echo "CHECK inputs FAIL missing $file"
    status=1
  fi
done
block_mw=""
while [[ $# -gt 0 ]]; do
  report=$(realpath -m "$2")/report.json
  if [[ ! -s $report ]]; then
    echo "CHECK inputs FAIL missing $report"
    status=1
  else
    block_mw="$block_mw $1 $(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' "$report")"
  fi
  shift 2
done
if [[ $status -ne 0 ]]; then
  echo "IR SPREAD FAIL"
  exit 1
fi

# Figures from the limits and the typical corner's Liberty
read -r limit macro_mw < <(python3 - "$limits" <<'EOF'
import sys, tomllib
limits = tomllib.load(open(sys.argv[1], "rb"))
macros = " ".join(f"{name} {mw}" for name, mw in limits["power"]["macro_mw"].items())
print(limits["limits"]["ir_drop_pct"], macros)
EOF
)
volts=$(zcat -f "$platform"/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_*.lib* | sed -n 's/^ *nom_voltage *: *\([0-9.]*\) *;.*/\1/p' | head -n 1)
for figure in limit macro_mw volts; do
  if [[ -z ${!figure} ]]; then
    echo "CHECK inputs FAIL no $figure"
    echo "IR SPREAD FAIL"
    exit 1
  fi
done

# Run
rm -rf "$out"
mkdir -p "$out"
log=$out/ir_spread.log
IR_ODB=$results/6_final.odb IR_POWER=$signoff/power/instances.tsv IR_MACRO_MW=$macro_mw IR_BLOCK_MW=$block_mw \
  IR_VOLTS=$volts IR_OUT=$out \
  timeout 3600 openroad -exit -no_init -threads "${THREADS:-2}" "$root/scripts/ir_spread.tcl" > "$log" 2>&1
code=$?
if [[ $code -ne 0 ]]; then
  echo "CHECK run FAIL openroad exited with $code, see $log"
  status=1
fi

# Every line is a figure, a check, the solver's report or a known note.
if ! problems=$(log_problems "$log" "IR SPREAD DONE" \
                  '^(FIGURE \S+ \S+|CHECK \S+ (PASS|FAIL) .*)$' \
                  '^(OpenROAD |Features included|This program is licensed|Components of this program)' \
                  '^\[INFO (ODB-0227|ODB-0128|ORD-0030|PSM-0040)\]' \
                  '^(#+|#+ IR report #+|#+ EM analysis #+|Net +: \S+|Corner +: \S+|Total power +: .*|Supply voltage +: .*|Worstcase voltage: .*|Average voltage +: .*|Average IR drop +: .*|Worstcase IR drop: .*|Percentage drop +: .*)$'); then
  echo "$problems" | sed 's/^/CHECK output FAIL /'
  status=1
fi
if grep -q -E '^CHECK \S+ FAIL' "$log"; then
  status=1
fi
grep -E '^(FIGURE|CHECK) ' "$log"

# Judgement
for net in VDD VSS; do
  drop=$(sed -n "s/^FIGURE ${net}_drop_pct \(\S*\)$/\1/p" "$log")
  if [[ -z $drop ]]; then
    echo "CHECK ${net}_drop FAIL no figure"
    status=1
  elif python3 -c 'import sys; sys.exit(0 if float(sys.argv[1]) <= float(sys.argv[2]) else 1)' "$drop" "$limit"; then
    echo "CHECK ${net}_drop PASS $drop $limit"
  else
    echo "CHECK ${net}_drop FAIL $drop $limit"
    status=1
  fi
done

if [[ $status -ne 0 ]]; then
  echo "IR SPREAD FAIL"
  exit 1
fi
echo "IR SPREAD PASS"
