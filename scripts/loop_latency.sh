#!/usr/bin/env bash
# ----------------------------------------------------------------------
# loop_latency.sh       Loop latency against its limit
# ----------------------------------------------------------------------

# Usage: loop_latency.sh [TOP]
# Without TOP one lane runs alone. With TOP (partinico_pm12 or
# partinico_pm) every channel of that top is measured, and each must
# have a figure within the limit.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
top=${1:-}
limit=${LOOP_LATENCY_LIMIT:-12}

if [[ -z $top ]]; then
    build=${BUILD_DIR:-$root/build/checks/loop_latency}
else
    build=${BUILD_DIR:-$root/build/checks/${top#partinico_}_loop_latency}
fi
mkdir -p "$(dirname "$build")"
log=$build.log

"$root/tools/sim_loop_latency.sh" "$build" ${top:+"$top"} > "$log" 2>&1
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

# ======================================================================
# Lane alone
# ======================================================================

if [[ -z $top ]]; then
    echo "loop_latency_cycles $latency"
    echo "loop_latency_limit $limit"
    if (( status != 0 || latency < 0 || latency > limit )); then
        echo "FAIL loop latency $latency cycles, limit $limit, simulation exit $status"
        exit 1
    fi
    echo "PASS loop latency"
    exit 0
fi

# ======================================================================
# Every channel of a top
# ======================================================================

# The channel count comes from the RTL, so that a channel the bench
# leaves out is missed: the lock port's width where it is a number,
# else the lane parameter's default.
rtl=$root/rtl/$top.v
width=$(sed -n 's/^ *output *\(wire *\|reg *\)\?\[\([0-9]*\):0\] *status_lock.*/\2/p' "$rtl" 2>/dev/null | head -n 1)
if [[ -n $width ]]; then
    channels=$(( width + 1 ))
else
    lanes=$(sed -n 's/^ *parameter *LANES *= *\([0-9]*\).*/\1/p' "$rtl" 2>/dev/null | head -n 1)
    channels=$(( 2 * ${lanes:-0} ))
fi
if (( channels == 0 )); then
    echo "loop_latency_cycles missing"
    echo "FAIL loop latency, no channel count in $rtl"
    exit 1
fi

echo "loop_latency_design $top, $channels channels"
failed=0
worst=-1
for (( channel = 0; channel < channels; channel++ )); do
    value=$(sed -n "s/^FIGURE loop_latency_channel $channel \([-0-9]*\)\$/\1/p" "$log" | tail -n 1)
    if [[ -z $value ]]; then
        echo "loop_latency_channel_$channel missing"
        failed=1
        continue
    fi
    echo "loop_latency_channel_$channel $value"
    if (( value < 0 || value > limit )); then
        failed=1
    fi
    if (( value > worst )); then
        worst=$value
    fi
done
figures=$(grep -c "^FIGURE loop_latency_channel " "$log")

echo "loop_latency_cycles $worst"
echo "loop_latency_limit $limit"
if (( failed || status != 0 || figures != channels || worst != latency )); then
    echo "FAIL loop latency, worst $worst cycles of $figures figures for $channels channels, limit $limit, simulation exit $status"
    exit 1
fi
echo "PASS loop latency, every channel"
