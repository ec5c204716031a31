#!/usr/bin/env bash
# ----------------------------------------------------------------------
# fill_timing.sh        Worst paths of both levels with and without fill
# ----------------------------------------------------------------------

# Usage: EXTRACT="..." STA="..." LANE_LEFS="..." TOP_LEFS="..." \
#        [LANE_DIR=DIR] [TOP_DIR=DIR] [LANE_RUN=DIR] [TOP_RUN=DIR] \
#        fill_timing.sh BUILD_DIR TOP LANE_LEVEL
#
# Both levels are timed on the hand-off netlists, with every cell that
# has a signal pin, and on the parasitics of each level's sign-off run,
# which must have read the routed DEF that is built now. The same DEF is
# extracted again with the same rules, once without the fill, which must
# time as sign-off's parasitics do, and once with the fill boxes as
# grounded metal. EXTRACT runs the extraction script: OpenROAD's own
# extraction gave sign-off's parasitics line for line, where the layout
# tool's read the lane's worst setup path 87 ps slower.

set -uo pipefail

fail() {
    echo "FAIL fill_timing, $*"
    exit 1
}

(( $# == 3 )) && [[ -n $2 && -n $3 && $2 != "$3" ]] || fail "give the build folder, the top level and the lane level"
root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m -s "$1")
top=$2
lane=$3
rules=$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
modes=(func shift)
corners=(slow fast)
fills=(signoff without with)
declare -A corner_name=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C)
declare -A corner_scale=([slow]=1.12 [fast]=0.88)

# Every lane level is the module tracking_lane and keeps its constraints
declare -A module=([$lane]=tracking_lane [$top]=$top)
declare -A sdc_name=([$lane]=tracking_lane [$top]=$top)
declare -A dir=([$lane]=$(realpath -m -s "${LANE_DIR:-$root/build/$lane}")
                [$top]=$(realpath -m -s "${TOP_DIR:-$root/build/$top}"))
declare -A run=([$lane]=$(realpath -m -s "${LANE_RUN:-$root/build/signoff/$lane}")
                [$top]=$(realpath -m -s "${TOP_RUN:-$root/build/signoff/$top}"))
declare -A lefs=([$lane]=${LANE_LEFS:-} [$top]=${TOP_LEFS:-})

# Sign-off's own parasitics and the own extraction without fill may
# differ by this much in any worst slack
agree=0.005

[[ -n ${EXTRACT:-} && -n ${STA:-} ]] || fail "give the extraction and timing commands in EXTRACT and STA"
[[ -s $rules ]] || fail "no extraction rules $rules"
cd "$root" || fail "no project root $root"
for level in "$lane" "$top"; do
    [[ -n ${lefs[$level]} ]] || fail "give the LEF views of $level"
    for file in "${dir[$level]}/final.def" "${dir[$level]}/final.v" "${dir[$level]}/fill_boxes.txt"; do
        [[ -s $file ]] || fail "no $file"
    done
    for mode in "${modes[@]}"; do
        [[ -s constraints/${sdc_name[$level]}.$mode.sdc ]] || fail "no constraints/${sdc_name[$level]}.$mode.sdc"
    done
    design=$(realpath -m -s --relative-to="$root" "${dir[$level]}/final.def")
    python3 scripts/check_signoff_run.py "${run[$level]}" "${module[$level]}" "$design" \
        parasitics/slow_1p08V_125C.spef parasitics/fast_1p32V_m40C.spef || fail "no sign-off run of the current $level"
done
mkdir -p "$build"
rm -f "$build"/summary_*.txt "$build"/{lane,flat}_*.{log,rpt,status}

# ======================================================================
# Extraction
# ======================================================================

# The sign-off run's parasitics stand for the layout without fill. The
# own extractions get sign-off's spread of the nominal rules
# (capacitance x1.12 slow, x0.88 fast).
for level in "$lane" "$top"; do
    for corner in "${corners[@]}"; do
        cp "${run[$level]}/parasitics/${corner_name[$corner]}.spef" "$build/${level}_signoff_$corner.spef"
    done
    for fill in without with; do
        boxes=""
        [[ $fill == with ]] && boxes=${dir[$level]}/fill_boxes.txt
        log=$build/extract_${level}_$fill.log
        LEFS="${lefs[$level]}" DEF=${dir[$level]}/final.def BOXES=$boxes RULES=$rules SPEF=$build/${level}_$fill.spef \
            $EXTRACT "$root/scripts/fill_extract.tcl" > "$log" 2>&1 || { tail -5 "$log"; fail "extraction of $level $fill fill"; }
        grep -q '^\*D_NET' "$build/${level}_$fill.spef" || fail "no net in $build/${level}_$fill.spef"
        for corner in "${corners[@]}"; do
            scale=${corner_scale[$corner]}
            sed "0,/^\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" "$build/${level}_$fill.spef" > "$build/${level}_${fill}_$corner.spef"
            grep -q "^\*C_UNIT $scale PF" "$build/${level}_${fill}_$corner.spef" || fail "no capacitance unit in $build/${level}_$fill.spef"
        done
    done
done

# ======================================================================
# Timing
# ======================================================================

# The lane alone with its own constraints, then both levels flat with
# the top's, in one mode at one corner. Each run leaves its log, its
# report and its exit status.
time_case() {
    local fill=$1 mode=$2 corner=$3
    local name=${fill}_${mode}_$corner

    MODE=$mode CORNER=$corner NETLIST=${dir[$lane]}/final.v SDC=$root/constraints/${sdc_name[$lane]}.$mode.sdc \
        SPEF=$build/${lane}_${fill}_$corner.spef REPORT=$build/lane_$name.rpt \
        $STA "$root/scripts/fill_timing.tcl" > "$build/lane_$name.log" 2>&1
    echo $? > "$build/lane_$name.status"

    LEVEL=$top MODE=$mode CORNER=$corner TOP_SDC=$root/constraints/${sdc_name[$top]}.$mode.sdc \
        LANE_NETLIST=${dir[$lane]}/final.v LANE_SPEF=$build/${lane}_${fill}_$corner.spef \
        TOP_NETLIST=${dir[$top]}/final.v TOP_SPEF=$build/${top}_${fill}_$corner.spef \
        REPORT=$build/flat_$name.rpt \
        $STA "$root/scripts/flat_timing.tcl" > "$build/flat_$name.log" 2>&1
    echo $? > "$build/flat_$name.status"
}

# Both corners of a mode run side by side
for fill in "${fills[@]}"; do
    for mode in "${modes[@]}"; do
        for corner in "${corners[@]}"; do
            time_case "$fill" "$mode" "$corner" &
        done
        wait
    done
done

# ======================================================================
# Figures
# ======================================================================

# A failed run, a FAIL line or a warning on a SPEF line, a net or pin
# that the netlist lacks, counts as a miss.
misses=0
miss() {
    echo "FAIL fill_timing: $*"
    misses=$((misses + 1))
}

for fill in "${fills[@]}"; do
    summary=$build/summary_$fill.txt
    : > "$summary"
    for mode in "${modes[@]}"; do
        for corner in "${corners[@]}"; do
            for part in lane flat; do
                log=$build/${part}_${fill}_${mode}_$corner.log
                status=$(cat "${log%.log}.status" 2>/dev/null)
                [[ $status == 0 ]] || { tail -3 "$log"; miss "$part timing $fill fill $mode $corner exited ${status:-without status}"; }
                grep -E '^(fill_timing|flat_timing) .* WNS |^FAIL' "$log" | sed "s/^/$fill fill: /" >> "$summary"
                "$root/scripts/spef_warnings.sh" "$log" "fill_timing $part $fill $mode $corner" | grep '^FAIL' \
                    && misses=$((misses + 1))
            done
        done
    done
    cat "$summary"
    (( $(grep -c '^[a-z]* fill: FAIL ' "$summary") == 0 )) || miss "FAIL lines $fill fill in $summary"
done

# Sixteen worst slacks are expected of each set: the lane alone and
# both levels flat, in both modes at both corners, setup and hold.
declare -A figure
for fill in "${fills[@]}"; do
    while read -r part mode corner check value; do
        key="$part $mode $corner $check"
        [[ -z ${figure[$fill $key]:-} ]] || miss "two figures for $key $fill fill"
        figure[$fill $key]=$value
    done < <(awk '$3 == "fill_timing" || $3 == "flat_timing" {
                  part = $3 == "fill_timing" ? "lane" : "flat"
                  for (i = 1; i <= NF; i++) if ($i == "WNS") print part, $4, $5, $6, $(i + 1) }' \
                 "$build/summary_$fill.txt" 2>/dev/null)
done

keys=()
for part in lane flat; do
    for mode in "${modes[@]}"; do
        for corner in "${corners[@]}"; do
            for check in setup hold; do
                keys+=("$part $mode $corner $check")
            done
        done
    done
done

number='^-?[0-9]+\.[0-9]+$'
read_count=0
for key in "${keys[@]}"; do
    for fill in "${fills[@]}"; do
        if [[ ${figure[$fill $key]:-} =~ $number ]]; then
            read_count=$((read_count + 1))
        else
            miss "no worst slack for $key $fill fill (read '${figure[$fill $key]:-}')"
        fi
    done
done
total=$(( ${#keys[@]} * ${#fills[@]} ))
(( read_count == total )) && echo "PASS fill_timing: $read_count of $total worst slacks read"

# ======================================================================
# Verdict
# ======================================================================

# The cost is the slack that the fill takes from the own extraction
printf '%-24s %9s %9s %9s %7s\n' "worst slack (ns)" sign-off without with cost
worst_diff=0
compared=0
low=""
for key in "${keys[@]}"; do
    signoff=${figure[signoff $key]:-}
    without=${figure[without $key]:-}
    with=${figure[with $key]:-}
    if [[ $with =~ $number ]]; then
        low=$(awk -v low="$low" -v w="$with" 'BEGIN { if (low == "" || w + 0 < low + 0) low = w; print low }')
    fi
    [[ $signoff =~ $number && $without =~ $number && $with =~ $number ]] || continue
    awk -v key="$key" -v s="$signoff" -v n="$without" -v w="$with" \
        'BEGIN { printf "%-24s %9.3f %9.3f %9.3f %7.3f\n", key, s, n, w, n - w }'
    worst_diff=$(awk -v m="$worst_diff" -v s="$signoff" -v n="$without" \
        'BEGIN { d = s - n; if (d < 0) d = -d; printf "%.4f\n", (d > m ? d : m) }')
    compared=$((compared + 1))
done

# The own extraction without fill must time as sign-off's parasitics do,
# figure by figure, so that the fill's cost is not the extraction's.
if (( compared == 0 )); then
    miss "no worst slack to compare with sign-off's parasitics"
elif awk -v d="$worst_diff" -v a="$agree" 'BEGIN { exit !(d <= a) }'; then
    echo "PASS fill_timing: own extraction without fill within $worst_diff ns of sign-off's parasitics (allowed $agree)"
else
    echo "FAIL fill_timing: own extraction without fill differs from sign-off's parasitics by $worst_diff ns (allowed $agree)"
    misses=$((misses + 1))
fi

# With the fill, every worst slack must be at least the floor
# (FILL_SLACK_FLOOR, 0 ns unless given)
floor=${FILL_SLACK_FLOOR:-0}
if [[ -z $low ]]; then
    miss "no worst slack with fill"
elif awk -v low="$low" -v floor="$floor" 'BEGIN { exit !(low + 0 >= floor + 0) }'; then
    echo "PASS fill_timing: worst slack with fill $low ns, floor $floor ns"
else
    miss "worst slack with fill $low ns under the floor of $floor ns"
fi

echo "fill_timing $top with $lane: $misses misses"
exit $((misses > 0))
