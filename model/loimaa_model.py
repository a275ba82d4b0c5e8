"""Bit-exact reference model of Loimaa-ICS, stepped one received sample at a time."""

import math

import numpy as np

DEFAULT_DENSE_TAPS = 6
SIDE_TAPS = 4

DELAY_MIN = 16
DELAY_MAX = 440
READ_DELAY_MIN = 15
READ_DELAY_MAX = 442
OFFSET_MIN = -128
OFFSET_MAX = 127

WRITE_LATENCY = 16
TRACK_BLOCK = 64
TRACK_APPLY = 80
CLEAR_DEPTH = 3

PERIOD = 4096
CORR_LEAD = 64
FFT_SIZE = 512
CAPTURE_OFFSET = 256

# register addresses
ADDR_ID = 0x00
ADDR_CTRL = 0x01
ADDR_DELAY = 0x02
ADDR_STEP = 0x03
ADDR_TRACK = 0x04
ADDR_CORR = 0x05
ADDR_STATUS = 0x06
ADDR_RX_COUNT = 0x07
ADDR_CORR_PEAK = 0x08
ADDR_CORR_ROUNDS = 0x09
ADDR_OUT_SAT_COUNT = 0x0A
ADDR_SIDE = 0x10
ADDR_WDENSE = 0x40
ADDR_WSIDE = 0x60

# CTRL fields
CANCEL_EN = 1 << 0
ADAPT_EN = 1 << 1
TRACK_EN = 1 << 2
CORR_EN = 1 << 3
RECENTRE_EN = 1 << 4
CLEAR = 1 << 8
CTRL_ENABLES = 0x1F

# STATUS bits
OUT_SAT = 1 << 0
WEIGHT_SAT = 1 << 1
FFT_SAT = 1 << 2
UNDERRUN = 1 << 3
PEAK = 1 << 4
RECENTRED = 1 << 5
WRAPPED = 1 << 6
STICKY = 0x7F
SIDE_OUT_SHIFT = 8
CORR_BUSY = 1 << 16

RESET_DELAY = 0x00000010
RESET_STEP = 0x00000404
RESET_TRACK = 0x00000020
RESET_CORR = 0x02000004

VERSION = 2
COUNT_MAX = 0xFFFF


class ModelTimingError(Exception):
    """A read whose value the specification leaves to the timing of the port."""


# Arithmetic

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def sat16(value):
    return sat(value, 16)[0]


def sgn(value):
    return -1 if value < 0 else 1


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def farrow(xm1, x0, x1, x2, frac):
    """Cubic Lagrange interpolation at frac/256 past x0, one component."""
    k1 = -2 * xm1 - 3 * x0 + 6 * x1 - x2
    k2 = 3 * xm1 - 6 * x0 + 3 * x1
    k3 = -xm1 + 3 * x0 - 3 * x1 + x2
    h = (k3 * frac) >> 8
    h = ((h + k2) * frac) >> 8
    h = ((h + k1) * frac) >> 8
    return sat16(x0 + ((h * 43691) >> 18))


# Transform

def twiddle_cos(e):
    return math.floor(16384 * math.cos(2 * math.pi * e / FFT_SIZE) + 0.5)


def twiddle_sin(e):
    return math.floor(16384 * math.sin(2 * math.pi * e / FFT_SIZE) + 0.5)


TWIDDLE_C = np.array([twiddle_cos(e) for e in range(FFT_SIZE // 2)], dtype=np.int64)
TWIDDLE_S = np.array([twiddle_sin(e) for e in range(FFT_SIZE // 2)], dtype=np.int64)


def bitrev9(index):
    result = 0
    for bit in range(9):
        if index >> bit & 1:
            result |= 1 << (8 - bit)
    return result


BITREV = np.array([bitrev9(i) for i in range(FFT_SIZE)], dtype=np.int64)


def clip(values, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    clipped = np.clip(values, low, high)
    return clipped, bool(np.any(clipped != values))


def fft512(data_i, data_q, inverse=False):
    """Radix-2 decimation in frequency with 1/2 per stage; returns (I, Q, saturated)."""
    x_i = np.array(data_i, dtype=np.int64)
    x_q = np.array(data_q, dtype=np.int64)
    saturated = False
    index = np.arange(FFT_SIZE)
    for stage in range(9):
        span = 256 >> stage
        first = index[(index & span) == 0]
        second = first + span
        e = (first % span) << stage
        cos_e = TWIDDLE_C[e]
        sin_e = TWIDDLE_S[e]
        a_i, a_q = x_i[first], x_q[first]
        b_i, b_q = x_i[second], x_q[second]
        sum_i, sat_a = clip((a_i + b_i) >> 1, 16)
        sum_q, sat_b = clip((a_q + b_q) >> 1, 16)
        dif_i = a_i - b_i
        dif_q = a_q - b_q
        if inverse:
            p_i = dif_i * cos_e - dif_q * sin_e
            p_q = dif_q * cos_e + dif_i * sin_e
        else:
            p_i = dif_i * cos_e + dif_q * sin_e
            p_q = dif_q * cos_e - dif_i * sin_e
        out_i, sat_c = clip(p_i >> 15, 16)
        out_q, sat_d = clip(p_q >> 15, 16)
        saturated = saturated or sat_a or sat_b or sat_c or sat_d
        x_i[first], x_q[first] = sum_i, sum_q
        x_i[second], x_q[second] = out_i, out_q
    return x_i, x_q, saturated


def accumulate_spectrum(spectrum_i, spectrum_q, fa_i, fa_q, fb_i, fb_q, first):
    """Cross-spectrum accumulation in address order; returns (I, Q, saturated)."""
    p_i = fa_i * fb_i + fa_q * fb_q
    p_q = fa_q * fb_i - fa_i * fb_q
    if first:
        sum_i = p_i >> 6
        sum_q = p_q >> 6
    else:
        sum_i = spectrum_i + (p_i >> 6)
        sum_q = spectrum_q + (p_q >> 6)
    new_i, sat_i = clip(sum_i, 24)
    new_q, sat_q = clip(sum_q, 24)
    return new_i, new_q, sat_i or sat_q


def normalize_spectrum(spectrum_i, spectrum_q):
    """Block shift to 16 bits; A is written in natural bin order."""
    largest = int(max(np.max(np.abs(spectrum_i)), np.max(np.abs(spectrum_q))))
    shift = 0
    while (largest >> shift) >= 32768:
        shift += 1
    # address i of the spectrum holds bin bitrev9(i); bin k goes to A[k]
    a_i = spectrum_i[BITREV] >> shift
    a_q = spectrum_q[BITREV] >> shift
    return a_i, a_q, shift


def find_peak(corr_i, corr_q):
    """Peak over bins 256..511 of |cI| + |cQ|; returns (delay, magnitude)."""
    best_bin = None
    best_magnitude = -1
    for b in range(256, FFT_SIZE):
        address = BITREV[b]
        magnitude = abs(int(corr_i[address])) + abs(int(corr_q[address]))
        if magnitude > best_magnitude:
            best_magnitude = magnitude
            best_bin = b
    return best_bin - 256, best_magnitude


def correlate(segments_a, segments_b):
    """Whole round from captured arrays; returns (delay, magnitude, saturated, shift)."""
    spectrum_i = np.zeros(FFT_SIZE, dtype=np.int64)
    spectrum_q = np.zeros(FFT_SIZE, dtype=np.int64)
    saturated = False
    for number, (array_a, array_b) in enumerate(zip(segments_a, segments_b)):
        fb_i, fb_q, sat_b = fft512(array_b[0], array_b[1])
        fa_i, fa_q, sat_a = fft512(array_a[0], array_a[1])
        spectrum_i, spectrum_q, sat_s = accumulate_spectrum(
            spectrum_i, spectrum_q, fa_i, fa_q, fb_i, fb_q, number == 0)
        saturated = saturated or sat_a or sat_b or sat_s
    a_i, a_q, shift = normalize_spectrum(spectrum_i, spectrum_q)
    c_i, c_q, sat_c = fft512(a_i, a_q, inverse=True)
    delay, magnitude = find_peak(c_i, c_q)
    return delay, magnitude, saturated or sat_c, shift


# Tracker

def tracker_decision(weights_i, weights_q, threshold, dense_taps):
    """Early/late balance of the dense weights: +1, -1 or 0."""
    energy = [(wi >> 12) ** 2 + (wq >> 12) ** 2 for wi, wq in zip(weights_i, weights_q)]
    centre = dense_taps // 2
    side = min(centre, dense_taps - 1 - centre)
    early = sum(energy[centre - side:centre])
    late = sum(energy[centre + 1:centre + 1 + side])
    total = sum(energy)
    limit = (total * threshold) >> 8
    if late > early + limit:
        return 1
    if early > late + limit:
        return -1
    return 0


class Stimulus:
    """Reference and received samples by index, with zeros below index zero."""

    def __init__(self, ref_i, ref_q, rx_i, rx_q):
        self.ref_i = [int(v) for v in ref_i]
        self.ref_q = [int(v) for v in ref_q]
        self.rx_i = [int(v) for v in rx_i]
        self.rx_q = [int(v) for v in rx_q]

    def ref(self, index):
        if index < 0:
            return 0, 0
        return self.ref_i[index], self.ref_q[index]

    def rx(self, index):
        return self.rx_i[index], self.rx_q[index]


class SampleParameters:
    """Everything that applies to one received sample."""

    def __init__(self):
        self.ctrl = 0
        self.delay = DELAY_MIN
        self.frac = 0
        self.step_dense = RESET_STEP & 0xF
        self.step_side = (RESET_STEP >> 8) & 0xF
        self.threshold = RESET_TRACK
        self.programmed = [0] * SIDE_TAPS
        self.effective = [0] * SIDE_TAPS

    def copy(self):
        other = SampleParameters()
        other.__dict__.update(self.__dict__)
        other.programmed = list(self.programmed)
        other.effective = list(self.effective)
        return other

    def inside(self, tap):
        offset = self.effective[tap]
        total = self.delay + offset
        return (OFFSET_MIN <= offset <= OFFSET_MAX
                and READ_DELAY_MIN <= total <= READ_DELAY_MAX)


class Loimaa:
    """The block as the host sees it: writes and reads during a pause, then samples."""

    def __init__(self, stimulus, dense_taps=DEFAULT_DENSE_TAPS,
                 shift_weights_at_wrap=False, compensate_side_offsets=True):
        self.stimulus = stimulus
        self.dense_taps = dense_taps
        self.shift_weights_at_wrap = shift_weights_at_wrap
        self.compensate_side_offsets = compensate_side_offsets
        taps = dense_taps + SIDE_TAPS

        # register file
        self.ctrl_reg = 0
        self.step_reg = RESET_STEP
        self.track_reg = RESET_TRACK
        self.corr_reg = RESET_CORR
        self.side_reg = [0] * SIDE_TAPS
        self.status = 0
        self.peak_delay = 0
        self.peak_magnitude = 0
        self.rounds = 0
        self.out_sat_count = 0

        # host writes waiting for their sample, per register
        self.pending = {}

        # per-sample state
        self.count = 0
        self.params = SampleParameters()
        self.window = {}
        self.window_floor = 0
        self.zero_weights = ([0] * taps, [0] * taps)
        self.history = {-1: self.zero_weights}
        self.tracker_steps = {}
        self.recentres = {}
        self.clears = set()

        # correlator
        self.corr_run_start = None
        self.round = None

        # outputs and traces for analysis
        self.out_i = []
        self.out_q = []
        self.trace_delay = []
        self.trace_frac = []
        self.reports = []
        self.events = []

        self._begin_sample(0)

    # Host side

    def write(self, address, value):
        value &= 0xFFFFFFFF
        apply = self.count + WRITE_LATENCY
        if address == ADDR_CTRL:
            self.ctrl_reg = value & CTRL_ENABLES
            self._schedule(ADDR_CTRL, apply, value & (CTRL_ENABLES | CLEAR))
        elif address == ADDR_DELAY:
            delay = min(max(value & 0x1FF, DELAY_MIN), DELAY_MAX)
            frac = (value >> 16) & 0xFF
            self._schedule(ADDR_DELAY, apply, (delay, frac))
        elif address == ADDR_STEP:
            self.step_reg = value & 0x0F0F
            self._schedule(ADDR_STEP, apply, self.step_reg)
        elif address == ADDR_TRACK:
            self.track_reg = value & 0xFF
            self._schedule(ADDR_TRACK, apply, self.track_reg)
        elif address == ADDR_CORR:
            segments = min(max(value & 0x1F, 1), 16)
            self.corr_reg = (value & 0xFFFF0000) | segments
        elif address == ADDR_STATUS:
            # A clear written here also stands for one that meets the next sample's saturation in the same
            # cycle. That sample is counted after the clear, so the event wins, as it does for the bit.
            self.status &= ~(value & STICKY)
            if value & OUT_SAT:
                self.out_sat_count = 0
        elif ADDR_SIDE <= address < ADDR_SIDE + SIDE_TAPS:
            tap = address - ADDR_SIDE
            self.side_reg[tap] = value & 0xFF
            self._schedule(address, apply, signed(value, 8))

    def reset_core(self):
        """rst_n: every register at its reset value and the samples numbered from zero again."""
        self.__init__(self.stimulus, self.dense_taps, self.shift_weights_at_wrap, self.compensate_side_offsets)

    def reset_port(self):
        """reg_rst_n alone clears only the port's front end; the core's registers and streams run on."""

    def _schedule(self, register, apply, value):
        old = self.pending.get(register)
        if old is not None and old[0] != apply:
            raise ModelTimingError(
                f"register 0x{register:02x} rewritten at sample {self.count} while its "
                f"write for sample {old[0]} is pending")
        self.pending[register] = (apply, value)
        if register == ADDR_DELAY:
            self.recentres.pop(apply, None)
        if register == ADDR_CTRL:
            self.clears.discard(apply)
            if value & CLEAR:
                self.clears.add(apply)

    def read(self, address):
        params = self.params
        if address == ADDR_ID:
            return 0x4C490000 | (self.dense_taps << 8) | VERSION
        if address == ADDR_CTRL:
            return self.ctrl_reg
        if address == ADDR_DELAY:
            return params.delay | (params.frac << 16)
        if address == ADDR_STEP:
            return self.step_reg
        if address == ADDR_TRACK:
            return self.track_reg
        if address == ADDR_CORR:
            return self.corr_reg
        if address == ADDR_STATUS:
            value = self.status
            for tap in range(SIDE_TAPS):
                if not params.inside(tap):
                    value |= 1 << (SIDE_OUT_SHIFT + tap)
            if self.round is not None:
                value |= CORR_BUSY
            return value
        if address == ADDR_RX_COUNT:
            return self.count & 0xFFFF
        if address == ADDR_CORR_PEAK:
            return self.peak_delay | (self.peak_magnitude << 8)
        if address == ADDR_CORR_ROUNDS:
            return self.rounds & 0xFF
        if address == ADDR_OUT_SAT_COUNT:
            return self.out_sat_count
        if ADDR_SIDE <= address < ADDR_SIDE + SIDE_TAPS:
            tap = address - ADDR_SIDE
            value = self.side_reg[tap]
            value |= (params.effective[tap] & 0x1FF) << 16
            if params.inside(tap):
                value |= 1 << 31
            return value
        if ADDR_WDENSE <= address < ADDR_WDENSE + 20:
            tap = (address - ADDR_WDENSE) >> 1
            if tap >= self.dense_taps:
                return 0
            return self._weight(tap, address & 1)
        if ADDR_WSIDE <= address < ADDR_WSIDE + 2 * SIDE_TAPS:
            tap = self.dense_taps + ((address - ADDR_WSIDE) >> 1)
            return self._weight(tap, address & 1)
        return 0

    def _weight(self, tap, component):
        for sample in range(self.count, self.count + CLEAR_DEPTH):
            if sample in self.clears or sample in self.recentres:
                raise ModelTimingError(f"weight read at sample {self.count} next to a clear")
        weights = self.history.get(self.count - 1, self.zero_weights)
        return weights[component][tap] & 0xFFFFFFFF

    def stream(self, samples):
        outputs = []
        for _ in range(samples):
            outputs.append(self._process())
        return outputs

    # Per-sample control

    def _begin_sample(self, n):
        """Resolve what applies to sample n, with host over re-centring over tracker."""
        params = self.params.copy()
        events = []
        for register in list(self.pending):
            apply, value = self.pending[register]
            if apply != n:
                continue
            del self.pending[register]
            events.append((register, value))

        delay_write = None
        written = set()
        for register, value in events:
            if register == ADDR_CTRL:
                params.ctrl = value & CTRL_ENABLES
            elif register == ADDR_STEP:
                params.step_dense = value & 0xF
                params.step_side = (value >> 8) & 0xF
            elif register == ADDR_TRACK:
                params.threshold = value
            elif register == ADDR_DELAY:
                delay_write = value
            elif ADDR_SIDE <= register < ADDR_SIDE + SIDE_TAPS:
                tap = register - ADDR_SIDE
                params.programmed[tap] = value
                params.effective[tap] = value
                written.add(tap)

        step = self.tracker_steps.pop(n, 0)
        recentre = self.recentres.pop(n, None)
        clear = n in self.clears
        self.clears.discard(n)

        if delay_write is not None:
            params.delay, params.frac = delay_write
            params.effective = list(params.programmed)
        elif recentre is not None:
            params.delay = recentre
            params.frac = 0
            params.effective = list(params.programmed)
            clear = True
            self.status |= RECENTRED
            self.events.append((n, "recentre", recentre))
        elif step:
            self._apply_step(params, step, n, written)

        if clear:
            self.window_floor = n
            self.events.append((n, "clear", 0))

        self.params = params

    def _apply_step(self, params, step, n, written):
        if step > 0:
            if params.frac < 255:
                params.frac += 1
                return
            if params.delay + 1 > DELAY_MAX:
                return
            params.frac = 0
            params.delay += 1
        else:
            if params.frac > 0:
                params.frac -= 1
                return
            if params.delay - 1 < DELAY_MIN:
                return
            params.frac = 255
            params.delay -= 1
        self.status |= WRAPPED
        self.events.append((n, "wrap", step))
        if self.compensate_side_offsets:
            for tap in range(SIDE_TAPS):
                if tap not in written:
                    params.effective[tap] = signed(params.effective[tap] - step, 9)
        if self.shift_weights_at_wrap:
            self._shift_weights(step, n)

    def _shift_weights(self, step, n):
        """The rejected wrap rule, for analysis only: dense weights move one tap."""
        taps = self.dense_taps
        for sample in range(n - CLEAR_DEPTH, n):
            if sample not in self.history:
                continue
            weights_i, weights_q = self.history[sample]
            dense_i = weights_i[:taps]
            dense_q = weights_q[:taps]
            if step > 0:
                dense_i = dense_i[1:] + [0]
                dense_q = dense_q[1:] + [0]
            else:
                dense_i = [0] + dense_i[:-1]
                dense_q = [0] + dense_q[:-1]
            self.history[sample] = (dense_i + weights_i[taps:], dense_q + weights_q[taps:])

    # Datapath

    def _u(self, index):
        if index < self.window_floor or index < 0:
            return 0, 0
        return self.window[index]

    def _process(self):
        n = self.count
        params = self.params
        taps = self.dense_taps
        stimulus = self.stimulus

        # aligner
        position = n - params.delay
        x = [stimulus.ref(position + 1), stimulus.ref(position), stimulus.ref(position - 1), stimulus.ref(position - 2)]
        u_i = farrow(x[0][0], x[1][0], x[2][0], x[3][0], params.frac)
        u_q = farrow(x[0][1], x[1][1], x[2][1], x[3][1], params.frac)
        self.window[n] = (u_i, u_q)
        self.window.pop(n - taps - 8, None)

        # regressors
        regressor = [self._u(n - k) for k in range(taps)]
        inside = [params.inside(tap) for tap in range(SIDE_TAPS)]
        for tap in range(SIDE_TAPS):
            if inside[tap]:
                regressor.append(stimulus.ref(n - params.delay - params.effective[tap]))
            else:
                regressor.append((0, 0))

        # estimate and output
        rx_i, rx_q = stimulus.rx(n)
        cancel = bool(params.ctrl & CANCEL_EN)
        if cancel:
            weights_i, weights_q = self.history.get(n - 3, self.zero_weights)
            acc_i = 0
            acc_q = 0
            for k in range(taps + SIDE_TAPS):
                w_i = weights_i[k] >> 6
                w_q = weights_q[k] >> 6
                r_i, r_q = regressor[k]
                acc_i += w_i * r_i - w_q * r_q
                acc_q += w_i * r_q + w_q * r_i
            est_i = sat16(acc_i >> 16)
            est_q = sat16(acc_q >> 16)
        else:
            est_i = 0
            est_q = 0
        out_i, sat_i = sat(rx_i - est_i, 16)
        out_q, sat_q = sat(rx_q - est_q, 16)
        if sat_i or sat_q:
            self.status |= OUT_SAT
            self.out_sat_count = min(self.out_sat_count + 1, COUNT_MAX)
        self.out_i.append(out_i)
        self.out_q.append(out_q)

        # update from error n
        self._update(n, params, regressor, inside, out_i, out_q, cancel)

        # tracker snapshot after the update from error 64i + 63
        if n % TRACK_BLOCK == TRACK_BLOCK - 1 and params.ctrl & TRACK_EN:
            weights_i, weights_q = self.history[n]
            decision = tracker_decision(weights_i[:taps], weights_q[:taps],
                                        params.threshold, taps)
            if decision:
                self.tracker_steps[n - (TRACK_BLOCK - 1) + TRACK_APPLY] = decision

        self._correlator(n, params)

        self.trace_delay.append(params.delay)
        self.trace_frac.append(params.frac)
        self.history.pop(n - 8, None)
        self.count = n + 1
        self._begin_sample(n + 1)
        return out_i, out_q

    def _update(self, n, params, regressor, inside, out_i, out_q, cancel):
        taps = self.dense_taps
        previous_i, previous_q = self.history.get(n - 1, self.zero_weights)
        cleared = any((n + ahead) in self.clears or (n + ahead) in self.recentres
                      for ahead in range(1, CLEAR_DEPTH + 1))
        if cleared:
            total = taps + SIDE_TAPS
            self.history[n] = ([0] * total, [0] * total)
            return
        weights_i = list(previous_i)
        weights_q = list(previous_q)
        if cancel and params.ctrl & ADAPT_EN:
            sign_i = sgn(out_i)
            sign_q = sgn(out_q)
            for k in range(taps + SIDE_TAPS):
                if k >= taps and not inside[k - taps]:
                    continue
                mu = params.step_dense if k < taps else params.step_side
                r_i, r_q = regressor[k]
                delta_i = (sign_i * r_i + sign_q * r_q) >> mu
                delta_q = (sign_q * r_i - sign_i * r_q) >> mu
                weights_i[k], sat_i = sat(weights_i[k] + delta_i, 24)
                weights_q[k], sat_q = sat(weights_q[k] + delta_q, 24)
                if sat_i or sat_q:
                    self.status |= WEIGHT_SAT
        # a side tap outside the written window is held at zero
        for tap in range(SIDE_TAPS):
            if not inside[tap]:
                weights_i[taps + tap] = 0
                weights_q[taps + tap] = 0
        self.history[n] = (weights_i, weights_q)

    # Correlator

    def _correlator(self, n, params):
        corr_en = bool(params.ctrl & CORR_EN)
        if corr_en:
            if self.corr_run_start is None:
                self.corr_run_start = n
        else:
            self.corr_run_start = None
            if self.round is not None:
                self.events.append((n, "round_abort", 0))
            self.round = None
            return

        if n % PERIOD:
            return
        current = self.round
        if current is not None:
            period = (n - current["start"]) // PERIOD
            segments = current["segments"]
            if 1 <= period <= segments:
                self._segment(current, n - PERIOD)
            if period == segments + 1:
                self._report(n, params, current)
                self.round = None
                current = None

        if current is None and self.corr_run_start is not None \
                and self.corr_run_start <= n - CORR_LEAD:
            self.round = {"start": n, "segments": self.corr_reg & 0x1F,
                          "threshold": self.corr_reg >> 16,
                          "spectrum": None, "segment": 0}

    def _segment(self, current, q):
        """Capture, transforms and accumulation of the segment that began at q."""
        stimulus = self.stimulus
        b_i = [stimulus.ref(q + i)[0] for i in range(FFT_SIZE)]
        b_q = [stimulus.ref(q + i)[1] for i in range(FFT_SIZE)]
        a_i = [stimulus.rx(q + CAPTURE_OFFSET + i)[0] for i in range(256)] + [0] * 256
        a_q = [stimulus.rx(q + CAPTURE_OFFSET + i)[1] for i in range(256)] + [0] * 256
        fb_i, fb_q, sat_b = fft512(b_i, b_q)
        fa_i, fa_q, sat_a = fft512(a_i, a_q)
        if current["spectrum"] is None:
            spectrum_i = spectrum_q = None
            first = True
        else:
            spectrum_i, spectrum_q = current["spectrum"]
            first = False
        spectrum_i, spectrum_q, sat_s = accumulate_spectrum(
            spectrum_i, spectrum_q, fa_i, fa_q, fb_i, fb_q, first)
        current["spectrum"] = (spectrum_i, spectrum_q)
        if sat_a or sat_b or sat_s:
            self.status |= FFT_SAT

    def _report(self, q, params, current):
        spectrum_i, spectrum_q = current["spectrum"]
        a_i, a_q, shift = normalize_spectrum(spectrum_i, spectrum_q)
        c_i, c_q, saturated = fft512(a_i, a_q, inverse=True)
        if saturated:
            self.status |= FFT_SAT
        delay, magnitude = find_peak(c_i, c_q)
        self.peak_delay = delay
        self.peak_magnitude = magnitude
        self.rounds = (self.rounds + 1) & 0xFF
        self.reports.append({"sample": q, "delay": delay, "magnitude": magnitude,
                             "shift": shift})
        if magnitude <= current["threshold"]:
            return
        self.status |= PEAK
        if not params.ctrl & RECENTRE_EN:
            return
        taps = self.dense_taps
        if params.delay <= delay <= params.delay + taps - 1:
            return
        target = min(max(delay - taps // 2, DELAY_MIN), DELAY_MAX)
        if target == params.delay:
            return
        apply = q + WRITE_LATENCY
        pending = self.pending.get(ADDR_DELAY)
        if pending is not None and pending[0] == apply:
            return
        self.recentres[apply] = target
