#!/bin/bash
# usage: scripts/check_summary.sh NAME ...
# Prints the status of each named check and fails when any failed or left no status.
failed=0
for name in "$@"; do
  file=build/checks/$name.status
  if [[ ! -f $file ]]; then
    printf '%-24s %s\n' "$name" "NO STATUS"
    failed=1
  elif [[ $(cat "$file") != 0 ]]; then
    printf '%-24s %s\n' "$name" "FAIL (exit status $(cat "$file"))"
    failed=1
  else
    printf '%-24s %s\n' "$name" "PASS"
  fi
done
exit $failed
