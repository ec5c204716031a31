#!/bin/sh
# ----------------------------------------------------------------------
# sim_dec_unit.sh       Decimator unit test at 12, 24 and 32 streams
# ----------------------------------------------------------------------

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${BUILD_DIR:-$root/build/dec/unit}")
frames=${FRAMES:-1100}
status=0

sources="$root/tests/unit/dec/tb_dec_engine.v
         $root/tests/unit/dec/sram_models.v
         $root/rtl/dec_engine.v
         $root/rtl/dec_multiply.v
         $root/rtl/dec_round.v
         $root/rtl/sram_sp_256x64.v
         $root/rtl/sram_sp_256x16.v"

for streams in ${STREAMS:-12 24 32}; do
    case_dir=$build/n$streams
    rm -rf "$case_dir"
    mkdir -p "$case_dir"

    python3 "$root/tests/unit/dec/dec_case.py" generate \
        --streams "$streams" --frames "$frames" --out "$case_dir"

    # The simulator refuses paths through the build link, so it runs in the real folder.
    (cd "$case_dir" && nice poppy sim $sources --top tb_dec_engine \
        -G NSTREAMS="$streams" -G FRAMES="$frames" --threads 4) > "$case_dir/sim.log" 2>&1 || status=1
    tail -n 3 "$case_dir/sim.log"

    python3 "$root/tests/unit/dec/dec_case.py" check \
        --streams "$streams" --out "$case_dir" || status=1
done

exit $status
