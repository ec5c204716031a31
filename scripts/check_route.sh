#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_route.sh        Router violations and slack of a routed level
# ----------------------------------------------------------------------

# Usage: check_route.sh LEVEL WORK [VARIANT]
# A router violation or a negative slack fails the level unless the
# pending list holds a row for it (LEVEL:routing or LEVEL:slack). A flow
# variant (the ECO stage, eco) is judged on its own results and reports.

set -uo pipefail

level=$1
work=$2
variant=${3:-base}
reports=$work/reports/ihp-sg13g2/$level/$variant
pending=signoff/pending
failed=0

listed() {
    [[ -f $pending ]] && grep -q -E "^$level:$1([: ]|$)" "$pending"
}

judge() {
    local key=$1 ok=$2 detail=$3
    if [[ $ok == yes ]]; then
        echo "PASS $level $key: $detail"
    elif listed "$key"; then
        echo "OPEN $level $key: $detail (pending)"
    else
        echo "FAIL $level $key: $detail"
        failed=$((failed + 1))
    fi
}

# ======================================================================
# Router violations
# ======================================================================

drc=$reports/5_route_drc.rpt
if [[ $variant != base ]]; then
    drc=$reports/${variant}_route_drc.rpt
fi
if [[ ! -f $drc ]]; then
    judge routing no "no router report at $drc"
else
    violations=$(grep -c -E "^\s*violation type" "$drc")
    judge routing "$([[ $violations -eq 0 ]] && echo yes || echo no)" "$violations router violations"
fi

# ======================================================================
# Slack after routing
# ======================================================================

# Setup and hold in both modes at both corners, on the flow's extraction
# with sign-off's rules and corner scaling, and at a top with the lane's
# hand-off views, the four sessions side by side. A figure that can't be read
# fails the level whatever the pending list holds.
root=$(cd "$(dirname "$0")/.." && pwd)
lane_dir=$(realpath -m "${LANE_DIR:-$root/build/tracking_lane}")

# Each hardening of the lane keeps the lane's constraints
constraints=$level
[[ $level == tracking_lane* ]] && constraints=tracking_lane

lane_views=""
if [[ $level != tracking_lane* ]]; then
    lane_views="$lane_dir/handoff/tracking_lane_slow.lib $lane_dir/handoff/tracking_lane_fast.lib"
fi

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef"
if [[ $level != tracking_lane* ]]; then
    for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
                 RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
        lefs="$lefs $kit/sg13g2_sram/lef/$macro.lef"
    done
    lefs="$lefs $lane_dir/tracking_lane.lef"
fi

timing=$work/stage_timing
rm -rf "$timing"
mkdir -p "$timing"
if [[ -z ${ROUTED_TIMING:-} ]]; then
    echo "FAIL $level slack: no ROUTED_TIMING command to time the routed layout with"
    failed=$((failed + 1))
else
    for mode in func shift; do
        for corner in slow fast; do
            LEVEL=$level STAGE=route MODE=$mode CORNERS=$corner DEF=$work/results/ihp-sg13g2/$level/$variant/6_final.def \
                LEFS="$lefs" SDC=$root/constraints/$constraints.$mode.sdc LIBS="$lane_views" WORK=$timing \
                FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
                $ROUTED_TIMING "$root/scripts/stage_timing.tcl" > "$timing/${mode}_$corner.log" 2>&1 &
        done
    done
    wait
fi

for mode in func shift; do
    for corner in slow fast; do
        log=$timing/${mode}_$corner.log
        for check in setup hold; do
            slack=""
            if [[ -f $log ]] && grep -q "^PASS stage_timing" "$log" && ! grep -q "^FAIL" "$log"; then
                slack=$(awk -v mode=$mode -v corner=$corner -v check=$check \
                    '$1 == "stage_timing" && $4 == mode && $5 == corner && $6 == check {print $7}' "$log")
            fi
            if [[ ! $slack =~ ^-?[0-9]+\.[0-9]+$ ]]; then
                echo "FAIL $level slack: no $mode $corner $check figure, see $log"
                failed=$((failed + 1))
                continue
            fi
            ok=$(awk -v slack="$slack" 'BEGIN {print (slack >= 0) ? "yes" : "no"}')
            judge slack "$ok" "$mode $corner worst $check slack $slack ns"
        done
    done
done

# ======================================================================
# Placement, supplies, wiring and constraints of the final layout
# ======================================================================

libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
if [[ $level != tracking_lane* ]]; then
    for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
                 RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
        libs="$libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
    done
    libs="$libs $lane_dir/handoff/tracking_lane_slow.lib"
fi

log=$work/check_route.log
LEFS=$lefs LIBS=$libs DEF=$work/results/ihp-sg13g2/$level/$variant/6_final.def SDC=${ROUTE_SDC:-$root/constraints/$constraints.func.sdc} \
    openroad -no_init -no_splash -exit "$root/scripts/check_route.tcl" > "$log" 2>&1

figure() {
    awk -v name="$1" '$1 == "figure" && $2 == name {print $3}' "$log"
}
count_ok() {
    [[ ${1:-x} =~ ^[0-9]+$ && $1 -eq 0 ]] && echo yes || echo no
}

for name in illegal_placement unconnected_supply_pins unrouted_nets; do
    value=$(figure $name)
    judge layout "$(count_ok "$value")" "${value:-unread} ${name//_/ }"
done

# A log that stopped early has no count of unmatched constraints
unmatched=""
if grep -q "^check_route done" "$log"; then
    unmatched=$(grep -c -i "not found" "$log")
fi
judge constraints "$(count_ok "$unmatched")" "${unmatched:-unread} constraints that match nothing"
unconstrained=$(figure unconstrained_endpoints)
judge constraints "$(count_ok "$unconstrained")" "${unconstrained:-unread} unconstrained endpoints"
if ! grep -q "^check_route done" "$log"; then
    judge layout no "the layout check did not finish, see $log"
fi

exit $((failed > 0))
