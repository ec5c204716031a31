#!/usr/bin/env python3
# ----------------------------------------------------------------------
# dec_case.py           Decimator unit stimulus and result checker
# ----------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model.decimator import (DecimatorModel, RecordSelector, COEF_WORDS, DRAIN_FIRST,  # noqa: E402
                             DRAIN_REPEAT, cut_entries, whole_drain_cycles, wrap)

FRAME_CYCLES = 300
STAMP_START = 0x00A5_0000_0001_2C
MASK48 = (1 << 48) - 1
MASK56 = (1 << 56) - 1

# rec_stage from each first frame onward
REC_SCHEDULE = (
    (0, 1),
    (60, 2),
    (451, 3),
    (505, 1),
    (541, 0),
    (561, 3),
    (1008, 1),
)


# Frames stop after frame f for g frame periods and o more cycles. The long
# stops cut into FIR2 and FIR3 drains, and the others end with a frame_valid
# o - 300 cycles into a drain frame (none for g = 0, because the first drain
# frame waits two frame periods). The cuts after frame 1003 fall into a FIR3
# set while rec_stage moves to 1, so the entries that each cut keeps decide
# which FIR1 sets are recorded.
STOPS = (
    (101, 45, 0),
    (205, 1, 21),
    (305, 2, 47),
    (352, 1, 9),
    (405, 3, 70),
    (503, 45, 0),
    (612, 1, 33),
    (705, 2, 100),
    (902, 1, 15),
    (1004, 1, 5),
    (1006, 1, 9),
    (1009, 1, 61),
    (1011, 1, 96),
    (1013, 1, 130),
    (1015, 1, 35),
)


def sweep_stops():
    """Short stops whose cut falls at every point of a drain frame."""
    stops = []
    for index, round_index in enumerate(list(range(11, 43)) + list(range(62, 108))):
        frame = 10 * round_index + 1 + round_index % 5
        if any(abs(frame - other) < 12 for other, _, _ in STOPS):
            continue
        stops.append((frame, 1 + index % 2, 1 + (index * 13) % 140))
    return stops


def empty_bound(streams):
    """Cycles from the last frame_valid until empty at the latest."""
    return (streams + 10) * FRAME_CYCLES


def rec_stage_at(frame):
    stage = 0
    for first, value in REC_SCHEDULE:
        if frame >= first:
            stage = value
    return stage


# ----------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------

def stream_value(rng, frame, stream):
    kind = stream % 4
    if kind == 0:
        return rng.randrange(-(1 << 47), 1 << 47)
    if kind == 1:
        extremes = ((1 << 47) - 1, -(1 << 47), (1 << 47) - 1, 0)
        return extremes[(frame + stream) % 4]
    if kind == 2:
        return frame * 1_000_003 - 123_456_789 + rng.randrange(-1000, 1001)
    if frame % 97 == stream % 13:
        return (1 << 40) if stream & 4 else -(1 << 40)
    return (frame // 50) * 4096 - 65536


def coefficients(rng):
    words = [rng.randrange(-32768, 32768) for _ in range(256)]
    words[0] = -32768
    words[45] = 32767
    words[120] = -32768
    return words


def generate(args):
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    coefs = coefficients(rng)
    model = DecimatorModel(args.streams, coefs[:COEF_WORDS])
    selector = RecordSelector(args.streams)

    with open(os.path.join(args.out, "coef.hex"), "w") as handle:
        for word in coefs:
            handle.write(f"{word & 0xFFFF:04x}\n")

    frames = open(os.path.join(args.out, "frames.hex"), "w")
    stamps = open(os.path.join(args.out, "stamps.hex"), "w")
    stages = open(os.path.join(args.out, "rec_stage.hex"), "w")
    gaps = open(os.path.join(args.out, "gaps.hex"), "w")
    stop_list = list(STOPS) + sweep_stops() if args.stops else []
    stops = {frame: (periods, offset) for frame, periods, offset in stop_list}
    expect_all = open(os.path.join(args.out, "expect_all.txt"), "w")
    expect_rec = open(os.path.join(args.out, "expect_rec.txt"), "w")
    counts = [0, 0, 0, 0]
    for frame in range(args.frames):
        stamp = (STAMP_START + frame * FRAME_CYCLES) & MASK56
        values = [wrap(stream_value(rng, frame, s), 48) for s in range(args.streams)]
        stage = rec_stage_at(frame)
        periods, offset = stops.get(frame, (0, 0))
        for value in values:
            frames.write(f"{value & MASK48:012x}\n")
        stamps.write(f"{stamp:014x}\n")
        stages.write(f"{stage:x}\n")
        gaps.write(f"{periods * FRAME_CYCLES + offset:08x}\n")

        # The reset cuts this frame short, so only a prefix of its outputs is seen.
        if args.reset_frame and frame == args.reset_frame:
            expect_all.write("partial\n")
            expect_rec.write("partial\n")
        if args.reset_frame and frame == args.reset_frame + 1:
            expect_all.write("reset\n")
            expect_rec.write("reset\n")
            model = DecimatorModel(args.streams, coefs[:COEF_WORDS])
            selector = RecordSelector(args.streams)
        batches = [model.push_frame(stamp, values)]

        # Drain frames from two frame periods after this frame_valid until
        # the next one, which may cut the last of them short
        next_valid = FRAME_CYCLES + periods * FRAME_CYCLES + offset
        start = DRAIN_FIRST
        whole = whole_drain_cycles(args.streams)
        while frame == args.frames - 1 or start < next_valid:
            if not (model.has_work() or selector.active):
                break
            cut = next_valid - start
            entries = cut_entries(cut) if frame < args.frames - 1 and cut < whole else None
            batches.append(model.drain_frame(entries))
            start += DRAIN_REPEAT
        for outputs in batches:
            for out_stage, stream, value, set_stamp in outputs:
                expect_all.write(f"{out_stage} {stream} {value & MASK48:012x} {set_stamp:014x}\n")
            for out_stage, stream, value, set_stamp, first in selector.select(outputs, stage):
                counts[out_stage] += 1
                shown = f"{set_stamp:014x}" if first else "-"
                expect_rec.write(f"{stream} {value & MASK48:012x} {int(first)} {shown}\n")
    for handle in (frames, stamps, stages, gaps, expect_all, expect_rec):
        handle.close()
    if model.overflow:
        print("FAIL model pending list overflow")
        return 1
    print(f"generated {args.frames} frames, {args.streams} streams, "
          f"records by stage {counts[1]} {counts[2]} {counts[3]}")
    return 0


# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

def by_stage(lines):
    """FIR1 and the later stages run side by side, so order holds per stage."""
    return sorted(lines, key=lambda line: line.split()[0])


def split_at(lines, marker):
    if marker in lines:
        index = lines.index(marker)
        return lines[:index], lines[index + 1:]
    return lines, []


def reset_segments(expected, actual, per_stage):
    """Before the reset, the seen lines are the full frames plus a prefix of the cut frame."""
    full, rest = split_at(expected, "partial")
    cut, after = split_at(rest, "reset")
    seen_before, seen_after = split_at(actual, "reset")
    groups = sorted({line.split()[0] for line in full + cut + seen_before}) if per_stage else [None]
    errors = 0
    for group in groups:
        def pick(lines):
            return [line for line in lines if group is None or line.split()[0] == group]
        want_full, want_cut, seen = pick(full), pick(cut), pick(seen_before)
        tail = seen[len(want_full):]
        if seen[:len(want_full)] != want_full or tail != want_cut[:len(tail)]:
            errors += 1
            print(f"  before reset, group {group}: {len(seen)} seen, {len(want_full)} expected in full frames")
    return errors, after, seen_after


def compare(name, expected_path, actual_path):
    expected = [line for line in open(expected_path).read().split("\n") if line]
    actual = [line for line in open(actual_path).read().split("\n") if line]
    errors = 0
    if "reset" in expected or "reset" in actual:
        errors, expected, actual = reset_segments(expected, actual, name == "all")
    if name == "all":
        expected = by_stage(expected)
        actual = by_stage(actual)
    for index, (want, got) in enumerate(zip(expected, actual)):
        if want != got:
            errors += 1
            if errors <= 5:
                print(f"  {name} line {index + 1}: expected '{want}' got '{got}'")
    if len(expected) != len(actual):
        errors += 1
        print(f"  {name}: expected {len(expected)} lines, got {len(actual)}")
    print(f"{name}: {len(expected)} expected, {len(actual)} seen, {errors} mismatches")
    return errors


def check_empty(args):
    """empty must rise within the bound after the last frame of every long stop."""
    path = os.path.join(args.out, "seen_empty.txt")
    if not os.path.exists(path):
        print(f"FAIL missing {path}")
        return 1
    seen = {}
    for line in open(path).read().split("\n"):
        if line:
            frame, cycles = (int(field) for field in line.split())
            seen[frame] = cycles
    bound = empty_bound(args.streams)
    long_stops = [frame for frame, periods, _ in STOPS if args.stops and periods * FRAME_CYCLES >= bound]
    errors = 0
    for frame in long_stops + [args.frames - 1]:
        cycles = seen.get(frame)
        if cycles is None or cycles > bound:
            errors += 1
            print(f"  empty after frame {frame}: {cycles} cycles, bound {bound}")
        else:
            print(f"empty after frame {frame}: {cycles} cycles, bound {bound}")
    return errors


def check(args):
    errors = 0
    for name in ("rec",) if args.records_only else ("all", "rec"):
        expected = os.path.join(args.out, f"expect_{name}.txt")
        actual = os.path.join(args.out, f"seen_{name}.txt")
        if not (os.path.exists(expected) and os.path.exists(actual)):
            print(f"FAIL missing {expected} or {actual}")
            return 1
        errors += compare(name, expected, actual)
    errors += check_empty(args)
    summary = os.path.join(args.out, "summary.txt")
    if not os.path.exists(summary):
        print("FAIL no simulation summary")
        return 1
    text = open(summary).read()
    print(text.strip())
    if "PASS" not in text.split():
        errors += 1
    verdict = "PASS" if errors == 0 else "FAIL"
    print(f"{verdict} decimator unit, {args.streams} streams")
    return 0 if errors == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("generate", "check"))
    parser.add_argument("--streams", type=int, default=24)
    parser.add_argument("--frames", type=int, default=1100)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reset-frame", type=int, default=0)
    parser.add_argument("--records-only", action="store_true")
    parser.add_argument("--stops", action="store_true")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    return generate(args) if args.command == "generate" else check(args)


if __name__ == "__main__":
    sys.exit(main())
