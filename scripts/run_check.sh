#!/bin/bash
# usage: scripts/run_check.sh NAME COMMAND [ARGUMENT ...]
# Runs one of the project's own checks, keeps its output in build/checks/NAME.log and its exit
# status in build/checks/NAME.status, and returns 0 so that the checks after it still run.
name=$1
shift
mkdir -p build/checks
rm -f "build/checks/$name.status"
"$@" > "build/checks/$name.log" 2>&1
status=$?
echo "$status" > "build/checks/$name.status"
tail -n 3 "build/checks/$name.log"
echo "$name: exit status $status"
exit 0
