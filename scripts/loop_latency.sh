#!/usr/bin/env bash
# ----------------------------------------------------------------------
# loop_latency.sh       Lane loop latency against its limit
# ----------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/checks/loop_latency}
limit=${LOOP_LATENCY_LIMIT:-12}
mkdir -p "$build"
log=$build.log

"$root/tools/sim_loop_latency.sh" "$build" > "$log" 2>&1
status=$?

# The bench prints the figure before it judges it, so a failed run can
# still carry a figure. Only a clean run with a figure can pass.
latency=$(sed -n 's/^FIGURE loop_latency_cycles \([-0-9]*\).*/\1/p' "$log" | tail -n 1)
if [[ -z $latency ]]; then
    tail -n 20 "$log"
    echo "loop_latency_cycles missing"
    echo "FAIL loop latency, no figure in $log"
    exit 1
fi

echo "loop_latency_cycles $latency"
echo "loop_latency_limit $limit"
if (( status != 0 || latency < 0 || latency > limit )); then
    echo "FAIL loop latency $latency cycles, limit $limit, simulation exit $status"
    exit 1
fi
echo "PASS loop latency"
