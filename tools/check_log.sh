#!/bin/sh
log=$1
if [ ! -f "$log" ]; then
  echo "check_log: no log $log" >&2
  exit 1
fi

# CONSTRAINTS THAT MATCH NOTHING
# The timer only warns when an SDC names a missing object or leaves an
# exception empty, so the stage fails here.
found=$(grep -E '^\[WARNING STA-[0-9]+\] .*( not found\.|does nothing)' "$log")
if [ -n "$found" ]; then
  echo "$log: constraints that match nothing:" >&2
  echo "$found" | sort -u | head -20 >&2
  exit 1
fi
