#!/usr/bin/env bash
set -uo pipefail

# chains are separated by blank lines and run side by side; the steps of a
# chain run in order, and a chain stops at its first failure, since its later
# steps read what the failed one builds
steps_file=$1
log_dir=${CI_LOG_DIR:-build/ci/steps}
mkdir -p "$log_dir"

run_chain() {
    local chain=$1
    shift
    local line name command start
    for line in "$@"; do
        name=${line%%:*}
        command=${line#*:}
        echo "=== $name: $command"
        start=$(date +%s)
        if bash -c "$command"; then
            echo "=== $name passed in $(( $(date +%s) - start )) s"
        else
            echo "=== $name FAILED in $(( $(date +%s) - start )) s"
            return 1
        fi
    done
}

rm -f "$log_dir"/chain_*
chains=0
steps=()
pids=()
start_chain() {
    [ ${#steps[@]} -eq 0 ] && return
    chains=$((chains + 1))
    printf '%s\n' "${steps[@]%%:*}" > "$log_dir/chain_$chains.steps"
    run_chain "$chains" "${steps[@]}" > "$log_dir/chain_$chains.log" 2>&1 &
    pids+=($!)
    steps=()
}

while IFS= read -r line || [ -n "$line" ]; do
    if [ -z "$line" ]; then
        start_chain
    else
        steps+=("$line")
    fi
done < "$steps_file"
start_chain

if [ "$chains" -eq 0 ]; then
    echo "ci: no steps in $steps_file"
    exit 1
fi

passed=0
failed=0
failures=()
for chain in $(seq 1 "$chains"); do
    wait "${pids[$((chain - 1))]}"
    chain_status=$?
    echo "--- chain $chain"
    cat "$log_dir/chain_$chain.log"
    while read -r name; do
        if grep -qx "=== $name passed in [0-9]* s" "$log_dir/chain_$chain.log"; then
            passed=$((passed + 1))
        elif grep -qx "=== $name FAILED in [0-9]* s" "$log_dir/chain_$chain.log"; then
            failed=$((failed + 1))
            failures+=("$name")
        else
            failed=$((failed + 1))
            failures+=("$name (not run)")
        fi
    done < "$log_dir/chain_$chain.steps"
    if [ "$chain_status" -ne 0 ] && [ ${#failures[@]} -eq 0 ]; then
        failed=$((failed + 1))
        failures+=("chain $chain")
    fi
done

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
