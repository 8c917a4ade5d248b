import argparse
import json
import sys
from pathlib import Path

# TARGETS
# Every lane aligns to one sample index, for offsets up to 16 samples (the skew
# runs), and the lanes' latencies spread by less than one core cycle.
TARGETS = [
    ("bench_max_deskew_error_samples", "==", 0.0),
    ("bench_max_latency_spread_cycles", "<", 1.0),
]
REQUIRED_RUNS = ["run/test=skew,"]

parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="*", default=["build/signoff/grenadine_ftr"])
parser.add_argument("--report", default="build/own/bench_figures.txt")
arguments = parser.parse_args()

lines = []
failed = False
for folder in arguments.runs:
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
        bench = report["checks"]["bench"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        lines.append(f"{path}: no bench figures ({type(error).__name__}: {error})")
        failed = True
        continue
    lines.append(f"{path}: verdict {report.get('verdict')}, bench {bench.get('status')}")

    for run in REQUIRED_RUNS:
        items = [item for item in bench.get("items", []) if item.get("name", "").startswith(run)]
        if not items or any(item.get("status") != "pass" for item in items):
            lines.append(f"  {run}* did not pass: {[(item.get('name'), item.get('status')) for item in items]}")
            failed = True
    if bench.get("status") != "pass":
        failed = True

    for name, relation, limit in TARGETS:
        value = figures.get(name)
        if not isinstance(value, (int, float)):
            lines.append(f"  {name}: missing")
            failed = True
            continue
        met = value == limit if relation == "==" else value < limit
        lines.append(f"  {name} = {value:g}, target {relation} {limit:g}: {'pass' if met else 'FAIL'}")
        failed |= not met

lines.append("BENCH FIGURES " + ("FAIL" if failed else "PASS"))
Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.report).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
