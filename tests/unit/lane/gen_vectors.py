#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_vectors.py        Lane testbench stimulus and expected outputs
# ----------------------------------------------------------------------

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))
from model.lane import LaneModel  # noqa: E402

SAMPLE_RATE = 75e6
FRAME = 300
LOCK_ZERO_FRAME = 23

# ----------------------------------------------------------------------
# Word layouts, most significant field first
# ----------------------------------------------------------------------

INPUT_FIELDS = [
    ("reset", 1), ("sample_en", 1), ("sample_chan", 1), ("frame_start", 1), ("run", 1),
    ("adc_sample", 14), ("gain_kp", 24), ("gain_ki", 24), ("lp_shift", 4),
    ("err_shift", 5), ("lock_level", 24), ("pilot_phase_corr", 24),
    ("pilot_freq_corr", 24), ("freq_load", 1), ("freq_load_chan", 1),
    ("freq_load_value", 48),
]

OUTPUT_FIELDS = [
    ("mon_chan", 1), ("mon_frame_start", 1), ("mon_sample", 14),
    ("mon_residual", 24), ("mon_freq", 48), ("lock", 2), ("cic_valid", 1),
    ("cic_phase0", 48), ("cic_freq0", 48), ("cic_phase1", 48),
    ("cic_freq1", 48), ("empty", 1),
]


def pack(fields, values, width):
    word = 0
    for name, bits in fields:
        word = (word << bits) | (values.get(name, 0) & ((1 << bits) - 1))
    digits = (width + 3) // 4
    return "%0*x" % (digits, word)


def field_width(fields):
    return sum(bits for _, bits in fields)


def freq_word(hertz):
    return round(hertz / SAMPLE_RATE * 2 ** 48) % (1 << 48)


# ----------------------------------------------------------------------
# Scenario
# ----------------------------------------------------------------------

class Scenario:
    """Event list by enabled cycle, and a clock-cycle schedule of gaps."""

    def __init__(self, frames, seed):
        self.rng = random.Random(seed)
        self.frames = frames
        self.total = frames * FRAME

    def tone(self, chan, index):
        sample = index >> 1
        time = sample / SAMPLE_RATE
        if chan == 0:
            phase = 10e6 * time + 0.1
            amplitude = 5000
        else:
            # 20 MHz beat with a ramp of 2 MHz per millisecond
            phase = 20.002e6 * time + 0.5 * 2e9 * time * time + 0.7
            amplitude = 3000
        if index >= self.phase_step_at:
            phase += 0.05
        noise = self.rng.gauss(0, 20)
        value = round(amplitude * math.cos(2 * math.pi * phase) + noise)
        return max(-8192, min(8191, value))

    def config(self, index):
        frame, offset = divmod(index, FRAME)
        start = offset == 0
        # run: on from frame 2, off for frames 16, 22 and 30 to 33
        run = int(2 <= frame < 16 or 17 <= frame < 22 or 23 <= frame < 30 or frame >= 34)
        # after the reset at frame 36 the frequency words are reloaded
        if start and frame == 37:
            return dict(run=run, freq_load=1, freq_load_chan=0,
                        freq_load_value=freq_word(10.01e6), gain_kp=4800000,
                        gain_ki=14400, lp_shift=3, err_shift=12,
                        lock_level=1000000)
        if start and frame == 38:
            return dict(run=run, freq_load=1, freq_load_chan=1,
                        freq_load_value=freq_word(20.2e6), gain_kp=4800000,
                        gain_ki=14400, lp_shift=3, err_shift=12,
                        lock_level=1000000)
        load = 0
        load_chan = 0
        load_value = 0
        if start and frame == 0:
            load, load_chan, load_value = 1, 0, freq_word(10.03e6)
        if start and frame == 1:
            load, load_chan, load_value = 1, 1, freq_word(19.97e6)
        if start and frame == 20:
            load, load_chan, load_value = 1, 0, freq_word(10.02e6)
        if start and frame == 31:
            load, load_chan, load_value = 1, 1, freq_word(20.5e6)
        gain_kp = 7200000 if frame < 24 else 4800000
        gain_ki = 7200 if frame < 24 else 14400
        lock_level = 1500000 if frame < 26 else 1000000
        # Every vector after the start in that frame sets its lock bit, so
        # the order of the first lock bits shows.
        if frame == LOCK_ZERO_FRAME:
            lock_level = 0
        return dict(run=run, freq_load=load, freq_load_chan=load_chan,
                    freq_load_value=load_value, gain_kp=gain_kp,
                    gain_ki=gain_ki, lp_shift=3, err_shift=12,
                    lock_level=lock_level)

    def pilot(self, index):
        # Slowly varying corrections with a changing sign, as the top's
        # pilot path would deliver them, plus a few full-scale words.
        if index % 997 == 5:
            return -(1 << 23), (1 << 23) - 1
        phase = round(300000 * math.sin(index / 4000.0)) + self.rng.randint(-50, 50)
        freq = round(-200000 * math.cos(index / 2500.0)) + self.rng.randint(-50, 50)
        return phase, freq

    def gap_after(self, index):
        # Odd and even gaps, some inside a frame start's neighbourhood
        if index % 211 == 17:
            return 1
        if index % 389 == 100:
            return 2
        if index % 1201 == 299:
            return 3
        if index % 1733 == 600:
            return 6
        return 0


def build(frames, seed):
    scenario = Scenario(frames, seed)
    scenario.phase_step_at = FRAME * 12 + 40
    scenario.reset_after = FRAME * 36 + 122
    model = LaneModel()
    inputs = []
    expected = []
    rng = random.Random(seed + 1)

    # garbage inputs for clock cycles without sample_en
    def idle_cycle(last):
        values = dict(last)
        values["sample_en"] = 0
        values["adc_sample"] = rng.randrange(1 << 14)
        values["pilot_phase_corr"] = rng.randrange(1 << 24)
        values["frame_start"] = rng.randrange(2)
        values["sample_chan"] = rng.randrange(2)
        return values

    for _ in range(5):
        inputs.append(pack(INPUT_FIELDS, {}, field_width(INPUT_FIELDS)))

    last = {}
    restarts = 0
    has_run = False
    for index in range(scenario.total):
        chan = index & 1
        values = scenario.config(index)
        values["adc_sample"] = scenario.tone(chan, index)
        phase_corr, freq_corr = scenario.pilot(index)
        values["pilot_phase_corr"] = phase_corr
        values["pilot_freq_corr"] = freq_corr
        values["sample_chan"] = chan
        values["frame_start"] = int(index % FRAME == 0)

        # A restart must find channel 0's frequency word apart from its
        # integrator, or losing the proportional part would not show.
        start = values["frame_start"] and values["run"] and not model.running
        if start and has_run:
            if model.frequency[0] == model.integrator[0]:
                sys.exit("frame %d: channel 0 restarts with no proportional part" % (index // FRAME))
            restarts += 1

        out = model.step(values)
        has_run = has_run or model.running
        expected.append(pack(OUTPUT_FIELDS, out, field_width(OUTPUT_FIELDS)))

        values["sample_en"] = 1
        inputs.append(pack(INPUT_FIELDS, values, field_width(INPUT_FIELDS)))
        last = values
        for _ in range(scenario.gap_after(index)):
            inputs.append(pack(INPUT_FIELDS, idle_cycle(last), field_width(INPUT_FIELDS)))

        # A core reset in mid-stream, with the enable low around it so
        # that no result is in flight to the ports when it is asserted
        if index == scenario.reset_after:
            for cycle in range(8):
                values = idle_cycle(last)
                values["reset"] = int(2 <= cycle < 5)
                inputs.append(pack(INPUT_FIELDS, values, field_width(INPUT_FIELDS)))
            model.reset()
            has_run = False

    for _ in range(8):
        inputs.append(pack(INPUT_FIELDS, idle_cycle(last), field_width(INPUT_FIELDS)))
    if scenario.total > FRAME * 34 and restarts < 3:
        sys.exit("only %d restarts under a proportional gain" % restarts)
    return inputs, expected, model


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--frames", type=int, default=60)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    inputs, expected, model = build(args.frames, args.seed)

    # The scenario must end in lock on the 10 MHz tone, or the bit-exact
    # comparison would prove little about tracking.
    gain = 150 ** 3 / 2 ** 22
    tracked = model.cic[1] / gain / 2 ** 48 * SAMPLE_RATE
    print("decimated frequency of channel 0: %.1f Hz" % tracked)
    if abs(tracked - 10e6) > 100.0 or model.lock[0] != 1:
        sys.exit("channel 0 did not lock on its 10 MHz tone")
    os.makedirs(args.out, exist_ok=True)
    header = "// generated by tests/unit/lane/gen_vectors.py from model/lane.py\n"
    with open(os.path.join(args.out, "lane_inputs.hex"), "w") as handle:
        handle.write(header)
        handle.write("\n".join(inputs) + "\n")
    with open(os.path.join(args.out, "lane_expected.hex"), "w") as handle:
        handle.write(header)
        handle.write("\n".join(expected) + "\n")
    with open(os.path.join(args.out, "lane_counts.vh"), "w") as handle:
        handle.write(header)
        handle.write("localparam integer INPUT_CYCLES = %d;\n" % len(inputs))
        handle.write("localparam integer EXPECTED_CYCLES = %d;\n" % len(expected))
    print("cycles %d enabled %d" % (len(inputs), len(expected)))


if __name__ == "__main__":
    main()
