#!/bin/bash
# usage: scripts/layout_rules.sh ODB LEVEL [NAME=VALUE ...]
# Passes only when the four rules and the two targets all print PASS; a crash, a time-out or a
# missing line fails.
set -uo pipefail

if [[ $# -lt 2 ]]; then
  echo "usage: $0 ODB LEVEL [NAME=VALUE ...]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
export LAYOUT_RULES_ODB=$1
export LAYOUT_RULES_LEVEL=$2
shift 2
export LAYOUT_RULES_SETTINGS="$*"

output=$(timeout 900 openroad -exit -no_init -no_splash -threads 1 "$root/scripts/layout_rules.tcl" 2>&1)
status=$?
echo "$output"

expected="RULE:reserved_tracks RULE:trunk_layers RULE:padding RULE:supply_straps TARGET:slvt_pct TARGET:utilization_pct"
found=$(echo "$output" | awk '/^(RULE|TARGET) [a-z_]+ (PASS|FAIL) [^ ]+ [^ ]+$/ {print $1 ":" $2}' | xargs)
passed=$(echo "$output" | awk '/^(RULE|TARGET) [a-z_]+ PASS [^ ]+ [^ ]+$/ {print $1 ":" $2}' | xargs)

if [[ $found != "$expected" ]]; then
  echo "layout_rules: FAIL (lines printed: ${found:-none}; openroad exit status $status)"
  exit 1
fi
if [[ $passed != "$expected" ]]; then
  echo "layout_rules: FAIL"
  exit 1
fi
if [[ $status -ne 0 ]]; then
  echo "layout_rules: FAIL (openroad exit status $status)"
  exit 1
fi
echo "layout_rules: PASS"
