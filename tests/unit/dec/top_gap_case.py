#!/usr/bin/env python3
# ----------------------------------------------------------------------
# top_gap_case.py       Top bench vectors with an enable gap per frame
# ----------------------------------------------------------------------

import argparse
import os
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "..", ".."))
sys.path.insert(0, os.path.join(here, "..", "top"))

from model.partinico import PartinicoModel  # noqa: E402
import gen_top_vectors as top  # noqa: E402

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

# The gap follows a complete pair, so each frame takes 301 clock cycles.
GAP_FIRST = 1000
GAP_PERIOD = 301
SWITCH_AFTER = 5
FRAMES_AFTER = 30
FIR3 = 3


def stimulus(lanes, cycles):
    rows = []
    for cycle, (_, samples, sync) in enumerate(top.stimulus(lanes, cycles)):
        active = cycle - top.START_CYCLE
        gap = active >= GAP_FIRST and (active - GAP_FIRST) % GAP_PERIOD == 0
        valid = 1 if active >= 0 and not gap else 0
        rows.append((valid, samples, sync))
    return rows


def first_set(model, stage):
    frames = [entry for entry in model.frame_log if entry[0] == "frame"]
    for index, (_, _, _, produced) in enumerate(frames):
        if any(out[0] == stage and out[1] == 0 for out in produced):
            return frames, index
    raise SystemExit("no set of stage %d starts in this run" % stage)


def write_vectors(out, lanes, rows, writes, timed, records):
    width = 2 + 14 * lanes
    with open(os.path.join(out, "stimulus.hex"), "w") as handle:
        for valid, samples, sync in rows:
            word = (sync << 1) | valid
            for lane, sample in enumerate(samples):
                word |= (sample & 0x3FFF) << (2 + 14 * lane)
            handle.write("%0*x\n" % ((width + 3) // 4, word))
    with open(os.path.join(out, "writes.hex"), "w") as handle:
        for address, word in writes:
            handle.write("%03x%08x\n" % (address, word & 0xFFFFFFFF))
    with open(os.path.join(out, "timed.hex"), "w") as handle:
        for arm, address, word, check, _ in timed:
            handle.write("%08x%03x%08x%x\n" % (arm, address, word, check))
    with open(os.path.join(out, "expected.hex"), "w") as handle:
        for word in records:
            handle.write("%016x\n" % word)
    with open(os.path.join(out, "acquisition.hex"), "w") as handle:
        handle.write("%03x%08x\n" % (0, 0))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=3)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # FIR3 records from the start, so the first FIR3 set is recorded
    writes = top.register_writes(args.lanes, FIR3, None)
    events = {0: [(top.NAMES[address], word) for address, word in writes]}
    run_bits = (1 << args.lanes) - 1
    idle = [(0, [0] * args.lanes, 0)] * top.TAIL_CYCLES

    # Find the set on a long run, then cut the run after it
    model = PartinicoModel(args.lanes)
    probe_cycles = top.START_CYCLE + 540 * GAP_PERIOD
    model.run(stimulus(args.lanes, probe_cycles), events)
    frames, index = first_set(model, FIR3)
    last_cycle = frames[index + FRAMES_AFTER][2]
    cycles = last_cycle + GAP_PERIOD // 2
    rows = stimulus(args.lanes, cycles)

    # rec_stage 1 from the fifth frame of the set on
    _, n, cycle, _ = frames[index + SWITCH_AFTER]
    timed = [(cycle - top.ARM_LEAD, 0x004, (1 << 16) | run_bits, 0, n + top.WRITE_OFFSET)]
    events.setdefault(n + top.WRITE_OFFSET, []).append(("CTRL", (1 << 16) | run_bits))
    result = model.run(rows + idle, events)

    write_vectors(args.out, args.lanes, rows, writes, timed, result.records)
    drains = sum(1 for entry in model.frame_log if entry[0] == "drain")
    stream_records = [word for word in result.records if word >> 63 == 0]
    by_stage = [sum(1 for word in stream_records if (word >> 61) & 3 == stage) for stage in (1, 2, 3)]
    print("lanes %d cycles %d set frame %d drain frames %d records %d (FIR1 %d, FIR2 %d, FIR3 %d)" % (
        args.lanes, cycles, index, drains, len(result.records), *by_stage))
    with open(os.path.join(args.out, "cycles.txt"), "w") as handle:
        handle.write("%d %d\n" % (cycles, len(writes)))


if __name__ == "__main__":
    main()
