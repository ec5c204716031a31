# ----------------------------------------------------------------------
# lane.py               Bit-exact model of the tracking lane
# ----------------------------------------------------------------------

import math

# ----------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------

SINCOS_ITERATIONS = 16
SINCOS_ANGLE = [round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 22)
                for i in range(SINCOS_ITERATIONS)]
SINCOS_START = 318356

VECTOR_ITERATIONS = 18
VECTOR_X_ITERATIONS = 10
VECTOR_ANGLE = [round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 26)
                for i in range(VECTOR_ITERATIONS)]

SINCOS_STAGES = SINCOS_ITERATIONS // 2
VECTOR_STAGES = VECTOR_ITERATIONS // 2
COMB_STEPS = 12
CIC_WIDTH = 70


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def mask(value, bits):
    return value & ((1 << bits) - 1)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


# ----------------------------------------------------------------------
# CORDIC steps
# ----------------------------------------------------------------------

def sincos_start(phase):
    top = phase >> 26
    quadrant = ((top >> 20) + ((top >> 19) & 1)) & 3
    angle = wrap(top, 20)
    return (quadrant, SINCOS_START, 0, angle)


def sincos_rotate(state, first):
    quadrant, x, y, z = state
    for i in (first, first + 1):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - SINCOS_ANGLE[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + SINCOS_ANGLE[i]
        x, y, z = wrap(x, 21), wrap(y, 21), wrap(z, 21)
    return (quadrant, x, y, z)


def sincos_finish(state):
    quadrant, x, y, _ = state
    rx = (x + 2) >> 2
    ry = (y + 2) >> 2
    table = {0: (rx, -ry), 1: (-ry, -rx), 2: (-rx, ry), 3: (ry, rx)}
    cosine, negsine = table[quadrant]
    return (wrap(cosine, 18), wrap(negsine, 18))


def vector_start(channel, low_i, low_q):
    x = low_i >> 8
    y = low_q >> 8
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << 25
    return (channel, wrap(x, 25), wrap(y, 25), z)


def vector_rotate(state, first):
    if state is None:
        return None
    channel, x, y, z = state
    for i in (first, first + 1):
        step_x = (y >> i) if i < VECTOR_X_ITERATIONS else 0
        if y >= 0:
            x, y, z = x + step_x, y - (x >> i), z + VECTOR_ANGLE[i]
        else:
            x, y, z = x - step_x, y + (x >> i), z - VECTOR_ANGLE[i]
        x, y, z = wrap(x, 25), wrap(y, 25), wrap(z, 26)
    return (channel, x, y, z)


def vector_finish(state):
    channel, x, _, z = state
    residual = wrap((z + 2) >> 2, 24)
    amplitude = mask(x, 25)
    return channel, residual, amplitude


# ----------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------

class LaneModel:
    """One tracking lane, stepped once per enabled cycle at its ports.

    Inputs are named as the lane's input ports (sample_en is implied).
    Signed ports may be given as signed integers or as bit patterns.
    Outputs are the output ports as they stand in the cycle in which
    mon_valid is high for this enabled cycle, two clock cycles after it
    was at the input ports. mon_sample, mon_residual and cic_* are
    returned as signed integers, every other port as an unsigned one.
    """

    def __init__(self):
        self.reset()

    # ------------------------------------------------------------------
    # Reset and start
    # ------------------------------------------------------------------

    def reset(self):
        self.running = 0
        self.frequency = [0, 0]
        self.integrator = [0, 0]
        self.mon = dict(mon_valid=0, mon_chan=0, mon_frame_start=0,
                        mon_sample=0, mon_residual=0, mon_freq=0)
        self.cic = [0, 0, 0, 0]
        self.clear_datapath()

    def clear_datapath(self):
        # The stage words that a start clears carry the channel None: they
        # are no channel's data, so they update no frequency word and write
        # no residual or lock bit.
        self.phase = [0, 0]
        self.sincos = [(0, 0, 0, 0)] * SINCOS_STAGES
        self.sincos_out = (0, 0)
        self.mix = (None, 0, 0)
        self.mixed = (None, 0, 0)
        self.diff = (None, 0, 0)
        self.low_i = [0, 0]
        self.low_q = [0, 0]
        self.low_chan = None
        self.error = (None, 0)
        self.vector = [None] * (VECTOR_STAGES + 1)
        self.residual = [0, 0]
        self.lock = [0, 0]
        self.products = (None, 0, 0)
        self.product_sums = (None, 0, 0)
        self.stream_read = (0, 0, 0, 0, 0, 0)
        self.stream_mult = (0, 0, 0, 0, 0, 0)
        self.stream_prod = (0, 0, 0, 0, 0, 0)
        self.stream_in = (0, 0, 0, 0)
        self.integ1 = [[0, 0], [0, 0]]
        self.integ2 = [[0, 0], [0, 0]]
        self.integ3 = [[0, 0], [0, 0]]
        self.stage5 = (0, 0)
        self.stage6 = (0, 0)
        self.snapshot = [0, 0, 0, 0]
        self.comb_delay = [[0] * 4 for _ in range(3)]
        self.comb_work = 0
        self.comb_busy = 0
        self.comb_count = 0

    # ------------------------------------------------------------------
    # One enabled cycle
    # ------------------------------------------------------------------

    def step(self, inputs):
        sample = wrap(inputs.get("adc_sample", 0), 14)
        chan = inputs.get("sample_chan", 0) & 1
        frame_start = inputs.get("frame_start", 0) & 1
        run = inputs.get("run", 0) & 1
        gain_kp = mask(inputs.get("gain_kp", 0), 24)
        gain_ki = mask(inputs.get("gain_ki", 0), 24)
        lp_shift = mask(inputs.get("lp_shift", 0), 4)
        err_shift = mask(inputs.get("err_shift", 0), 5)
        lock_level = mask(inputs.get("lock_level", 0), 24)
        pilot_phase = wrap(inputs.get("pilot_phase_corr", 0), 24)
        pilot_freq = wrap(inputs.get("pilot_freq_corr", 0), 24)
        load = inputs.get("freq_load", 0) & 1 & frame_start
        load_chan = inputs.get("freq_load_chan", 0) & 1
        load_value = mask(inputs.get("freq_load_value", 0), 48)

        start = frame_start & run & (1 - self.running)
        advance = self.running & (run | (1 - frame_start))
        empty = int(not (self.running or run or inputs.get("freq_load", 0) & 1))

        # monitor
        self.mon = dict(mon_valid=1, mon_chan=chan, mon_frame_start=frame_start,
                        mon_sample=sample, mon_residual=self.residual[chan],
                        mon_freq=self.frequency[chan])
        cic_valid = 0

        if start:
            self.clear_datapath()
        elif advance:
            cic_valid = self.advance(sample, chan, frame_start, gain_kp, gain_ki,
                                     lp_shift, err_shift, lock_level,
                                     pilot_phase, pilot_freq)

        if load:
            self.frequency[load_chan] = load_value
            self.integrator[load_chan] = load_value

        if frame_start:
            self.running = run

        outputs = dict(self.mon)
        outputs.update(lock=self.lock[0] | (self.lock[1] << 1),
                       cic_valid=cic_valid,
                       cic_phase0=self.cic[0], cic_freq0=self.cic[1],
                       cic_phase1=self.cic[2], cic_freq1=self.cic[3],
                       empty=empty)
        return outputs

    def advance(self, sample, chan, frame_start, gain_kp, gain_ki,
                lp_shift, err_shift, lock_level, pilot_phase, pilot_freq):
        # NCO and sine/cosine
        sincos_out = sincos_finish(self.sincos[-1])
        sincos = [sincos_rotate(sincos_start(self.phase[1 - chan]), 0)]
        for j in range(1, SINCOS_STAGES):
            sincos.append(sincos_rotate(self.sincos[j - 1], 2 * j))
        phase = list(self.phase)
        phase[chan] = mask(phase[chan] + self.frequency[chan], 48)

        # mixer
        cosine, negsine = self.sincos_out
        mix = (chan, sample * cosine, sample * negsine)
        mixed = self.mix

        # low-pass
        c, in_i, in_q = self.mixed
        if c is None:
            diff = (None, 0, 0)
        else:
            diff = (c, (in_i - self.low_i[c]) >> lp_shift,
                    (in_q - self.low_q[c]) >> lp_shift)
        low_i = list(self.low_i)
        low_q = list(self.low_q)
        c, step_i, step_q = self.diff
        if c is not None:
            low_i[c] = wrap(low_i[c] + step_i, 32)
            low_q[c] = wrap(low_q[c] + step_q, 32)
        low_chan = c

        # phase detector and loop filter
        c = self.low_chan
        if c is None:
            error = (None, 0)
        else:
            error = (c, saturate(self.low_q[c] >> err_shift, 16))
        c, err = self.error
        products = (c, gain_kp * err, gain_ki * err)
        product_sums = self.products
        frequency = list(self.frequency)
        integrator = list(self.integrator)
        c, prop, integ = self.product_sums
        if c is not None:
            integrator[c] = mask(integrator[c] + integ, 48)
            frequency[c] = mask(self.integrator[c] + integ + prop, 48)

        # residual phase and amplitude
        if self.low_chan is None:
            vector = [None]
        else:
            vector = [vector_start(self.low_chan, self.low_i[self.low_chan],
                                   self.low_q[self.low_chan])]
        for j in range(1, VECTOR_STAGES + 1):
            vector.append(vector_rotate(self.vector[j - 1], 2 * (j - 1)))
        residual = list(self.residual)
        lock = list(self.lock)
        if self.vector[-1] is not None:
            c, residual_value, amplitude = vector_finish(self.vector[-1])
            residual[c] = residual_value
            lock[c] = int(amplitude >= lock_level)

        # pilot correction
        stream_read = (chan, frame_start, self.residual[chan],
                       self.frequency[chan], pilot_phase, pilot_freq)
        c, fs, r, f, cp, cf = self.stream_read
        f_high = f >> 24
        stream_mult = (c, fs, r, f, cp * f_high, cf * f_high)
        stream_prod = self.stream_mult
        c, fs, r, f, prod_phase, prod_freq = self.stream_prod
        stream_in = (c, fs, wrap(r - (prod_phase >> 24), 24),
                     wrap(f - (prod_freq >> 16), 48))

        # CIC integrators
        integ1 = [list(v) for v in self.integ1]
        integ2 = [list(v) for v in self.integ2]
        integ3 = [list(v) for v in self.integ3]
        c, fs, value_phase, value_freq = self.stream_in
        for kind, value in enumerate((value_phase, value_freq)):
            integ1[kind][c] = mask(integ1[kind][c] + value, CIC_WIDTH)
        stage5 = (c, fs)
        c, fs = self.stage5
        for kind in range(2):
            integ2[kind][c] = mask(integ2[kind][c] + self.integ1[kind][c], CIC_WIDTH)
        stage6 = (c, fs)
        c, fs = self.stage6
        for kind in range(2):
            integ3[kind][c] = mask(integ3[kind][c] + self.integ2[kind][c], CIC_WIDTH)

        # comb, one subtraction per enabled cycle
        snapshot = list(self.snapshot)
        comb_delay = [list(v) for v in self.comb_delay]
        comb_work = self.comb_work
        comb_busy = self.comb_busy
        comb_count = self.comb_count
        cic_valid = 0
        if self.comb_busy:
            if self.comb_count == COMB_STEPS:
                self.cic = [wrap(v >> 22, 48) for v in self.snapshot]
                cic_valid = 1
                comb_busy = 0
            else:
                stream = self.comb_count // 3
                stage = self.comb_count % 3
                operand = self.snapshot[stream] if stage == 0 else self.comb_work
                result = mask(operand - self.comb_delay[stage][stream], CIC_WIDTH)
                comb_delay[stage][stream] = operand
                comb_work = result
                if stage == 2:
                    snapshot[stream] = result
                comb_count = self.comb_count + 1
        if fs:
            snapshot = [self.integ3[0][0], self.integ3[1][0],
                        self.integ3[0][1], self.integ3[1][1]]
            comb_busy = 1
            comb_count = 0

        # commit
        self.sincos_out = sincos_out
        self.sincos = sincos
        self.phase = phase
        self.mix = mix
        self.mixed = mixed
        self.diff = diff
        self.low_i = low_i
        self.low_q = low_q
        self.low_chan = low_chan
        self.error = error
        self.products = products
        self.product_sums = product_sums
        self.frequency = frequency
        self.integrator = integrator
        self.vector = vector
        self.residual = residual
        self.lock = lock
        self.stream_read = stream_read
        self.stream_mult = stream_mult
        self.stream_prod = stream_prod
        self.stream_in = stream_in
        self.integ1 = integ1
        self.integ2 = integ2
        self.integ3 = integ3
        self.stage5 = stage5
        self.stage6 = stage6
        self.snapshot = snapshot
        self.comb_delay = comb_delay
        self.comb_work = comb_work
        self.comb_busy = comb_busy
        self.comb_count = comb_count
        return cic_valid
