#!/bin/bash
# Bad input for scripts/flat_timing.sh: a slice results folder whose SPEF lacks one inner net, so each
# of the four instances has one driver without parasitics
# usage: tests/cases/flat_timing_dropped_net.sh SLICE_RESULTS CASE_FOLDER
set -euo pipefail

slice=$(realpath "$1")
case_folder=$2
rm -rf "$case_folder"
mkdir -p "$case_folder"
ln -s "$slice/6_final.v" "$case_folder/6_final.v"

# The first net with a driver, a load and no port is left out.
awk '
  /^\*D_NET / { inside = 1; block = ""; ports = 0; pins = 0 }
  inside { block = block $0 "\n"; if ($1 == "*P") ports++; if ($1 == "*I") pins++ }
  !inside { print }
  inside && $1 == "*END" {
    inside = 0
    if (!dropped && ports == 0 && pins >= 2) {
      dropped = 1
      split(block, lines, "\n")
      print "left out " lines[1] > "/dev/stderr"
    } else {
      printf "%s", block
    }
  }
' "$slice/6_final.spef" > "$case_folder/6_final.spef"
