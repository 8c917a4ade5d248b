#!/usr/bin/env python3
import math
import sys
from dataclasses import replace

import numpy as np

import gen_cases
from channel import received_lanes
from ftr_model import LANES, Block, LaneInput

OCCASIONS = 32
REPORTED = (0, 1, 3, 7, 15, 31)
ALIGNED_GAIN_DB = 6.0


def snr_db(reference, estimate):
    projection = np.vdot(reference, estimate)
    signal = abs(projection) ** 2 / np.vdot(reference, reference).real
    noise = np.vdot(estimate, estimate).real - signal
    return 10.0 * math.log10(signal / noise), abs(projection) / np.vdot(reference, reference).real


def main():
    case = gen_cases.case_residual25hz()
    template = case.occasions[0]
    clean = replace(template.channel, snr_db=200.0)
    frames = received_lanes(template.regs, template.handoff, clean, 0, gen_cases.FRAME_LEN)
    probe = Block(comb_fill_seed=0)
    trace = probe.run_occasion(template.regs, template.handoff, [LaneInput(i, q) for i, q in frames]).trace
    references = [trace["lanes"][lane]["hn"][0][0] + 1j * trace["lanes"][lane]["hn"][0][1] for lane in range(LANES)]

    aligned = Block(comb_fill_seed=1)
    unaligned = Block(comb_fill_seed=1, rotation=False)
    rows = []
    for n in range(OCCASIONS):
        channel = replace(template.channel, noise_seed=gen_cases.seed_of("residual25hz-long", n))
        frames = received_lanes(template.regs, template.handoff, channel, n, gen_cases.FRAME_LEN)
        lanes = [LaneInput(i, q) for i, q in frames]
        report = aligned.run_occasion(template.regs, template.handoff, lanes)
        unaligned.run_occasion(template.regs, template.handoff, lanes)
        single = [snr_db(references[lane], report.trace["lanes"][lane]["hn"][0][0]
                         + 1j * report.trace["lanes"][lane]["hn"][0][1]) for lane in range(LANES)]
        with_alignment = [snr_db(references[lane], aligned.comb_re[lane] + 1j * aligned.comb_im[lane])
                          for lane in range(LANES)]
        without = [snr_db(references[lane], unaligned.comb_re[lane] + 1j * unaligned.comb_im[lane])
                   for lane in range(LANES)]
        rows.append([np.mean([figure[k] for figure in group]) for group in (single, with_alignment, without)
                     for k in (0, 1)])

    step = 360.0 * template.channel.frequency * 0.010 % 360.0
    print(f"common phase step {step:.1f} degrees per occasion, ALPHA {template.regs.alpha}, "
          f"SNR {template.channel.snr_db} dB at the pins")
    print("occasion  single Hn (dB, gain)   aligned average   unaligned average")
    for n in REPORTED:
        r = rows[n]
        print(f"{n:8d}  {r[0]:7.2f} {r[1]:6.3f}    {r[2]:7.2f} {r[3]:6.3f}   {r[4]:7.2f} {r[5]:6.3f}")

    settled = np.array(rows[OCCASIONS // 2:])
    single_db, aligned_db, unaligned_db = settled[:, 0].mean(), settled[:, 2].mean(), settled[:, 4].mean()
    aligned_gain, unaligned_gain = settled[:, 3].mean(), settled[:, 5].mean()
    print(f"settled mean over occasions {OCCASIONS // 2}..{OCCASIONS - 1}: single {single_db:.2f} dB, "
          f"aligned {aligned_db:.2f} dB (signal gain {aligned_gain:.3f}), "
          f"unaligned {unaligned_db:.2f} dB (signal gain {unaligned_gain:.3f})")

    results = [aligned_db >= single_db + ALIGNED_GAIN_DB, unaligned_db < single_db, unaligned_gain < 0.25 * aligned_gain]
    labels = [f"aligned average at least {ALIGNED_GAIN_DB} dB above a single estimate",
              "unaligned average below a single estimate",
              "unaligned signal gain under a quarter of the aligned one"]
    for passed, label in zip(results, labels):
        print(f"{'PASS' if passed else 'FAIL'} {label}")
    print(f"check_phase: {sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
