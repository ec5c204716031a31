#!/usr/bin/env bash
# ----------------------------------------------------------------------
# fill_timing.sh        Worst paths of both levels with and without fill
# ----------------------------------------------------------------------

# Usage: EXTRACT="..." STA="..." LEFS_tracking_lane="..." LEFS_TOP="..." \
#        [LANE_RUN=DIR] [TOP_RUN=DIR] fill_timing.sh BUILD_DIR TOP
#
# TOP is the top level (partinico_pm or partinico_pm12), and LEFS_TOP
# stands for the variable named after it, such as LEFS_partinico_pm.
# Both levels are timed on the hand-off netlists, with every cell that
# has a signal pin, and on the parasitics of each level's sign-off run
# (LANE_RUN and TOP_RUN, build/signoff/LEVEL unless given), which must
# have read the routed DEF that is built now. The same DEF is extracted
# again with the same rules, once without the fill, which must time as
# sign-off's parasitics do, and once with the fill boxes as grounded
# metal. EXTRACT runs the extraction script: OpenROAD's own extraction
# gave sign-off's parasitics line for line, where the layout tool's
# read the lane's worst setup path 87 ps slower.

set -uo pipefail

fail() {
    echo "FAIL fill_timing, $*"
    exit 1
}

(( $# == 2 )) && [[ -n $2 && $2 != tracking_lane ]] || fail "give the build folder and the top level"
root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "$1")
top=$2
rules=$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
declare -A run=([tracking_lane]=${LANE_RUN:-$root/build/signoff/tracking_lane}
                [$top]=${TOP_RUN:-$root/build/signoff/$top})
declare -A corner_name=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C)
declare -A corner_scale=([slow]=1.12 [fast]=0.88)
# Sign-off's own parasitics and the own extraction without fill may
# differ by this much in any worst slack
agree=0.005

[[ -n ${EXTRACT:-} && -n ${STA:-} ]] || fail "give the extraction and timing commands in EXTRACT and STA"
[[ -s $rules ]] || fail "no extraction rules $rules"
for level in tracking_lane "$top"; do
    lefs_var=LEFS_$level
    [[ -n ${!lefs_var:-} ]] || fail "give the LEF views of $level in $lefs_var"
    for file in "$root/build/$level/final.def" "$root/build/$level/final.v" "$root/build/$level/fill_boxes.txt"; do
        [[ -s $file ]] || fail "no $file"
    done
    python3 "$root/scripts/check_signoff_run.py" "${run[$level]}" "$level" "build/$level/final.def" \
        parasitics/slow_1p08V_125C.spef parasitics/fast_1p32V_m40C.spef || fail "no sign-off run of the current $level"
done
mkdir -p "$build"
rm -f "$build"/summary_*.txt

# ======================================================================
# Extraction
# ======================================================================

# The sign-off run's parasitics stand for the layout without fill. The
# own extractions get sign-off's spread of the nominal rules
# (capacitance x1.12 slow, x0.88 fast).
for level in tracking_lane "$top"; do
    lefs_var=LEFS_$level
    for corner in slow fast; do
        cp "${run[$level]}/parasitics/${corner_name[$corner]}.spef" "$build/${level}_signoff_$corner.spef"
    done
    for fill in without with; do
        boxes=""
        [[ $fill == with ]] && boxes=$root/build/$level/fill_boxes.txt
        log=$build/extract_${level}_$fill.log
        LEFS="${!lefs_var}" DEF=$root/build/$level/final.def BOXES=$boxes RULES=$rules SPEF=$build/${level}_$fill.spef \
            $EXTRACT "$root/scripts/fill_extract.tcl" > "$log" 2>&1 || { tail -5 "$log"; fail "extraction of $level $fill fill"; }
        grep -q '^\*D_NET' "$build/${level}_$fill.spef" || fail "no net in $build/${level}_$fill.spef"
        for corner in slow fast; do
            scale=${corner_scale[$corner]}
            sed "0,/^\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" "$build/${level}_$fill.spef" > "$build/${level}_${fill}_$corner.spef"
            grep -q "^\*C_UNIT $scale PF" "$build/${level}_${fill}_$corner.spef" || fail "no capacitance unit in $build/${level}_$fill.spef"
        done
    done
done

# ======================================================================
# Timing
# ======================================================================

# The lane alone with its own constraints, and both levels flat with
# the top's, in functional mode. A warning on a SPEF line, a net or pin
# that the netlist lacks, counts as a miss.
misses=0
floor=${FILL_SLACK_FLOOR:-0}
for fill in signoff without with; do
    for corner in slow fast; do
        log=$build/lane_${fill}_$corner.log
        CORNER=$corner NETLIST=$root/build/tracking_lane/final.v SDC=$root/constraints/tracking_lane.func.sdc \
            SPEF=$build/tracking_lane_${fill}_$corner.spef REPORT=$build/lane_${fill}_$corner.rpt \
            $STA "$root/scripts/fill_timing.tcl" > "$log" 2>&1 || misses=$((misses + 1))
        grep -E '^(fill_timing|FAIL)' "$log" | sed "s/^/$fill fill: /" | tee -a "$build/summary_$fill.txt" \
            || { tail -3 "$log"; misses=$((misses + 1)); }
        "$root/scripts/spef_warnings.sh" "$log" "fill_timing lane $fill $corner" | grep '^FAIL' && misses=$((misses + 1))

        log=$build/flat_${fill}_$corner.log
        LEVEL=$top MODE=func CORNER=$corner TOP_SDC=$root/constraints/$top.func.sdc \
            LANE_NETLIST=$root/build/tracking_lane/final.v LANE_SPEF=$build/tracking_lane_${fill}_$corner.spef \
            TOP_NETLIST=$root/build/$top/final.v TOP_SPEF=$build/${top}_${fill}_$corner.spef \
            REPORT=$build/flat_${fill}_$corner.rpt \
            $STA "$root/scripts/flat_timing.tcl" > "$log" 2>&1
        grep -E '^flat_timing .* WNS' "$log" | sed "s/^/$fill fill: /" | tee -a "$build/summary_$fill.txt" \
            || { tail -3 "$log"; misses=$((misses + 1)); }
        "$root/scripts/spef_warnings.sh" "$log" "fill_timing flat $fill $corner" | grep '^FAIL' && misses=$((misses + 1))
    done
done

# ======================================================================
# Verdict
# ======================================================================

# Eight worst slacks are expected of each set: the lane alone and both
# levels flat, setup and hold, at both corners.
worst_slacks() {
    awk '$3 == "fill_timing" || $3 == "flat_timing" {
        for (i = 1; i <= NF; i++) if ($i == "WNS") print $(i + 1) }' "$1" 2>/dev/null
}
for fill in signoff without with; do
    count=$(worst_slacks "$build/summary_$fill.txt" | wc -l)
    if [[ $count -ne 8 ]]; then
        echo "FAIL fill_timing: $count of 8 worst slacks $fill fill were read"
        misses=$((misses + 1))
    fi
done

# The own extraction without fill must time as sign-off's parasitics do,
# figure by figure, so that the fill's cost is not the extraction's.
worst_diff=$(paste <(worst_slacks "$build/summary_signoff.txt") <(worst_slacks "$build/summary_without.txt") \
    | awk '{ d = $1 - $2; if (d < 0) d = -d; if (d > m) m = d } END { printf "%.4f\n", m + 0 }')
if awk -v d="$worst_diff" -v a="$agree" 'BEGIN { exit !(d <= a) }'; then
    echo "PASS fill_timing: own extraction without fill within $worst_diff ns of sign-off's parasitics (allowed $agree)"
else
    echo "FAIL fill_timing: own extraction without fill differs from sign-off's parasitics by $worst_diff ns (allowed $agree)"
    misses=$((misses + 1))
fi

# With the fill, every worst slack must be at least the floor
# (FILL_SLACK_FLOOR, 0 ns unless given)
low=$(worst_slacks "$build/summary_with.txt" | sort -g | head -1)
if [[ -z $low ]]; then
    echo "FAIL fill_timing: no worst slack with fill"
    misses=$((misses + 1))
elif awk -v low="$low" -v floor="$floor" 'BEGIN { exit !(low + 0 >= floor + 0) }'; then
    echo "PASS fill_timing: worst slack with fill $low ns, floor $floor ns"
else
    echo "FAIL fill_timing: worst slack with fill $low ns under the floor of $floor ns"
    misses=$((misses + 1))
fi
exit $((misses > 0))
