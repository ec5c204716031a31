#!/usr/bin/env bash
# ----------------------------------------------------------------------
# four_state.sh         Unknown control outputs after reset
# ----------------------------------------------------------------------

# Usage: four_state.sh [DESIGN_FILE...]
# Without design files the top runs from the RTL of the checkout.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/checks/four_state}
mkdir -p "$(dirname "$build")"
log=$build.log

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

# A netlist is run at its own lane count, read off its lock outputs
lanes=6
if (( $# > 0 )); then
    width=$(sed -n 's/^ *output \[\([0-9]*\):0\] status_lock;.*/\1/p' "$@" | head -n 1)
    [[ -n $width ]] && lanes=$(( (width + 1) / 2 ))
fi

LANES=$lanes "$root/tools/sim_four_state.sh" "$build" "$@" > "$log" 2>&1
status=$?

figure() {
    sed -n "s/^$1 \([0-9]*\)\$/\1/p" "$log" | tail -n 1
}
unknown=$(figure four_state_unknown_outputs)
core_samples=$(figure four_state_core_samples)
apb_samples=$(figure four_state_apb_samples)
timeouts=$(figure four_state_timeouts)

echo "four_state_design $design, $lanes lanes"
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
