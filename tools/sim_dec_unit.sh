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

# Top bench with a one-cycle enable gap in every frame while a FIR3 set is
# recorded and rec_stage changes, checked record by record against the model
# TOP_LANES set empty skips it.
top_lanes=${TOP_LANES-3 6}
if [ -n "$top_lanes" ]; then
    sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
    cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
    for lanes in $top_lanes; do
        case_dir=$build/top_gap_lanes$lanes
        mkdir -p "$case_dir"
        {
            echo "-DFUNCTIONAL"
            echo "$root/tests/unit/top/tb_top_unit.sv"
            ls "$root"/rtl/*.v
            echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
            echo "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
            echo "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
            echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
            echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
            echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
            echo "$cells/sg13g2_stdcell.v"
            echo "$cells/sg13g2_udp.v"
        } > "$case_dir/files.f"
        python3 "$root/tests/unit/dec/top_gap_case.py" --lanes "$lanes" --out "$case_dir"
        read -r run_cycles writes < "$case_dir/cycles.txt"
        if (cd "$root" && nice poppy sim -f "$case_dir/files.f" --top tb_top_unit --seed "$lanes" \
                --threads 4 -G LANES="$lanes" -G CYCLES="$run_cycles" -G WRITES="$writes" \
                -G HOLD_READS=0 -G TIMED=1 -G IDLE_AT_END=0 \
                -G VECTOR_DIR="\"$case_dir\"") > "$case_dir/sim.log" 2>&1 \
                && grep -q "^PASS" "$case_dir/sim.log"; then
            grep "^PASS\|^FIGURE" "$case_dir/sim.log"
        else
            grep "ERROR\|FAIL" "$case_dir/sim.log" | head -20
            echo "FAIL top gap case, $lanes lanes, see $case_dir/sim.log"
            status=1
        fi
    done
fi

exit $status
