#!/usr/bin/env bash
# Detailed route of the ECO's changes, again after each stop on a pin
# without access point (DRT-1231), with that pin's net cleared as well.
# ECO_CLEAR_PINS names pins that an earlier build of the same database
# stopped on, so that the first attempt clears them already.
set -uo pipefail

log=$1
shift
pins="${ECO_CLEAR_PINS:-}"
for attempt in 1 2 3 4; do
  CLEAR_PINS="$pins" "$@" > "$log.$attempt" 2>&1
  status=$?
  cat "$log.$attempt"
  if [ $status -eq 0 ]; then
    exit 0
  fi
  found=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log.$attempt")
  if [ -z "$found" ]; then
    echo "route failed without DRT-1231 (attempt $attempt)"
    exit $status
  fi
  pins="$pins $found"
done
echo "route failed after $attempt attempts"
exit 1
