# ----------------------------------------------------------------------
# make_cases.py         Bench programs and expected records, from the model
# ----------------------------------------------------------------------

import argparse
import math
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, ROOT)
sys.path.insert(0, HERE)

from model import fft as fft_model            # noqa: E402
from model.partinico import PartinicoModel    # noqa: E402
from stimulus import *                        # noqa: E402,F401,F403

SCRIPT = "tests/gen/make_cases.py"
CASES = os.path.join(ROOT, "tests", "cases")

# ----------------------------------------------------------------------
# Loop settings and tones
# ----------------------------------------------------------------------

KP = 300000
KI = 750
LP_SHIFT = 4
ERR_SHIFT = 8
LOCK_THRESHOLD = 1000000

# Every channel gets its own tone, so a swapped channel shows in its records.
TONES_MHZ = [2.1, 3.3, 4.7, 5.9, 7.3, 8.6, 10.0, 11.4, 12.8, 14.1, 16.5, 20.0]
AMPLITUDES = [6000, 5200, 4800, 6400, 5600, 4400, 7000, 5000, 4600, 6200, 5400, 6600]

REGISTER_NAMES = {
    CTRL: "CTRL", GAIN_KP: "GAIN_KP", GAIN_KI: "GAIN_KI", LOOP_SHIFT: "LOOP_SHIFT",
    LOCK_LEVEL: "LOCK_LEVEL", PILOT_CTRL: "PILOT_CTRL", PILOT_SCALE: "PILOT_SCALE",
    PILOT_NOMINAL_LO: "PILOT_NOMINAL_LO", PILOT_NOMINAL_HI: "PILOT_NOMINAL_HI",
    ACQ_CTRL: "ACQ_CTRL", FREQ_LO: "FREQ_LO", FREQ_HI: "FREQ_HI", COEF_ADDR: "COEF_ADDR",
    COEF_DATA: "COEF_DATA", TWID_ADDR: "TWID_ADDR", TWID_DATA: "TWID_DATA",
}


def lowpass(taps, cutoff):
    """Windowed-sinc low-pass in Q1.15 whose taps sum to exactly 2^15."""
    n = np.arange(taps) - (taps - 1) / 2
    ideal = np.sinc(2 * cutoff * n) * np.hamming(taps)
    scaled = np.round(ideal / ideal.sum() * 32768).astype(int)
    scaled[taps // 2] += 32768 - scaled.sum()
    return [int(value) for value in scaled]


COEFFICIENTS = lowpass(40, 0.04) + lowpass(80, 0.04) + lowpass(40, 0.08)


def channel_word(channel):
    return tone_step(TONES_MHZ[channel] * 1e6) << 16


# ----------------------------------------------------------------------
# Model runs
# ----------------------------------------------------------------------

def model_events(program, first=0, last=None):
    """Register writes of one reset-free stretch, keyed by enabled cycle."""
    events = {}
    for cycle, enabled, kind, arguments in program.events:
        if kind != "write" or cycle < first or (last is not None and cycle >= last):
            continue
        address, data = arguments
        if address in REGISTER_NAMES:
            events.setdefault(enabled, []).append((REGISTER_NAMES[address], data))
    return events


def run_model(program):
    """Records of the whole program; a core reset starts a fresh model."""
    cuts = [0] + [cycle for cycle, _, kind, arguments in program.events
                  if kind == "reset" and arguments[0]] + [len(program.cycles)]
    records = []
    results = []
    offset_enabled = 0
    for first, last in zip(cuts, cuts[1:]):
        model = PartinicoModel(lanes=program.lanes, coefficients=program.coefficients)
        stretch = program.cycles[first:last]
        events = {}
        for enabled, writes in model_events(program, first, last).items():
            events.setdefault(enabled - offset_enabled, []).extend(writes)
        result = model.run(stretch, events)
        records += result.records
        results.append(result)
        offset_enabled += result.enabled_cycles
        program.boundaries.append(len(records))
    return records, results


# ----------------------------------------------------------------------
# Common steps
# ----------------------------------------------------------------------

def new_program(name):
    program = Program(name)
    program.coefficients = None
    program.boundaries = []
    program.writing = True
    return program


def start_checks(program):
    program.expect(EXPECT_OVERFLOW, 0)
    program.expect(EXPECT_BUSY, 0)
    program.pclk_wait(12)
    program.read(ID, 0x504D0100 | LANES, 0xFFFFFFFF)
    program.read(STATUS, 0x4, 0x1F)
    program.read(FIFO_LEVEL, 0, 0x1FF)
    program.read(REC_LOW, 0, 0xFFFFFFFF, error=1)
    program.read(0x0FC, 0, 0xFFFFFFFF, error=1)


def load_coefficients(program, check=True):
    program.write(COEF_ADDR, 0)
    for word in COEFFICIENTS:
        program.write(COEF_DATA, word & 0xFFFF)
    program.coefficients = list(COEFFICIENTS)
    if check:
        program.write(COEF_ADDR, 0)
        for word in COEFFICIENTS:
            program.read(COEF_DATA, word & 0xFFFF, 0xFFFF)
        program.read(COEF_ADDR, len(COEFFICIENTS), 0xFF)


def loop_settings(program):
    program.write(GAIN_KP, KP)
    program.write(GAIN_KI, KI)
    program.write(LOOP_SHIFT, LP_SHIFT | (ERR_SHIFT << 8))
    program.write(LOCK_LEVEL, LOCK_THRESHOLD)
    program.read(GAIN_KP, KP, 0xFFFFFF)
    program.read(LOOP_SHIFT, LP_SHIFT | (ERR_SHIFT << 8), 0xFFFFFFFF)


def set_tones(program, channels=range(NCH), offset=0):
    for channel in channels:
        program.tone(channel, tone_step(TONES_MHZ[channel] * 1e6) + offset, AMPLITUDES[channel])


def frequency_load(program, channel, word):
    program.write(FREQ_LO, word & 0xFFFFFFFF)
    program.write(FREQ_HI, ((word >> 32) & 0xFFFF) | (channel << 24))


def seed_channels(program, channels, words=None):
    """One frequency load a frame, written in mid-frame while the samples run."""
    start = program.enabled
    program.stream(FRAME * len(channels))
    for index, channel in enumerate(channels):
        program.at(start + FRAME * index + 40)
        frequency_load(program, channel, channel_word(channel) if words is None else words[index])


# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

def workload():
    """Full load at one sample per cycle, then idle with memory loads."""
    program = new_program("workload")
    start_checks(program)
    load_coefficients(program)
    loop_settings(program)
    program.write(IRQ_ENABLE, 1)
    set_tones(program)
    program.noise(0x1234567)
    program.reader(True, use_irq=True)
    seed_channels(program, list(range(NCH)))

    # Start every lane while the samples run
    begin = program.enabled
    start_frame = begin // FRAME + 1
    program.stream(FRAME * 60)
    program.at(begin + 60)
    program.write(CTRL, (1 << LANES) - 1 | (1 << 16))
    program.expect(EXPECT_IDLE, DONT_CARE)
    program.at(begin + FRAME * 3)
    program.expect(EXPECT_IDLE, 0)
    program.mark(MARK_FULL_START)

    # Leave one set waiting in the FIFO across the idle entry
    program.at(begin + FRAME * 29 + 200)
    program.reader(False)
    program.at(begin + FRAME * 33 + 50)
    program.mark(MARK_FULL_END)

    # The lanes stop nine frames after a FIR1 output, once the FIR2 list is empty,
    # because the decimator keeps list entries until frames resume.
    stop_frame = start_frame + 30 + 9
    program.at(stop_frame * FRAME - 250)
    program.write(CTRL, 1 << 16)
    program.at(stop_frame * FRAME)
    program.expect(EXPECT_IDLE, DONT_CARE)

    # Idle window with the samples still running, record reads and memory traffic
    program.idle_wait(3000, 300)
    program.mark(MARK_IDLE_START)
    program.expect(EXPECT_IDLE, 1)
    program.reader(True)
    program.cycles_wait(1500)
    program.expect(EXPECT_IDLE, DONT_CARE)
    program.write(COEF_ADDR, 8)
    program.read(COEF_DATA, COEFFICIENTS[8] & 0xFFFF, 0xFFFF)
    program.write(TWID_ADDR, 0)
    for word in fft_model.standard_twiddles()[:32]:
        program.write(TWID_DATA, word)
    program.write(TWID_ADDR, 0)
    for word in fft_model.standard_twiddles()[:32]:
        program.read(TWID_DATA, word, 0xFFFFFFFF)
    program.idle_wait(3000, 1000)
    program.expect(EXPECT_IDLE, 1)
    program.cycles_wait(1500)
    program.mark(MARK_IDLE_END)
    program.read(STATUS, 0x4, 0x1F)
    program.expect(EXPECT_IDLE, DONT_CARE)
    program.drain()
    return program


RUNS = {
    "workload": workload,
}


def main():
    parser = argparse.ArgumentParser(description="Write the bench programs and expected records")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    arguments = parser.parse_args()
    os.makedirs(CASES, exist_ok=True)
    with open(os.path.join(CASES, "sine.hex"), "w") as out:
        out.write(f"// generated by {SCRIPT}, do not edit\n")
        for value in sine_table():
            out.write(f"{value & 0xFFFF:04x}\n")
    for name in arguments.runs or RUNS:
        program = RUNS[name]()
        program.end()
        records, results = run_model(program)
        program.write_files(CASES, records, SCRIPT)
        print(f"{name}: {len(program.words)} steps, {len(program.cycles)} cycles, "
              f"{program.enabled} enabled, {len(records)} records")


if __name__ == "__main__":
    main()
