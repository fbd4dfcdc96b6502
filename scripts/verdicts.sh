#!/usr/bin/env bash
# Holds sign-off logs to their verdicts: passes only when the last line of every log
# given is SIGNOFF PASS, since nothing else is signed off. SIGNOFF OPEN and PARTIAL
# exit 0 from the command itself, so its exit status alone does not say it.
# A missing or empty log fails.
set -u
status=0
for log in "$@"; do
  if [ ! -s "$log" ]; then
    echo "verdict: $log: missing or empty"
    status=1
    continue
  fi
  last=$(tail -n 1 "$log")
  echo "verdict: $log: $last"
  case "$last" in
    "SIGNOFF PASS "*) ;;
    *) status=1 ;;
  esac
done
[ $# -gt 0 ] || { echo "verdict: no log given"; status=1; }
exit $status
