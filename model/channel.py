import math
from dataclasses import dataclass

import numpy as np

from ftr_model import LANES, WINDOW, scrambling_signs

SAMPLE_RATE = 30.72e6
TRS_PERIOD = 0.010
CYCLIC_PREFIX = 72
TRANSMITTED_TONES = 256
FULL_SCALE = 2047


@dataclass
class Path:
    delay: float                     # samples after the useful part of the symbol
    gains: list                      # complex gain per lane


@dataclass
class Channel:
    paths: list
    advance: int = 8                 # window start ahead of the useful part, in samples
    frequency: float = 0.0           # carrier offset in Hz
    phase: float = 0.0               # carrier phase of occasion 0 in radians
    snr_db: float = 20.0
    rms: float = 450.0               # received rms per lane for unit channel power
    noise_seed: int = 0


def lane_gains(rng, magnitude, fixed_magnitude=False):
    phases = rng.uniform(0.0, 2.0 * math.pi, size=LANES)
    if fixed_magnitude:
        amplitude = np.full(LANES, magnitude)
    else:
        amplitude = magnitude * np.abs(rng.normal(size=LANES) + 1j * rng.normal(size=LANES)) / math.sqrt(2.0)
    return list(amplitude * np.exp(1j * phases))


def normalise(paths):
    power = np.zeros(LANES)
    for path in paths:
        power += np.abs(np.array(path.gains)) ** 2
    scale = 1.0 / np.sqrt(power)
    return [Path(path.delay, list(np.array(path.gains) * scale)) for path in paths]


def signed_bin(value):
    return ((value + 512) % 1024) - 512


def trs_symbol(regs, handoff, symbol):
    slot_number = (handoff.slot + regs.slot_delta) % 20
    l_symbol = regs.sym0_l if symbol == 0 else regs.sym1_l
    sr, si = scrambling_signs(handoff.cell_id & 0x3FF, slot_number, l_symbol, regs.seq_start & 0xFFF, TRANSMITTED_TONES)
    bins = (regs.tone_base + 4 * np.arange(TRANSMITTED_TONES)) % 1024
    return np.array([signed_bin(int(b)) for b in bins]), sr + 1j * si


def received_lanes(regs, handoff, channel, occasion, frame_len):
    offsets = [regs.offset(lane) for lane in range(LANES)]
    first = min(offsets)
    axis = np.arange(first, frame_len + max(offsets))
    amplitude = channel.rms / math.sqrt(2.0 * TRANSMITTED_TONES)
    starts = [(handoff.slot_start + regs.win0) & 0xFFFFF, (handoff.slot_start + regs.win1) & 0xFFFFF]

    # MULTIPATH SYMBOLS
    signal = np.zeros((LANES, len(axis)), dtype=complex)
    for symbol in range(2):
        bins, values = trs_symbol(regs, handoff, symbol)
        useful = starts[symbol] + channel.advance
        for path in channel.paths:
            t = axis - useful - path.delay
            inside = (t >= -CYCLIC_PREFIX) & (t < WINDOW)
            phase = np.exp(2j * math.pi * np.outer(t[inside], bins) / 1024.0)
            waveform = amplitude * (phase @ values)
            for lane in range(LANES):
                signal[lane, inside] += path.gains[lane] * waveform

    # CARRIER OFFSET
    epoch = channel.frequency * occasion * TRS_PERIOD
    carrier = channel.phase + 2.0 * math.pi * (epoch - math.floor(epoch)) \
        + 2.0 * math.pi * channel.frequency * axis / SAMPLE_RATE
    signal *= np.exp(1j * carrier)

    # NOISE AND QUANTISATION
    rng = np.random.default_rng(channel.noise_seed)
    sigma = channel.rms / math.sqrt(2.0) * 10.0 ** (-channel.snr_db / 20.0)
    signal += sigma * (rng.normal(size=signal.shape) + 1j * rng.normal(size=signal.shape))
    i_part = np.clip(np.round(signal.real), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)
    q_part = np.clip(np.round(signal.imag), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)

    frames = []
    for lane in range(LANES):
        begin = offsets[lane] - first
        frames.append((i_part[lane, begin:begin + frame_len], q_part[lane, begin:begin + frame_len]))
    return frames
