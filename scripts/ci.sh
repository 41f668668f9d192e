#!/bin/bash
# Runs each step as a make target, goes on past a failure, and ends on the tally.
passed=0
failed=0
failures=()

for step in "$@"; do
  echo "=== $step"
  if ${MAKE:-make} --no-print-directory "$step"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$step")
  fi
done

if ((failed)); then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
