# ----------------------------------------------------------------------
# partinico.py          Whole-block model of Partinico-PM
# ----------------------------------------------------------------------

from collections import namedtuple

from . import decimator as decimator_model
from . import fft as fft_model
from . import lane as lane_model
from . import records

FRAME = 300
PILOT_DELAY = 16
SEED_FRAMES = 18
CAPTURE_POINTS = 1024

Result = namedtuple("Result", "records acquisitions lock enabled_cycles sample_cycles")


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


# ----------------------------------------------------------------------
# Front end
# ----------------------------------------------------------------------

def pair_samples(stimulus):
    """Paired enabled cycles and sync stamps from the per-cycle pins.

    Returns (accepted, syncs): accepted lists (cycle, samples) for every
    enabled cycle in order, syncs lists (stamp, cycle) for each rising
    edge of time_sync, the stamp being the sample_count it latches.
    """
    cycles = list(stimulus)
    accepted = []
    syncs = []
    odd_next = False
    previous_sync = 0
    count_before = [0] * (len(cycles) + 1)
    for index, (valid, samples, sync) in enumerate(cycles):
        count_before[index] = len(accepted)
        if odd_next:
            accepted.append((index, list(samples)))
            odd_next = False
        elif valid and index + 1 < len(cycles) and cycles[index + 1][0]:
            accepted.append((index, list(samples)))
            odd_next = True
        sync = 1 if sync else 0
        if sync and not previous_sync:
            syncs.append((count_before[index - 1] if index >= 1 else 0, index))
        previous_sync = sync
    return accepted, syncs


# ----------------------------------------------------------------------
# Pilot correction
# ----------------------------------------------------------------------

def pilot_correction(residual, frequency, scale, nominal):
    residual = wrap(residual, 24)
    frequency &= (1 << 48) - 1
    c_phase = saturate((residual * scale) >> 16, 24)
    difference = saturate(wrap(frequency - nominal, 48), 40)
    c_freq = saturate((difference * scale) >> 24, 24)
    return c_phase, c_freq


# ----------------------------------------------------------------------
# Whole block
# ----------------------------------------------------------------------

class PartinicoModel:
    def __init__(self, lanes=6, coefficients=None, twiddles=None):
        if not 3 <= lanes <= 8:
            raise ValueError("LANES must be 3 to 8")
        self.lanes = lanes
        self.channels = 2 * lanes
        self.nstreams = 4 * lanes
        self.coefficients = list(coefficients or [])
        self.twiddles = list(twiddles) if twiddles is not None else fft_model.standard_twiddles()

    # ------------------------------------------------------------------
    # Register writes
    # ------------------------------------------------------------------

    def reset_registers(self):
        self.ctrl_run = 0
        self.rec_stage = 0
        self.gain_kp = 0
        self.gain_ki = 0
        self.lp_shift = 0
        self.err_shift = 0
        self.lock_level = 0
        self.pilot_channel = 0
        self.pilot_enable = 0
        self.pilot_scale = 0
        self.pilot_nominal = 0
        self.freq_lo = 0
        self.coef_addr = 0
        self.twid_addr = 0
        self.host_load = None
        self.seed_load = None

    def write(self, n, event):
        name = event[0]
        word = event[-1] & 0xFFFFFFFF
        if name == "CTRL":
            self.ctrl_run = word & ((1 << self.lanes) - 1)
            self.rec_stage = (word >> 16) & 3
        elif name == "GAIN_KP":
            self.gain_kp = word & 0xFFFFFF
        elif name == "GAIN_KI":
            self.gain_ki = word & 0xFFFFFF
        elif name == "LOOP_SHIFT":
            self.lp_shift = word & 0xF
            self.err_shift = (word >> 8) & 0x1F
        elif name == "LOCK_LEVEL":
            self.lock_level = word & 0xFFFFFF
        elif name == "PILOT_CTRL":
            self.pilot_channel = word & 0xF
            self.pilot_enable = (word >> 8) & 1
        elif name == "PILOT_SCALE":
            self.pilot_scale = word & 0xFFFFFF
        elif name == "PILOT_NOMINAL_LO":
            self.pilot_nominal = (self.pilot_nominal & ~0xFFFFFFFF) | word
        elif name == "PILOT_NOMINAL_HI":
            self.pilot_nominal = (self.pilot_nominal & 0xFFFFFFFF) | ((word & 0xFFFF) << 32)
        elif name == "FREQ_LO":
            self.freq_lo = word
        elif name == "FREQ_HI":
            channel = (word >> 24) & 0xF
            if channel < self.channels:
                self.host_load = (channel, ((word & 0xFFFF) << 32) | self.freq_lo)
        elif name == "ACQ_CTRL":
            channel = word & 0xF
            if self.acq_state == "idle" and channel < self.channels:
                self.acq_channel = channel
                if word & 0x100:
                    self.acq_state = "armed"
                    self.acq_started = n
        elif name == "COEF_ADDR":
            self.coef_addr = word & 0xFF
        elif name == "COEF_DATA":
            self.decimator.write_coefficient(self.coef_addr, word & 0xFFFF)
            self.coef_addr = (self.coef_addr + 1) & 0xFF
        elif name == "TWID_ADDR":
            self.twid_addr = word & 0xFF
        elif name == "TWID_DATA":
            if self.acq_state == "idle":
                self.twiddles[self.twid_addr] = word
                self.twid_addr = (self.twid_addr + 1) & 0xFF
        elif name == "COEF":
            self.decimator.write_coefficient(event[1] & 0xFF, word & 0xFFFF)
        elif name == "TWID":
            self.twiddles[event[1] & 0xFF] = word
        else:
            raise ValueError("unknown register " + str(name))

    # ------------------------------------------------------------------
    # Run
    # ------------------------------------------------------------------

    def run(self, stimulus, events=None):
        """Records, acquisitions and lock bits of one run from reset.

        stimulus holds one tuple (adc_valid, samples, time_sync) per
        clk_core cycle, samples being LANES signed 14-bit values with
        lane k on adc_sample[14k+13:14k].

        events maps an enabled-cycle index n to a list of register
        writes (name, word) named as in the register map. A write keyed
        by n is in effect for enabled cycle n at the lanes, so a run bit
        or a frequency load applies at the first frame start at or after
        n and an acquisition start arms at n. ("COEF", address, word) and
        ("TWID", address, word) write one memory word directly.

        The records come in FIFO order with no drops, as seen by a host
        that reads fast enough. While it holds work, the decimator runs a
        drain frame 600 cycles after the last CIC outputs and then every
        300 cycles, up to the last stimulus cycle, so a caller that wants
        the records of a stopped block appends idle cycles. A drain frame
        that the next CIC outputs cut short keeps the list entries that
        the hardware has started by then. Each acquisition is a dict with
        channel, bin, power, capture_start (the enabled cycle of the first
        captured sample) and seed_frame (the frame start that loads the
        seed). lock holds the lock bits after the last enabled cycle.
        frame_log lists every decimator frame as (kind, enabled cycle,
        stimulus cycle, outputs), kind being "frame" or "drain".
        """
        stimulus = list(stimulus)
        events = events or {}
        accepted, syncs = pair_samples(stimulus)

        self.reset_registers()
        self.decimator = decimator_model.DecimatorModel(self.nstreams)
        if self.coefficients:
            self.decimator.set_coefficients(self.coefficients)
        selector = decimator_model.RecordSelector(self.nstreams)
        lanes = [lane_model.LaneModel() for _ in range(self.lanes)]
        run_port = [0] * self.lanes

        self.acq_state = "idle"
        self.acq_channel = 0
        self.acq_started = 0
        capture = []
        ticks = 0
        tick_frame = 0
        odd_start_pending = [0] * self.lanes
        acquisitions = []

        pilot_results = {}
        pilot_phase = 0
        pilot_freq = 0

        frame_current = 0
        frame_previous = 0
        sync_index = 0
        sync_pending = None
        out_records = []
        lock = 0
        frame_rec_stage = 0
        next_drain = None
        drain_started = None
        drain_whole = decimator_model.whole_drain_cycles(self.nstreams)
        self.frame_log = []

        def record(produced, rec_stage):
            nonlocal sync_pending
            for stage, stream, value, stamp, first in selector.select(produced, rec_stage):
                if first:
                    if sync_pending is not None:
                        out_records.append(records.sync_record(sync_pending))
                        sync_pending = None
                    out_records.append(records.stamp_record(stamp))
                out_records.append(records.stream_record(stage, stream, value))

        # A drain frame stays open until no frame can cut it any more, so
        # that the entries it keeps are known.
        def close_drain(entries):
            nonlocal drain_started
            produced = self.decimator.drain_frame(entries)
            self.frame_log.append(("drain", None, drain_started, produced))
            record(produced, frame_rec_stage)
            drain_started = None

        def drain_until(limit):
            nonlocal next_drain, sync_index, sync_pending, drain_started
            while True:
                if drain_started is not None and limit - drain_started >= drain_whole:
                    close_drain(None)
                if next_drain is None or next_drain >= limit:
                    break
                if not (self.decimator.has_work() or selector.active):
                    next_drain = None
                    break
                while sync_index < len(syncs) and syncs[sync_index][1] <= next_drain:
                    sync_pending = syncs[sync_index][0]
                    sync_index += 1
                drain_started = next_drain
                next_drain += decimator_model.DRAIN_REPEAT

        for n, (cycle, samples) in enumerate(accepted):
            # drain frames due before this cycle
            drain_until(cycle)

            for event in events.get(n, []):
                self.write(n, event)

            chan = n & 1
            frame_start = int(n % FRAME == 0)

            # frame start: run bits, frame stamps and frequency loads
            loads = {}
            if frame_start:
                run_port = [(self.ctrl_run >> k) & 1 for k in range(self.lanes)]
                frame_previous = frame_current
                frame_current = n
                if self.seed_load is not None:
                    channel, value = self.seed_load
                    loads[channel >> 1] = (channel & 1, value)
                    self.seed_load = None
                if self.host_load is not None:
                    channel, value = self.host_load
                    if (channel >> 1) not in loads:
                        loads[channel >> 1] = (channel & 1, value)
                        self.host_load = None

            # pilot correction released for this enabled cycle
            result = pilot_results.pop(n - PILOT_DELAY, None)
            if not self.pilot_enable:
                pilot_phase, pilot_freq = 0, 0
            elif result is not None:
                pilot_phase, pilot_freq = result

            # lanes
            outputs = []
            for k, lane in enumerate(lanes):
                inputs = dict(adc_sample=wrap(samples[k], 14), sample_chan=chan,
                              frame_start=frame_start, run=run_port[k],
                              gain_kp=self.gain_kp, gain_ki=self.gain_ki,
                              lp_shift=self.lp_shift, err_shift=self.err_shift,
                              lock_level=self.lock_level,
                              pilot_phase_corr=pilot_phase, pilot_freq_corr=pilot_freq,
                              freq_load=0, freq_load_chan=0, freq_load_value=0)
                if k in loads:
                    inputs.update(freq_load=1, freq_load_chan=loads[k][0],
                                  freq_load_value=loads[k][1])
                outputs.append(lane.step(inputs))
            lock = 0
            for k, out in enumerate(outputs):
                lock |= (out["lock"] & 3) << (2 * k)

            # pilot capture
            pilot_lane = self.pilot_channel >> 1
            if (pilot_lane < self.lanes and run_port[pilot_lane]
                    and chan == (self.pilot_channel & 1)):
                out = outputs[pilot_lane]
                pilot_results[n] = pilot_correction(out["mon_residual"], out["mon_freq"],
                                                    self.pilot_scale, self.pilot_nominal)

            # acquisition tap
            tap_lane = self.acq_channel >> 1
            hit = run_port[tap_lane] and chan == (self.acq_channel & 1)
            tap_start = 0
            if hit:
                tap_start = frame_start if chan == 0 else odd_start_pending[tap_lane]
            for k in range(self.lanes):
                if run_port[k] and chan == 0:
                    odd_start_pending[k] = frame_start
            if hit and self.acq_state == "armed" and tap_start:
                self.acq_state = "busy"
                capture = []
                ticks = 0
                capture_start = n
            elif hit and self.acq_state == "busy" and tap_start:
                ticks += 1
                tick_frame = n - chan
                if ticks == SEED_FRAMES - 1:
                    bin_index, power = fft_model.acquire(capture, self.twiddles)
                    self.seed_load = (self.acq_channel, fft_model.seed(bin_index))
                    acquisitions.append(dict(channel=self.acq_channel, bin=bin_index,
                                             power=power, capture_start=capture_start,
                                             seed_frame=tick_frame + FRAME))
                    self.acq_state = "idle"
            if hit and self.acq_state == "busy" and len(capture) < CAPTURE_POINTS:
                capture.append(wrap(samples[tap_lane], 14))

            # cut of an open drain frame
            cic_now = any(out["cic_valid"] for out in outputs)
            if cic_now and drain_started is not None:
                close_drain(decimator_model.cut_entries(cycle - drain_started))

            # sync events seen by now, held back while a drain frame is open
            while (drain_started is None and sync_index < len(syncs)
                   and syncs[sync_index][0] <= n):
                sync_pending = syncs[sync_index][0]
                sync_index += 1

            # CIC outputs to the decimator and records
            if cic_now:
                values = []
                for out in outputs:
                    if out["cic_valid"]:
                        values += [out["cic_phase0"], out["cic_freq0"],
                                   out["cic_phase1"], out["cic_freq1"]]
                    else:
                        values += [0, 0, 0, 0]
                produced = self.decimator.push_frame(frame_previous, values)
                frame_rec_stage = self.rec_stage
                self.frame_log.append(("frame", n, cycle, produced))
                record(produced, frame_rec_stage)

                # A frame in this cycle holds the drain timer at zero.
                next_drain = cycle + decimator_model.DRAIN_FIRST

        drain_until(len(stimulus))
        if drain_started is not None:
            close_drain(None)

        return Result(records=out_records, acquisitions=acquisitions, lock=lock,
                      enabled_cycles=len(accepted),
                      sample_cycles=[cycle for cycle, _ in accepted])
