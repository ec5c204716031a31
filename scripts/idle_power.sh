#!/usr/bin/env bash
# ----------------------------------------------------------------------
# idle_power.sh         Idle against full-load standard-cell power
# ----------------------------------------------------------------------

# Usage: idle_power.sh TOP TOP_NETLIST LANE_NETLIST [TOP_PARASITICS LANE_PARASITICS]
# Both netlists must be at the lane count of the testbench, as its
# defines (BENCH_DEFINES) select it. With the parasitics folders of
# sign-off's runs (CORNER.spef for each corner) they are the routed
# ones, and their wires count at each corner's extraction.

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

(( $# == 3 || $# == 5 )) || fail "give the top level, the top and lane netlists, and both parasitics folders if they are routed"
top=$1
top_netlist=$(realpath -m "$2")
lane_netlist=$(realpath -m "$3")
top_parasitics=""
lane_parasitics=""
declare -A spef_name=([slow]=slow_1p08V_125C.spef [typ]=typ_1p20V_25C.spef)
basis="synthesized netlists without wires or clock tree"
if (( $# == 5 )); then
    top_parasitics=$(realpath -m "$4")
    lane_parasitics=$(realpath -m "$5")
    for folder in "$top_parasitics" "$lane_parasitics"; do
        for file in "${spef_name[@]}"; do
            [[ -s $folder/$file ]] || fail "no SPEF $folder/$file"
        done
    done
    basis="routed top and lanes with sign-off's parasitics at each corner"
fi
for file in "$top_netlist" "$lane_netlist"; do
    [[ -s $file ]] || fail "no netlist $file"
done
mkdir -p "$build"

# The lane count is read from the branches of the testbench that its
# defines select
bench_lanes=$(awk -v defines=" ${BENCH_DEFINES:-} " '
    /^ *`ifdef /  { depth++; taken[depth] = index(defines, " " $2 " ") > 0; next }
    /^ *`ifndef / { depth++; taken[depth] = index(defines, " " $2 " ") == 0; next }
    /^ *`else/    { taken[depth] = !taken[depth]; next }
    /^ *`endif/   { depth--; next }
    { for (level = 1; level <= depth; level++) if (!taken[level]) next }
    /^ *localparam +int +LANES *= *[0-9]+ *;/ { sub(/.*= */, ""); sub(/ *;.*/, ""); print; exit }
' "$root/tb/partinico_pm_tb.sv")
[[ -n $bench_lanes ]] || fail "no lane count in the testbench"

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
        --top "$top" --liberty "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
        --netlist "$lane_netlist" --netlist "$top_netlist" --out "$build/$window.pins.saif" \
        > "$build/$window.pins.log" 2>&1 || { cat "$build/$window.pins.log"; fail "the $window activity could not be mapped"; }
done

# ======================================================================
# Power
# ======================================================================

# The slow corner is the target's, and the typical one stands beside it
corners="slow typ"
for corner in $corners; do
    top_spef=""
    lane_spef=""
    if [[ -n $top_parasitics ]]; then
        top_spef=$top_parasitics/${spef_name[$corner]}
        lane_spef=$lane_parasitics/${spef_name[$corner]}
    fi
    rm -f "$build"/*."$corner".power.rpt "$build"/*."$corner".lanes.rpt "$build"/*."$corner".annotation.rpt
    LEVEL=$top OUT=$build CORNER=$corner NETLISTS="$lane_netlist $top_netlist" TOP_SPEF=$top_spef LANE_SPEF=$lane_spef \
        FULL_SAIF=$build/full.pins.saif IDLE_SAIF=$build/idle.pins.saif \
        nice sta -no_init -no_splash -exit -threads 4 "$root/scripts/idle_power.tcl" > "$build/power_$corner.log" 2>&1
    [[ -s $build/full.$corner.power.rpt && -s $build/idle.$corner.power.rpt ]] \
        || { tail -n 20 "$build/power_$corner.log"; fail "no $corner power report, see $build/power_$corner.log"; }
    if [[ -n $top_spef ]]; then
        "$root/scripts/spef_warnings.sh" "$build/power_$corner.log" "idle_power $corner" \
            || fail "the $corner power run dropped parasitics that the netlists lack"
    fi
done

BUILD=$build LIMIT=$limit LANES=$bench_lanes BASIS="$basis" CORNERS="$corners" \
    FULL_START=$full_start FULL_END=$full_end IDLE_START=$idle_start IDLE_END=$idle_end python3 - <<'PYTHON'
import os
import re
import sys

build = os.environ['BUILD']
limit = float(os.environ['LIMIT'])
bench_lanes = int(os.environ['LANES'])
corners = os.environ['CORNERS'].split()
conditions = {'slow': '1.08 V 125 C', 'typ': '1.20 V 25 C'}


def fail(text):
    print('idle_power_ratio_pct missing')
    print('FAIL idle power, ' + text)
    sys.exit(1)


def groups(path):
    values = {}
    for line in open(path):
        fields = line.split()
        if len(fields) >= 5 and fields[0] in ('Sequential', 'Combinational', 'Clock', 'Macro', 'Pad', 'Total'):
            values[fields[0]] = [float(field) for field in fields[1:5]]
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


# Cell power is the total less the SRAMs and pads
power = {}
for corner in corners:
    for window in ('full', 'idle'):
        group = groups('%s/%s.%s.power.rpt' % (build, window, corner))
        if any(name not in group for name in ('Total', 'Macro', 'Pad')):
            fail('no totals in the %s %s report' % (corner, window))
        lane = lanes('%s/%s.%s.lanes.rpt' % (build, window, corner))
        pins = annotated('%s/%s.%s.annotation.rpt' % (build, window, corner))
        match = re.search(r'saif_driver_pins (\d+)', open('%s/%s.pins.log' % (build, window)).read())
        mapped = int(match.group(1)) if match else 0
        if not lane or mapped == 0 or pins < mapped:
            fail('%d of %d driver pins annotated in the %s %s window' % (pins, mapped, corner, window))
        cells = [total - macro - pad for total, macro, pad in zip(group['Total'], group['Macro'], group['Pad'])]
        power[corner, window] = (cells, lane, pins)

count = len(power[corners[0], 'full'][1])
print('idle_power_run workload of the testbench, gate level, %d lanes' % count)
print('idle_power_basis %s' % os.environ['BASIS'])
print('idle_power_estimate activity from a zero-delay simulation, so glitches are not counted')
print('idle_power_estimate SRAM power left out of both windows')
print('idle_power_estimate parasitics from the one extraction corner, read at both corners')
print('idle_power_windows_ns full %s-%s idle %s-%s' % (os.environ['FULL_START'], os.environ['FULL_END'],
                                                   os.environ['IDLE_START'], os.environ['IDLE_END']))

ratios = {}
for corner in corners:
    full, full_lanes, full_pins = power[corner, 'full']
    idle, idle_lanes, idle_pins = power[corner, 'idle']
    ratios[corner] = 100.0 * idle[3] / full[3]
    name = '%s %s' % (corner, conditions[corner])
    print('idle_power_annotated_pins %s %d %d' % (corner, full_pins, idle_pins))
    print('full_load_cell_power_mw %-22s %9.3f  leakage %7.3f' % (name, 1000 * full[3], 1000 * full[2]))
    print('idle_cell_power_mw      %-22s %9.3f  leakage %7.3f' % (name, 1000 * idle[3], 1000 * idle[2]))
    print('lane_cell_power_mw      %-22s full %.3f idle %.4f' % (name, 1000 * sum(full_lanes) / len(full_lanes),
                                                                 1000 * sum(idle_lanes) / len(idle_lanes)))

for corner in corners:
    role = 'judged' if corner == 'slow' else 'for comparison'
    print('idle_power_ratio_%s_pct %.2f at %s, %s' % (corner, ratios[corner], conditions[corner], role))
print('idle_power_ratio_pct %.2f' % ratios['slow'])
print('idle_power_limit_pct %g' % limit)
if count != bench_lanes:
    print('FAIL idle power, %d lanes in the netlist and %d in the testbench' % (count, bench_lanes))
    sys.exit(1)
if ratios['slow'] > limit:
    print('FAIL idle power at the slow corner, %.2f%% above %g%%' % (ratios['slow'], limit))
    sys.exit(1)
print('PASS idle power at the slow corner, %.2f%% within %g%%' % (ratios['slow'], limit))
PYTHON
