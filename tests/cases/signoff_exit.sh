#!/bin/bash
# Stand-in for the sign-off command in check-signoff-status: exits with the status that
# SIGNOFF_CASE_SLICE or SIGNOFF_CASE_TOP gives for the level named in its arguments.
case "$*" in
  *psp_slice.toml*) status=$SIGNOFF_CASE_SLICE ;;
  *psp_top.toml*)   status=$SIGNOFF_CASE_TOP ;;
  *)                echo "signoff_exit.sh: no level in '$*'" >&2; exit 2 ;;
esac
if [ "$status" -eq 0 ]; then echo "SIGNOFF PASS (stand-in)"; else echo "SIGNOFF FAIL (stand-in)"; fi
exit "$status"
