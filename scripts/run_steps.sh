#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_steps.sh          Make each step in turn and count the results
# ----------------------------------------------------------------------

set -uo pipefail

passed=0
failed=0
failures=()

for step in "$@"; do
    start=$SECONDS
    echo "=== $step"
    if ${MAKE:-make} --no-print-directory "$step"; then
        passed=$((passed + 1))
        echo "=== $step passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$step")
        echo "=== $step FAILED in $((SECONDS - start)) s"
    fi
done

if [[ $failed -gt 0 ]]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
