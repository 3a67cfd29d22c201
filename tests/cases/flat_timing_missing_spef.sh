#!/bin/bash
# Bad input for scripts/flat_timing.sh: a slice results folder with the netlist and no SPEF
# usage: tests/cases/flat_timing_missing_spef.sh SLICE_RESULTS CASE_FOLDER
set -euo pipefail

slice=$(realpath "$1")
case_folder=$2
rm -rf "$case_folder"
mkdir -p "$case_folder"
ln -s "$slice/6_final.v" "$case_folder/6_final.v"
