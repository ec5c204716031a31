#!/bin/sh
# ----------------------------------------------------------------------
# sim_four_state.sh     Four-state reset simulation of the top in poppy
# ----------------------------------------------------------------------

# Usage: sim_four_state.sh BUILD_DIR [DESIGN_FILE...]
# Without design files the top runs from the RTL of the checkout. LANES
# gives the lane count of the design (6 unless set), and TOP its top
# (partinico_pm unless set, or partinico_pm12).

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${1:-$root/build/checks/four_state}")
[ $# -gt 0 ] && shift
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

rm -rf "$build"
mkdir -p "$build"
{
    echo "-DFUNCTIONAL"
    case ${TOP:-partinico_pm} in
        partinico_pm)   ;;
        partinico_pm12) echo "-DPARTINICO_PM12" ;;
        *)              echo "sim_four_state.sh: no top $TOP" >&2; exit 2 ;;
    esac
    echo "$root/tests/four_state/tb_four_state.sv"
    if [ $# -gt 0 ]; then
        for file in "$@"; do
            realpath "$file"
        done
    else
        ls "$root"/rtl/*.v
    fi
    echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "$cells/sg13g2_stdcell.v"
    echo "$cells/sg13g2_udp.v"
} > "$build/files.f"

# Every register starts at X, because poppy runs in four states and no
# initial value is forced. poppy refuses paths through the build link,
# so it runs in the real folder.
cd "$build"
nice poppy sim -f "$build/files.f" --top tb_four_state --seed 1 --threads 4 -nospecify -G LANES="${LANES:-6}"
