# ----------------------------------------------------------------------
# decimator.py          Bit-exact model of the three-stage FIR decimator
# ----------------------------------------------------------------------

from collections import deque

# ----------------------------------------------------------------------
# Stage parameters
# ----------------------------------------------------------------------

DECIMATION = (10, 10, 5)
TAPS = (40, 80, 40)
SUMS = (4, 8, 8)
COEF_BASE = (0, 40, 120)
COEF_WORDS = 160

SUM_BITS = 64
DATA_BITS = 48
COEF_BITS = 16
OUTPUT_SHIFT = 15

LIST2_BASE = 128
LIST3_BASE = 160

FRAME_CYCLES = 300
PIPELINE_DRAIN = 8
FETCH_SLOTS = 5

# Drain frames: the first one 600 cycles after the last frame_valid, then
# one every 300 cycles. Slot B issues the first multiply-accumulate of list
# entry i in cycle 10 + 26 i after the drain frame starts.
DRAIN_FIRST = 2 * FRAME_CYCLES
DRAIN_REPEAT = FRAME_CYCLES
ENTRY_CYCLES = 26
KEEP_CYCLES = 9

# A frame that cuts a drain frame starts up to this many cycles later
CUT_START_DELAY = 10


def quotas(nstreams):
    """FIR2 and FIR3 inputs taken from the pending lists in one frame."""
    return (3, 1) if nstreams <= 24 else (4, 1)


def cut_entries(cycles):
    """List entries kept by a drain frame that frame_valid cuts this many cycles after its start.

    An entry is kept once its first multiply-accumulate has been issued,
    which for entry i is the case when frame_valid comes 9 + 26 i cycles
    or more after the start.
    """
    if cycles < KEEP_CYCLES:
        return 0
    return (cycles - KEEP_CYCLES) // ENTRY_CYCLES + 1


def whole_drain_cycles(nstreams):
    """Cycles after its start from which a cut keeps every entry of a drain frame."""
    quota2, quota3 = quotas(nstreams)
    return KEEP_CYCLES + ENTRY_CYCLES * (quota2 + quota3 - 1)


# ----------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def round_output(total):
    """64-bit sum to the 48-bit output: shift by 15, round half to even."""
    raw = total & ((1 << SUM_BITS) - 1)
    fraction = raw & 0x7FFF
    increment = 1 if (fraction > 0x4000 or (fraction == 0x4000 and (raw >> 15) & 1)) else 0
    return wrap((raw >> OUTPUT_SHIFT) + increment, DATA_BITS)


def fir_output(coefs, history, newest):
    """Direct form: sum of h[k] * x[newest - k], x before the start is zero."""
    total = 0
    for k, h in enumerate(coefs):
        index = newest - k
        if index >= 0:
            total += h * history[index]
    return wrap(total, SUM_BITS)


# ----------------------------------------------------------------------
# Stage state
# ----------------------------------------------------------------------

class FirStage:
    def __init__(self, index, nstreams):
        self.index = index
        self.decimation = DECIMATION[index]
        self.taps = TAPS[index]
        self.inputs = [[] for _ in range(nstreams)]

    def push(self, coefs, stream, value):
        """Add one input; return the finished output sum or None."""
        history = self.inputs[stream]
        history.append(value)
        newest = len(history) - 1
        if (newest + 1) % self.decimation != 0:
            return None
        total = fir_output(coefs, history, newest)

        # Trim by a multiple of the decimation so that output phases hold.
        if len(history) > 4 * self.taps:
            drop = len(history) - self.taps
            drop -= drop % self.decimation
            self.inputs[stream] = history[drop:]
        return total


# ----------------------------------------------------------------------
# Decimator
# ----------------------------------------------------------------------

class DecimatorModel:
    def __init__(self, nstreams=24, coefs=None):
        self.nstreams = nstreams
        self.quota2, self.quota3 = quotas(nstreams)
        self.coefs = [0] * COEF_WORDS
        if coefs is not None:
            self.set_coefficients(coefs)
        self.reset()

    def reset(self):
        self.stages = [FirStage(i, self.nstreams) for i in range(3)]
        self.list2 = deque()
        self.list3 = deque()
        self.frames = 0
        self.overflow = False
        self.stats = []

    # coefficient helpers
    def set_coefficients(self, words):
        if len(words) > 256:
            raise ValueError("at most 256 coefficient words")
        for address, word in enumerate(words):
            self.write_coefficient(address, word)

    def write_coefficient(self, address, word):
        if address < COEF_WORDS:
            self.coefs[address] = wrap(word, COEF_BITS)

    def stage_coefficients(self, stage):
        base = COEF_BASE[stage]
        return self.coefs[base:base + TAPS[stage]]

    # one frame of work
    def push_frame(self, stamp, values):
        if len(values) != self.nstreams:
            raise ValueError("one value per stream")
        outputs = []
        stats = {"mac": 0, "fetch": 0, "list3_writes": 0, "drain": False}

        coefs1 = self.stage_coefficients(0)
        completed = []
        for stream, value in enumerate(values):
            total = self.stages[0].push(coefs1, stream, wrap(value, DATA_BITS))
            stats["mac"] += SUMS[0]
            if total is not None:
                completed.append((stream, total))
        for stream, total in completed:
            outputs.append((1, stream, round_output(total), stamp))
            self.list2.append((stream, total, stamp))
        if len(self.list2) > self.nstreams:
            self.overflow = True
        return self._list_work(outputs, stats, None)

    def has_work(self):
        """True while a pending list holds entries, the condition for a drain frame."""
        return bool(self.list2) or bool(self.list3)

    def drain_frame(self, entries=None):
        """A frame without FIR1 work, run while frames have stopped.

        entries limits the list entries taken, for a drain frame that a
        frame_valid cut short (see cut_entries). The outputs of each stage
        and their order do not depend on how the entries are spread over
        frames, but the frame in which a set starts does.
        """
        stats = {"mac": 0, "fetch": 0, "list3_writes": 0, "drain": True}
        return self._list_work([], stats, entries)

    def _list_work(self, outputs, stats, entries):
        left = self.quota2 + self.quota3 if entries is None else entries

        coefs2 = self.stage_coefficients(1)
        fir2_inputs = min(self.quota2, len(self.list2), left)
        left -= fir2_inputs
        for _ in range(fir2_inputs):
            stream, total, set_stamp = self.list2.popleft()
            stats["fetch"] += 1
            stats["mac"] += SUMS[1]
            result = self.stages[1].push(coefs2, stream, round_output(total))
            if result is not None:
                outputs.append((2, stream, round_output(result), set_stamp))
                self.list3.append((stream, result, set_stamp))
                stats["list3_writes"] += 1
        if len(self.list3) > self.nstreams:
            self.overflow = True

        coefs3 = self.stage_coefficients(2)
        for _ in range(min(self.quota3, len(self.list3), left)):
            stream, total, set_stamp = self.list3.popleft()
            stats["fetch"] += 1
            stats["mac"] += SUMS[2]
            result = self.stages[2].push(coefs3, stream, round_output(total))
            if result is not None:
                outputs.append((3, stream, round_output(result), set_stamp))

        stats["list2"] = len(self.list2)
        stats["list3"] = len(self.list3)
        self.stats.append(stats)
        self.frames += 1
        return outputs


# ----------------------------------------------------------------------
# Record selection
# ----------------------------------------------------------------------

class RecordSelector:
    """Whole-set record selection by rec_stage, sampled once a frame.

    A set starts to be recorded only if rec_stage at its frame selects its
    stage and no other set was still being recorded when that frame began.
    A set that has started is recorded to its last stream.
    """

    def __init__(self, nstreams):
        self.nstreams = nstreams
        self.active = 0

    def select(self, outputs, rec_stage):
        may_start = self.active == 0
        chosen = []
        for stage, stream, value, stamp in outputs:
            if stream == 0 and may_start and rec_stage == stage:
                self.active = stage
            if self.active == stage:
                chosen.append((stage, stream, value, stamp, stream == 0))
                if stream == self.nstreams - 1:
                    self.active = 0
        return chosen


# ----------------------------------------------------------------------
# Schedule model
# ----------------------------------------------------------------------

def frame_cycles(nstreams, fetches, list3_writes):
    """Cycles from frame start until the pipeline is empty.

    FIR1 issues on even cycles, one multiply-accumulate every two cycles.
    Each pending-list access of the second issue slot blocks one FIR1 issue.
    """
    fir1_slots = SUMS[0] * nstreams + fetches + list3_writes
    return 2 * fir1_slots + PIPELINE_DRAIN


def second_slot_cycles(fir2_inputs, fir3_inputs):
    """Cycles of the odd issue slot for the FIR2 and FIR3 quotas."""
    inputs = fir2_inputs + fir3_inputs
    return 2 * (inputs * FETCH_SLOTS + fir2_inputs * SUMS[1] + fir3_inputs * SUMS[2])


def schedule_summary(nstreams, frames=1100):
    """Busiest-frame figures over a run long enough for FIR3 sets."""
    model = DecimatorModel(nstreams)
    for frame in range(frames):
        model.push_frame(frame * FRAME_CYCLES, [0] * nstreams)
    quota2, quota3 = quotas(nstreams)
    worst = {"mac": 0, "cycles": 0, "sum0": 0, "list2": 0, "list3": 0, "second": 0}
    for stats in model.stats:
        fir2 = min(quota2, stats["fetch"])
        fir3 = stats["fetch"] - fir2
        sum0 = 2 * SUMS[0] * nstreams + stats["fetch"] + stats["list3_writes"]
        worst["mac"] = max(worst["mac"], stats["mac"])
        worst["sum0"] = max(worst["sum0"], sum0)
        worst["cycles"] = max(worst["cycles"], frame_cycles(nstreams, stats["fetch"], stats["list3_writes"]))
        worst["second"] = max(worst["second"], second_slot_cycles(fir2, fir3))
        worst["list2"] = max(worst["list2"], stats["list2"])
        worst["list3"] = max(worst["list3"], stats["list3"])
    worst["cut"] = worst["cycles"] + CUT_START_DELAY
    drain2 = -(-nstreams // quota2)
    drain3 = -(-nstreams // quota3)
    return worst, drain2, drain3, model.overflow


if __name__ == "__main__":
    print("streams  busiest_cycles  after_cut  mac_ops  sum0_cycles  odd_slot_cycles  "
          "list2_drain  list3_drain  overflow")
    for lanes in (3, 6, 8):
        streams = 4 * lanes
        worst, drain2, drain3, overflow = schedule_summary(streams)
        print(f"{streams:7d}  {worst['cycles']:14d}  {worst['cut']:9d}  {worst['mac']:7d}  "
              f"{worst['sum0']:11d}  {worst['second']:15d}  {drain2:11d}  {drain3:11d}  {overflow}")
