#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_floorplan.sh    Floorplan check of one placed level
# ----------------------------------------------------------------------

set -euo pipefail

level=$1
def=$2
netlist=${3:?"usage: check_floorplan.sh LEVEL PLACED_DEF SYNTH_NETLIST"}
root=$(cd "$(dirname "$0")/.." && pwd)
lane_dir=$(realpath -m "${LANE_DIR:-$root/build/tracking_lane}")

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef

lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef"
if [[ $level != tracking_lane* ]]; then
    for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
                 RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
        lefs="$lefs $srams/$macro.lef"
    done
    lefs="$lefs $lane_dir/tracking_lane.lef"
fi

# The routing layers are read from the level's flow settings
settings() {
    make --no-print-directory -s -f "$root/flow/$level/config.mk" -f - PROJECT_ROOT="$root" <<< \
        'print: ; @echo $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)' print
}
read -r min_layer max_layer < <(settings)

# A lane counts at the cell area of its own placed layout
block_area=0
if [[ $level != tracking_lane* ]]; then
    block_area=$(DEF=$lane_dir/placed.def LEFS="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef" \
        openroad -no_init -no_splash -exit "$root/scripts/cell_area.tcl" | awk '/^cell area/ {print $3}')
    [[ -n $block_area ]] || { echo "FAIL utilization: no cell area for the lane"; exit 1; }
fi

LEVEL=$level DEF=$def NETLIST=$netlist LEFS=$lefs MIN_ROUTING_LAYER=$min_layer MAX_ROUTING_LAYER=$max_layer BLOCK_CELL_AREA=$block_area \
    openroad -no_init -no_splash -exit "$root/scripts/check_floorplan.tcl"
