#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_steps.sh          Make each step in turn and count the results
# ----------------------------------------------------------------------

# Usage: run_steps.sh [--beside STEP]... STEP... [--fork STEP... --join] STEP...
# A step is a make target, or PRODUCT:TARGET for one product's target.
# The steps given with --beside run one after another in the background,
# each with a log of its own, while the other steps run in turn, and
# their logs and results follow at the end. The steps between --fork and
# --join also run one after another in the background, from the point
# where the steps in turn reach --fork, so that they may use what the
# steps before it built. Every step counts, so a failure beside the
# others still fails the run.

set -uo pipefail

passed=0
failed=0
failures=()
beside=()
steps=()
forked=()
fork_at=-1
in_fork=0

while [[ $# -gt 0 ]]; do
    if [[ $1 == --beside ]]; then
        [[ $# -ge 2 ]] || { echo "--beside needs a step"; exit 2; }
        beside+=("$2")
        shift 2
    elif [[ $1 == --fork ]]; then
        [[ $fork_at -lt 0 ]] || { echo "only one --fork is allowed"; exit 2; }
        fork_at=${#steps[@]}
        in_fork=1
        shift
    elif [[ $1 == --join ]]; then
        [[ $in_fork -eq 1 ]] || { echo "--join needs a --fork before it"; exit 2; }
        in_fork=0
        shift
    elif [[ $in_fork -eq 1 ]]; then
        forked+=("$1")
        shift
    else
        steps+=("$1")
        shift
    fi
done
[[ $in_fork -eq 0 ]] || { echo "--fork needs a --join"; exit 2; }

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
for step in "${beside[@]}" "${forked[@]}"; do
    log_of[$step]=$logs/${step//[:\/]/_}.log
done
jobs_started=()

start_group() {
    mkdir -p "$logs"
    for step in "$@"; do
        rm -f "${log_of[$step]}" "${log_of[$step]}.status"
    done
    echo "=== $* started beside the others, logs in $logs"
    (
        for step in "$@"; do
            start=$SECONDS
            make_step "$step" > "${log_of[$step]}" 2>&1
            echo "$? $((SECONDS - start))" > "${log_of[$step]}.status"
        done
    ) &
    jobs_started+=($!)
}

if [[ ${#beside[@]} -gt 0 ]]; then
    start_group "${beside[@]}"
fi

# ======================================================================
# Steps in turn
# ======================================================================

for index in "${!steps[@]}"; do
    if [[ $index -eq $fork_at && ${#forked[@]} -gt 0 ]]; then
        start_group "${forked[@]}"
    fi
    step=${steps[$index]}
    start=$SECONDS
    echo "=== $step"
    make_step "$step"
    count "$step" $? $((SECONDS - start))
done
if [[ $fork_at -ge ${#steps[@]} && ${#forked[@]} -gt 0 ]]; then
    start_group "${forked[@]}"
fi

for job in "${jobs_started[@]}"; do
    wait "$job"
done
for step in "${forked[@]}" "${beside[@]}"; do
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
