import math
from dataclasses import dataclass, field

import numpy as np

from gen_sincos import cosine_table, sine_table

MASK16 = (1 << 16) - 1
MASK20 = (1 << 20) - 1
MASK24 = (1 << 24) - 1
WINDOW = 1024
SLOTS = 256
LANES = 4

SIN = np.array(sine_table(), dtype=np.int64)
COS = np.array(cosine_table(), dtype=np.int64)
ATAN = [math.floor(math.atan(2.0 ** -i) * 65536 / (2 * math.pi) + 0.5) for i in range(16)]


# ARITHMETIC HELPERS

def sat16(value):
    return np.clip(value, -32768, 32767)


def wrap16(value):
    return ((np.asarray(value, dtype=np.int64) + 32768) & MASK16) - 32768


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


BITREV10 = np.array([bitrev(p, 10) for p in range(1024)], dtype=np.int64)
BITREV8 = np.array([bitrev(p, 8) for p in range(256)], dtype=np.int64)


# DEROTATION

def derotate(x_re, x_im, phase, freq):
    n = np.arange(len(x_re), dtype=np.int64)
    acc = (phase + freq * n) & MASK24
    index = ((acc + (1 << 13)) >> 14) & 1023
    c = COS[index]
    s = SIN[index]
    x_re = np.asarray(x_re, dtype=np.int64)
    x_im = np.asarray(x_im, dtype=np.int64)
    y_re = sat16((x_re * c + x_im * s + (1 << 10)) >> 11)
    y_im = sat16((x_im * c - x_re * s + (1 << 10)) >> 11)
    return y_re, y_im


# FFT AND IFFT

def _dif(x_re, x_im, stages, twiddle_step, inverse):
    size = 1 << stages
    x_re = np.array(x_re, dtype=np.int64)
    x_im = np.array(x_im, dtype=np.int64)
    saturated = False
    positions = np.arange(size, dtype=np.int64)
    for s in range(stages):
        span = (size >> 1) >> s
        i = positions[(positions % (2 * span)) < span]
        j = i + span
        t = ((i % span) << s) * twiddle_step
        c = COS[t]
        sn = SIN[t]
        sum_re = x_re[i] + x_re[j]
        sum_im = x_im[i] + x_im[j]
        diff_re = x_re[i] - x_re[j]
        diff_im = x_im[i] - x_im[j]
        if inverse:
            prod_re = diff_re * c - diff_im * sn
            prod_im = diff_im * c + diff_re * sn
        else:
            prod_re = diff_re * c + diff_im * sn
            prod_im = diff_im * c - diff_re * sn
        b_re = (prod_re + (1 << 15)) >> 16
        b_im = (prod_im + (1 << 15)) >> 16
        clipped_re = sat16(b_re)
        clipped_im = sat16(b_im)
        saturated |= bool((clipped_re != b_re).any() or (clipped_im != b_im).any())
        x_re[i] = (sum_re + 1) >> 1
        x_im[i] = (sum_im + 1) >> 1
        x_re[j] = clipped_re
        x_im[j] = clipped_im
    return x_re, x_im, saturated


def fft1024(x_re, x_im):
    """Positions in, positions out: position p holds X[bitrev10(p)]."""
    return _dif(x_re, x_im, 10, 1, inverse=False)


def ifft256(x_re, x_im):
    """Position p of the result holds h[bitrev8(p)]."""
    return _dif(x_re, x_im, 8, 4, inverse=True)


# GOLD SEQUENCE

def gold_sequence(c_init_value, length):
    x1 = 1
    x2 = c_init_value & ((1 << 31) - 1)
    out = np.zeros(length, dtype=np.int64)
    for n in range(1600 + length):
        if n >= 1600:
            out[n - 1600] = (x1 ^ x2) & 1
        x1_new = ((x1 >> 3) ^ x1) & 1
        x2_new = ((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1
        x1 = (x1 >> 1) | (x1_new << 30)
        x2 = (x2 >> 1) | (x2_new << 30)
    return out


def c_init(cell_id, slot_number, symbol):
    return ((1 << 10) * (14 * slot_number + symbol + 1) * (2 * cell_id + 1) + cell_id) % (1 << 31)


def scrambling_signs(cell_id, slot_number, symbol, seq_start, count):
    c = gold_sequence(c_init(cell_id, slot_number, symbol), 2 * (seq_start + count))
    m = seq_start + np.arange(count)
    return 1 - 2 * c[2 * m], 1 - 2 * c[2 * m + 1]


def descramble(y_re, y_im, sr, si):
    h_re = wrap16((y_re * sr + y_im * si + 1) >> 1)
    h_im = wrap16((y_im * sr - y_re * si + 1) >> 1)
    return h_re, h_im


# COMB UPDATE

def iir(h, v, alpha):
    h = np.asarray(h, dtype=np.int64)
    v = np.asarray(v, dtype=np.int64)
    if alpha == 0:
        return v.copy()
    return h + ((v - h + (1 << (alpha - 1))) >> alpha)


def iir_floor(h, v, alpha):
    h = np.asarray(h, dtype=np.int64)
    v = np.asarray(v, dtype=np.int64)
    return h + ((v - h) >> alpha)


def rotate(v_re, v_im, q):
    c = int(COS[q])
    s = int(SIN[q])
    r_re = sat16((v_re * c + v_im * s + (1 << 14)) >> 15)
    r_im = sat16((v_im * c - v_re * s + (1 << 14)) >> 15)
    return r_re, r_im


def cordic_angle(x, y):
    x = int(x)
    y = int(y)
    if x == 0 and y == 0:
        return 0
    length = max(abs(x), abs(y)).bit_length()
    if length > 20:
        x >>= length - 20
        y >>= length - 20
    else:
        x <<= 20 - length
        y <<= 20 - length
    theta = 0
    if x < 0:
        x = -x
        y = -y
        theta = 32768
    for i in range(16):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            theta += ATAN[i]
        else:
            x, y = x - (y >> i), y + (x >> i)
            theta -= ATAN[i]
    return theta & MASK16


def phase_index(theta):
    return ((theta + 32) >> 6) & 1023


# DELAY PROFILE AND LEADING EDGE

def delay_profile(responses):
    profile = np.zeros(SLOTS, dtype=np.int64)
    for h_re, h_im in responses:
        profile += h_re * h_re + h_im * h_im
    return profile


def leading_edge(profile, edge_shift, edge_window):
    profile = [int(v) for v in profile]
    peak = max(profile)
    if peak == 0:
        return 0, 0, 0
    dpeak = profile.index(peak)
    threshold = peak >> edge_shift
    edge = dpeak
    for j in range(edge_window, -1, -1):
        d = (dpeak - j) % SLOTS
        if profile[d] >= threshold:
            edge = d
            break
    before = (edge - 1) % SLOTS
    if profile[before] >= threshold:
        return (16 * edge) & 4095, dpeak, edge
    fraction = min(15, (16 * (threshold - profile[before])) // (profile[edge] - profile[before]))
    return (16 * before + fraction) % 4096, dpeak, edge


def freq_update(f_occ, correlation, gain):
    theta = signed(cordic_angle(correlation[0], correlation[1]), 16)
    return (f_occ + ((theta * gain) >> 12)) & MASK24, theta


# REGISTERS, HANDOFF AND LANE INPUT

@dataclass
class Registers:
    alpha: int = 4
    tones: int = 256
    tone_base: int = 0
    seq_start: int = 0
    symbols: int = 0x0084
    win0: int = 0
    win1: int = 1100
    frame_len: int = 307200
    edge: int = 0x2003
    freq_gain: int = 0
    lane_offset: int = 0

    @property
    def tone_count(self):
        return min(max(self.tones & 0x1FF, 1), SLOTS)

    @property
    def sym0_l(self):
        return self.symbols & 0xF

    @property
    def sym1_l(self):
        return (self.symbols >> 4) & 0xF

    @property
    def slot_delta(self):
        return (self.symbols >> 8) & 0x1F

    @property
    def edge_shift(self):
        return self.edge & 0x1F

    @property
    def edge_window(self):
        return (self.edge >> 8) & 0xFF

    def offset(self, lane):
        return signed((self.lane_offset >> (8 * lane)) & 0x3F, 6)


@dataclass
class Handoff:
    cell_id: int
    slot: int
    slot_start: int
    freq: int


@dataclass
class LaneInput:
    i: np.ndarray
    q: np.ndarray
    strobe_seen: bool = True
    played: int = None

    def __post_init__(self):
        if self.played is None:
            self.played = len(self.i)


@dataclass
class Report:
    timing: int
    freq: int
    status: int
    trace: dict = field(default_factory=dict)


# WHOLE OCCASION WITH CARRIED STATE

class Block:
    def __init__(self, comb_fill_seed=None, rotation=True, iir_function=iir):
        rng = np.random.default_rng(comb_fill_seed)
        self.comb_re = rng.integers(-32768, 32768, size=(LANES, SLOTS), dtype=np.int64)
        self.comb_im = rng.integers(-32768, 32768, size=(LANES, SLOTS), dtype=np.int64)
        self.written = np.zeros((LANES, SLOTS), dtype=bool)
        self.rotation = rotation
        self.iir_function = iir_function
        self.reset()

    def reset(self):
        self.load_pending = [True] * LANES
        self.freq = 0
        self.freq_reload = True
        self.occasions = 0

    def clear(self):
        self.load_pending = [True] * LANES
        self.freq_reload = True

    def comb_word(self, lane, tone):
        return ((int(self.comb_re[lane, tone]) & MASK16) << 16) | (int(self.comb_im[lane, tone]) & MASK16)

    def run_occasion(self, regs, handoff, lanes):
        tone_count = regs.tone_count
        alpha = regs.alpha & 7
        load = list(self.load_pending)

        if self.freq_reload:
            f_occ = (handoff.freq & MASK16) << 8
            self.freq_reload = False
        else:
            f_occ = self.freq
        starts = [(handoff.slot_start + regs.win0) & MASK20, (handoff.slot_start + regs.win1) & MASK20]
        phases = [(f_occ * start) & MASK24 for start in starts]

        # CAPTURE
        captured = {}
        left_out = 0
        for lane, stream in enumerate(lanes):
            if not stream.strobe_seen:
                left_out |= 1 << lane
                continue
            offset = regs.offset(lane)
            windows = []
            for s in range(2):
                lines = (starts[s] + np.arange(WINDOW) - offset) & MASK20
                if lines.max() >= min(regs.frame_len, len(stream.i)):
                    raise ValueError(f"lane {lane} window {s} lies outside the frame")
                windows.append(lines)
            if max(w.max() for w in windows) >= stream.played:
                left_out |= 1 << lane
                continue
            captured[lane] = [derotate(stream.i[w], stream.q[w], phases[s], f_occ) for s, w in enumerate(windows)]
        present = sorted(captured)

        # FFT
        saturated = False
        spectra = {}
        for lane in present:
            spectra[lane] = []
            for s in range(2):
                y_re, y_im, sat = fft1024(*captured[lane][s])
                saturated |= sat
                spectra[lane].append((y_re, y_im))

        # TONES AND DESCRAMBLING
        slot_number = (handoff.slot + regs.slot_delta) % 20
        signs = [scrambling_signs(handoff.cell_id & 0x3FF, slot_number, regs.sym0_l, regs.seq_start & 0xFFF, tone_count),
                 scrambling_signs(handoff.cell_id & 0x3FF, slot_number, regs.sym1_l, regs.seq_start & 0xFFF, tone_count)]
        bins = (regs.tone_base + 4 * np.arange(tone_count)) & 1023
        positions = BITREV10[bins]

        # COMB UPDATE
        corr_re = 0
        corr_im = 0
        trace = {"f_occ": f_occ, "starts": starts, "phases": phases, "present": present, "lanes": {}}
        for lane in present:
            hn = []
            for s in range(2):
                y_re, y_im = spectra[lane][s]
                hn.append(descramble(y_re[positions], y_im[positions], *signs[s]))
            h_re = self.comb_re[lane, :tone_count].copy()
            h_im = self.comb_im[lane, :tone_count].copy()

            if load[lane]:
                alignment = None
                theta = None
                q = 0
                rot = [hn[0], hn[1]]
            else:
                d_re = int(np.sum(hn[0][0] * h_re + hn[0][1] * h_im))
                d_im = int(np.sum(hn[0][1] * h_re - hn[0][0] * h_im))
                assert -(1 << 41) <= d_re < (1 << 41) and -(1 << 41) <= d_im < (1 << 41)
                alignment = (d_re, d_im)
                theta = cordic_angle(d_re, d_im)
                q = phase_index(theta) if self.rotation else 0
                rot = [rotate(*hn[0], q), rotate(*hn[1], q)]

            if load[lane]:
                h_re, h_im = rot[0][0].copy(), rot[0][1].copy()
            else:
                h_re = self.iir_function(h_re, rot[0][0], alpha)
                h_im = self.iir_function(h_im, rot[0][1], alpha)
            h_re = self.iir_function(h_re, rot[1][0], alpha)
            h_im = self.iir_function(h_im, rot[1][1], alpha)
            assert (sat16(h_re) == h_re).all() and (sat16(h_im) == h_im).all()

            corr_re += int(np.sum(hn[1][0] * hn[0][0] + hn[1][1] * hn[0][1]))
            corr_im += int(np.sum(hn[1][1] * hn[0][0] - hn[1][0] * hn[0][1]))

            self.comb_re[lane, :tone_count] = h_re
            self.comb_im[lane, :tone_count] = h_im
            self.written[lane, :tone_count] = True
            if load[lane]:
                self.load_pending[lane] = False
            trace["lanes"][lane] = {"hn": hn, "alignment": alignment, "theta": theta, "q": q}
        assert -(1 << 43) <= corr_re < (1 << 43) and -(1 << 43) <= corr_im < (1 << 43)

        # IFFT AND DELAY PROFILE
        responses = []
        for lane in present:
            x_re = np.zeros(SLOTS, dtype=np.int64)
            x_im = np.zeros(SLOTS, dtype=np.int64)
            x_re[:tone_count] = self.comb_re[lane, :tone_count]
            x_im[:tone_count] = self.comb_im[lane, :tone_count]
            out_re, out_im, sat = ifft256(x_re, x_im)
            saturated |= sat
            responses.append((out_re[BITREV8], out_im[BITREV8]))
        profile = delay_profile(responses)
        timing, dpeak, edge = leading_edge(profile, regs.edge_shift, regs.edge_window)

        # FREQUENCY LOOP
        if present:
            f_new, theta_f = freq_update(f_occ, (corr_re, corr_im), regs.freq_gain & MASK16)
        else:
            f_new, theta_f = f_occ, 0
        self.freq = f_new

        # STATUS
        status = left_out
        if not present:
            status |= 1 << 4
        if int(profile.max()) == 0:
            status |= 1 << 5
        if saturated:
            status |= 1 << 6
        if any(load[lane] for lane in present):
            status |= 1 << 7
        self.occasions += 1

        trace.update({"correlation": (corr_re, corr_im), "theta_f": theta_f, "profile": profile,
                      "dpeak": dpeak, "edge": edge})
        return Report(timing=timing, freq=f_new, status=status, trace=trace)
