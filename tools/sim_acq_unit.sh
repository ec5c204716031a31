#!/bin/sh
# ----------------------------------------------------------------------
# sim_acq_unit.sh       Acquisition engine unit test and model check
# ----------------------------------------------------------------------

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${BUILD_DIR:-$root/build/acq/unit}")
macros=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
status=0

rm -rf "$build"
mkdir -p "$build"

python3 "$root/tests/unit/acq/check_model.py" || status=1
python3 "$root/tests/unit/acq/make_vectors.py" "$build/vectors"

sources="$root/tests/unit/acq/acq_engine_tb.v
         $root/rtl/acq_engine.v
         $root/rtl/acq_butterfly.v
         $root/rtl/acq_multiplier.v
         $root/rtl/acq_peak.v
         $root/rtl/sram_sp_256x64.v
         $root/rtl/sram_sp_256x32.v
         $macros/RM_IHPSG13_1P_256x64_c2_bm_bist.v
         $macros/RM_IHPSG13_1P_256x32_c2_bm_bist.v
         $macros/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# The kit's memory models carry timing checks that zero-delay RTL trips.
(cd "$build" && nice poppy sim $sources --top acq_engine_tb --threads 4 \
    +notimingchecks +vectors="$build/vectors") > "$build/sim.log" 2>&1 || status=1
grep -E "^case|^reset|FIGURE|ERROR|UNIT" "$build/sim.log" || true
grep -q "ACQ UNIT PASS" "$build/sim.log" || status=1

exit $status
