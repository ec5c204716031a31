#!/bin/sh
# ----------------------------------------------------------------------
# sim_loop_latency.sh   Lane loop-latency bench in poppy
# ----------------------------------------------------------------------

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${1:-$root/build/checks/loop_latency}")

sources="$root/rtl/tracking_lane.v
         $root/rtl/lane_nco.v
         $root/rtl/lane_mixer.v
         $root/rtl/lane_lowpass.v
         $root/rtl/lane_loop_filter.v
         $root/rtl/lane_vector.v
         $root/rtl/lane_pilot.v
         $root/rtl/lane_cic.v"

rm -rf "$build"
mkdir -p "$build"

# poppy refuses paths through the build link, so it runs in the real folder.
cd "$build"
nice poppy sim "$root/tests/unit/lane/tb_lane_latency.sv" $sources --top tb_lane_latency --threads 4
