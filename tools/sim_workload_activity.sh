#!/bin/sh
# ----------------------------------------------------------------------
# sim_workload_activity.sh  Workload run on netlists with SAIF in poppy
# ----------------------------------------------------------------------

# Usage: sim_workload_activity.sh BUILD_DIR SAIF FROM_NS TO_NS NETLIST...
# An empty SAIF runs the whole workload without activity. Otherwise
# activity of the design is written for FROM_NS to TO_NS, and the run
# ends at TO_NS.

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "$1")
saif=$2
from_ns=$3
to_ns=$4
shift 4
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$build"
{
    echo "-DFUNCTIONAL"
    for define in ${BENCH_DEFINES:-}; do
        echo "-D$define"
    done
    echo "$root/tb/partinico_pm_tb.sv"
    for file in "$@"; do
        realpath "$file"
    done
    echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "$cells/sg13g2_stdcell.v"
    echo "$cells/sg13g2_udp.v"
} > "$build/files.f"

# The time unit of the bench is 1 ns and its precision 1 ps, so poppy
# counts activity and the end of the run in ps.
activity=""
if [ -n "$saif" ]; then
    saif=$(realpath -m "$saif")
    activity="--activity $saif --activity-scope partinico_pm_tb.dut --activity-from ${from_ns}000 -timeout ${to_ns}000"
fi

# poppy refuses paths through the build link, so it runs in the real folder.
cd "$build"
nice poppy sim -f "$build/files.f" --top partinico_pm_tb --seed 1 --threads 4 -nospecify \
    +test=workload +cases="$root/${BENCH_CASES:-tests/cases}" $activity
