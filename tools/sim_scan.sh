#!/bin/bash
# ----------------------------------------------------------------------
# sim_scan.sh           Shift test of a scanned netlist in poppy
# ----------------------------------------------------------------------

# sim_scan.sh OUT NETLIST CHAINS_REPORT [LANE_NETLIST LANE_CHAINS_REPORT]
# With the lane's files the netlist is the top's, and the lane chains
# run through its lane instances.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "$1")
netlist=$(realpath "$2")
report=$(realpath "$3")
lane_netlist=${4:+$(realpath "$4")}
lane_report=${5:+$(realpath "$5")}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

rm -rf "$out"
mkdir -p "$out"

# ======================================================================
# Cell models
# ======================================================================

# The kit's registers switch with no delay, so a register behind a
# deeper branch of the clock tree would take its neighbour's new value.
# A run-time copy gives every register output 100 ps.
sed -e 's/buf (Q, int_fwire_IQ);/buf #(0.1) (Q, int_fwire_IQ);/' \
    -e 's/buf (Q_N, int_fwire_IQN);/buf #(0.1) (Q_N, int_fwire_IQN);/' \
    "$cells/sg13g2_stdcell.v" > "$out/cells.v"
delayed=$(grep -c 'buf #(0.1) (Q, int_fwire_IQ);' "$out/cells.v" || true)
if [[ $delayed -lt 10 ]]; then
    echo "FAIL scan shift: register outputs of the cell models not found"
    exit 1
fi

# ======================================================================
# Chain lengths
# ======================================================================

# Every scan flop of a netlist must lie on exactly one of its chains
scan_flops() {
    grep -cE '^ *sg13g2_sdfrbpq_[0-9]+ ' "$1" || true
}

chain_lengths() {
    awk '!/^#/ && NF >= 3 { print $1, $3 }' "$1"
}

check_total() {
    local flops chained
    flops=$(scan_flops "$1")
    chained=$(chain_lengths "$2" | awk '{ sum += $2 } END { print sum + 0 }')
    echo "$(basename "$1"): $flops scan flops, $chained on chains"
    if [[ $flops -eq 0 || $flops -ne $chained ]]; then
        echo "FAIL scan shift: chains of $(basename "$1") do not cover its scan flops"
        exit 1
    fi
}

check_total "$netlist" "$report"
plusargs=()
while read -r bit length; do
    plusargs+=("+length$bit=$length")
done < <(chain_lengths "$report")

if [[ -n $lane_netlist ]]; then
    check_total "$lane_netlist" "$lane_report"
    chains=$(grep -oE 'output \[[0-9]+:0\] scan_out' "$netlist" | grep -oE '[0-9]+' | head -1)
    chains=$((chains + 1))
    own=${#plusargs[@]}
    lanes=$(( (chains - own) / 2 ))
    declare -A lane_length
    while read -r bit length; do
        lane_length[$bit]=$length
    done < <(chain_lengths "$lane_report")
    for ((lane = 0; lane < lanes; lane++)); do
        for index in 0 1; do
            plusargs+=("+length$((2 * lane + index))=${lane_length[$index]}")
        done
    done
    # The bench names the 6-channel top, so a run-time copy instantiates
    # the module that the netlist holds, whichever product it is.
    module=$(sed -n 's/^ *module \+\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "$netlist" | head -n 1)
    [[ -n $module ]] || { echo "FAIL scan shift: no module in $netlist"; exit 1; }
    sed "s/^\( *\)partinico_pm dut (/\1$module dut (/" "$root/tests/scan/top_shift_tb.sv" > "$out/top_shift_tb.sv"
    if ! grep -q "^ *$module dut (" "$out/top_shift_tb.sv"; then
        echo "FAIL scan shift: the bench copy does not instantiate $module"
        exit 1
    fi
    top=top_shift_tb
    sources=("$netlist" "$lane_netlist"
             "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
             "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
             "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
             "$out/top_shift_tb.sv")
    parameters=(-G "CHAINS=$chains")
else
    chains=${#plusargs[@]}
    top=lane_shift_tb
    sources=("$netlist" "$root/tests/scan/lane_shift_tb.sv")
    parameters=()
fi
printf '%s\n' "${plusargs[@]}" | sed 's/^+length/chain /; s/=/ length /'

# ======================================================================
# Shift
# ======================================================================

# poppy refuses paths through the build link, so it runs in the real folder
status=0
(cd "$out" && nice poppy sim --threads 4 -nospecify --top "$top" "${parameters[@]}" \
    "$out/cells.v" "$cells/sg13g2_udp.v" "$root/tests/scan/scan_shift_driver.sv" "${sources[@]}" \
    "${plusargs[@]}") > "$out/sim.log" 2>&1 || status=1
grep -E "^chain|PASS|FAIL|rror" "$out/sim.log" | head -n 60
grep -q "PASS scan shift" "$out/sim.log" || status=1
exit $status
