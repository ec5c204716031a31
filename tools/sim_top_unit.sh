#!/bin/sh
# ----------------------------------------------------------------------
# sim_top_unit.sh       Top-level unit bench at 3, 6 and 8 lanes
# ----------------------------------------------------------------------

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${BUILD_DIR:-$root/build/top/unit}")
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
cycles=${CYCLES:-12000}
status=0

mkdir -p "$build"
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
} > "$build/files.f"

# Pilot arithmetic against the model
pilot_dir=$build/pilot
mkdir -p "$pilot_dir"
python3 "$root/tests/unit/top/gen_pilot_vectors.py" --out "$pilot_dir"
if (cd "$root" && nice poppy sim "$root/tests/unit/top/tb_pilot_unit.sv" "$root/rtl/pilot_unit.v" \
        --top tb_pilot_unit --seed 1 -G VECTOR_DIR="\"$pilot_dir\"") > "$pilot_dir/sim.log" 2>&1 \
        && grep -q "^PASS" "$pilot_dir/sim.log"; then
    grep "^PASS\|^FIGURE" "$pilot_dir/sim.log"
else
    grep "ERROR\|FAIL" "$pilot_dir/sim.log" | head -20
    echo "FAIL pilot arithmetic, see $pilot_dir/sim.log"
    status=1
fi

# Broadcast sample load against the clock request
spine_dir=$build/spine
mkdir -p "$spine_dir"
if (cd "$spine_dir" && nice poppy sim "$root/tests/unit/top/tb_spine_load.sv" "$root/rtl/spine_lane.v" \
        --top tb_spine_load --seed 1) > "$spine_dir/sim.log" 2>&1 \
        && grep -q "^PASS" "$spine_dir/sim.log"; then
    grep "^PASS\|^FIGURE" "$spine_dir/sim.log"
else
    grep "ERROR\|FAIL" "$spine_dir/sim.log" | head -20
    echo "FAIL spine sample load, see $spine_dir/sim.log"
    status=1
fi

# Record writer cleared by each reset in the middle of a FIR2 set
record_dir=$build/record
mkdir -p "$record_dir"
if (cd "$record_dir" && nice poppy sim "$root/tests/unit/top/tb_record_reset.sv" "$root/rtl/record_writer.v" \
        "$root/rtl/sync_bit.v" "$root/rtl/reset_sync.v" --top tb_record_reset --seed 1) \
        > "$record_dir/sim.log" 2>&1 && grep -q "^PASS" "$record_dir/sim.log"; then
    grep "^PASS\|^FIGURE" "$record_dir/sim.log"
else
    grep "ERROR\|FAIL" "$record_dir/sim.log" | head -20
    echo "FAIL record writer clear, see $record_dir/sim.log"
    status=1
fi

# Single resets swept over a register transfer, from a random start state
reset_dir=$build/reset
mkdir -p "$reset_dir"
sed "s#tests/unit/top/tb_top_unit.sv#tests/unit/top/tb_top_reset.sv#" "$build/files.f" > "$reset_dir/files.f"
for seed in 1 2; do
    if (cd "$root" && nice poppy sim -f "$reset_dir/files.f" --top tb_top_reset --seed "$seed" \
            --threads 4 --two-state=random:$seed --two-state-module partinico_pm) \
            > "$reset_dir/sim$seed.log" 2>&1 && grep -q "^PASS" "$reset_dir/sim$seed.log"; then
        grep "^PASS\|^FIGURE" "$reset_dir/sim$seed.log"
    else
        grep "ERROR\|FAIL" "$reset_dir/sim$seed.log" | head -20
        echo "FAIL reset sweep, seed $seed, see $reset_dir/sim$seed.log"
        status=1
    fi
done

# Each case is lanes:channel:mode. The channel is acquired, an empty
# channel means no acquisition, and the mode is empty, hold (the FIFO is
# left unread until it overflows), fir2 (FIR2 records), switch (FIR2
# records, rec_stage set to 1 just after the frame_valid that starts the
# first FIR2 set) or stop (FIR2 records, every lane stopped halfway
# through that set, so the rest leaves in drain frames). The last four
# need longer runs.
for case in ${CASES:-3:: 6:: 8:: 6:3: 6::hold 6::fir2 6::switch 6::stop 3::stop 8::stop}; do
    lanes=${case%%:*}
    rest=${case#*:}
    channel=${rest%%:*}
    mode=${rest#*:}
    run_cycles=$cycles
    hold_reads=0
    idle_at_end=0
    options=""
    case $mode in
        hold)
            run_cycles=${LONG_CYCLES:-36000}
            hold_reads=1
            options="--hold-reads" ;;
        fir2)
            run_cycles=${LONG_CYCLES:-40000}
            options="--rec-stage 2" ;;
        switch)
            run_cycles=${LONG_CYCLES:-40000}
            options="--rec-stage 2 --stage-switch 1" ;;
        stop)
            run_cycles=${STOP_CYCLES:-44000}
            idle_at_end=1
            options="--rec-stage 2 --stop-after $((lanes > 3 ? 3 : 1))" ;;
    esac
    case_dir=$build/lanes${lanes}_acq${channel}_$mode
    mkdir -p "$case_dir"
    python3 "$root/tests/unit/top/gen_top_vectors.py" \
        --lanes "$lanes" --cycles "$run_cycles" --out "$case_dir" \
        ${channel:+--acquire "$channel"} $options
    writes=$(wc -l < "$case_dir/writes.hex")
    timed=$(grep -vc "^ffffffff" "$case_dir/timed.hex" || true)
    if (cd "$root" && nice poppy sim -f "$build/files.f" --top tb_top_unit --seed "$lanes" \
            --threads 4 -G LANES="$lanes" -G CYCLES="$run_cycles" -G WRITES="$writes" \
            -G HOLD_READS="$hold_reads" -G TIMED="$timed" -G IDLE_AT_END="$idle_at_end" \
            -G VECTOR_DIR="\"$case_dir\"") > "$case_dir/sim.log" 2>&1 \
            && grep -q "^PASS" "$case_dir/sim.log"; then
        grep "^PASS\|^FIGURE" "$case_dir/sim.log"
    else
        grep "ERROR\|FAIL" "$case_dir/sim.log" | head -20
        echo "FAIL case $case, see $case_dir/sim.log"
        status=1
    fi
done

exit $status
