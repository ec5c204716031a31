#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_top_vectors.py    Stimulus and expected records for the top bench
# ----------------------------------------------------------------------

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import fft
from model.partinico import PartinicoModel

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

GAIN_KP = 0x000400
GAIN_KI = 0x000004
LOOP_SHIFT = (6 << 8) | 3
LOCK_LEVEL = 0x001000
PILOT_CHANNEL = 2
PILOT_NOMINAL = 0x0C00_0000_0000
PILOT_SCALE = round(2 ** 40 / (PILOT_NOMINAL >> 24))
START_CYCLE = 40
TAIL_CYCLES = 2000
ARM_LEAD = 100
WRITE_OFFSET = 150


def coefficients():
    words = []
    for k in range(40):
        words.append(int(round(2000 * math.sin(math.pi * (k + 0.5) / 40))))
    for k in range(80):
        words.append(int(round(1000 * math.sin(math.pi * (k + 0.5) / 80))))
    for k in range(40):
        words.append(int(round(1500 * math.sin(math.pi * (k + 0.5) / 40))))
    return words


def register_writes(lanes, rec_stage, acquire):
    writes = [(0x020, GAIN_KP), (0x024, GAIN_KI), (0x028, LOOP_SHIFT),
              (0x02C, LOCK_LEVEL), (0x034, PILOT_SCALE),
              (0x038, PILOT_NOMINAL & 0xFFFFFFFF), (0x03C, PILOT_NOMINAL >> 32),
              (0x030, 0x100 | PILOT_CHANNEL), (0x060, 0)]
    writes += [(0x064, word & 0xFFFF) for word in coefficients()]
    frequency = 3 * (1 << 41) + 12345
    writes += [(0x050, frequency & 0xFFFFFFFF), (0x054, (2 << 24) | (frequency >> 32))]
    writes.append((0x004, (rec_stage << 16) | ((1 << lanes) - 1)))
    if acquire is not None:
        writes.append((0x068, 0))
        writes += [(0x06C, word) for word in fft.standard_twiddles()]
        writes.append((0x040, 0x100 | acquire))
    return writes


def stimulus(lanes, cycles):
    rows = []
    for cycle in range(cycles):
        active = cycle - START_CYCLE
        valid = 1 if active >= 0 else 0
        if 3000 <= active < 3007 or 7001 <= active < 7005:
            valid = 0
        samples = []
        for lane in range(lanes):
            channel = 2 * lane + (cycle & 1)
            tone = 0.02 * (channel + 1) + 0.003 * lane
            samples.append(int(round(6000 * math.sin(2 * math.pi * tone * cycle + lane))))
        sync = 1 if 4100 <= cycle < 4108 else 0
        rows.append((valid, samples, sync))
    return rows


NAMES = {0x004: "CTRL", 0x020: "GAIN_KP", 0x024: "GAIN_KI", 0x028: "LOOP_SHIFT",
         0x02C: "LOCK_LEVEL", 0x030: "PILOT_CTRL", 0x034: "PILOT_SCALE",
         0x038: "PILOT_NOMINAL_LO", 0x03C: "PILOT_NOMINAL_HI", 0x050: "FREQ_LO",
         0x054: "FREQ_HI", 0x060: "COEF_ADDR", 0x064: "COEF_DATA",
         0x040: "ACQ_CTRL", 0x068: "TWID_ADDR", 0x06C: "TWID_DATA"}


def without_room(words, nstreams, depth=256):
    """Records that a FIFO that is never read keeps, whole sets only."""
    sets = []
    for word in words:
        tag = word >> 56
        if tag in (0x80, 0x81) and (not sets or sets[-1][-1] >> 56 < 0x80):
            sets.append([])
        sets[-1].append(word)
    kept = []
    for group in sets:
        if depth - len(kept) >= len(group):
            kept += group
    return kept


def set_frames(model, stage):
    """Decimator frames from the first one that starts a set of the stage."""
    frames = [entry for entry in model.frame_log if entry[0] == "frame"]
    for index, (_, _, _, produced) in enumerate(frames):
        if any(out[0] == stage and out[1] == 0 for out in produced):
            return frames[index:]
    raise SystemExit("no set of stage %d starts in this run" % stage)


def timed_writes(model, args, run_bits):
    """CTRL writes issued by the bench just after a chosen frame_valid.

    The bench arms each write ARM_LEAD cycles before the model's frame and
    writes as soon as the next frame_valid is seen. The model applies it
    WRITE_OFFSET enabled cycles into that frame, far from both frame starts.
    """
    timed = []
    frames = set_frames(model, args.rec_stage)
    if args.stage_switch is not None:
        _, n, cycle, _ = frames[0]
        word = (args.stage_switch << 16) | run_bits
        timed.append((cycle - ARM_LEAD, 0x004, word, 1, n + WRITE_OFFSET))
    if args.stop_after is not None:
        _, n, cycle, _ = frames[args.stop_after]
        stage = args.rec_stage if args.stage_switch is None else args.stage_switch
        timed.append((cycle - ARM_LEAD, 0x004, stage << 16, 0, n + WRITE_OFFSET))
    return timed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=6)
    parser.add_argument("--cycles", type=int, default=12000)
    parser.add_argument("--rec-stage", type=int, default=1)
    parser.add_argument("--acquire", type=int, default=None)
    parser.add_argument("--hold-reads", action="store_true")
    parser.add_argument("--stage-switch", type=int, default=None,
                        help="rec_stage written just after the frame_valid that starts the first set")
    parser.add_argument("--stop-after", type=int, default=None,
                        help="stop every lane this many frames after that frame_valid")
    parser.add_argument("--out", default="build/top")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    writes = register_writes(args.lanes, args.rec_stage, args.acquire)
    rows = stimulus(args.lanes, args.cycles)

    # Every setup write lands before the first enabled cycle. The bench
    # waits TAIL_CYCLES after the stimulus before its last reads, so the
    # model runs the drain frames of those idle cycles too.
    events = {0: [(NAMES[address], word) for address, word in writes]}
    idle = [(0, [0] * args.lanes, 0)] * TAIL_CYCLES
    model = PartinicoModel(args.lanes)
    result = model.run(rows + idle, events)
    timed = []
    if args.stage_switch is not None or args.stop_after is not None:
        timed = timed_writes(model, args, (1 << args.lanes) - 1)
        for _, address, word, _, n in timed:
            events.setdefault(n, []).append((NAMES[address], word))
        result = model.run(rows + idle, events)

    width = 2 + 14 * args.lanes
    with open(os.path.join(args.out, "stimulus.hex"), "w") as handle:
        for valid, samples, sync in rows:
            word = (sync << 1) | valid
            for lane, sample in enumerate(samples):
                word |= (sample & 0x3FFF) << (2 + 14 * lane)
            handle.write("%0*x\n" % ((width + 3) // 4, word))
    with open(os.path.join(args.out, "writes.hex"), "w") as handle:
        for address, word in writes:
            handle.write("%03x%08x\n" % (address, word & 0xFFFFFFFF))
    with open(os.path.join(args.out, "timed.hex"), "w") as handle:
        for arm, address, word, check, _ in timed:
            handle.write("%08x%03x%08x%x\n" % (arm, address, word, check))
        if not timed:
            handle.write("%08x%03x%08x%x\n" % (0xFFFFFFFF, 0, 0, 0))
    kept = result.records
    if args.hold_reads:
        kept = without_room(result.records, 4 * args.lanes)
    with open(os.path.join(args.out, "expected.hex"), "w") as handle:
        for word in kept:
            handle.write("%016x\n" % word)
    with open(os.path.join(args.out, "acquisition.hex"), "w") as handle:
        if result.acquisitions:
            last = result.acquisitions[-1]
            handle.write("%03x%08x\n" % (last["bin"], last["power"] & 0xFFFFFFFF))
        else:
            handle.write("%03x%08x\n" % (0, 0))
    print("acquisitions %s" % result.acquisitions)
    drains = sum(1 for entry in model.frame_log if entry[0] == "drain")
    print("timed writes %s drain frames %d" % ([entry[:4] for entry in timed], drains))
    print("lanes %d cycles %d enabled %d records %d" % (
        args.lanes, args.cycles, result.enabled_cycles, len(result.records)))


if __name__ == "__main__":
    main()
