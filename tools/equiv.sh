#!/usr/bin/env bash
# ----------------------------------------------------------------------
# equiv.sh              Equivalence of a level's netlist with its RTL
# ----------------------------------------------------------------------

set -euo pipefail

top=$1
netlist=$2
hints=$3
work=$4
clocks=$5
blackboxes=$6
shift 6
rtl_files=("$@")

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
             RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
    libs+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done

# ======================================================================
# Inputs, one folder below the real working folder
# ======================================================================

# The checker refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

box_options=()
for module in $blackboxes; do
    box_options+=(--blackbox "$module")
done
lib_options=()
for lib in "${libs[@]}"; do
    lib_options+=(--lib "$lib")
done

parameter_options=()
for setting in ${TOP_PARAMETERS:-}; do
    parameter_options+=(-G "$setting")
done

# A netlist with stitched chains is compared in functional mode, with
# scan_out taken off both sides, since the RTL ties it low.
scan_options=()
if [[ ${EQUIV_SCAN:-0} == 1 ]]; then
    scan_options=(--remove-port scan_out)
fi

gatesyn ref --top "$top" "${lib_options[@]}" "${box_options[@]}" "${parameter_options[@]}" "${scan_options[@]}" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl_files[@]}"
if [[ ${EQUIV_SCAN:-0} == 1 ]]; then
    perl -0pe "s/,\n(\s*)scan_out\);/);/; s/\n\s*scan_out,//; s/\boutput (\[[0-9]+:0\] )?scan_out;/wire \1scan_out;/" \
        "$netlist" > "$work/in/net.v"
else
    cp "$netlist" "$work/in/net.v"
fi
cp -r "$hints" "$work/in/hints"

# ======================================================================
# Job
# ======================================================================

# The top has two asynchronous clocks, so the pulse rule is off there
clocks=$(printf "'%s', " $clocks | sed 's/, $//')
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [$clocks]"
    if [[ $clocks == *,* ]]; then
        echo "control_rule: off"
    fi
    echo "hints: ['in/hints']"
    if [[ ${EQUIV_SCAN:-0} == 1 ]]; then
        echo "constants: {scan_en: 0, test_mode: 0}"
    fi
    echo "threads: 4"
    echo "budget_wall_s: 1500"
    echo "report_json: report.json"
    echo "log_file: equiv.log"
} > "$work/job.yaml"

# ======================================================================
# Proof
# ======================================================================

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [[ $status -eq 0 ]]; then
    echo "EQUIVALENT $top"
else
    echo "NOT PROVED $top (exit $status, see $work/equiv.log)"
fi
exit $status
