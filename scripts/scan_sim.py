import argparse
import math
import os
import re
import subprocess
import sys
from pathlib import Path

CHAINS = 8
TIME_LIMIT = 3600

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default="build/flow/final.v")
parser.add_argument("--chains", default="build/flow/reports/scan_chains.txt")
parser.add_argument("--out", default="build/own/scan")
parser.add_argument("--report", default="build/own/scan_sim.txt")
arguments = parser.parse_args()

out = Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)
lines = []


def finish(passed, reason=""):
    if reason:
        lines.append(reason)
    lines.append("SCAN SHIFT " + ("PASS" if passed else "FAIL"))
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if passed else 1)


for path in (arguments.netlist, arguments.chains):
    if not Path(path).is_file():
        finish(False, f"missing input {path}")

# CHAIN DESCRIPTION
# Each chain lists its flops in shift order with their clock port and edge,
# and a lockup latch wherever the clock changes. Any other line is an error.
header = re.compile(r"chain (\d+): scan_in\[(\d+)\] to scan_out\[(\d+)\], (\d+) flops$")
lockup = re.compile(r"  lockup (\S+), open while (\S+|the clock pin) of (\S+) is low$")
flop = re.compile(r"  +(\d+) (\S+) \((\S+) (rise|fall)\)$")
chains = {}
current = None
for number, line in enumerate(Path(arguments.chains).read_text().splitlines(), 1):
    if match := header.match(line):
        index, port_in, port_out, count = map(int, match.groups())
        if not index == port_in == port_out or index in chains:
            finish(False, f"{arguments.chains}:{number}: chain {index} has ports {port_in} and {port_out}, or comes twice")
        current = chains[index] = {"count": count, "elements": []}
    elif current is not None and (match := lockup.match(line)):
        elements = current["elements"]
        if not elements or elements[-1][0] != "flop":
            finish(False, f"{arguments.chains}:{number}: lockup {match.group(1)} does not follow a flop")
        elements.append(("lockup", match.group(1), match.group(3), number))
    elif current is not None and (match := flop.match(line)):
        position, name, port, edge = match.groups()
        elements = current["elements"]
        flops = [element for element in elements if element[0] == "flop"]
        if int(position) != len(flops):
            finish(False, f"{arguments.chains}:{number}: flop at position {position} after {len(flops)} flops")
        if elements and elements[-1][0] == "lockup" and elements[-1][2] not in (flops[-1][1], name):
            finish(False, f"{arguments.chains}:{elements[-1][3]}: lockup {elements[-1][1]} is clocked by neither flop beside it")
        elements.append(("flop", name, port, edge))
    elif line.strip() == "":
        current = None
    else:
        finish(False, f"{arguments.chains}:{number}: cannot read: {line}")

if sorted(chains) != list(range(CHAINS)):
    finish(False, f"chains {sorted(chains)} found, 0 to {CHAINS - 1} expected")

# LATENCY
# Times count in half cycles of the shared clock, with rising edges on even
# counts. A flop takes a bit at its first edge after the bit arrives. A lockup
# latch on the clock of the flop before it closes on that flop's edge and opens
# half a cycle later, so the flop after it takes the bit no sooner than that.
# A latch on the clock of the flop after it delays nothing. scan_in changes
# just after a rising edge and scan_out is read just after one.
latencies = []
for index in range(CHAINS):
    chain = chains[index]
    flops = [element for element in chain["elements"] if element[0] == "flop"]
    if len(flops) != chain["count"] or not flops:
        finish(False, f"chain {index} lists {len(flops)} flops and announces {chain['count']}")
    if chain["elements"][-1][0] != "flop":
        finish(False, f"chain {index} ends on a lockup latch")
    time = 0
    earliest = 0
    previous = None
    for element in chain["elements"]:
        if element[0] == "lockup":
            if element[2] == previous:
                earliest = time + 1
            continue
        previous = element[1]
        parity = 0 if element[3] == "rise" else 1
        time = earliest + 1
        if time % 2 != parity:
            time += 1
        earliest = time
    latencies.append(math.ceil(time / 2))
    lines.append(f"chain {index}: {len(flops)} flops, "
                 f"{sum(1 for element in chain['elements'] if element[0] == 'lockup')} lockup latches, latency {latencies[-1]} cycles")

# DESIGN INSTANCE
# Ports are read from the netlist's declarations, as buses or as single bits.
netlist = Path(arguments.netlist).read_text()
module = re.search(r"^module grenadine_ftr\b(.*?)^endmodule", netlist, re.M | re.S)
if not module:
    finish(False, f"{arguments.netlist} holds no module grenadine_ftr")
declaration = re.compile(r"(?:^|(?<=;))\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\]\s+)?([^;]+);", re.M)
clocks = {"core_clk", "hclk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"}
held_high = {"core_rst_n", "hresetn", "test_mode", "scan_en"}
connections = []
seen = set()
ports = [(direction, name.strip()) for direction, width, names in declaration.findall(module.group(1))
         for name in names.split(",")]
for direction, name in ports:
    plain = name.lstrip("\\")
    base = re.sub(r"\[\d+\]$", "", plain)
    if direction == "inout":
        finish(False, f"port {plain} is an inout")
    seen.add(base)
    if base in ("scan_in", "scan_out"):
        value = plain
    elif direction == "output":
        value = ""
    elif base in clocks:
        value = "clock"
    elif base in held_high:
        value = "1'b1"
    else:
        value = "'0"
    port = name + " " if name.startswith("\\") else name
    connections.append(f"        .{port}({value})")
missing = (clocks | held_high | {"scan_in", "scan_out"}) - seen
if missing:
    finish(False, f"the netlist lacks the ports {sorted(missing)}")
(out / "scan_dut.svh").write_text("    grenadine_ftr dut (\n" + ",\n".join(connections) + "\n    );\n")

(out / "scan_latency.svh").write_text(
    f"localparam int LATENCY [8] = '{{{', '.join(map(str, latencies))}}};\n"
    f"localparam int LONGEST = {max(latencies)};\n")

# CELL MODELS
# Functional models come from the kit's Liberty. The scan clock gate has no
# function there and takes its own model, and the memories are empty shells,
# since no memory output reaches a chain in shift.
platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"
memories = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]
script = f"read_liberty -ignore_miss_func {platform}/lib/sg13g2_stdcell_typ_1p20V_25C.lib; "
script += "".join(f"read_liberty -lib {sram}/{memory}_typ_1p20V_25C.lib; " for memory in memories)
script += f"write_verilog -noattr {out}/cells.v; write_verilog -noattr -blackboxes {out}/memories.v"


def run(command, log):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        finish(False, f"{command[0]} ran past {TIME_LIMIT} s")
    Path(log).write_text(result.stdout)
    if result.returncode != 0:
        finish(False, f"{command[0]} failed with {result.returncode}, see {log}:\n" + "\n".join(result.stdout.splitlines()[-15:]))
    return result.stdout


run(["yosys", "-q", "-p", script], out / "cells.log")

# Flop and latch outputs switch 0.1 ns after the edge, so a zero-delay clock
# tree settles first and every element takes the bit from before the edge, as
# it does once hold is met. Without this, bits race through lockup latches.
cells = (out / "cells.v").read_text()
cells, delayed = re.subn(r"^  assign (Q|Q_N) = (IQN?);$", r"  assign #0.1 \1 = \2;", cells, flags=re.M)
if not delayed:
    finish(False, "no flop or latch output found in the cell models")
(out / "cells.v").write_text("`timescale 1ns / 1ps\n" + cells)

# SIMULATION
run(["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
     "--Mdir", str(out / "obj"), f"-I{out}", "tb/scan/scan_tb.sv", "tb/cells/sg13g2_slgcp_1.v", str(out / "cells.v"),
     str(out / "memories.v"), arguments.netlist], out / "build.log")
log = run([str(out / "obj" / "Vscan_tb")], out / "sim.log")
lines.extend(line for line in log.splitlines() if line.startswith("chain "))
finish("SCAN SHIFT PASS" in log.splitlines() and "SCAN SHIFT FAIL" not in log)
