# ----------------------------------------------------------------------
# stimulus.py           Bench program builder and stimulus mirror
# ----------------------------------------------------------------------

import math

LANES = 3
NCH = 2 * LANES
NSTREAMS = 4 * LANES
FRAME = 300

SINE_BITS = 12
SINE_SIZE = 1 << SINE_BITS

# ----------------------------------------------------------------------
# Program operations
# ----------------------------------------------------------------------

OP_END = 0x00
OP_STREAM = 0x01
OP_TONE = 0x02
OP_NOISE = 0x03
OP_DRAIN = 0x04
OP_AT = 0x05
OP_WRITE = 0x06
OP_READ = 0x07
OP_CYCLES = 0x08
OP_RECORDS = 0x09
OP_READER = 0x0A
OP_RESET = 0x0B
OP_RESYNC = 0x0C
OP_EXPECT = 0x0D
OP_LOCK = 0x0E
OP_MARK = 0x0F
OP_ACQ_WAIT = 0x10
OP_IDLE_WAIT = 0x11
OP_HANDSHAKE = 0x12
OP_FIRST = 0x13
OP_PCYCLES = 0x14
OP_APPROX = 0x15
OP_IRQ = 0x16
OP_LATENCY = 0x17

EXPECT_OVERFLOW = 0
EXPECT_BUSY = 1
EXPECT_IDLE = 2
EXPECT_CHECKS = 3
EXPECT_APB_CHECKS = 4
EXPECT_IRQ = 5
DONT_CARE = 2

MARK_FULL_START = 0
MARK_FULL_END = 1
MARK_IDLE_START = 2
MARK_IDLE_END = 3

# ----------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------

ID = 0x000
CTRL = 0x004
STATUS = 0x008
LOCK = 0x00C
FIFO_LEVEL = 0x010
IRQ_ENABLE = 0x014
IRQ_STATUS = 0x018
GAIN_KP = 0x020
GAIN_KI = 0x024
LOOP_SHIFT = 0x028
LOCK_LEVEL = 0x02C
PILOT_CTRL = 0x030
PILOT_SCALE = 0x034
PILOT_NOMINAL_LO = 0x038
PILOT_NOMINAL_HI = 0x03C
ACQ_CTRL = 0x040
ACQ_RESULT = 0x044
ACQ_POWER = 0x048
FREQ_LO = 0x050
FREQ_HI = 0x054
COEF_ADDR = 0x060
COEF_DATA = 0x064
TWID_ADDR = 0x068
TWID_DATA = 0x06C
REC_LOW = 0x070
REC_HIGH = 0x074


def sine_table():
    return [round(32767 * math.sin(2 * math.pi * i / SINE_SIZE)) for i in range(SINE_SIZE)]


def xorshift(x):
    x ^= (x << 13) & 0xFFFFFFFF
    x ^= x >> 17
    x ^= (x << 5) & 0xFFFFFFFF
    return x


def tone_step(frequency_hz, rate_hz=75e6):
    """32-bit phase step of a tone at one channel's sample rate."""
    return round(frequency_hz / rate_hz * 2 ** 32) & 0xFFFFFFFF


# ----------------------------------------------------------------------
# Stimulus mirror
# ----------------------------------------------------------------------

class Stimulus:
    """The bench's sample driver, cycle by cycle."""

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        channels = 2 * lanes
        self.sine = sine_table()
        self.phase = [0] * channels
        self.step = [0] * channels
        self.ramp = [0] * channels
        self.amp = [0] * channels
        self.noise = 1
        self.chan = 0

    def tone(self, channel, step, amp, ramp, clear):
        self.step[channel] = step & 0xFFFFFFFF
        self.amp[channel] = amp & 0x3FFF
        self.ramp[channel] = ramp & 0xFFFFFFFF
        if clear:
            self.phase[channel] = 0

    def sample(self, channel, noise):
        sine = self.sine[self.phase[channel] >> 20]
        value = ((sine * self.amp[channel]) >> 15) + noise - 4
        return max(-8192, min(8191, value))

    def cycle(self, valid):
        """Samples of one cycle, lane by lane, and whether it completes a pair."""
        if not valid:
            self.chan = 0
            return [0] * self.lanes, False
        samples = []
        for lane in range(self.lanes):
            channel = 2 * lane + self.chan
            self.noise = xorshift(self.noise)
            samples.append(self.sample(channel, self.noise >> 29))
            self.phase[channel] = (self.phase[channel] + self.step[channel]) & 0xFFFFFFFF
            self.step[channel] = (self.step[channel] + self.ramp[channel]) & 0xFFFFFFFF
        paired = self.chan == 1
        self.chan ^= 1
        return samples, paired


# ----------------------------------------------------------------------
# Program builder
# ----------------------------------------------------------------------

class Program:
    """A bench program, with the per-cycle stimulus and register events that the model sees."""

    def __init__(self, name, lanes=LANES, gap=12):
        self.name = name
        self.lanes = lanes
        self.gap = gap
        self.words = []
        self.stimulus = Stimulus(lanes)
        self.cycles = []        # (adc_valid, samples, time_sync) per clock cycle
        self.events = []        # (cycle index, enabled index, kind, arguments)
        self.enabled = 0
        self.position = 0       # enabled cycle at which the bench does its next register access
        self.deferred = []      # (word index, cycle index, function of the model result giving the word)
        self.deferred_resync = []

    def word(self, op, a=0, b=0, c=0):
        self.words.append((op << 120) | ((a & 0xFF) << 112) | ((b & 0xFFFFFFFF) << 64) | (c & (2 ** 64 - 1)))

    def event(self, kind, *arguments, position=None):
        where = self.position if position is None else position
        self.events.append((len(self.cycles), where, kind, arguments))

    # Stimulus
    def stream(self, cycles, valid=True, sync=False):
        self.word(OP_STREAM, int(bool(valid)) | (int(bool(sync)) << 1), 0, cycles)
        for _ in range(cycles):
            samples, paired = self.stimulus.cycle(valid)
            self.cycles.append((int(bool(valid)), samples, int(bool(sync))))
            if paired:
                self.enabled += 2

    def tone(self, channel, step, amp, ramp=0, clear=False):
        self.words.append((OP_TONE << 120) | ((channel & 0xFF) << 112) | (int(bool(clear)) << 16)
                          | ((step & 0xFFFFFFFF) << 64) | ((ramp & 0xFFFFFFFF) << 32) | (amp & 0x3FFF))
        self.stimulus.tone(channel, step, amp, ramp, clear)

    def noise(self, seed):
        self.word(OP_NOISE, 0, 0, seed & 0xFFFFFFFF)
        self.stimulus.noise = seed & 0xFFFFFFFF

    def drain(self, cycles=16):
        """Wait for the stimulus to end, then some cycles with adc_valid low."""
        self.word(OP_DRAIN, 0, 0, cycles)
        self.idle(max(cycles, self.gap))
        self.position = self.enabled

    def idle(self, cycles):
        for _ in range(cycles):
            samples, _ = self.stimulus.cycle(False)
            self.cycles.append((0, samples, 0))

    def at(self, enabled):
        """Wait until the stimulus has reached an enabled cycle (queued segments keep running)."""
        self.word(OP_AT, 0, 0, enabled)
        self.position = enabled

    # Registers
    def write(self, address, data, error=0, model=True, position=None):
        self.word(OP_WRITE, error, address, data & 0xFFFFFFFF)
        if model and error == 0:
            self.event("write", address, data & 0xFFFFFFFF, position=position)

    def read(self, address, value=0, mask=0, error=0):
        self.word(OP_READ, error, address, ((mask & 0xFFFFFFFF) << 32) | (value & 0xFFFFFFFF))

    def cycles_wait(self, cycles):
        self.word(OP_CYCLES, 0, 0, cycles)

    def pclk_wait(self, cycles):
        self.word(OP_PCYCLES, 0, 0, cycles)

    def records(self, count, limit=0):
        self.word(OP_RECORDS, 0, limit, count)

    def reader(self, on, use_irq=False):
        self.word(OP_READER, int(bool(on)) | (int(bool(use_irq)) << 1))

    def reset(self, core, apb):
        self.word(OP_RESET, int(bool(core)) | (int(bool(apb)) << 1))
        self.event("reset", bool(core), bool(apb))

    def resync(self, index, strict=False):
        self.word(OP_RESYNC, int(strict), 0, index)

    def expect(self, what, value):
        self.word(OP_EXPECT, 0, what, value)

    def lock(self, bits, checked=True):
        self.word(OP_LOCK, int(bool(checked)), 0, bits)

    def mark(self, index):
        self.word(OP_MARK, index)

    def acquisition_wait(self, limit=40000):
        self.word(OP_ACQ_WAIT, 0, 0, limit)

    def idle_wait(self, limit, hold):
        self.word(OP_IDLE_WAIT, 0, hold, limit)

    def handshake(self, kind, delay, base):
        self.word(OP_HANDSHAKE, kind, delay, base)

    def first_access(self, kind, value, before):
        self.word(OP_FIRST, kind, value, before)
        self.event("reset", bool(kind & 1), bool(kind & 2))

    def read_model(self, address, value_of, mask=0xFFFFFFFF, error=0):
        """A read whose expected value the model gives, as it stands at this point of the stimulus."""
        self.read(address, 0, mask, error)
        index = len(self.words) - 1

        def word(result):
            return ((OP_READ << 120) | ((error & 0xFF) << 112) | ((address & 0xFFFFFFFF) << 64)
                    | ((mask & 0xFFFFFFFF) << 32) | (value_of(result) & 0xFFFFFFFF))
        self.deferred.append((index, len(self.cycles), len(self.events), word))

    def lock_model(self):
        """Check status_lock in every cycle against the model until the next stream."""
        self.word(OP_LOCK, 1, 0, 0)
        index = len(self.words) - 1
        self.deferred.append((index, len(self.cycles), len(self.events),
                              lambda result: (OP_LOCK << 120) | (1 << 112) | result.lock))

    def approx(self, index, value, tolerance_log2):
        """Bound record number index (of the expected list) to value within 2^tolerance_log2."""
        self.word(OP_APPROX, 0, index, ((tolerance_log2 & 0x3F) << 56) | (value & (2 ** 56 - 1)))

    def read_core_ready(self):
        """Give the pclk side time to see the core leave reset (about 3 pclk cycles)."""
        self.pclk_wait(8)

    def latency(self, sample, extra=None):
        """Time from the frame-start sample to the next set's irq, as the reference or held to it plus extra."""
        self.word(OP_LATENCY, int(extra is not None), extra or 0, sample)

    def irq(self, level):
        self.word(OP_IRQ, int(bool(level)))

    def resync_model(self):
        """Go on from the first records after the latest core reset, once the model has run."""
        self.word(OP_RESYNC, 1)
        index = len(self.words) - 1
        stretch = sum(1 for event in self.events if event[2] == "reset" and event[3][0])
        self.deferred_resync.append((index, stretch))

    def end(self):
        self.word(OP_END)

    def write_files(self, folder, records, script):
        with open(f"{folder}/{self.name}.prog.hex", "w") as out:
            out.write(f"// generated by {script}, do not edit\n")
            for word in self.words:
                out.write(f"{word:032x}\n")
        with open(f"{folder}/{self.name}.records.hex", "w") as out:
            out.write(f"// generated by {script}, do not edit\n")
            for record in records:
                out.write(f"{record:016x}\n")
