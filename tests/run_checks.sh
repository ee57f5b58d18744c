#!/bin/bash
# Runs make targets and prints a tally. Each argument is a group of targets,
# separated by spaces, run in order; groups run side by side, and a group
# goes on after a failure. A word "after:TARGET" in a group waits until
# TARGET, a target of another group, has ended; if TARGET failed, the rest
# of the group is not run and each of its targets counts as failed, since
# it would only build TARGET again beside the group that owns it.
set -u
cd "$(dirname "$0")/.."

mkdir -p build/checks
results=$(mktemp -d)

# Every awaited target must be run by some group, or its waiter would wait
# for ever.
declare -A planned=()
for group in "$@"; do
  for word in $group; do
    case "$word" in after:*) ;; *) planned[$word]=1 ;; esac
  done
done
for group in "$@"; do
  for word in $group; do
    case "$word" in
      after:*)
        if [ -z "${planned[${word#after:}]:-}" ]; then
          echo "run_checks: '$word' waits for a target that no group runs"
          exit 2
        fi ;;
    esac
  done
done

run_group() {
  local index=$1
  shift
  local blocked=""
  for word in "$@"; do
    case "$word" in
      after:*)
        local awaited=${word#after:}
        while [ ! -f "$results/ended.$awaited" ]; do sleep 5; done
        if [ "$(cat "$results/ended.$awaited")" != passed ]; then
          blocked=$awaited
        fi
        continue ;;
    esac
    local started=$SECONDS
    if [ -n "$blocked" ]; then
      echo "not run: $blocked, which it waits for, failed" > "build/checks/$word.log"
      echo "$word FAILED 0" >> "$results/$index"
      echo FAILED > "$results/ended.$word"
    elif make --no-print-directory "$word" > "build/checks/$word.log" 2>&1; then
      echo "$word passed $((SECONDS - started))" >> "$results/$index"
      echo passed > "$results/ended.$word"
    else
      echo "$word FAILED $((SECONDS - started))" >> "$results/$index"
      echo FAILED > "$results/ended.$word"
    fi
  done
}

index=0
expected=0
for group in "$@"; do
  words=($group)
  run_group "$index" "${words[@]}" &
  index=$((index + 1))
  for word in "${words[@]}"; do
    case "$word" in after:*) ;; *) expected=$((expected + 1)) ;; esac
  done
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
