# ----------------------------------------------------------------------
# make_cases.py         Bench programs and expected records, from the model
# ----------------------------------------------------------------------

import argparse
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
CASES = "tests/cases"
DEFAULT_LANES = LANES

# ----------------------------------------------------------------------
# Loop settings and tones
# ----------------------------------------------------------------------

KP = 1000000
KI = 4000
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

# Two taps of one half each, so that half of all outputs fall exactly half-way
# and the rounding to even decides them.
TIE_COEFFICIENTS = ([16384, 16384] + [0] * 38) + ([16384, 0, 16384] + [0] * 77) + ([16384, 16384] + [0] * 38)


def channel_word(channel):
    return tone_step(TONES_MHZ[channel] * 1e6) << 16


# ----------------------------------------------------------------------
# Sizes that follow the lane count
# ----------------------------------------------------------------------

def set_lanes(lanes):
    """Sizes of the block (3 lanes) or of the 12-channel derivative (6 lanes)."""
    global LANES, NCH, NSTREAMS, STOPPED_LANE, EARLY_LANES, PILOT_CHANNEL, FITTING, DROPPED
    if not 3 <= lanes <= len(TONES_MHZ) // 2:
        raise SystemExit(f"--lanes {lanes}: the runs have tones for 3 to {len(TONES_MHZ) // 2} lanes")
    LANES = lanes
    NCH = 2 * lanes
    NSTREAMS = 4 * lanes

    # The highest lane is the one that stops, so acquisitions reach the last channel.
    STOPPED_LANE = lanes - 1

    # The lower half of the lanes starts first, and the pilot is on the first later lane.
    EARLY_LANES = (lanes + 1) // 2
    PILOT_CHANNEL = 2 * EARLY_LANES

    # Sets, counted from the pause, that find the FIFO full. The first one
    # also carries the pending sync record.
    FITTING = 256 // (NSTREAMS + 1)
    DROPPED = (FITTING, FITTING + 1)
    assert 256 - FITTING * (NSTREAMS + 1) < NSTREAMS + 2


set_lanes(DEFAULT_LANES)


# ----------------------------------------------------------------------
# Model runs
# ----------------------------------------------------------------------

def model_events(program, first, last):
    """Register writes among events first to last - 1, keyed by enabled cycle."""
    events = {}
    for cycle, enabled, kind, arguments in program.events[first:last]:
        if kind != "write":
            continue
        address, data = arguments
        if address in REGISTER_NAMES:
            events.setdefault(enabled, []).append((REGISTER_NAMES[address], data))
    return events


def stretches(program):
    """(first cycle, last cycle, first event, last event) between core resets, in program order."""
    cuts = [(0, 0)] + [(cycle, order) for order, (cycle, _, kind, arguments) in enumerate(program.events)
                       if kind == "reset" and arguments[0]] + [(len(program.cycles), len(program.events))]
    return [(start[0], end[0], start[1], end[1]) for start, end in zip(cuts, cuts[1:])]


def enabled_before(program, cycle):
    return sum(1 for index in range(cycle) if program.paired[index])


def model_stretch(program, stretch, last_cycle=None, last_event=None):
    first, last, first_event, end_event = stretch
    last = last if last_cycle is None else last_cycle
    end_event = end_event if last_event is None else last_event
    model = PartinicoModel(lanes=program.lanes, coefficients=program.coefficients,
                           twiddles=program.twiddles)
    offset = enabled_before(program, first)
    events = {}
    for enabled, writes in model_events(program, first_event, end_event).items():
        events.setdefault(max(0, enabled - offset), []).extend(writes)
    return model.run(program.cycles[first:last], events)


def run_model(program):
    """Records of the whole program, a fresh model after each core reset, and deferred checks."""
    program.paired = paired_cycles(program.cycles)
    records = []
    program.boundaries = []
    cache = {}
    for stretch in stretches(program):
        program.boundaries.append(len(records))
        result = model_stretch(program, stretch)
        cache[stretch[1], stretch[3]] = result
        records += result.records
    for function in program.filters:
        records = function(records)
    for index, cycle, events, word in program.deferred:
        if (cycle, events) not in cache:
            stretch = [entry for entry in stretches(program) if entry[2] <= events][-1]
            cache[cycle, events] = model_stretch(program, stretch, cycle, events)
        program.words[index] = word(cache[cycle, events])
    for index, stretch in program.deferred_resync:
        program.words[index] = (OP_RESYNC << 120) | (1 << 112) | program.boundaries[stretch]
    for index, function in program.bound_blocks:
        for offset, (record, value, tolerance) in enumerate(function(records)):
            program.words[index + offset] = ((OP_APPROX << 120) | ((record & 0xFFFFFFFF) << 64)
                                             | ((tolerance & 0x3F) << 56) | (value & (2 ** 56 - 1)))
    return records


def paired_cycles(cycles):
    """Whether the sample of each cycle is accepted, as the front end pairs them."""
    paired = [False] * len(cycles)
    odd_next = False
    for index, (valid, _, _) in enumerate(cycles):
        if odd_next:
            paired[index] = True
            odd_next = False
        elif valid and index + 1 < len(cycles) and cycles[index + 1][0]:
            paired[index] = True
            odd_next = True
    return paired


# ----------------------------------------------------------------------
# Common steps
# ----------------------------------------------------------------------

def new_program(name):
    program = Program(name, lanes=LANES)
    program.coefficients = None
    program.twiddles = None
    program.boundaries = []
    program.bound_blocks = []
    program.filters = []
    return program


def bounds(program, count, function):
    """Room for physical bounds on records, filled in once the model has run."""
    program.bound_blocks.append((len(program.words), function))
    for _ in range(count):
        program.word(OP_CYCLES, 0, 0, 0)


RESET_VALUES = [
    (CTRL, 0), (STATUS, 0x4), (LOCK, 0), (FIFO_LEVEL, 0),
    (IRQ_ENABLE, 0), (IRQ_STATUS, 0), (GAIN_KP, 0), (GAIN_KI, 0), (LOOP_SHIFT, 0),
    (LOCK_LEVEL, 0), (PILOT_CTRL, 0), (PILOT_SCALE, 0), (PILOT_NOMINAL_LO, 0),
    (PILOT_NOMINAL_HI, 0), (ACQ_CTRL, 0), (ACQ_RESULT, 0), (ACQ_POWER, 0), (FREQ_LO, 0),
    (FREQ_HI, 0), (COEF_ADDR, 0), (TWID_ADDR, 0),
]


def start_checks(program):
    """Reset values, refusals and the idle flag before any memory access."""
    program.expect(EXPECT_OVERFLOW, 0)
    program.expect(EXPECT_BUSY, 0)
    program.pclk_wait(12)
    program.expect(EXPECT_IDLE, 1)
    program.read(ID, 0x504D0100 | LANES, 0xFFFFFFFF)
    for address, value in RESET_VALUES:
        program.read(address, value, 0xFFFFFFFF)
    program.read(REC_LOW, 0, 0xFFFFFFFF, error=1)
    program.read(REC_HIGH, 0, 0xFFFFFFFF, error=1)
    program.read(0x0FC, 0, 0xFFFFFFFF, error=1)
    program.read(0x04C, 0, 0xFFFFFFFF, error=1)
    program.write(0x0F0, 0x1234, error=1)
    program.write(ID, 0)
    program.read(ID, 0x504D0100 | LANES, 0xFFFFFFFF)

    # Unaligned accesses, refused in both domains
    program.read(ID + 1, 0, 0xFFFFFFFF, error=1)
    program.read(STATUS + 2, 0, 0xFFFFFFFF, error=1)
    program.write(GAIN_KP + 3, 0x5A5A5A, error=1)
    program.write(IRQ_ENABLE + 1, 0x7, error=1)
    program.read(GAIN_KP, 0, 0xFFFFFFFF)
    program.read(IRQ_ENABLE, 0, 0xFFFFFFFF)
    program.expect(EXPECT_IDLE, DONT_CARE)


def load_coefficients(program, check=True, words=None):
    words = COEFFICIENTS if words is None else words
    program.write(COEF_ADDR, 0)
    for word in words:
        program.write(COEF_DATA, word & 0xFFFF)
    program.coefficients = list(words)
    if check:
        program.write(COEF_ADDR, 0)
        for word in words:
            program.read(COEF_DATA, word & 0xFFFF, 0xFFFF)
        program.read(COEF_DATA + 2, 0, 0xFFFFFFFF, error=1)
        program.read(COEF_ADDR, len(words), 0xFF)


def loop_settings(program, kp=KP, ki=KI):
    program.write(GAIN_KP, kp)
    program.write(GAIN_KI, ki)
    program.write(LOOP_SHIFT, LP_SHIFT | (ERR_SHIFT << 8))
    program.write(LOCK_LEVEL, LOCK_THRESHOLD)
    program.read(GAIN_KP, kp, 0xFFFFFF)
    program.read(LOOP_SHIFT, LP_SHIFT | (ERR_SHIFT << 8), 0xFFFFFFFF)


def set_tones(program):
    for channel in range(NCH):
        program.tone(channel, tone_step(TONES_MHZ[channel] * 1e6), AMPLITUDES[channel])


# Loads carry a pattern in the 16 bits below the tone's step, a frequency
# error of 10 uHz, so that every bit of the load path is seen in the records.
LOAD_PATTERN = 0xA5A5


def frequency_load(program, channel, word):
    word |= LOAD_PATTERN
    program.write(FREQ_LO, word & 0xFFFFFFFF)
    program.write(FREQ_HI, ((word >> 32) & 0xFFFF) | (channel << 24))


def seed_channels(program, channels):
    """One frequency load a frame, written in mid-frame while the samples run."""
    start = program.enabled
    program.stream(FRAME * len(channels))
    for index, channel in enumerate(channels):
        program.at(start + FRAME * index + 40)
        frequency_load(program, channel, channel_word(channel))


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
    program.read(CTRL + 1, 0, 0xFFFFFFFF, error=1)
    program.write(CTRL + 2, 0, error=1)
    program.read(CTRL, (1 << LANES) - 1 | (1 << 16), 0x3FFFF)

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
    program.read(FIFO_LEVEL, NSTREAMS + 1, 0x1FF)
    program.write(REC_HIGH, 0, model=False)
    program.write(REC_LOW, 0, model=False)
    program.read(REC_HIGH + 1, 0, 0xFFFFFFFF, error=1)
    program.read(REC_LOW + 3, 0, 0xFFFFFFFF, error=1)
    program.read(FIFO_LEVEL, NSTREAMS + 1, 0x1FF)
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


def final_lock(program):
    """status_lock and LOCK against the model with the samples stopped."""
    program.lock_model()
    program.read_model(LOCK, lambda result: result.lock, (1 << NCH) - 1)
    program.lock(0, checked=False)


def acquisition_end(program):
    """Wait for the seed; irq then rises and stays until the host clears it."""
    program.expect(EXPECT_IRQ, DONT_CARE)
    program.acquisition_wait(60000)
    program.drain()
    program.expect(EXPECT_BUSY, 0)
    program.pclk_wait(8)
    program.expect(EXPECT_IRQ, 1)


def acquisition_read(program, number):
    """ACQ_RESULT and ACQ_POWER of acquisition number (from 0), as the model gives them."""
    program.read_model(ACQ_RESULT, lambda result: result.acquisitions[number]["bin"], 0x1FF)
    program.read_model(ACQ_POWER, lambda result: result.acquisitions[number]["power"])


def load_twiddles(program, words):
    program.write(TWID_ADDR, 0)
    for word in words:
        program.write(TWID_DATA, word)
    program.twiddles = list(words)
    program.write(TWID_ADDR, 0)
    for address in (0, 1, 2, 3):
        program.read(TWID_DATA, words[address], 0xFFFFFFFF)
    program.read(TWID_ADDR, 4, 0xFF)


def bin_step(bin_value):
    """32-bit tone step of a tone at an FFT bin (1,024 points at the channel rate)."""
    return round(bin_value * 2 ** 22) & 0xFFFFFFFF


SECOND_CHANNEL = 0


def acquisition():
    """Three acquisitions on running lanes, two on stopped lanes, and the refusals."""
    program = new_program("acquisition")
    start_checks(program)
    load_coefficients(program, check=False)
    loop_settings(program)
    load_twiddles(program, fft_model.standard_twiddles())
    program.write(IRQ_ENABLE, 2)
    program.expect(EXPECT_IRQ, 0)
    set_tones(program)
    # A sweep of two bins during the capture makes the peak depend on the order of the samples.
    program.tone(3, bin_step(77.3), 6000, ramp=8192)
    # Between two bins, so the odd bin wins over the even one by little
    program.tone(SECOND_CHANNEL, bin_step(250.6), 5000)
    program.tone(2 * STOPPED_LANE + 1, bin_step(411.6), 6500)
    program.noise(0xACE1)
    program.reader(True)

    # Every lane but one runs
    running = ((1 << LANES) - 1) & ~(1 << STOPPED_LANE)
    program.write(CTRL, running | (1 << 16))
    program.stream(FRAME * 2)
    program.drain()

    # Channel 3, with a twiddle access and a second start refused while busy
    capture = program.enabled
    program.write(ACQ_CTRL, 0x100 | 3)
    program.expect(EXPECT_BUSY, DONT_CARE)
    program.read(ACQ_CTRL, 3, 0xFFFF)
    program.stream(FRAME * 21)
    program.at(program.position + FRAME + 100)
    program.write(ACQ_CTRL, 0x100 | 4, error=1)
    program.write(TWID_DATA, 0x12345678, error=1)
    program.read(TWID_DATA, 0, 0xFFFFFFFF, error=1)
    program.read(TWID_ADDR, 4, 0xFF)
    program.read(STATUS, 0x1, 0x3)

    # A host load to the other channel of the seeded lane, due at the seed's
    # frame start, waits one frame behind the seed.
    program.at(capture + FRAME * 17 + 40)
    frequency_load(program, 2, channel_word(2) + (1 << 30))
    acquisition_end(program)
    program.read(STATUS, 0x2, 0x3)
    program.read(IRQ_STATUS, 0x2, 0x6)
    acquisition_read(program, 0)
    program.expect(EXPECT_IRQ, DONT_CARE)
    program.write(IRQ_STATUS, 0x2)
    program.pclk_wait(2)
    program.expect(EXPECT_IRQ, 0)
    program.read(IRQ_STATUS, 0x0, 0x6)
    program.lock_model()
    program.read_model(LOCK, lambda result: result.lock, (1 << NCH) - 1)
    program.lock(0, checked=False)

    # An even channel with the lanes above its own stopped, then a refused channel number
    program.write(CTRL, 1 << (SECOND_CHANNEL >> 1) | (1 << 16))
    program.write(ACQ_CTRL, 0x100 | NCH, error=1)
    program.write(FREQ_HI, NCH << 24, error=1)
    program.write(ACQ_CTRL, 0x100 | SECOND_CHANNEL)
    program.expect(EXPECT_BUSY, DONT_CARE)
    program.stream(FRAME * 21)
    acquisition_end(program)
    acquisition_read(program, 1)
    program.expect(EXPECT_IRQ, DONT_CARE)
    program.write(IRQ_STATUS, 0x2)
    program.pclk_wait(2)
    program.expect(EXPECT_IRQ, 0)

    # The odd channel of the stopped lane stays armed until that lane starts,
    # while the other lanes run.
    channel = 2 * STOPPED_LANE + 1
    program.write(CTRL, running | (1 << 16))
    program.write(ACQ_CTRL, 0x100 | channel)
    program.stream(FRAME * 3)
    program.drain()
    program.read(STATUS, 0x0, 0x3)
    program.write(ACQ_CTRL, 0x100 | channel, error=1)
    program.write(TWID_ADDR, 9)
    program.write(TWID_DATA, 0, error=1)
    program.read(TWID_ADDR, 9, 0xFF)
    program.write(CTRL, (1 << LANES) - 1 | (1 << 16))
    program.expect(EXPECT_BUSY, DONT_CARE)
    program.stream(FRAME * 24)
    acquisition_end(program)
    acquisition_read(program, 2)

    # Tones at bins 100 and 356 for half a capture each, one candidate pair of
    # the peak search, so the odd bin wins by less than 2^23 of power.
    channel = 2
    assert program.enabled % FRAME == 0
    program.tone(channel, bin_step(100), 5793)
    program.write(ACQ_CTRL, 0x100 | channel)
    program.expect(EXPECT_BUSY, DONT_CARE)
    program.stream(1024)
    program.tone(channel, bin_step(356), 7094)
    program.stream(FRAME * 21 - 1024)
    acquisition_end(program)
    acquisition_read(program, 3)

    # The lowest lane stops while the others run, and a start on its odd
    # channel stays armed with busy low until the lane starts again.
    channel = 1
    program.write(CTRL, ((1 << LANES) - 2) | (1 << 16))
    program.write(ACQ_CTRL, 0x100 | channel)
    program.expect(EXPECT_BUSY, 0)
    program.stream(FRAME * 3)
    program.drain()
    program.read(STATUS, 0x0, 0x3)
    program.read(ACQ_CTRL, channel, 0xFFFF)
    program.write(CTRL, (1 << LANES) - 1 | (1 << 16))
    program.expect(EXPECT_BUSY, DONT_CARE)
    program.stream(FRAME * 24)
    acquisition_end(program)
    acquisition_read(program, 4)
    program.lock_model()
    program.read_model(LOCK, lambda result: result.lock, (1 << NCH) - 1)
    program.lock(0, checked=False)
    return program


# An error in the last bit of the FFT, CIC or FIR arithmetic must show in
# this run. KP and KI are multiples of 32, so the low five bits of every
# frequency word stay as loaded, and odd gains move them down to the CIC's
# lowest bits. The tie coefficients round half of all outputs on their
# last bit, and ACQ_POWER of an off-bin peak holds the FFT's last bits.
ODD_KP = 999999
ODD_KI = 4001


def rounding():
    """Off-bin acquisitions on every lane, odd loop gains and tie coefficients."""
    program = new_program("rounding")
    start_checks(program)
    load_coefficients(program, check=False, words=TIE_COEFFICIENTS)
    loop_settings(program, ODD_KP, ODD_KI)
    load_twiddles(program, fft_model.standard_twiddles())
    program.write(IRQ_ENABLE, 2)
    program.expect(EXPECT_IRQ, 0)
    set_tones(program)

    # Even and odd channels by turns, so every lane and both halves of the
    # channel select are seeded.
    channels = [2 * lane + lane % 2 for lane in range(LANES)]
    for number, channel in enumerate(channels):
        program.tone(channel, bin_step(40.3 + 77.65 * number), 6000)
    program.noise(0x70E5)
    program.reader(True)
    program.write(CTRL, (1 << LANES) - 1 | (1 << 16))
    program.stream(FRAME * 2)
    program.drain()

    for number, channel in enumerate(channels):
        program.write(ACQ_CTRL, 0x100 | channel)
        program.expect(EXPECT_BUSY, DONT_CARE)
        program.stream(FRAME * 21)
        acquisition_end(program)
        acquisition_read(program, number)
        program.expect(EXPECT_IRQ, DONT_CARE)
        program.write(IRQ_STATUS, 0x2)
        program.pclk_wait(2)
        program.expect(EXPECT_IRQ, 0)
    final_lock(program)
    return program


# Frame 109 after the lane start ends with a FIR1 set while the FIR3 list
# still holds entries from the first FIR2 outputs. An enable gap of 312 cycles
# in that frame lets a drain frame start, and the frame_valid of the set cuts
# it 12 cycles later, just after its FIR3 entry has issued its first
# multiply-accumulate. The cut frame may start up to 10 cycles later than an
# uncut one. Sampling irq on pclk adds up to 3 cycles and the slot turn 1.
CUT_FRAME = 109
CUT_GAP = 312
CUT_EXTRA = 14


def beat():
    """Beat notes of 10 and 20 MHz and a frequency ramp at the FIR1 rate, and a cut drain frame."""
    program = new_program("beat")
    start_checks(program)
    load_coefficients(program, check=False)
    loop_settings(program)
    set_tones(program)
    program.tone(RAMP_CHANNEL, tone_step(TONES_MHZ[RAMP_CHANNEL] * 1e6), AMPLITUDES[RAMP_CHANNEL], ramp=RAMP_STEP)
    program.noise(0xBEA7)
    program.write(IRQ_ENABLE, 1)
    program.reader(True)
    bounds(program, 4 * NCH, beat_bounds)
    seed_channels(program, list(range(NCH)))
    begin = program.enabled
    start = begin // FRAME + 1
    cut = start + CUT_FRAME
    program.stream(cut * FRAME + 90 - program.enabled)
    program.stream(CUT_GAP, valid=False)
    program.stream(begin + FRAME * 112 - program.enabled)
    program.at(begin + 60)
    program.write(CTRL, (1 << LANES) - 1 | (1 << 16))

    # A load in mid-frame on a running lane takes effect at the next frame start.
    program.at(begin + FRAME * 15 + 120)
    frequency_load(program, 5, channel_word(5) + (1 << 31))

    # The FIR1 set after the cut drain frame may leave at most CUT_EXTRA cycles
    # later than the set ten frames before it.
    program.latency((cut - 9) * FRAME)
    program.latency((cut + 1) * FRAME, CUT_EXTRA)
    program.drain()
    program.lock_model()
    program.read(LOCK, (1 << NCH) - 1, (1 << NCH) - 1)
    program.lock(0, checked=False)
    return program


# The decimated frequency of a steady tone is its frequency word times the
# CIC gain 150^3 / 2^22 and the DC gains of the FIR stages, which are 1 here.
CIC_GAIN = 150 ** 3 / 2 ** 22
BEAT_FIRST_SET = 9

# Frequency bounds: 2^22 LSB of the 48-bit word is 1.1 Hz, 2^26 is 17 Hz, and
# the residual bound of 2^16 LSB is 0.005 cycle.
RAMP_CHANNEL = 2
RAMP_STEP = 3


def beat_bounds(records):
    """Bounds on the FIR1 sets whose 40-tap window holds only settled loops."""
    found = []
    sets = 0
    ramp_start = tone_step(TONES_MHZ[RAMP_CHANNEL] * 1e6)
    for index, record in enumerate(records):
        tag = record >> 56
        if tag == 0x80:
            sets += 1
            stamp = record & (2 ** 56 - 1)
        if tag & 0x80 or sets < BEAT_FIRST_SET:
            continue
        stream = tag & 31
        channel = stream >> 1
        if stream & 1 and channel == RAMP_CHANNEL:
            # The FIR1 window centre lies 19.5 frames before the middle of the stamped frame.
            sample = (stamp + FRAME // 2 - 39 * FRAME // 2) // 2
            word = (ramp_start + RAMP_STEP * sample) << 16
            found.append((index, round(word * CIC_GAIN), 26))
        elif stream & 1:
            found.append((index, round(channel_word(channel) * CIC_GAIN), 22))
        else:
            found.append((index, 0, 16))
    return found[:4 * NCH]


def start_lanes(program, lanes_mask, stage, frames):
    """Start lanes in mid-frame while the samples run, then stream some frames."""
    begin = program.enabled
    program.stream(FRAME * frames)
    program.at(begin + 60)
    program.write(CTRL, lanes_mask | (stage << 16))
    program.at(begin + FRAME + 60)
    program.expect(EXPECT_IDLE, 0)
    return begin


def staged(program, gaps):
    """Lanes recorded at the FIR1, FIR2 and then FIR3 rate, up to the first FIR3 set.

    gaps holds (frame, cycles) pairs, each an enable gap 90 cycles into
    that frame after the lane start.
    """
    program.reader(True)
    seed_channels(program, list(range(NCH)))
    begin = program.enabled
    start = begin // FRAME + 1
    for frame, gap in gaps:
        program.stream((start + frame) * FRAME + 90 - program.enabled)
        program.stream(gap, valid=False)
    program.stream((start + 545) * FRAME - program.enabled)
    program.at(begin + 60)
    program.write(CTRL, (1 << LANES) - 1 | (1 << 16))
    program.at(begin + FRAME + 60)
    program.expect(EXPECT_IDLE, 0)

    # Stage changes fall half-way between two FIR1 sets and far from any FIR2 set.
    program.at((start + 35) * FRAME + 150)
    program.write(CTRL, (1 << LANES) - 1 | (2 << 16))
    program.at((start + 255) * FRAME + 150)
    program.write(CTRL, (1 << LANES) - 1 | (3 << 16))
    program.drain()
    program.read(STATUS, 0x0, 0x19)
    program.read(IRQ_STATUS, 0x0, 0x6)
    final_lock(program)


def rates():
    """Records at the FIR1, FIR2 and then FIR3 rate, up to the first FIR3 set."""
    program = new_program("rates")
    start_checks(program)
    load_coefficients(program, check=False)
    loop_settings(program)
    set_tones(program)
    program.noise(0x5EED)

    # The samples stop for a while one and two frames after FIR1 and FIR3
    # outputs, so the decimator drains its lists and a frame can arrive
    # during a drain.
    staged(program, ((21, 700), (32, 420), (43, 350), (515, 900), (518, 380)))
    return program


# A drain frame starts 600 cycles after a frame_valid, so a gap of 306
# cycles in a frame lets the next frame_valid cut the drain 6 cycles after
# its start, while its first entry is fetched and waits to issue.
WAIT_GAP = 306


def cuts():
    """Records at every stage, with drain frames cut before their first entry issues."""
    program = new_program("cuts")
    start_checks(program)
    load_coefficients(program, check=False)
    loop_settings(program)
    set_tones(program)
    program.noise(0xC075)

    # The drain in the cut frame of the beat run fetches a FIR3 entry, since
    # the FIR2 list is empty there. The drain one frame later fetches one of
    # the FIR2 entries that the set at its start brought.
    staged(program, ((CUT_FRAME, WAIT_GAP), (CUT_FRAME + 1, WAIT_GAP)))
    return program


def reconfigure(program, stage=1):
    """Settings, frequency loads and lane start after a core reset."""
    loop_settings(program)
    program.write(IRQ_ENABLE, 0)
    seed_channels(program, list(range(NCH)))
    return start_lanes(program, (1 << LANES) - 1, stage, 45)


def resets():
    """Each reset alone and both, across every cycle of a handshake and in mid-traffic."""
    program = new_program("resets")
    start_checks(program)
    program.expect(EXPECT_IDLE, DONT_CARE)

    # A reset in each clk_core cycle of a coefficient write, which spans
    # about 5 pclk and 4 clk_core cycles
    for kind in (1, 2, 3):
        for delay in range(40):
            program.handshake(kind, delay, 16 + delay)
            program.event("reset", bool(kind & 1), bool(kind & 2))
        program.read(FIFO_LEVEL, 0, 0x1FF)
        program.read(STATUS, 0x0, 0x18)

    # An access in the first cycle after each reset
    program.write(COEF_ADDR, 0x21)
    program.first_access(2, 0x33, 0x21)
    program.first_access(1, 0x44, 0x00)
    program.first_access(3, 0x55, 0x00)
    program.read(IRQ_ENABLE, 0, 0x7)
    program.read(FIFO_LEVEL, 0, 0x1FF)
    program.resync(0, strict=True)

    # Traffic: lanes at the FIR1 rate, then an APB reset alone in mid-frame
    load_coefficients(program, check=False, words=TIE_COEFFICIENTS)
    loop_settings(program)
    set_tones(program)
    program.noise(0x2EE7)
    program.write(IRQ_ENABLE, 4)
    program.expect(EXPECT_IRQ, 0)
    program.reader(True)
    seed_channels(program, list(range(NCH)))
    begin = start_lanes(program, (1 << LANES) - 1, 1, 45)
    start = begin // FRAME + 1
    program.at((start + 21) * FRAME + 120)
    program.reset(False, True)
    program.read(IRQ_ENABLE, 0, 0x7)
    program.read_core_ready()
    program.read(GAIN_KP, KP, 0xFFFFFF)
    program.read(CTRL, (1 << LANES) - 1 | (1 << 16), 0x3FFFF)
    program.at((start + 31) * FRAME + 120)
    program.read(STATUS, 0x0, 0x8)

    # A core reset alone in mid-stream, with the samples ending inside it
    program.at(program.enabled - 20)
    program.reader(False)
    program.expect(EXPECT_IDLE, DONT_CARE)
    program.reset(True, False)
    program.expect(EXPECT_OVERFLOW, 0)
    program.read_core_ready()
    program.read(FIFO_LEVEL, 0, 0x1FF)
    program.read(CTRL, 0, 0x3FFFF)
    program.read(GAIN_KP, 0, 0xFFFFFF)
    program.resync_model()
    program.reader(True)
    reconfigure(program)

    # Both resets in mid-stream
    program.at(program.enabled - 20)
    program.reader(False)
    program.expect(EXPECT_IDLE, DONT_CARE)
    program.reset(True, True)
    program.read_core_ready()
    program.read(FIFO_LEVEL, 0, 0x1FF)
    program.read(IRQ_ENABLE, 0, 0x7)
    program.resync_model()
    program.reader(True)
    reconfigure(program)
    program.drain()
    final_lock(program)
    return program


def bursts(program, frames, seed, longest=60, gap=5):
    """Bursts of random odd and even length with random gaps, for frames of enabled cycles."""
    generator = np.random.default_rng(seed)
    target = program.enabled + FRAME * frames
    while program.enabled < target:
        program.stream(int(generator.integers(1, longest + 1)))
        program.stream(int(generator.integers(1, gap + 1)), valid=False)


def pilot_settings(program, channel):
    nominal = channel_word(channel)
    program.write(PILOT_NOMINAL_LO, nominal & 0xFFFFFFFF)
    program.write(PILOT_NOMINAL_HI, nominal >> 32)
    program.write(PILOT_SCALE, round(2 ** 40 / (nominal >> 24)))
    program.write(PILOT_CTRL, 0x100 | channel)
    program.read(PILOT_CTRL, 0x100 | channel, 0x10F)


def enable():
    """Enable drops of odd and even length, a core reset in mid-stream and a lane restart."""
    program = new_program("enable")
    start_checks(program)
    load_coefficients(program, check=False)
    loop_settings(program)
    set_tones(program)
    program.noise(0xE4AB)

    # A pilot in the lowest lane until the reset
    pilot_settings(program, 1)
    program.reader(True)
    program.write(CTRL, (1 << LANES) - 1 | (1 << 16))
    for channel in range(NCH):
        program.at(program.enabled)
        frequency_load(program, channel, channel_word(channel))
        bursts(program, 1, channel)
    bursts(program, 44, 100)
    program.stream(200)

    program.at(program.enabled - 20)
    program.reader(False)
    program.expect(EXPECT_IDLE, DONT_CARE)
    program.reset(True, False)
    base = program.enabled
    program.read_core_ready()
    program.resync_model()
    program.reader(True)
    loop_settings(program)
    program.write(CTRL, (1 << LANES) - 1 | (1 << 16))
    for channel in range(NCH):
        program.at(program.enabled)
        frequency_load(program, channel, channel_word(channel))
        bursts(program, 1, 200 + channel, longest=9, gap=3)
    bursts(program, 24, 300, longest=9, gap=3)

    # The lowest lane stops for one frame and starts again at a frame start
    # whose pair is followed by a gap, while both its frequency words still
    # hold the proportional term of their last update.
    start = base + ((program.enabled - base) // FRAME + 1) * FRAME
    program.stream(start + FRAME * 2 - program.enabled)
    program.stream(2)
    program.stream(5, valid=False)
    program.stream(FRAME * 12)
    program.at(start + 100)
    program.write(CTRL, ((1 << LANES) - 2) | (1 << 16))
    program.at(start + FRAME + 100)
    program.write(CTRL, (1 << LANES) - 1 | (1 << 16))
    program.drain()
    final_lock(program)
    return program


def odd_bursts(program, frames, seed):
    """Bursts of odd length only, so every burst loses its last even sample."""
    generator = np.random.default_rng(seed)
    target = program.enabled + FRAME * frames
    while program.enabled < target:
        program.stream(2 * int(generator.integers(0, 24)) + 1)
        program.stream(int(generator.integers(1, 4)), valid=False)


PILOT_OFFSET_HZ = 40.0
PAUSED_AFTER = 2        # FIR1 sets read before the reader pauses


def review():
    """Staggered lane starts, odd bursts, pilot correction and a full FIFO."""
    program = new_program("review")
    start_checks(program)
    load_coefficients(program, check=False)
    loop_settings(program)
    set_tones(program)
    program.tone(PILOT_CHANNEL, tone_step(TONES_MHZ[PILOT_CHANNEL] * 1e6 + PILOT_OFFSET_HZ),
                 AMPLITUDES[PILOT_CHANNEL])
    program.noise(0x9E1)
    pilot_settings(program, PILOT_CHANNEL)
    program.write(IRQ_ENABLE, 4)
    program.expect(EXPECT_IRQ, 0)
    program.reader(True)
    seed_channels(program, list(range(NCH)))

    # The lower lanes start in mid-frame, the pilot's lane and those above three frames later
    start = program.enabled // FRAME + 1
    program.stream(FRAME * 4)
    program.at(program.enabled - FRAME * 4 + 60)
    program.write(CTRL, (1 << EARLY_LANES) - 1 | (1 << 16))
    program.at((start + 2) * FRAME + 100)
    program.write(CTRL, (1 << LANES) - 1 | (1 << 16))
    odd_bursts(program, 16, 77)

    # Set j has the stamp of frame start + 9 + 10 j and is written in frame start + 10 + 10 j.
    def arrival(set_number):
        return (start + 10 + 10 * set_number) * FRAME

    # A sync edge five frames ahead of the first dropped set stays pending
    # through both drops and goes with the next set that fits.
    paused = PAUSED_AFTER
    program.stream(arrival(paused + DROPPED[0]) - FRAME * 5 - program.enabled)
    program.stream(40, sync=True)
    program.stream(arrival(paused + DROPPED[-1] + 4) - program.enabled)
    program.at(arrival(paused) - FRAME * 5)
    program.records(paused * (NSTREAMS + 1))
    program.reader(False)

    # The last core write before the drops has bit 3 set, which must not clear the overflow.
    program.write(FREQ_LO, 0x8)
    program.at(arrival(paused + DROPPED[0]) - FRAME * 2)
    program.expect(EXPECT_OVERFLOW, DONT_CARE)
    program.expect(EXPECT_IRQ, DONT_CARE)
    program.at(arrival(paused + DROPPED[0]) + FRAME * 2)
    program.expect(EXPECT_OVERFLOW, 1)
    program.expect(EXPECT_IRQ, 1)
    program.read(STATUS, 0x8, 0x8)
    program.irq(1)
    program.read(IRQ_STATUS, 0x4, 0x6)
    program.at(arrival(paused + DROPPED[-1]) + FRAME * 2)
    program.reader(True)
    program.expect(EXPECT_IRQ, DONT_CARE)
    program.write(IRQ_STATUS, 0x4)
    program.pclk_wait(2)
    program.expect(EXPECT_IRQ, 0)
    program.irq(0)
    program.expect(EXPECT_OVERFLOW, DONT_CARE)
    program.write(STATUS, 0x8)
    program.cycles_wait(40)
    program.expect(EXPECT_OVERFLOW, 0)
    program.read(STATUS, 0x0, 0x18)
    program.drain()
    final_lock(program)

    def drop_sets(records):
        sets = []
        for record in records:
            if record >> 56 == 0x81 or (record >> 56 == 0x80 and not (sets and sets[-1][-1] >> 56 == 0x81)):
                sets.append([])
            sets[-1].append(record)
        kept = []
        pending = None
        for number, members in enumerate(sets):
            if number - paused in DROPPED:
                if members[0] >> 56 == 0x81:
                    pending = members[0]
                continue
            if pending is not None and members[0] >> 56 != 0x81:
                members = [pending] + members
                pending = None
            kept += members
        return kept

    program.filters.append(drop_sets)
    return program


# Lane starts on samples of 4000 in every channel. The first start has
# only coefficient word 9 at -1, so its first FIR1 record of stream 0 is
# one CIC output negated. The restart that follows a core reset runs under
# a proportional gain with FIR1 taps 0 to 9 at -1.
START_COEFFICIENTS = [0] * 9 + [-32768] + [0] * 150
RESTART_COEFFICIENTS = [-32768] * 10 + [0] * 150
RESTART_KP = 0x100000
RESTART_LEVEL = 1000
RESTART_RUN = 3500


def restart_word(channel):
    return round((1e6 + 3e6 * channel) / 75e6 * 2 ** 48)


def restart():
    """A lane start from reset, and a restart under a proportional gain."""
    program = new_program("restart")
    start_checks(program)

    # One sample a channel at a step of a quarter cycle leaves every tone at
    # the sine's peak, where a step of 0 holds it. With the noise seed 0
    # the noise term is 0, so every later sample is 32767 x 4005 >> 15,
    # less the offset of 4, which is 4000.
    program.noise(0)
    for channel in range(NCH):
        program.tone(channel, 1 << 30, 4005, clear=True)
    program.stream(2)
    for channel in range(NCH):
        program.tone(channel, 0, 4005)
    program.at(program.enabled)

    # Start of lane 0 at enabled cycle 300 with zero gains and frequency words
    load_coefficients(program, check=False, words=START_COEFFICIENTS)
    program.write(LOOP_SHIFT, 0x0A00)
    program.write(LOCK_LEVEL, 0xFFFFFF)
    program.write(CTRL, 0x10001)
    program.reader(True)
    program.stream(FRAME * 13 - program.enabled)
    program.records(NSTREAMS + 1)

    # Core reset, settings and loads while lane 0 is stopped, start at 900
    program.at(program.enabled - 20)
    program.reader(False)
    program.expect(EXPECT_IDLE, DONT_CARE)
    program.reset(True, False)
    program.read_core_ready()
    program.resync_model()
    load_coefficients(program, check=False, words=RESTART_COEFFICIENTS)
    program.write(GAIN_KP, RESTART_KP)
    program.write(GAIN_KI, 0)
    program.write(LOOP_SHIFT, 0x0A00)
    program.write(LOCK_LEVEL, RESTART_LEVEL)
    program.read(GAIN_KP, RESTART_KP, 0xFFFFFF)
    program.reader(True)
    base = program.enabled
    begin = base + FRAME * 3
    restart_at = begin + (RESTART_RUN // FRAME + 2) * FRAME
    program.stream(restart_at + FRAME * 23 - program.enabled)
    for channel in (0, 1):
        program.at(base + FRAME * channel + 40)
        word = restart_word(channel)
        program.write(FREQ_LO, word & 0xFFFFFFFF)
        program.write(FREQ_HI, (word >> 32) | (channel << 24))
    program.at(begin - FRAME + 40)
    program.write(CTRL, 0x10001)
    program.at(begin + FRAME + 60)
    program.expect(EXPECT_IDLE, 0)

    # Lane 0 stops after 3,500 cycles and starts again one frame later. The
    # reader pauses meanwhile, because a set of records takes more than a
    # frame to read and would hold the writes past their frame starts.
    program.at(begin + RESTART_RUN - FRAME)
    program.reader(False)
    program.at(begin + RESTART_RUN)
    program.write(CTRL, 0x10000)
    program.at(restart_at - FRAME + 40)
    program.read(CTRL, 0x10000, 0x3FFFF)
    program.write(CTRL, 0x10001)
    program.reader(True)
    program.drain()
    final_lock(program)
    return program


RUNS = {
    "workload": workload,
    "acquisition": acquisition,
    "beat": beat,
    "rates": rates,
    "resets": resets,
    "enable": enable,
    "review": review,
    "cuts": cuts,
    "rounding": rounding,
    "restart": restart,
}


def main():
    parser = argparse.ArgumentParser(description="Write the bench programs and expected records")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--lanes", type=int, default=DEFAULT_LANES,
                        help=f"lane count of the design (default: {DEFAULT_LANES})")
    parser.add_argument("--out", default=CASES, help=f"folder for the files, from the project's root (default: {CASES})")
    arguments = parser.parse_args()
    set_lanes(arguments.lanes)

    # The header names the command that writes the folder again.
    command = SCRIPT
    if arguments.lanes != DEFAULT_LANES:
        command += f" --lanes {arguments.lanes}"
    if arguments.out != CASES:
        command += f" --out {arguments.out}"

    folder = os.path.join(ROOT, arguments.out)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "sine.hex"), "w") as out:
        out.write(f"// generated by {command}, do not edit\n")
        for value in sine_table():
            out.write(f"{value & 0xFFFF:04x}\n")
    for name in arguments.runs or RUNS:
        program = RUNS[name]()
        program.end()
        records = run_model(program)
        program.write_files(folder, records, command)
        print(f"{name}: {len(program.words)} steps, {len(program.cycles)} cycles, "
              f"{program.enabled} enabled, {len(records)} records")


if __name__ == "__main__":
    main()
