#!/bin/sh
# ----------------------------------------------------------------------
# sim_lane_unit.sh      Lane unit test and loop latency in poppy
# ----------------------------------------------------------------------

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${BUILD_DIR:-$root/build/lane_unit}")
frames=${FRAMES:-60}
status=0

sources="$root/rtl/tracking_lane.v
         $root/rtl/lane_nco.v
         $root/rtl/lane_mixer.v
         $root/rtl/lane_lowpass.v
         $root/rtl/lane_loop_filter.v
         $root/rtl/lane_vector.v
         $root/rtl/lane_pilot.v
         $root/rtl/lane_cic.v"

# ======================================================================
# Ports against the model
# ======================================================================

unit=$build/unit
rm -rf "$unit"
mkdir -p "$unit"
python3 "$root/tests/unit/lane/gen_vectors.py" --out "$unit" --frames "$frames"

# poppy refuses paths through the build link, so it runs in the real folder.
(cd "$unit" && nice poppy sim "$root/tests/unit/lane/tb_tracking_lane.sv" $sources \
    -I "$unit" --top tb_tracking_lane) > "$unit/sim.log" 2>&1 || status=1
grep -E "FIGURE|PASS|FAIL|ERROR" "$unit/sim.log" | head -n 20
grep -q "PASS lane unit test" "$unit/sim.log" || status=1

# ======================================================================
# Loop latency
# ======================================================================

latency=$build/latency
rm -rf "$latency"
mkdir -p "$latency"
(cd "$latency" && nice poppy sim "$root/tests/unit/lane/tb_lane_latency.sv" $sources \
    --top tb_lane_latency) > "$latency/sim.log" 2>&1 || status=1
grep -E "FIGURE|PASS|FAIL" "$latency/sim.log"
grep -q "PASS loop latency" "$latency/sim.log" || status=1

exit $status
