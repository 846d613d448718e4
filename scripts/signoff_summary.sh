#!/usr/bin/env bash
# Verdict table of make signoff's steps: signoff_summary.sh STEPS_DIR STEP...
# A step passes on exit status 0; the signoff step also needs SIGNOFF PASS in its log, since
# SIGNOFF OPEN exits 0 with every failure on the pending list.
set -u
dir=$1
shift
failed=0
for step in "$@"; do
  status=$(cat "$dir/$step.status" 2>/dev/null)
  result=fail
  [ "$status" = 0 ] && result=pass
  if [ "$step" = signoff ]; then
    verdict=$(grep -o -E '^SIGNOFF [A-Z]+' "$dir/signoff.log" 2>/dev/null | tail -1)
    case "$result $verdict" in
      "pass SIGNOFF PASS") ;;
      "pass SIGNOFF OPEN") result=open ;;
      *) result=fail ;;
    esac
    result="$result (${verdict:-no verdict})"
  fi
  printf '%-16s %s\n' "$step" "$result"
  case "$result" in pass*) ;; *) failed=$((failed + 1)) ;; esac
done
if [ "$failed" -ne 0 ]; then
  echo "$failed of $# steps failed or open"
  exit 1
fi
echo "every step passed"
