#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_steps.sh          Make each step in turn and count the results
# ----------------------------------------------------------------------

# Usage: run_steps.sh [--beside STEP]... STEP...
# A step is a make target, or PRODUCT:TARGET for one product's target.
# The steps given with --beside run one after another in the background,
# each with a log of its own, while the other steps run in turn, and
# their logs and results follow at the end. Every step counts, so a
# failure beside the others still fails the run.

set -uo pipefail

passed=0
failed=0
failures=()
beside=()
steps=()

while [[ $# -gt 0 ]]; do
    if [[ $1 == --beside ]]; then
        [[ $# -ge 2 ]] || { echo "--beside needs a step"; exit 2; }
        beside+=("$2")
        shift 2
    else
        steps+=("$1")
        shift
    fi
done

make_step() {
    local step=$1
    if [[ $step == *:* ]]; then
        ${MAKE:-make} --no-print-directory PRODUCT="${step%%:*}" "${step#*:}"
    else
        ${MAKE:-make} --no-print-directory "$step"
    fi
}

count() {
    local step=$1 status=$2 seconds=$3
    if [[ $status -eq 0 ]]; then
        passed=$((passed + 1))
        echo "=== $step passed in $seconds s"
    else
        failed=$((failed + 1))
        failures+=("$step")
        echo "=== $step FAILED in $seconds s"
    fi
}

# ======================================================================
# Steps beside the others
# ======================================================================

# Each step's shell writes its status and time after its log, so a step
# that ended without them fails.
logs=build/steps
declare -A log_of
for step in "${beside[@]}"; do
    log_of[$step]=$logs/${step//[:\/]/_}.log
done
if [[ ${#beside[@]} -gt 0 ]]; then
    mkdir -p "$logs"
    rm -f "${log_of[@]}" "${log_of[@]/%/.status}"
    echo "=== ${beside[*]} started beside the others, logs in $logs"
    (
        for step in "${beside[@]}"; do
            start=$SECONDS
            make_step "$step" > "${log_of[$step]}" 2>&1
            echo "$? $((SECONDS - start))" > "${log_of[$step]}.status"
        done
    ) &
    beside_job=$!
fi

# ======================================================================
# Steps in turn
# ======================================================================

for step in "${steps[@]}"; do
    start=$SECONDS
    echo "=== $step"
    make_step "$step"
    count "$step" $? $((SECONDS - start))
done

if [[ ${#beside[@]} -gt 0 ]]; then
    wait "$beside_job"
fi
for step in "${beside[@]}"; do
    echo "=== $step (beside)"
    cat "${log_of[$step]}" 2> /dev/null
    if read -r status seconds < "${log_of[$step]}.status" 2> /dev/null; then
        count "$step" "$status" "$seconds"
    else
        count "$step" 1 0
    fi
done

echo "all steps took $SECONDS s"
if [[ $failed -gt 0 ]]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
