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
         $root/tests/unit/dec/sram_models.v"
gate_level=0
check_options=""

# NETLIST names a synthesized dec_engine, which is run with the kit's cell
# models instead of the RTL and checked on its records.
if [ -n "${NETLIST:-}" ]; then
    cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
    mkdir -p "$build"
    sed 's/^module dec_engine(/module dec_engine #(parameter NSTREAMS = 24) (/' \
        "$NETLIST" > "$build/netlist.v"
    sources="$sources $build/netlist.v $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v -nospecify"
    gate_level=1
    check_options="--records-only"
else
    sources="$sources
         $root/rtl/dec_engine.v
         $root/rtl/dec_multiply.v
         $root/rtl/dec_round.v
         $root/rtl/sram_sp_256x64.v
         $root/rtl/sram_sp_256x16.v"
fi

# Each case is streams:reset frame[:s], where frame 0 means no reset and s
# adds the stops in the frame stream.
for case in ${CASES:-12:0 24:0 32:0 24:503 12:0:s 24:0:s 32:0:s}; do
    streams=${case%%:*}
    rest=${case#*:}
    reset_frame=${rest%%:*}
    stop_options=""
    suffix=""
    if [ "$rest" != "$reset_frame" ]; then
        stop_options="--stops"
        suffix="_s"
    fi
    case_dir=$build/n${streams}_r$reset_frame$suffix
    rm -rf "$case_dir"
    mkdir -p "$case_dir"

    python3 "$root/tests/unit/dec/dec_case.py" generate $stop_options \
        --streams "$streams" --frames "$frames" --reset-frame "$reset_frame" --out "$case_dir"

    # Run in the resolved folder, because the build link would reach the sources by a detour.
    (cd "$case_dir" && nice poppy sim $sources --top tb_dec_engine \
        -G NSTREAMS="$streams" -G FRAMES="$frames" -G RESET_FRAME="$reset_frame" \
        -G GATE_LEVEL="$gate_level" --threads 4) > "$case_dir/sim.log" 2>&1 || status=1
    tail -n 3 "$case_dir/sim.log"

    python3 "$root/tests/unit/dec/dec_case.py" check $check_options $stop_options \
        --streams "$streams" --out "$case_dir" || status=1
done

exit $status
