#!/bin/bash
# Runs make targets and prints a tally. Each argument is a group of targets,
# separated by spaces, run in order; groups run side by side, and a group
# goes on after a failure.
set -u
cd "$(dirname "$0")/.."

mkdir -p build/checks
results=$(mktemp -d)

run_group() {
  local index=$1
  shift
  for target in "$@"; do
    local started=$SECONDS
    if make --no-print-directory "$target" > "build/checks/$target.log" 2>&1; then
      echo "$target passed $((SECONDS - started))" >> "$results/$index"
    else
      echo "$target FAILED $((SECONDS - started))" >> "$results/$index"
    fi
  done
}

index=0
expected=0
for group in "$@"; do
  targets=($group)
  run_group "$index" "${targets[@]}" &
  index=$((index + 1))
  expected=$((expected + ${#targets[@]}))
done
wait

passed=0
failed=0
failures=()
for ((group = 0; group < index; group++)); do
  [ -f "$results/$group" ] || continue
  while read -r target verdict seconds; do
    echo "=== $target ($seconds s)"
    if [ "$verdict" = passed ]; then
      tail -3 "build/checks/$target.log"
      echo "--- $target passed"
      passed=$((passed + 1))
    else
      tail -40 "build/checks/$target.log"
      echo "--- $target FAILED"
      failed=$((failed + 1))
      failures+=("$target")
    fi
  done < "$results/$group"
done
rm -rf "$results"

if [ $((passed + failed)) -ne "$expected" ]; then
  echo "only $((passed + failed)) of $expected checks reported"
  failed=$((failed + expected - passed - failed))
fi

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
