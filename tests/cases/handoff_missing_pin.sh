#!/bin/bash
# Bad input for scripts/handoff_check.sh: the slice's views from its flow results, with in_valid
# left out of the LEF abstract
# usage: tests/cases/handoff_missing_pin.sh SLICE_RESULTS OUT
set -euo pipefail

results=$(realpath "$1")
out=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
rm -rf "$out"
mkdir -p "$out"

# The flow's own views under the hand-off's names
ln -s "$results/6_final.odb" "$out/psp_slice.odb"
ln -s "$results/6_final.gds" "$out/psp_slice.gds"
ln -s "$results/6_final.v" "$out/psp_slice.v"
for corner in slow typical fast; do
  ln -s "$results/psp_slice_$corner.lib" "$out/psp_slice_$corner.lib"
  ln -s "$results/6_final.spef" "$out/psp_slice_$corner.spef"
done
for mode in func shift; do
  printf 'set ::SIGNOFF_MODE %s\nsource %s\n' $mode "$root/constraints/psp_slice.sdc" > "$out/psp_slice_$mode.sdc"
done
PIN_ORDER_ODB=$results/6_final.odb PIN_ORDER_LEVEL=psp_slice PIN_ORDER_OUT=$out/psp_slice.pins \
  openroad -exit -no_init -no_splash -threads 1 "$root/scripts/pin_order.tcl" > "$out/pin_order.log" 2>&1

# The abstract without in_valid
awk '/^  PIN in_valid$/ {skip = 1} !skip {print} skip && /^  END in_valid$/ {skip = 0}' \
  "$results/psp_slice.lef" > "$out/psp_slice.lef"
if grep -q "PIN in_valid" "$out/psp_slice.lef" || ! grep -q "PIN in_ready" "$out/psp_slice.lef"; then
  echo "handoff_missing_pin: in_valid could not be taken out of the LEF" >&2
  exit 1
fi
echo "handoff_missing_pin: $out holds the slice's views, in_valid missing from the LEF"
