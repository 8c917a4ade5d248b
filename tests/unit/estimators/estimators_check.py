#!/usr/bin/env python3
"""Vectors and bit-exact checks for the estimator unit testbenches.

UNIT prepare DIR   writes the memory images and run lists of a testbench
UNIT check DIR     compares the testbench log DIR/simulation.log with the reference model

UNIT is comb, profile or angle.
"""

import random
import re
import sys
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[2] / "model"))

import ftr_model as fm  # noqa: E402

SEED = 20250117
MASK16 = 0xFFFF


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack(re_value, im_value):
    return ((int(re_value) & MASK16) << 16) | (int(im_value) & MASK16)


def unpack(word):
    return signed(word >> 16, 16), signed(word, 16)


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def log_problems(lines):
    problems = []
    if not any(line.startswith("END errors 0") for line in lines):
        problems.append("testbench did not end cleanly (END errors 0 missing)")
    for line in lines:
        if "ERROR" in line or "Assertion failed" in line or "%Error" in line:
            problems.append(f"testbench reported: {line}")
    return problems


def load_log(directory):
    path = Path(directory) / "simulation.log"
    if not path.exists():
        raise SystemExit(f"FAIL missing {path}")
    lines = path.read_text().splitlines()
    return lines, log_problems(lines)


def read_log(directory):
    lines, problems = load_log(directory)
    if problems:
        raise SystemExit("FAIL " + problems[0])
    return lines


# COMB UPDATE
# Each run is (lane, load, first_lane, alpha, tone_count, tone_base, seq_start, n_id, n_s, l0, l1).
COMB_RUNS = [
    (0, 1, 1, 4, 256, 0, 0, 0, 0, 4, 8),
    (1, 0, 0, 4, 256, 0, 0, 0, 0, 4, 8),
    (2, 0, 0, 4, 256, 0, 0, 0, 0, 4, 8),
    (3, 1, 0, 4, 256, 0, 0, 0, 0, 4, 8),
    (0, 0, 1, 3, 1, 5, 4095, 1007, 19, 13, 2),
    (3, 0, 0, 3, 1, 5, 4095, 1007, 19, 13, 2),
    (1, 0, 1, 7, 2, 1022, 17, 503, 7, 0, 15),
    (2, 1, 0, 7, 2, 1022, 17, 503, 7, 0, 15),
    (0, 0, 1, 0, 3, 3, 100, 1, 1, 9, 10),
    (1, 0, 0, 0, 3, 3, 100, 1, 1, 9, 10),
    (2, 0, 1, 1, 0, 700, 33, 77, 12, 4, 8),
    (3, 0, 0, 6, 300, 700, 33, 77, 12, 4, 8),
    (0, 0, 1, 5, 156, 2, 2048, 1023, 3, 6, 11),
    (1, 1, 0, 5, 156, 2, 2048, 1023, 3, 6, 11),
    (2, 0, 0, 5, 156, 2, 2048, 1023, 3, 6, 11),
    (3, 0, 0, 5, 156, 2, 2048, 1023, 3, 6, 11),
    (0, 0, 1, 2, 4, 9, 0, 300, 0, 0, 0),
    (0, 0, 1, 4, 3, 9, 0, 300, 0, 0, 0),
    # Recurrence at distances 1 to 5, a load occasion and then an averaging one on a lane of each macro
    (1, 1, 1, 4, 1, 6, 211, 12, 4, 2, 9),
    (2, 1, 0, 6, 1, 6, 211, 12, 4, 2, 9),
    (1, 0, 1, 1, 1, 14, 3000, 640, 17, 5, 12),
    (2, 0, 0, 7, 1, 14, 3000, 640, 17, 5, 12),
    (0, 1, 1, 1, 2, 1021, 58, 999, 9, 7, 1),
    (3, 1, 0, 5, 2, 1021, 58, 999, 9, 7, 1),
    (0, 0, 1, 3, 2, 497, 1400, 44, 30, 11, 3),
    (3, 0, 0, 2, 2, 497, 1400, 44, 30, 11, 3),
    (1, 1, 1, 7, 3, 258, 4093, 321, 2, 0, 13),
    (3, 1, 0, 2, 3, 258, 4093, 321, 2, 0, 13),
    (1, 0, 1, 5, 3, 1019, 700, 876, 25, 6, 8),
    (3, 0, 0, 4, 3, 1019, 700, 876, 25, 6, 8),
    (0, 1, 1, 3, 4, 611, 9, 150, 14, 3, 10),
    (2, 1, 0, 5, 4, 611, 9, 150, 14, 3, 10),
    (0, 0, 1, 7, 4, 84, 2222, 1005, 6, 1, 13),
    (2, 0, 0, 6, 4, 84, 2222, 1005, 6, 1, 13),
    (1, 1, 1, 6, 5, 333, 1111, 555, 19, 4, 9),
    (2, 1, 0, 1, 5, 333, 1111, 555, 19, 4, 9),
    (1, 0, 1, 1, 5, 1002, 64, 88, 11, 12, 2),
    (2, 0, 0, 3, 5, 1002, 64, 88, 11, 12, 2),
]


def comb_prepare(directory):
    rng = np.random.default_rng(SEED)
    capture = rng.integers(-32768, 32768, size=(4, 2, 1024, 2), dtype=np.int64)
    # Plant full-scale negative pairs, the one case where a descrambled value wraps.
    for lane in range(4):
        for position in rng.integers(0, 1024, size=24):
            capture[lane, :, position, :] = -32768
    comb = rng.integers(0, 1 << 32, size=1024, dtype=np.int64)
    np.save(Path(directory) / "capture.npy", capture)
    np.save(Path(directory) / "comb.npy", comb)

    words = []
    for lane in range(4):
        for symbol in range(2):
            for word in range(512):
                low = pack(*capture[lane, symbol, word])
                high = pack(*capture[lane, symbol, word + 512])
                words.append((high << 32) | low)
    write_hex(Path(directory) / "capture.hex", words, 16)
    write_hex(Path(directory) / "comb.hex", [int(w) for w in comb], 8)
    runs = [len(COMB_RUNS)]
    for run in COMB_RUNS:
        runs += list(run) + [0]
    write_hex(Path(directory) / "runs.hex", runs, 8)


def comb_run(capture, comb, run):
    """Returns the comb image after one run, with the run's Hn and alignment angle."""
    lane, load, first_lane, alpha, tones, tone_base, seq_start, n_id, n_s, l0, l1 = run
    comb = list(comb)
    count = min(max(tones, 1), 256)
    bins = (tone_base + 4 * np.arange(count)) & 1023
    positions = fm.BITREV10[bins]
    hn = []
    for symbol, symbol_l in enumerate((l0, l1)):
        y_re = capture[lane, symbol, positions, 0]
        y_im = capture[lane, symbol, positions, 1]
        sr, si = fm.scrambling_signs(n_id, n_s, symbol_l, seq_start, count)
        hn.append(fm.descramble(y_re, y_im, sr, si))
    macro = lane >> 1
    addresses = [macro * 512 + (lane & 1) * 256 + k for k in range(count)]
    h = [unpack(comb[a]) for a in addresses]
    h_re = np.array([v[0] for v in h], dtype=np.int64)
    h_im = np.array([v[1] for v in h], dtype=np.int64)
    if load:
        rot = hn
        theta = None
    else:
        d_re = int(np.sum(hn[0][0] * h_re + hn[0][1] * h_im))
        d_im = int(np.sum(hn[0][1] * h_re - hn[0][0] * h_im))
        theta = fm.cordic_angle(d_re, d_im)
        q = fm.phase_index(theta)
        rot = [fm.rotate(*hn[0], q), fm.rotate(*hn[1], q)]
    if load:
        h_re, h_im = rot[0][0].copy(), rot[0][1].copy()
    else:
        h_re = fm.iir(h_re, rot[0][0], alpha)
        h_im = fm.iir(h_im, rot[0][1], alpha)
    h_re = fm.iir(h_re, rot[1][0], alpha)
    h_im = fm.iir(h_im, rot[1][1], alpha)
    for k, a in enumerate(addresses):
        comb[a] = pack(h_re[k], h_im[k])
    return comb, hn, theta, count


def comb_model(directory):
    capture = np.load(Path(directory) / "capture.npy")
    comb = [int(w) for w in np.load(Path(directory) / "comb.npy")]
    results = []
    corr = [0, 0]
    for run in COMB_RUNS:
        comb, hn, theta, count = comb_run(capture, comb, run)
        if run[2]:
            corr = [0, 0]
        corr[0] += int(np.sum(hn[1][0] * hn[0][0] + hn[1][1] * hn[0][1]))
        corr[1] += int(np.sum(hn[1][1] * hn[0][0] - hn[1][0] * hn[0][1]))
        results.append({"comb": list(comb), "corr": tuple(corr), "load": run[1], "theta": theta, "count": count})
    return results


def comb_check(directory):
    lines, problems = load_log(directory)
    expected = comb_model(directory)
    runs = {}
    dumps = {}
    assertions = {}
    for line in lines:
        match = re.match(r"RUN (\d+) cycles (\d+) load_done (\d+) corr (-?\d+) (-?\d+)", line)
        if match:
            runs[int(match[1])] = tuple(int(v) for v in match.groups()[1:])
        match = re.match(r"COMB (\d+) (\d) (\d+) ([0-9a-f]{8})", line)
        if match:
            dumps.setdefault(int(match[1]), {})[int(match[2]) * 512 + int(match[3])] = int(match[4], 16)
        match = re.search(r"^\[(\d+)\].*Assertion failed in [\w.]*\.(\w+):", line)
        if match:
            assertions.setdefault(match[2], []).append(int(match[1]))

    # Log problems are listed, then every reported run is still compared with the model.
    for problem in problems[:5]:
        print(f"FAIL {problem}")
    if len(problems) > 5:
        print(f"FAIL {len(problems) - 5} more problems in the log")
    for name, times in sorted(assertions.items(), key=lambda item: item[1][0]):
        print(f"ASSERTION {name} failed {len(times)} times, first at {times[0]}")

    # Each run is also modelled from the image the bench read back before it, which names the
    # run that first went wrong instead of every run after it.
    capture = np.load(Path(directory) / "capture.npy")
    before = [int(w) for w in np.load(Path(directory) / "comb.npy")]
    differing = 0
    missing = 0
    print("run  lane macro load tones alpha cycles  result")
    for index, model in enumerate(expected):
        run = COMB_RUNS[index]
        if index not in runs:
            missing += 1
            before = None
            print(f"{index:3d}  {run[0]:4d} {run[0] >> 1:5d} {run[1]:4d} {model['count']:5d} {run[3]:5d}      -  missing")
            continue
        cycles, load_done, corr_re, corr_im = runs[index]
        findings = []
        if load_done != model["load"]:
            findings.append("load_done")
        if (corr_re, corr_im) != model["corr"]:
            findings.append(f"corr {corr_re},{corr_im} expected {model['corr'][0]},{model['corr'][1]}")
        dump = dumps.get(index, {})
        if len(dump) != 1024:
            findings.append(f"comb dump has {len(dump)} words")
        else:
            wrong = [a for a in range(1024) if dump[a] != model["comb"][a]]
            if wrong:
                a = wrong[0]
                findings.append(f"{len(wrong)} comb words differ, first at macro {a // 512} word {a % 512}: "
                                f"{dump[a]:08x} expected {model['comb'][a]:08x}")
            if before is not None:
                local = comb_run(capture, before, run)[0]
                own = [a for a in range(1024) if dump[a] != local[a]]
                if own:
                    findings.append(f"{len(own)} wrong from this run's own update")
        before = [dump[a] for a in range(1024)] if len(dump) == 1024 else None
        status = "ok" if not findings else "FAIL " + "; ".join(findings)
        differing += bool(findings)
        print(f"{index:3d}  {run[0]:4d} {run[0] >> 1:5d} {run[1]:4d} {model['count']:5d} {run[3]:5d} {cycles:6d}  {status}")
    if differing or missing or problems:
        print(f"FAIL comb_update: {differing} runs differ from the model, {missing} runs missing, "
              f"{len(problems)} problems in the log")
        return 1
    print("PASS comb_update")
    return 0


# DELAY PROFILE
# Each run is (lane_mask, edge_shift, edge_window, image); images are built below.
PROFILE_RUNS = [
    (0b1111, 3, 32, 0),
    (0b0101, 3, 32, 0),
    (0b1000, 0, 0, 0),
    (0b1111, 31, 255, 0),
    (0b0000, 3, 32, 0),
    (0b1111, 3, 32, 1),
    (0b1111, 5, 255, 2),
    (0b0110, 2, 10, 2),
    (0b1111, 4, 40, 3),
    (0b1111, 1, 20, 4),
    (0b1011, 6, 200, 5),
    (0b1111, 8, 64, 6),
    (0b0001, 2, 8, 7),
]
PROFILE_IMAGES = 8


def profile_images():
    """Each image is the four lanes' IFFT outputs h[lane][d] as (re, im)."""
    rng = np.random.default_rng(SEED + 1)
    images = []
    for index in range(PROFILE_IMAGES):
        h = np.zeros((4, 256, 2), dtype=np.int64)
        if index == 0:
            h = rng.integers(-32768, 32768, size=(4, 256, 2))
        elif index == 1:
            pass
        elif index in (2, 3, 4, 6):
            floor = [40, 300, 5, 1000][[2, 3, 4, 6].index(index)]
            h = rng.integers(-floor, floor + 1, size=(4, 256, 2))
            peak = int(rng.integers(0, 256)) if index != 2 else 3
            for lane in range(4):
                gain = 20000 - 3000 * lane
                h[lane, peak] = [gain, -gain // 3]
                h[lane, (peak - 1) % 256] = [gain // 2, gain // 5]
                h[lane, (peak - 2) % 256] = [gain // 9, 0]
                h[lane, (peak - 6) % 256] = [gain // 4, -gain // 4]
        elif index == 5:
            h[:, 17] = [-32768, -32768]
            h[:, 200] = [-32768, -32768]
            h[:, 16] = [100, 0]
        elif index == 7:
            h[0, 0] = [5, 0]
            h[0, 255] = [4, 0]
            h[0, 250] = [3, 0]
        images.append(h)
    return images


def profile_prepare(directory):
    images = profile_images()
    words = []
    for h in images:
        for lane in range(4):
            for word in range(512):
                low = high = 0
                if word < 128:
                    # Word w holds positions w (low) and w + 128 (high); position p holds h[bitrev8(p)].
                    low = pack(*h[lane, fm.BITREV8[word]])
                    high = pack(*h[lane, fm.BITREV8[word + 128]])
                words.append((high << 32) | low)
    write_hex(Path(directory) / "profile.hex", words, 16)
    runs = [len(PROFILE_RUNS)]
    for run in PROFILE_RUNS:
        runs += list(run)
    write_hex(Path(directory) / "runs.hex", runs, 8)


def edge_case(profile, shift, window):
    """Names the branch of the leading-edge rule that a profile takes."""
    profile = [int(v) for v in profile]
    peak = max(profile)
    if peak == 0:
        return "empty"
    dpeak = profile.index(peak)
    threshold = peak >> shift
    for j in range(window, -1, -1):
        edge = (dpeak - j) % 256
        if profile[edge] >= threshold:
            break
    before = profile[(edge - 1) % 256]
    wrapped = " wrapped" if dpeak - j < 0 else ""
    if before >= threshold:
        return "edge" + wrapped
    fraction = (16 * (threshold - before)) // (profile[edge] - before)
    return ("clamped" if fraction > 15 else "interpolated") + wrapped


def profile_check(directory):
    lines = read_log(directory)
    images = profile_images()
    results = {}
    for line in lines:
        match = re.match(r"PROFILE (\d+) cycles (\d+) timing ([0-9a-f]{4}) empty (\d)", line)
        if match:
            results[int(match[1])] = (int(match[2]), int(match[3], 16), int(match[4]))
    failures = 0
    print("run  mask shift window  cycles  timing  expected  empty  case")
    for index, (mask, shift, window, image) in enumerate(PROFILE_RUNS):
        h = images[image]
        responses = [(h[lane, :, 0], h[lane, :, 1]) for lane in range(4) if mask >> lane & 1]
        profile = fm.delay_profile(responses) if responses else np.zeros(256, dtype=np.int64)
        timing, _, _ = fm.leading_edge(profile, shift, window)
        case = edge_case(profile, shift, window) if responses else "no lane"
        empty = int(int(profile.max()) == 0)
        if index not in results:
            print(f"FAIL run {index} missing")
            failures += 1
            continue
        cycles, got_timing, got_empty = results[index]
        ok = got_timing == timing and got_empty == empty
        failures += not ok
        print(f"{index:3d}  {mask:04b} {shift:5d} {window:6d}  {cycles:6d}  {got_timing:6d}  {timing:8d}  "
              f"{got_empty}/{empty}  {case:20s} {'ok' if ok else 'FAIL'}")
    print(("PASS" if failures == 0 else f"FAIL {failures} runs") + " delay_profile")
    return 1 if failures else 0


# CORDIC AND FREQUENCY LOOP
ANGLE_COUNT = 600
FREQ_COUNT = 200


def angle_vectors():
    rng = random.Random(SEED + 2)
    top = 1 << 43
    vectors = [(0, 0), (1, 0), (-1, 0), (0, 1), (0, -1), (-top, 0), (0, -top), (-top, -top), (top - 1, top - 1),
               (-top, top - 1), (-1, -1), (-(1 << 19), 0), (1 << 19, -(1 << 19)), ((1 << 20) - 1, 0),
               (-(1 << 20), 1 << 20), (-(1 << 20) + 1, 5), (3, -7), (-top + 1, 1)]
    while len(vectors) < ANGLE_COUNT:
        x_bits = rng.randint(0, 44)
        y_bits = rng.choice([x_bits, rng.randint(0, 44)])
        x = rng.randint(-(1 << x_bits >> 1), max(0, (1 << x_bits >> 1) - 1)) if x_bits else 0
        y = rng.randint(-(1 << y_bits >> 1), max(0, (1 << y_bits >> 1) - 1)) if y_bits else 0
        if rng.random() < 0.05:
            x = -(1 << rng.randint(0, 43))
        vectors.append((x, y))
    return vectors


def freq_vectors():
    rng = random.Random(SEED + 3)
    vectors = [(0, 0, 0x123456, 0xFFFF, 0), (-5, 0, 0xFFFFFF, 0xFFFF, 0), (7, 7, 0, 1, 1), (1, -1, 0xABCDEF, 0, 0)]
    while len(vectors) < FREQ_COUNT:
        bits = rng.randint(1, 44)
        x = rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)
        y = rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)
        vectors.append((x, y, rng.randint(0, (1 << 24) - 1), rng.randint(0, 0xFFFF), int(rng.random() < 0.1)))
    return vectors


def angle_prepare(directory):
    words = []
    for x, y in angle_vectors():
        words += [x, y]
    write_hex(Path(directory) / "angle.hex", words, 11)
    words = []
    for x, y, f_occ, gain, no_lane in freq_vectors():
        words += [x, y, f_occ, gain, no_lane]
    write_hex(Path(directory) / "freq.hex", words, 11)


def angle_check(directory):
    lines = read_log(directory)
    angles = {}
    freqs = {}
    for line in lines:
        match = re.match(r"ANGLE (\d+) cycles (\d+) angle ([0-9a-f]{4})", line)
        if match:
            angles[int(match[1])] = (int(match[2]), int(match[3], 16))
        match = re.match(r"FREQ (\d+) cycles (\d+) freq ([0-9a-f]{6})", line)
        if match:
            freqs[int(match[1])] = (int(match[2]), int(match[3], 16))
    failures = 0
    worst = 0
    vectors = angle_vectors()
    for index, (x, y) in enumerate(vectors):
        expected = fm.cordic_angle(x, y)
        cycles, got = angles.get(index, (0, None))
        worst = max(worst, cycles)
        if got != expected:
            failures += 1
            if failures < 10:
                print(f"FAIL angle {index}: x {x} y {y} got {got} expected {expected}")
    print(f"cordic_angle: {len(vectors)} vectors, {len(vectors) - failures} match, longest {worst} cycles")
    freq_failures = 0
    worst = 0
    vectors = freq_vectors()
    for index, (x, y, f_occ, gain, no_lane) in enumerate(vectors):
        expected = f_occ if no_lane else fm.freq_update(f_occ, (x, y), gain)[0]
        cycles, got = freqs.get(index, (0, None))
        worst = max(worst, cycles)
        if got != expected:
            freq_failures += 1
            if freq_failures < 10:
                print(f"FAIL freq {index}: got {got} expected {expected}")
    print(f"freq_loop: {len(vectors)} vectors, {len(vectors) - freq_failures} match, longest {worst} cycles")
    failures += freq_failures
    print(("PASS" if failures == 0 else f"FAIL {failures} vectors") + " cordic_angle and freq_loop")
    return 1 if failures else 0


UNITS = {
    "comb": (comb_prepare, comb_check),
    "profile": (profile_prepare, profile_check),
    "angle": (angle_prepare, angle_check),
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in UNITS or sys.argv[2] not in ("prepare", "check"):
        raise SystemExit(__doc__)
    prepare, check = UNITS[sys.argv[1]]
    Path(sys.argv[3]).mkdir(parents=True, exist_ok=True)
    if sys.argv[2] == "prepare":
        prepare(sys.argv[3])
        return 0
    return check(sys.argv[3])


if __name__ == "__main__":
    sys.exit(main())
