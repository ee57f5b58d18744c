#!/bin/bash
# Runs each make target given, keeps going after a failure, and prints a tally.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/checks
for target in "$@"; do
  echo "=== $target"
  if make --no-print-directory "$target" > "build/checks/$target.log" 2>&1; then
    tail -3 "build/checks/$target.log"
    echo "--- $target passed"
    passed=$((passed + 1))
  else
    tail -40 "build/checks/$target.log"
    echo "--- $target FAILED"
    failed=$((failed + 1))
    failures+=("$target")
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
