import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--reports", default="build/own")
parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
parser.add_argument("--report", default="build/own/view_timing.txt")
arguments = parser.parse_args()

# Ports whose budgets func.sdc counts from the mean clock arrival at the
# registers (at_mean_arrival), by clock. Every other port is timed at the pin.
MEAN_BUDGETS = {
    "hclk": r"hresetn|hsel|haddr|htrans|hwrite|hsize|hwdata|hready|hrdata|hreadyout|hresp",
    "core_clk": r"ssb_\w+|rpt_\w+|test_mode|scan_en|scan_in|scan_out",
}
LIMIT_NS = 0.05

lines = []
failures = []


def read(side, corner):
    path = Path(arguments.reports) / f"view_timing_{side}_{corner}.tsv"
    if not path.is_file():
        failures.append(f"missing {path}")
        return {}, {}
    rows = {}
    arrivals = {}
    for line in path.read_text().splitlines():
        if line.startswith("# mean clock arrival:"):
            values = line.split(":", 1)[1].split()
            arrivals = {values[index]: float(values[index + 1]) for index in range(0, len(values), 2)}
        elif line.startswith("#"):
            lines.append(f"{side} {corner}: {line[2:]}")
        else:
            fields = line.split("\t")
            if len(fields) != 6:
                failures.append(f"{path}: unreadable line {line!r}")
                continue
            port, direction, setup, setup_clock, hold, hold_clock = fields
            rows[port] = (direction, None if setup == "-" else float(setup), setup_clock,
                          None if hold == "-" else float(hold), hold_clock)
    if not rows:
        failures.append(f"{path} holds no port")
    return rows, arrivals


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def text(value):
    return "-" if value is None else f"{value:.3f}"


table = []
for corner in arguments.corners:
    flat, arrivals = read("flat", corner)
    model, _ = read("model", corner)
    if not flat or not model:
        continue
    if set(flat) != set(model):
        failures.append(f"{corner}: ports differ, flat only {sorted(set(flat) - set(model))}, model only {sorted(set(model) - set(flat))}")
    lines.append(f"{corner}: mean clock arrival at the registers {arrivals}")
    groups = {}
    for port in flat:
        if port in model:
            groups.setdefault(group_of(port), []).append(port)
    for group, ports in sorted(groups.items()):
        direction, _, setup_clock, _, hold_clock = flat[ports[0]]
        clock = setup_clock if setup_clock != "-" else hold_clock
        offset = 0.0
        for budget_clock, pattern in MEAN_BUDGETS.items():
            if re.fullmatch(pattern, group):
                if budget_clock not in arrivals:
                    failures.append(f"{corner}: no mean arrival of {budget_clock} in the flat report")
                offset = arrivals.get(budget_clock, 0.0)
        # An input's setup and an output's hold read the mean arrival worse in
        # the flat block, an input's hold and an output's setup better.
        sign = -1.0 if direction == "input" else 1.0
        figures = []
        for index, step in ((1, sign), (3, -sign)):
            flat_value = worst([flat[port][index] for port in ports])
            model_value = worst([model[port][index] for port in ports])
            expected = None if model_value is None else model_value + step * offset
            residual = None if flat_value is None or expected is None else flat_value - expected
            if (flat_value is None) != (model_value is None):
                failures.append(f"{corner} {group}: one side has no path ({text(flat_value)} flat, {text(model_value)} model)")
            figures += [flat_value, model_value, residual]
        table.append([corner, group, str(len(ports)), direction, clock, text(offset)] + [text(value) for value in figures])

header = ["corner", "ports", "n", "dir", "clock", "mean", "setup flat", "setup model", "residual", "hold flat", "hold model", "residual"]
widths = [max(len(row[column]) for row in [header] + table) for column in range(len(header))]
lines.append("")
lines += [" ".join(cell.rjust(width) if column >= 5 else cell.ljust(width) for column, (cell, width) in enumerate(zip(row, widths))) for row in [header] + table]
over = [row for row in table if any(value not in ("-",) and abs(float(value)) > LIMIT_NS for value in (row[8], row[11]))]
lines.append("")
lines.append(f"residuals over {LIMIT_NS * 1000:.0f} ps after the mean arrival: {len(over)} groups")
for row in over:
    lines.append(f"  {row[0]} {row[1]}: setup residual {row[8]}, hold residual {row[11]}")
for failure in failures:
    lines.append("FAIL " + failure)
lines.append("VIEW TIMING " + ("FAIL" if failures else "DONE"))
Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.report).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
