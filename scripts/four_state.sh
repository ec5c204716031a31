#!/usr/bin/env bash
# ----------------------------------------------------------------------
# four_state.sh         Unknown control outputs after reset
# ----------------------------------------------------------------------

# Usage: four_state.sh [--top TOP] [DESIGN_FILE...]
# Without design files the top runs from the RTL of the checkout. TOP is
# partinico_pm or partinico_pm12; without --top it is the derivative
# where a given netlist holds its module, else partinico_pm.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

top=
if [[ ${1:-} == --top ]]; then
    if (( $# < 2 )); then
        echo "four_state_unknown_outputs missing"
        echo "FAIL four-state, --top needs a module name"
        exit 1
    fi
    top=$2
    shift 2
fi

if (( $# > 3 )); then
    design="$# files in $(dirname "$1")"
elif (( $# > 0 )); then
    design="$*"
else
    design="RTL of the checkout"
fi
for file in "$@"; do
    [[ -f $file ]] || { echo "four_state_unknown_outputs missing"; echo "FAIL four-state, no file $file"; exit 1; }
done

if [[ -z $top ]]; then
    top=partinico_pm
    if (( $# > 0 )) && grep -q "^ *module partinico_pm12\b" "$@"; then
        top=partinico_pm12
    fi
fi
if [[ $top == partinico_pm ]]; then
    build=${BUILD_DIR:-$root/build/checks/four_state}
else
    build=${BUILD_DIR:-$root/build/checks/${top#partinico_}_four_state}
fi
mkdir -p "$(dirname "$build")"
log=$build.log

# The design runs at its own lane count, read off its lock outputs: the
# port width of a netlist or of the top's RTL, else the RTL default of LANES.
if (( $# > 0 )); then
    sources=("$@")
else
    sources=("$root/rtl/$top.v")
fi
width=$(sed -n 's/^ *output *\(wire *\|reg *\)\?\[\([0-9]*\):0\] *status_lock\b.*/\2/p' "${sources[@]}" 2>/dev/null | head -n 1)
if [[ -n $width ]]; then
    lanes=$(( (width + 1) / 2 ))
else
    lanes=$(sed -n 's/^ *parameter *LANES *= *\([0-9]*\).*/\1/p' "${sources[@]}" 2>/dev/null | head -n 1)
fi
if [[ -z $lanes ]]; then
    echo "four_state_unknown_outputs missing"
    echo "FAIL four-state, no lane count in ${sources[*]}"
    exit 1
fi

TOP=$top LANES=$lanes "$root/tools/sim_four_state.sh" "$build" "$@" > "$log" 2>&1
status=$?

figure() {
    sed -n "s/^$1 \([0-9]*\)\$/\1/p" "$log" | tail -n 1
}
unknown=$(figure four_state_unknown_outputs)
core_samples=$(figure four_state_core_samples)
apb_samples=$(figure four_state_apb_samples)
timeouts=$(figure four_state_timeouts)

echo "four_state_design $top, $design, $lanes lanes"
if [[ -z $unknown || -z $core_samples || -z $apb_samples || -z $timeouts ]]; then
    tail -n 20 "$log"
    echo "four_state_unknown_outputs missing"
    echo "FAIL four-state, the simulation gave no figures, see $log"
    exit 1
fi

grep "^UNKNOWN" "$log" | head -n 10
echo "four_state_unknown_outputs $unknown"
echo "four_state_core_samples $core_samples"
echo "four_state_apb_samples $apb_samples"
echo "four_state_timeouts $timeouts"
if (( status != 0 || unknown > 0 || timeouts > 0 || core_samples == 0 || apb_samples == 0 )) \
        || ! grep -q "^PASS four-state reset" "$log"; then
    echo "FAIL four-state, see $log"
    exit 1
fi
echo "PASS four-state"
