#!/usr/bin/env python3
import sys

import numpy as np

from ftr_model import BITREV8, SLOTS, ifft256, iir, iir_floor

ALPHA = 6
OCCASIONS = 500
SETTLE = 100
NOISE_RMS = 20.0
MEAN_LIMIT = 1.0


def average(update, rng_seed):
    rng = np.random.default_rng(rng_seed)
    true_re = rng.integers(-2000, 2000, size=SLOTS)
    true_im = rng.integers(-2000, 2000, size=SLOTS)
    h_re = h_im = None
    errors = []
    for n in range(OCCASIONS):
        for _ in range(2):
            v_re = true_re + np.round(rng.normal(scale=NOISE_RMS, size=SLOTS)).astype(np.int64)
            v_im = true_im + np.round(rng.normal(scale=NOISE_RMS, size=SLOTS)).astype(np.int64)
            if h_re is None:
                h_re, h_im = v_re, v_im
            else:
                h_re = update(h_re, v_re, ALPHA)
                h_im = update(h_im, v_im, ALPHA)
        if n >= SETTLE:
            errors.append(np.concatenate([h_re - true_re, h_im - true_im]))
    return np.mean(errors), h_re - true_re, h_im - true_im


def delay_zero_share(error_re, error_im):
    out_re, out_im, _ = ifft256(error_re, error_im)
    power = (out_re[BITREV8] ** 2 + out_im[BITREV8] ** 2).astype(float)
    return power[0], np.median(power[1:])


def dead_band(update, alpha, start, target, steps):
    h = np.array([start])
    for _ in range(steps):
        h = update(h, np.array([target]), alpha)
    return int(h[0])


def main():
    results = []

    # MEAN ERROR WITH NOISE
    figures = {}
    for name, update in (("rounding", iir), ("floor shift", iir_floor)):
        mean, error_re, error_im = average(update, 6)
        delay_zero, others = delay_zero_share(error_re, error_im)
        figures[name] = mean
        print(f"{name:11s}: mean error {mean:+.3f} LSB over occasions {SETTLE}..{OCCASIONS - 1}, "
              f"error power at delay 0 {delay_zero:.1f}, median elsewhere {others:.1f}")
    print(f"alpha {ALPHA}, {OCCASIONS} occasions of two updates, noise {NOISE_RMS} LSB rms per component, "
          f"limit {MEAN_LIMIT} LSB")
    results.append(abs(figures["rounding"]) <= MEAN_LIMIT)
    print(f"{'PASS' if results[-1] else 'FAIL'} rounding keeps the mean error within {MEAN_LIMIT} LSB")
    results.append(abs(figures["floor shift"]) > MEAN_LIMIT)
    print(f"{'PASS' if results[-1] else 'FAIL'} the floor-shift variant fails the same limit")

    # DEAD BAND WITHOUT NOISE
    rounded = dead_band(iir, 4, 1000, 1015, 100)
    floored = dead_band(iir_floor, 4, 1000, 1015, 100)
    results.append(floored == 1000 and rounded >= 1008)
    print(f"{'PASS' if results[-1] else 'FAIL'} alpha 4, H = 1000, Hn = 1015 for 100 updates: "
          f"rounding ends at {rounded}, floor shift stays at {floored}")

    passed = sum(results)
    print(f"check_iir: {passed} passed, {len(results) - passed} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
