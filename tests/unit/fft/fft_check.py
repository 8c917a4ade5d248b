#!/usr/bin/env python3

import math
import random
import sys
from pathlib import Path

import numpy as np

SEED = 20240611
HERE = Path(__file__).resolve().parent
MODEL_DIR = HERE.parents[2] / "model"

# RUN LISTS
# Each run is (mode, lane mask, tone count, keep), and mode 1 is the IFFT.
# The testbench clears the saturation flag before every run unless keep is
# set, so a kept flag must survive a run that does not clamp.
RUNS = {
    1: [
        (0, 0b0001, 0, 0),
        (0, 0b0010, 0, 1),
        (0, 0b1000, 0, 0),
        (1, 0b0011, 200, 0),
        (1, 0b0100, 256, 0),
        (0, 0b0100, 0, 0),
        (1, 0b1000, 1, 0),
        (1, 0b0001, 0, 0),
        (0, 0b0000, 0, 0),
        (1, 0b0010, 129, 0),
    ],
    2: [
        (0, 0b0011, 0, 0),
        (0, 0b1100, 0, 0),
        (0, 0b1001, 0, 1),
        (1, 0b1111, 156, 0),
        (1, 0b0110, 3, 0),
        (0, 0b0100, 0, 0),
        (1, 0b0001, 129, 0),
        (0, 0b0000, 0, 0),
    ],
}

# Peak sample magnitude per lane: lanes 0 and 2 are full scale so that the
# products saturate, lanes 1 and 3 stay small enough never to clamp.
LANE_PEAK = [32767, 4000, 32767, 12000]
COMB_PEAK = [32767, 6000]


# SINE TABLE

def quarter(p):
    return math.floor(32767 * math.sin(2 * math.pi * p / 1024) + 0.5)


def sine(p):
    if p <= 256:
        return quarter(p)
    if p <= 512:
        return quarter(512 - p)
    if p <= 768:
        return -quarter(p - 512)
    return -quarter(1024 - p)


SIN = [sine(p) for p in range(1024)]
COS = [SIN[(p + 256) % 1024] for p in range(1024)]


# TRANSFORMS

def sat16(value):
    return max(-32768, min(32767, value))


def dif(points, stages, inverse):
    """Radix-2 DIF in place on a list of (re, im); returns the saturation flag."""
    size = 1 << stages
    clamped = False
    for s in range(stages):
        span = (size >> 1) >> s
        for i in range(size):
            if i % (2 * span) >= span:
                continue
            t = (i % span) << s
            if inverse:
                c = COS[4 * t]
                sn = -SIN[4 * t]
            else:
                c = COS[t]
                sn = SIN[t]
            a_re, a_im = points[i]
            b_re, b_im = points[i + span]
            diff_re = a_re - b_re
            diff_im = a_im - b_im
            prod_re = (diff_re * c + diff_im * sn + (1 << 15)) >> 16
            prod_im = (diff_im * c - diff_re * sn + (1 << 15)) >> 16
            clamped |= prod_re != sat16(prod_re) or prod_im != sat16(prod_im)
            points[i] = ((a_re + b_re + 1) >> 1, (a_im + b_im + 1) >> 1)
            points[i + span] = (sat16(prod_re), sat16(prod_im))
    return clamped


# WORD PACKING

def to_signed(value):
    return value - 0x10000 if value & 0x8000 else value


def unpack(half):
    return to_signed(half >> 16), to_signed(half & 0xFFFF)


def pack(point):
    return ((point[0] & 0xFFFF) << 16) | (point[1] & 0xFFFF)


# MEMORY IMAGES

def initial_images():
    rng = random.Random(SEED)
    capture = []
    for m in range(8):
        peak = LANE_PEAK[m // 2]
        words = []
        for _ in range(512):
            halves = [pack((rng.randint(-peak - 1, peak), rng.randint(-peak - 1, peak))) for _ in range(2)]
            words.append((halves[1] << 32) | halves[0])
        capture.append(words)
    comb = []
    for p in range(2):
        peak = COMB_PEAK[p]
        comb.append([pack((rng.randint(-peak - 1, peak), rng.randint(-peak - 1, peak))) for _ in range(512)])
    # A difference of 32768 against the twiddle 32767 leaves exactly half an
    # LSB, so the first butterfly of each transform tests the rounding.
    tie_low, tie_high = pack((16384, 16384)), pack((-16384, -16384))
    capture[0][0] = (tie_high << 32) | tie_low
    comb[0][0] = tie_low
    comb[0][128] = tie_high
    # Opposite corners at X[16] and X[144] clamp in the first IFFT stage, in
    # lane 0 and lane 3, unless the tone count zeroes them.
    for base in (0, 256):
        comb[base >> 8][base + 16] = pack((32767, 32767))
        comb[base >> 8][base + 144] = pack((-32768, -32768))
    return capture, comb


def run_fft(capture, lane):
    clamped = False
    for symbol in range(2):
        words = capture[2 * lane + symbol]
        points = [unpack(words[p % 512] >> (32 * (p >> 9)) & 0xFFFFFFFF) for p in range(1024)]
        clamped |= dif(points, 10, inverse=False)
        for w in range(512):
            words[w] = (pack(points[w + 512]) << 32) | pack(points[w])
    return clamped


def run_ifft(capture, comb, lane, tones):
    limit = max(tones, 1)
    table = comb[lane >> 1]
    points = [unpack(table[(lane & 1) * 256 + k]) if k < limit else (0, 0) for k in range(256)]
    clamped = dif(points, 8, inverse=True)
    words = capture[2 * lane]
    for w in range(128):
        words[w] = (pack(points[w + 128]) << 32) | pack(points[w])
    return clamped


def expected(butterflies):
    capture, comb = initial_images()
    flags = []
    for mode, mask, tones, keep in RUNS[butterflies]:
        clamped = keep and flags[-1] == 1
        for lane in range(4):
            if mask >> lane & 1:
                if mode:
                    clamped |= run_ifft(capture, comb, lane, tones)
                else:
                    clamped |= run_fft(capture, lane)
        flags.append(int(clamped))
    return capture, comb, flags


# SELF CHECKS

def check_reference():
    """The reference against a floating-point DFT and the project model."""
    rng = random.Random(SEED + 1)
    x = [(rng.randint(-8000, 8000), rng.randint(-8000, 8000)) for _ in range(1024)]
    points = list(x)
    dif(points, 10, inverse=False)
    n = np.arange(1024)
    spectrum = np.exp(-2j * np.pi * np.outer(n, n) / 1024) @ np.array([complex(*v) for v in x]) / 1024
    order = [int(f"{p:010b}"[::-1], 2) for p in range(1024)]
    worst = max(abs(points[p][0] - spectrum[order[p]].real) for p in range(1024))
    worst = max(worst, max(abs(points[p][1] - spectrum[order[p]].imag) for p in range(1024)))
    print(f"FIGURE reference_fft_error_lsb {worst:.2f}")
    if worst > 4.0:
        raise SystemExit("reference FFT is off the DFT by more than 4 LSB")

    sys.path.insert(0, str(MODEL_DIR))
    try:
        import ftr_model
    except ImportError as error:
        raise SystemExit(f"project model not importable: {error}")
    model_re, model_im, _ = ftr_model.fft1024([v[0] for v in x], [v[1] for v in x])
    if [(int(a), int(b)) for a, b in zip(model_re, model_im)] != points:
        raise SystemExit("reference FFT differs from model/ftr_model.py fft1024")
    h = [(rng.randint(-30000, 30000), rng.randint(-30000, 30000)) for _ in range(256)]
    points = list(h)
    flag = dif(points, 8, inverse=True)
    model_re, model_im, model_flag = ftr_model.ifft256([v[0] for v in h], [v[1] for v in h])
    if [(int(a), int(b)) for a, b in zip(model_re, model_im)] != points or model_flag != flag:
        raise SystemExit("reference IFFT differs from model/ftr_model.py ifft256")
    print("reference agrees with model/ftr_model.py on fft1024 and ifft256")


# FILES

def write_hex(path, values, digits):
    path.write_text("".join(f"{v:0{digits}x}\n" for v in values))


def read_hex(path):
    words = [line.split("//")[0].strip() for line in path.read_text().splitlines()]
    return [int(word, 16) for word in words if word]


def prepare(directory, butterflies):
    directory.mkdir(parents=True, exist_ok=True)
    capture, comb = initial_images()
    write_hex(directory / "capture_in.hex", [w for words in capture for w in words], 16)
    write_hex(directory / "comb_in.hex", [w for words in comb for w in words], 8)
    runs = RUNS[butterflies]
    words = [(keep << 17) | (mode << 16) | (mask << 12) | tones for mode, mask, tones, keep in runs]
    write_hex(directory / "runs.hex", words, 5)
    (directory / "run_count.txt").write_text(f"{len(runs)}\n")


def check(directory, butterflies):
    check_reference()
    capture, comb, flags = expected(butterflies)
    failures = 0
    got = read_hex(directory / "capture_out.hex")
    for m in range(8):
        for w in range(512):
            if got[m * 512 + w] != capture[m][w]:
                if failures < 10:
                    print(f"MISMATCH lane {m // 2} symbol {m % 2} word {w}: got {got[m * 512 + w]:016x} expected {capture[m][w]:016x}")
                failures += 1
    got = read_hex(directory / "comb_out.hex")
    for p in range(2):
        for w in range(512):
            if got[p * 512 + w] != comb[p][w]:
                print(f"MISMATCH comb {p} word {w} changed")
                failures += 1
    log = [line.split() for line in (directory / "runs_out.txt").read_text().splitlines()]
    if len(log) != len(flags):
        print(f"MISMATCH {len(log)} runs logged, {len(flags)} expected")
        failures += 1
    for (mode, mask, tones, _), flag, entry in zip(RUNS[butterflies], flags, log):
        cycles = int(entry[1])
        saturated = int(entry[2])
        name = "ifft" if mode else "fft"
        print(f"FIGURE cycles_{name} butterflies={butterflies} mask={mask:04b} tones={tones} {cycles}")
        if saturated != flag:
            print(f"MISMATCH saturated flag {saturated}, expected {flag} for {name} mask {mask:04b}")
            failures += 1
    if failures:
        raise SystemExit(f"FAIL {failures} mismatches")
    print(f"PASS butterflies={butterflies}: {len(flags)} runs, all memory words and flags bit-exact")


USAGE = """usage: fft_check.py prepare DIR BUTTERFLIES   write memory images and the run list
       fft_check.py check DIR BUTTERFLIES     compare the testbench's dumps and run log"""

if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in ("prepare", "check"):
        raise SystemExit(USAGE)
    command, folder, count = sys.argv[1], Path(sys.argv[2]), int(sys.argv[3])
    if command == "prepare":
        prepare(folder, count)
    else:
        check(folder, count)
