#!/usr/bin/env bash
set -uo pipefail

passed=0
failed=0
failures=()

while IFS= read -r line; do
    [ -z "$line" ] && continue
    name=${line%%:*}
    command=${line#*:}
    echo "=== $name: $command"
    start=$(date +%s)
    if bash -c "$command"; then
        passed=$((passed + 1))
        echo "=== $name passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name FAILED in $(( $(date +%s) - start )) s"
    fi
done < "$1"

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
