#!/bin/sh
# ----------------------------------------------------------------------
# sim_loop_latency.sh   Loop-latency benches in poppy
# ----------------------------------------------------------------------

# Usage: sim_loop_latency.sh BUILD_DIR [TOP]
# Without TOP one lane runs alone. With TOP (partinico_pm or
# partinico_pm12) two copies of that top run from the RTL of the
# checkout, and every channel is measured.

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${1:-$root/build/checks/loop_latency}")
top=${2:-}

rm -rf "$build"
mkdir -p "$build"

if [ -z "$top" ]; then
    sources="$root/rtl/tracking_lane.v
             $root/rtl/lane_nco.v
             $root/rtl/lane_mixer.v
             $root/rtl/lane_lowpass.v
             $root/rtl/lane_loop_filter.v
             $root/rtl/lane_vector.v
             $root/rtl/lane_pilot.v
             $root/rtl/lane_cic.v"

    # poppy refuses paths through the build link, so it runs in the real folder.
    cd "$build"
    exec nice poppy sim "$root/tests/unit/lane/tb_lane_latency.sv" $sources --top tb_lane_latency --threads 4
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
{
    echo "-DFUNCTIONAL"
    case $top in
        partinico_pm)   ;;
        partinico_pm12) echo "-DPARTINICO_PM12" ;;
        *)              echo "sim_loop_latency.sh: no top $top" >&2; exit 2 ;;
    esac
    echo "$root/tests/unit/top/tb_top_latency.sv"
    ls "$root"/rtl/*.v
    echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "$cells/sg13g2_stdcell.v"
    echo "$cells/sg13g2_udp.v"
} > "$build/files.f"

cd "$build"
exec nice poppy sim -f "$build/files.f" --top tb_top_latency --seed 1 --threads 4 -nospecify
