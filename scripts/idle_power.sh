#!/usr/bin/env bash
# ----------------------------------------------------------------------
# idle_power.sh         Idle against full-load standard-cell power
# ----------------------------------------------------------------------

# Usage: idle_power.sh TOP_NETLIST LANE_NETLIST [TOP_SPEF LANE_SPEF]
# Both netlists must be at the lane count of the testbench. With the
# SPEFs they are the routed ones, and their wires count.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${BUILD_DIR:-$root/build/checks/idle_power}")
limit=${IDLE_POWER_LIMIT:-15}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
    echo "idle_power_ratio_pct missing"
    echo "FAIL idle power, $*"
    exit 1
}

(( $# == 2 || $# == 4 )) || fail "give the top and lane netlists, and both SPEFs if they are routed"
top_netlist=$(realpath -m "$1")
lane_netlist=$(realpath -m "$2")
top_spef=""
lane_spef=""
basis="synthesized netlists without wires or clock tree"
if (( $# == 4 )); then
    top_spef=$(realpath -m "$3")
    lane_spef=$(realpath -m "$4")
    for file in "$top_spef" "$lane_spef"; do
        [[ -s $file ]] || fail "no SPEF $file"
    done
    basis="routed top and lanes with their wires and clock trees"
fi
for file in "$top_netlist" "$lane_netlist"; do
    [[ -s $file ]] || fail "no netlist $file"
done
mkdir -p "$build"

# ======================================================================
# Window bounds
# ======================================================================

"$root/tools/sim_workload_activity.sh" "$build/windows" "" "" "" "$lane_netlist" "$top_netlist" \
    > "$build/windows.log" 2>&1
grep -q "^BENCH PASS" "$build/windows.log" || { grep -m 5 "ERROR\|FAIL" "$build/windows.log"; fail "the workload run failed, see $build/windows.log"; }

figure() {
    sed -n "s/^FIGURE $1 \([0-9]*\)\$/\1/p" "$build/windows.log" | tail -n 1
}
full_start=$(figure full_start_ns)
full_end=$(figure full_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
[[ -n $full_start && -n $full_end && -n $idle_start && -n $idle_end ]] || fail "the workload printed no window bounds"
bench_lanes=$(sed -n 's/^ *localparam int LANES *= *\([0-9]*\);.*/\1/p' "$root/tb/partinico_pm_tb.sv" | head -n 1)
[[ -n $bench_lanes ]] || fail "no lane count in the testbench"

# ======================================================================
# Activity of each window
# ======================================================================

for window in full idle; do
    if [[ $window == full ]]; then
        from=$full_start to=$full_end
    else
        from=$idle_start to=$idle_end
    fi
    rm -f "$build/$window.saif"
    "$root/tools/sim_workload_activity.sh" "$build/$window" "$build/$window.saif" "$from" "$to" \
        "$lane_netlist" "$top_netlist" > "$build/$window.sim.log" 2>&1
    [[ -s $build/$window.saif ]] || fail "no activity for the $window window, see $build/$window.sim.log"

    # Activity is moved from the nets onto the cell pins that drive them
    python3 "$root/scripts/idle_power.py" --saif "$build/$window.saif" --scope partinico_pm_tb/dut \
        --top partinico_pm --liberty "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
        --netlist "$lane_netlist" --netlist "$top_netlist" --out "$build/$window.pins.saif" \
        > "$build/$window.pins.log" 2>&1 || { cat "$build/$window.pins.log"; fail "the $window activity could not be mapped"; }
done

# ======================================================================
# Power
# ======================================================================

rm -f "$build"/*.power.rpt "$build"/*.lanes.rpt
OUT=$build NETLISTS="$lane_netlist $top_netlist" TOP_SPEF=$top_spef LANE_SPEF=$lane_spef \
    FULL_SAIF=$build/full.pins.saif IDLE_SAIF=$build/idle.pins.saif \
    nice sta -no_init -no_splash -exit -threads 4 "$root/scripts/idle_power.tcl" > "$build/power.log" 2>&1
[[ -s $build/full.power.rpt && -s $build/idle.power.rpt ]] || { tail -n 20 "$build/power.log"; fail "no power report, see $build/power.log"; }

BUILD=$build LIMIT=$limit LANES=$bench_lanes BASIS="$basis" FULL_START=$full_start FULL_END=$full_end IDLE_START=$idle_start IDLE_END=$idle_end python3 - <<'PYTHON'
import os
import re
import sys

build = os.environ['BUILD']
limit = float(os.environ['LIMIT'])
bench_lanes = int(os.environ['LANES'])


def groups(path):
    values = {}
    for line in open(path):
        fields = line.split()
        if len(fields) >= 5 and fields[0] in ('Sequential', 'Combinational', 'Clock', 'Macro', 'Pad', 'Total'):
            values[fields[0]] = float(fields[4])
    return values


def lanes(path):
    totals = []
    for line in open(path):
        fields = line.split()
        if len(fields) == 5 and 'u_lane' in fields[4]:
            totals.append(float(fields[3]))
    return totals


def annotated(path):
    match = re.search(r'saif\s+(\d+)', open(path).read())
    return int(match.group(1)) if match else 0


power = {}
for window in ('full', 'idle'):
    group = groups('%s/%s.power.rpt' % (build, window))
    if 'Total' not in group or 'Macro' not in group:
        sys.exit('FAIL idle power, no totals in the %s report' % window)
    lane = lanes('%s/%s.lanes.rpt' % (build, window))
    pins = annotated('%s/%s.annotation.rpt' % (build, window))
    match = re.search(r'saif_driver_pins (\d+)', open('%s/%s.pins.log' % (build, window)).read())
    mapped = int(match.group(1)) if match else 0
    if not lane or mapped == 0 or pins < mapped:
        sys.exit('FAIL idle power, %d of %d driver pins annotated in the %s window' % (pins, mapped, window))
    power[window] = (group['Total'] - group['Macro'] - group['Pad'], lane, pins)

full, full_lanes, full_pins = power['full']
idle, idle_lanes, idle_pins = power['idle']
ratio = 100.0 * idle / full
count = len(full_lanes)

print('idle_power_run workload of the testbench, gate level, %d lanes' % count)
print('idle_power_basis %s' % os.environ['BASIS'])
print('idle_power_estimate typical corner, SRAM power left out, activity from a zero-delay simulation')
print('idle_power_windows_ns full %s-%s idle %s-%s' % (os.environ['FULL_START'], os.environ['FULL_END'],
                                                   os.environ['IDLE_START'], os.environ['IDLE_END']))
print('idle_power_annotated_pins %d %d' % (full_pins, idle_pins))
print('full_load_cell_power_mw %.3f' % (1000 * full))
print('idle_cell_power_mw %.3f' % (1000 * idle))
print('lane_cell_power_mw full %.3f idle %.4f' % (1000 * sum(full_lanes) / count, 1000 * sum(idle_lanes) / count))
print('idle_power_ratio_pct %.2f' % ratio)
print('idle_power_limit_pct %g' % limit)
if count != bench_lanes:
    print('FAIL idle power, %d lanes in the netlist and %d in the testbench' % (count, bench_lanes))
    sys.exit(1)
if ratio > limit:
    print('FAIL idle power above %g%%' % limit)
    sys.exit(1)
print('PASS idle power')
PYTHON
