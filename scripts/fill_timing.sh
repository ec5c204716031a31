#!/usr/bin/env bash
# ----------------------------------------------------------------------
# fill_timing.sh        Worst paths of both levels with and without fill
# ----------------------------------------------------------------------

# Usage: PNR="..." STA="..." fill_timing.sh BUILD_DIR

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${1:-$root/build/fill_timing}")
rules=$FLOW_HOME/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
result() { echo "$root/build/$1/orfs/results/ihp-sg13g2/$1/base"; }

fail() {
    echo "FAIL fill_timing, $*"
    exit 1
}

[[ -n ${PNR:-} && -n ${STA:-} ]] || fail "give the layout and timing commands in PNR and STA"
[[ -s $rules ]] || fail "no extraction rules $rules"
for level in tracking_lane partinico_pm; do
    for file in "$(result $level)/6_final.odb" "$(result $level)/6_final.v" "$root/build/$level/fill_boxes.txt"; do
        [[ -s $file ]] || fail "no $file"
    done
done
mkdir -p "$build"
rm -f "$build/summary_without.txt" "$build/summary_with.txt"

# ======================================================================
# Extraction
# ======================================================================

# The same rules as sign-off's, from the routed database, once without
# the fill and once with its boxes as grounded metal. The corners get
# sign-off's spread of the nominal rules (capacitance x1.12 slow, x0.88
# fast).
for level in tracking_lane partinico_pm; do
    for fill in without with; do
        boxes=""
        [[ $fill == with ]] && boxes=$root/build/$level/fill_boxes.txt
        log=$build/extract_${level}_$fill.log
        ODB=$(result $level)/6_final.odb BOXES=$boxes RULES=$rules SPEF=$build/${level}_$fill.spef \
            $PNR "$root/scripts/fill_extract.tcl" > "$log" 2>&1 || { tail -5 "$log"; fail "extraction of $level $fill fill"; }
        grep -q '^\*D_NET' "$build/${level}_$fill.spef" || fail "no net in $build/${level}_$fill.spef"
        for corner in slow fast; do
            scale=1.12
            [[ $corner == fast ]] && scale=0.88
            sed "0,/^\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" "$build/${level}_$fill.spef" > "$build/${level}_${fill}_$corner.spef"
            grep -q "^\*C_UNIT $scale PF" "$build/${level}_${fill}_$corner.spef" || fail "no capacitance unit in $build/${level}_$fill.spef"
        done
    done
done

# ======================================================================
# Timing
# ======================================================================

# The lane alone with its own constraints, and both levels flat with
# the top's, in functional mode
misses=0
floor=${FILL_SLACK_FLOOR:-0}
for fill in without with; do
    for corner in slow fast; do
        log=$build/lane_${fill}_$corner.log
        CORNER=$corner NETLIST=$(result tracking_lane)/6_final.v SDC=$root/constraints/tracking_lane.func.sdc \
            SPEF=$build/tracking_lane_${fill}_$corner.spef REPORT=$build/lane_${fill}_$corner.rpt \
            $STA "$root/scripts/fill_timing.tcl" > "$log" 2>&1 || misses=$((misses + 1))
        grep -E '^(fill_timing|FAIL)' "$log" | sed "s/^/$fill fill: /" | tee -a "$build/summary_$fill.txt" \
            || { tail -3 "$log"; misses=$((misses + 1)); }

        log=$build/flat_${fill}_$corner.log
        MODE=func CORNER=$corner TOP_SDC=$root/constraints/partinico_pm.func.sdc \
            LANE_NETLIST=$(result tracking_lane)/6_final.v LANE_SPEF=$build/tracking_lane_${fill}_$corner.spef \
            TOP_NETLIST=$(result partinico_pm)/6_final.v TOP_SPEF=$build/partinico_pm_${fill}_$corner.spef \
            REPORT=$build/flat_${fill}_$corner.rpt \
            $STA "$root/scripts/flat_timing.tcl" > "$log" 2>&1
        grep -E '^flat_timing .* WNS' "$log" | sed "s/^/$fill fill: /" | tee -a "$build/summary_$fill.txt" \
            || { tail -3 "$log"; misses=$((misses + 1)); }
    done
done

# ======================================================================
# Verdict
# ======================================================================

# With the fill, every worst slack of the lane alone and of both levels
# flat, setup and hold at both corners, must be at least the floor
# (FILL_SLACK_FLOOR, 0 ns unless given). Eight figures are expected.
read -r count low < <(awk '$3 == "fill_timing" || $3 == "flat_timing" {
        for (i = 1; i <= NF; i++) if ($i == "WNS") { n++; v = $(i + 1); if (n == 1 || v < m) m = v }
    } END { printf "%d %s\n", n, (n ? m : "none") }' "$build/summary_with.txt" 2>/dev/null || echo "0 none")
if [[ $count -ne 8 ]]; then
    echo "FAIL fill_timing: $count of 8 worst slacks with fill were read"
    misses=$((misses + 1))
elif awk -v low="$low" -v floor="$floor" 'BEGIN { exit !(low + 0 >= floor + 0) }'; then
    echo "PASS fill_timing: worst slack with fill $low ns, floor $floor ns"
else
    echo "FAIL fill_timing: worst slack with fill $low ns under the floor of $floor ns"
    misses=$((misses + 1))
fi
exit $((misses > 0))
