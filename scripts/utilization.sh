#!/usr/bin/env bash
# ----------------------------------------------------------------------
# utilization.sh        Utilization of both levels against the target
# ----------------------------------------------------------------------

# Usage: utilization.sh TOP LANE_PLACED_DEF TOP_PLACED_DEF LANE_NETLIST TOP_NETLIST LANE_LEF

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${BUILD_DIR:-$root/build/checks/utilization}")
target=${UTILIZATION_TARGET:-62}

# The specification gives the starting target but no tolerance, so the
# tolerance below stands in until one is given.
tolerance=${UTILIZATION_TOLERANCE:-2}
tolerance_note="placeholder, the specification gives none"
[[ -n ${UTILIZATION_TOLERANCE:-} ]] && tolerance_note="given on the command line"

fail() {
    echo "utilization_block_start_pct missing"
    echo "FAIL utilization, $*"
    exit 1
}

(( $# == 6 )) || fail "give the top level, the placed lane and top DEF, the lane and top netlists and the lane LEF"
top=$1
shift
for file in "$@"; do
    [[ -s $file ]] || fail "no input $file"
done
lane_def=$1
top_def=$2
lane_netlist=$3
top_netlist=$4
lane_lef=$5
mkdir -p "$build"

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef
cell_lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef"
top_lefs=$cell_lefs
for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
             RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
    top_lefs="$top_lefs $srams/$macro.lef"
done
top_lefs="$top_lefs $lane_lef"

# ======================================================================
# Areas of each level, placed and synthesized
# ======================================================================

measure() {
    local name=$1
    shift
    env "$@" openroad -no_init -no_splash -exit "$root/scripts/utilization.tcl" > "$build/$name.log" 2>&1
    grep -q "^level_cell_area_um2" "$build/$name.log" || { tail -n 20 "$build/$name.log"; fail "no areas for $name"; }
}
measure lane_placed LEFS="$cell_lefs" DEF="$lane_def"
measure top_placed  LEFS="$top_lefs"  DEF="$top_def"
measure lane_start  LEFS="$cell_lefs" NETLIST="$lane_netlist" TOP=tracking_lane
measure top_start   LEFS="$top_lefs"  NETLIST="$top_netlist"  TOP="$top"

# ======================================================================
# Figures
# ======================================================================

BUILD=$build TARGET=$target TOLERANCE=$tolerance NOTE="$tolerance_note" python3 - <<'PYTHON'
import os
import sys

build = os.environ['BUILD']
target = float(os.environ['TARGET'])
tolerance = float(os.environ['TOLERANCE'])


def read(name):
    values = {}
    for line in open('%s/%s.log' % (build, name)):
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith('level_'):
            values[fields[0][6:]] = float(fields[1])
    return values


lane = read('lane_placed')
top = read('top_placed')
lane_start = read('lane_start')
top_start = read('top_start')
lanes = int(top['block_count'])
if lanes == 0 or int(top['macro_count']) != 11:
    sys.exit('FAIL utilization, the top holds %d lanes and %d SRAMs' % (lanes, top['macro_count']))


def percent(part, whole):
    return 100.0 * part / whole


start = percent(top_start['cell_area_um2'] + lanes * lane_start['cell_area_um2'] + top['macro_area_um2'],
                top['core_area_um2'])
placed = percent(top['cell_area_um2'] + lanes * lane['cell_area_um2'] + top['macro_area_um2'],
                 top['core_area_um2'])
lane_own = percent(lane['cell_area_um2'], lane['core_area_um2'])
lane_own_start = percent(lane_start['cell_area_um2'], lane['core_area_um2'])
top_own = percent(top['cell_area_um2'] + top['macro_area_um2'], top['core_area_um2'] - top['block_area_um2'])

print('utilization_lanes %d' % lanes)
print('utilization_top_core_um2 %.0f' % top['core_area_um2'])
print('utilization_cell_area_um2 top %.0f lane %.0f macros %.0f (placed)' % (
    top['cell_area_um2'], lane['cell_area_um2'], top['macro_area_um2']))
print('utilization_cell_area_um2 top %.0f lane %.0f (synthesized)' % (
    top_start['cell_area_um2'], lane_start['cell_area_um2']))
print('utilization_block_start_pct %.2f' % start)
print('utilization_block_placed_pct %.2f' % placed)
print('utilization_lane_start_pct %.2f' % lane_own_start)
print('utilization_lane_placed_pct %.2f' % lane_own)
print('utilization_top_placed_pct %.2f (top cells and SRAMs over the core outside the lanes)' % top_own)
print('utilization_target_pct %g tolerance %g (%s)' % (target, tolerance, os.environ['NOTE']))
if abs(start - target) > tolerance:
    print('FAIL utilization, the starting utilization %.2f%% is outside %g +/- %g%%' % (start, target, tolerance))
    sys.exit(1)
print('PASS utilization')
PYTHON
