#!/usr/bin/env python3
import math
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from ftr_model import Block, Handoff, LaneInput, Registers  # noqa: E402

# STIMULUS OF tb_top_smoke.sv
FRAME_LEN = 2800
TONE_BIN = 9
AMPLITUDE = 1000
REGISTERS = Registers(alpha=4, tones=256, win0=200, win1=1400, frame_len=FRAME_LEN, freq_gain=0x0800)
HANDOFF = Handoff(cell_id=321, slot=3, slot_start=0, freq=0x0040)


def lane_stream():
    # Same expression order as the bench, so the doubles and their truncation match exactly.
    angles = [2.0 * 3.14159265358979 * TONE_BIN * n / 1024.0 for n in range(FRAME_LEN)]
    i = np.array([int(AMPLITUDE * math.cos(a)) for a in angles], dtype=np.int64)
    q = np.array([int(AMPLITUDE * math.sin(a)) for a in angles], dtype=np.int64)
    return LaneInput(i=i, q=q)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_smoke.py SIMULATION_LOG")
    log = Path(sys.argv[1]).read_text()
    if "SMOKE RUN DONE" not in log:
        print("SMOKE FAIL the simulation did not finish cleanly")
        sys.exit(1)

    reports = {int(m[0]): (int(m[1], 16), int(m[2], 16), int(m[3], 16))
               for m in re.findall(r"^SMOKE REPORT (\d+) (\w+) (\w+) (\w+)$", log, re.M)}
    combs = [(int(m[0]), int(m[1]), int(m[2]), int(m[3], 16))
             for m in re.findall(r"^SMOKE COMB (\d+) (\d+) (\d+) (\w+)$", log, re.M)]
    if not reports or not combs:
        print("SMOKE FAIL no report or comb lines in the log")
        sys.exit(1)

    block = Block()
    stream = lane_stream()
    expected_combs = {}
    expected_reports = {}
    for number in range(max(reports) + 1):
        report = block.run_occasion(REGISTERS, HANDOFF, [stream] * 4)
        expected_reports[number] = (report.timing, report.freq, report.status)
        for lane in range(4):
            for tone in range(256):
                expected_combs[(number, lane, tone)] = block.comb_word(lane, tone)

    misses = 0
    for number, seen in sorted(reports.items()):
        want = expected_reports[number]
        verdict = "ok" if seen == want else "MISMATCH"
        print(f"occasion {number} report timing {seen[0]} freq {seen[1]:06x} status {seen[2]:02x}, "
              f"model {want[0]} {want[1]:06x} {want[2]:02x}: {verdict}")
        misses += seen != want
    for number, lane, tone, value in combs:
        want = expected_combs[(number, lane, tone)]
        if value != want:
            print(f"occasion {number} comb lane {lane} tone {tone}: {value:08x}, model {want:08x}: MISMATCH")
            misses += 1
    print(f"{len(combs)} comb words compared")
    if misses:
        print(f"SMOKE FAIL {misses} mismatches")
        sys.exit(1)
    print("SMOKE PASS")


if __name__ == "__main__":
    main()
