# Sourced by the own checks' wrappers. A run's log must show that its script ended, and every line
# must match one of the caller's patterns (its figures, checks and the tools' known notes).
# usage: log_problems LOG DONE_LINE PATTERN ...  prints each problem and returns 1 if there is any
log_problems() {
  local log=$1
  local done_line=$2
  shift 2
  local problems=0
  if ! grep -qx "$done_line" "$log"; then
    echo "the script did not finish, see $log"
    problems=1
  fi
  local unknown
  unknown=$(grep -v -x -F "$done_line" "$log")
  local pattern
  for pattern in "$@"; do
    unknown=$(grep -v -E "$pattern" <<< "$unknown")
  done
  if [[ -n $unknown ]]; then
    echo "unexpected output in $log:"
    head -n 20 <<< "$unknown" | sed 's/^/  /'
    problems=1
  fi
  return $problems
}
