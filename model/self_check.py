#!/usr/bin/env python3
import math
import sys
from pathlib import Path as FilePath

import numpy as np

import ftr_model as model
from channel import Channel, Path, received_lanes
from gen_sincos import quarter_wave, render_rom

ROM_FILE = FilePath(__file__).resolve().parent.parent / "rtl" / "sincos_rom.sv"
FFT_WORST = 4.0
FFT_RMS = 1.0
CORDIC_TOLERANCE = 4

results = []


def check(name, passed, figure):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {figure}")


# SINE TABLE AND ROM

def check_tables():
    q = quarter_wave()
    expected = [math.floor(32767 * math.sin(2 * math.pi * p / 1024) + 0.5) for p in range(257)]
    symmetric = all(model.SIN[p] == -model.SIN[1024 - p] for p in range(1, 1024)) and model.SIN[0] == 0
    quarter = all(model.COS[p] == model.SIN[(p + 256) % 1024] for p in range(1024))
    check("quarter wave", q == expected and q[256] == 32767, f"Q[1] = {q[1]}, Q[128] = {q[128]}, Q[256] = {q[256]}")
    check("sine and cosine folding", symmetric and quarter, "SIN odd about 0, COS = SIN shifted by 256")
    up_to_date = ROM_FILE.exists() and ROM_FILE.read_text() == render_rom()
    check("rtl/sincos_rom.sv matches its generator", up_to_date, str(ROM_FILE.name))
    atan = model.ATAN
    check("ATAN table", atan[0] == 8192 and atan[1] == 4836 and atan[15] == 0,
          f"ATAN = {atan[:4]} ... {atan[-3:]}")


# BIT REVERSAL

def check_bitrev():
    perm10 = set(int(v) for v in model.BITREV10) == set(range(1024))
    inv10 = all(model.BITREV10[model.BITREV10[p]] == p for p in range(1024))
    perm8 = set(int(v) for v in model.BITREV8) == set(range(256))
    spot = model.bitrev(1, 10) == 512 and model.bitrev(0x3, 10) == 0x300 and model.bitrev(1, 8) == 128
    check("bit reversal", perm10 and inv10 and perm8 and spot, "bitrev10(1) = 512, bitrev8(1) = 128, involutions")


# FFT AND IFFT AGAINST NUMPY

def fft_error(transform, size, inverse, rng, trials):
    errors = []
    for _ in range(trials):
        x_re = rng.integers(-16000, 16000, size=size)
        x_im = rng.integers(-16000, 16000, size=size)
        out_re, out_im, saturated = transform(x_re, x_im)
        if saturated:
            return float("inf"), float("inf")
        order = model.BITREV10 if size == 1024 else model.BITREV8
        got = out_re[order] + 1j * out_im[order]
        reference = np.fft.ifft(x_re + 1j * x_im) if inverse else np.fft.fft(x_re + 1j * x_im) / size
        errors += [got.real - reference.real, got.imag - reference.imag]
    errors = np.concatenate(errors)
    return np.abs(errors).max(), np.sqrt(np.mean(errors ** 2))


def broken_fft(x_re, x_im):
    return model._dif(x_re, x_im, 10, 1, inverse=True)


def check_fft(rng):
    for name, transform, size, inverse in (("FFT 1024", model.fft1024, 1024, False),
                                           ("IFFT 256", model.ifft256, 256, True)):
        worst, rms = fft_error(transform, size, inverse, rng, 20)
        check(f"{name} against numpy", worst <= FFT_WORST and rms <= FFT_RMS,
              f"worst component error {worst:.3f} LSB, rms {rms:.3f} LSB (limits {FFT_WORST}, {FFT_RMS})")
    worst, rms = fft_error(broken_fft, 1024, False, rng, 1)
    check("FFT check rejects a conjugated twiddle", worst > FFT_WORST, f"worst error {worst:.1f} LSB, rms {rms:.1f} LSB")

    n = np.arange(1024)
    tone_re = np.round(8000 * np.cos(2 * np.pi * 37 * n / 1024)).astype(np.int64)
    tone_im = np.round(8000 * np.sin(2 * np.pi * 37 * n / 1024)).astype(np.int64)
    out_re, out_im, _ = model.fft1024(tone_re, tone_im)
    position = int(np.argmax(out_re ** 2 + out_im ** 2))
    check("tone at bin 37 lands at position bitrev10(37)", position == model.bitrev(37, 10),
          f"peak at position {position}, value ({out_re[position]}, {out_im[position]})")

    step = np.where(n < 512, 32767, -32768).astype(np.int64)
    _, _, saturated = model.fft1024(step, step)
    _, _, quiet = model.fft1024(step >> 2, step >> 2)
    check("FFT saturation flag", saturated and not quiet, "full-scale step clamps in stage 0, a quarter of it does not")


# GOLD SEQUENCE AGAINST CLAUSE 5.2.1

def gold_direct(c_init_value, length, x2_taps=(3, 2, 1, 0)):
    total = 1600 + length + 31
    x1 = [1] + [0] * 30
    x2 = [(c_init_value >> i) & 1 for i in range(31)]
    for n in range(total - 31):
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append(sum(x2[n + t] for t in x2_taps) % 2)
    return [(x1[n + 1600] + x2[n + 1600]) % 2 for n in range(length)]


def check_gold(rng):
    mismatches = 0
    for _ in range(6):
        value = int(rng.integers(0, 1 << 31))
        mismatches += int(np.sum(model.gold_sequence(value, 2000) != np.array(gold_direct(value, 2000))))
    value = model.c_init(301, 8, 4)
    mismatches += int(np.sum(model.gold_sequence(value, 2000) != np.array(gold_direct(value, 2000))))
    check("Gold sequence against the clause 5.2.1 recursion", mismatches == 0, f"7 sequences of 2000 bits, {mismatches} mismatches")
    wrong = int(np.sum(model.gold_sequence(value, 2000) != np.array(gold_direct(value, 2000, (3, 0)))))
    check("Gold comparison rejects a wrong x2 polynomial", wrong > 0, f"{wrong} mismatches")
    expected = (1024 * (14 * 8 + 4 + 1) * (2 * 301 + 1) + 301) % (1 << 31)
    check("c_init", model.c_init(301, 8, 4) == expected, f"c_init(301, 8, 4) = {expected}")


# CORDIC

def check_cordic(rng):
    worst = 0
    for _ in range(4000):
        bits = int(rng.integers(4, 44))
        x = int(rng.integers(-(1 << bits), 1 << bits))
        y = int(rng.integers(-(1 << bits), 1 << bits))
        if x == 0 and y == 0:
            continue
        reference = (math.atan2(y, x) * 65536 / (2 * math.pi)) % 65536
        error = (model.cordic_angle(x, y) - reference + 32768) % 65536 - 32768
        worst = max(worst, abs(error))
    corners = [model.cordic_angle(0, 0), model.cordic_angle(1, 0), model.cordic_angle(0, 1),
               model.cordic_angle(-1, 0), model.cordic_angle(0, -(1 << 43))]
    check("cordic_angle against atan2", worst <= CORDIC_TOLERANCE,
          f"worst error {worst:.2f} units of 2 pi / 65536 (limit {CORDIC_TOLERANCE}), corners {corners}")


# DEROTATOR

def check_derotate(rng):
    x_re = rng.integers(-2048, 2048, size=1024)
    x_im = rng.integers(-2048, 2048, size=1024)
    freq = 123457
    phase = 5_000_000
    y_re, y_im = model.derotate(x_re, x_im, phase, freq)
    acc = (phase + freq * np.arange(1024)) % (1 << 24)
    angle = 2 * np.pi * (((acc + 8192) >> 14) % 1024) / 1024
    reference = (x_re + 1j * x_im) * np.exp(-1j * angle) * 32767 / 2048
    inside = np.abs(reference.real).clip(max=32767) == np.abs(reference.real)
    error = np.abs(y_re[inside] - reference.real[inside]).max()
    check("derotator against floating point", error <= 1.0, f"worst error {error:.3f} LSB")


# LEADING EDGE

def check_leading_edge():
    profile = np.zeros(256, dtype=np.int64)
    profile[40] = 1000
    profile[52] = 5000
    timing, dpeak, edge = model.leading_edge(profile, 3, 64)
    expected = 16 * 39 + min(15, 16 * (625 - 0) // 1000)
    check("leading edge on an isolated path", (timing, dpeak, edge) == (expected, 52, 40),
          f"timing {timing} (expected {expected}), peak {dpeak}, edge {edge}")
    profile[39] = 700
    timing, _, edge = model.leading_edge(profile, 3, 64)
    expected = 16 * 38 + min(15, 16 * 625 // 700)
    check("leading edge moves to a closer bin", timing == expected and edge == 39, f"timing {timing} (expected {expected})")
    timing, _, edge = model.leading_edge(profile, 3, 12)
    check("leading edge at the window start with the bin before above the threshold",
          timing == 16 * 40 and edge == 40, f"timing {timing} (expected {16 * 40})")
    profile = np.zeros(256, dtype=np.int64)
    profile[2] = 900
    profile[250] = 400
    timing, _, edge = model.leading_edge(profile, 2, 8)
    expected = 16 * 249 + min(15, 16 * 225 // 400)
    check("leading edge search wraps below delay 0", edge == 250 and timing == expected,
          f"edge {edge}, timing {timing} (expected {expected})")
    check("empty profile", model.leading_edge(np.zeros(256, dtype=np.int64), 3, 32)[0] == 0, "timing 0")


# WHOLE OCCASION

def check_occasion():
    regs = model.Registers(alpha=4, tones=256, tone_base=512, seq_start=5, symbols=0x0184, win0=200, win1=1400,
                           frame_len=2800, edge=0x2003, freq_gain=874, lane_offset=0x05FD0300)
    handoff = model.Handoff(cell_id=301, slot=7, slot_start=0, freq=0)
    channel = Channel(paths=[Path(20.0, [1.0, 1j, -1.0, -1j])], advance=8, frequency=200.0, snr_db=60.0)
    frames = received_lanes(regs, handoff, channel, 0, 2800)
    block = model.Block(comb_fill_seed=1)
    report = block.run_occasion(regs, handoff, [model.LaneInput(i, q) for i, q in frames])
    expected_f = 200.0 * (1 << 24) / 30.72e6
    check("clean single path at delay 20 with a window advance of 8",
          report.trace["edge"] == 28 and report.trace["dpeak"] == 28 and report.status == 0x80,
          f"edge {report.trace['edge']}, timing {report.timing}, status {report.status:02x}")
    check("frequency loop from 200 Hz", abs(report.freq - expected_f) < 3,
          f"F_new {report.freq} against {expected_f:.1f} for full correction")
    lanes = [model.LaneInput(i, q, strobe_seen=False) for i, q in frames]
    report = block.run_occasion(regs, handoff, lanes)
    check("no lane takes part", (report.timing, report.status, report.freq) == (0, 0x3F, block.freq),
          f"timing {report.timing}, status {report.status:02x}")


def main():
    rng = np.random.default_rng(20)
    check_tables()
    check_bitrev()
    check_fft(rng)
    check_gold(rng)
    check_cordic(rng)
    check_derotate(rng)
    check_leading_edge()
    check_occasion()
    passed = sum(results)
    failed = len(results) - passed
    print(f"self_check: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
