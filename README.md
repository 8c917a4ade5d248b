# Grenadine-FTR

Grenadine-FTR is the NR TRS fine-timing refiner of a small-cell sniffer chip. It captures both
TRS symbols of a slot on four antenna lanes, runs a shared memory-based 1,024-point FFT,
keeps phase-aligned, IIR-averaged channel estimates per tone, forms a combined delay profile
from a 256-point IFFT per lane, and reports a leading-edge timing offset and a frequency word
to the search block next to it. It is one flat block, `grenadine_ftr`, on IHP SG13G2 with a
117.5 MHz core clock and ten SRAM macros in an L-shaped outline.

![Placed layout](runs/layout.png)

The design is **not signed off**. The RTL, model and bench are complete at full size, and the
layout has reached detailed placement on the planned outline. Clock trees, scan chains,
routing, GDS and a whole `signoff` run are the next work. Figures below name the run in
[runs/](runs/README.rst) that gave them.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Occasion length, one butterfly unit | at most 60,000 core cycles | 48,502 (worst of the workload run) | bench, commit ecdad99 |
| Deskew for arrival offsets up to 16 samples | all lanes on one sample index | 0 samples of error (skews 0, 7, 16) | bench `test=skew` |
| Pin-to-capture latency over resets and clock phases | repeats within one core cycle | spread 0.89 cycles | bench `test=skew` |
| core_clk setup, slow corner, 5% OCV, 3% uncertainty | no negative slack | -0.053 ns at detailed placement (ideal clocks) | r03 |
| Hold, slow and fast corners, 50 ps | no negative slack | -0.229 ns before clock trees | r03 |
| Lane clocks insertion and skew | 1.5 ns and 0.5 ns | not measured (no clock tree yet) | |
| core_clk insertion and skew | 3.0 ns and 0.8 ns | not measured | |
| hclk insertion and skew | 2.7 ns and 0.8 ns | not measured | |
| Gray bus, source flop to first synchroniser flop | 4.0 ns, spread 1.0 ns | bounded by `set_max_delay 4.0`; not measured on a layout | |
| AHB-Lite, handoff and report budgets | 10.0 ns, 3.4 ns | constrained; met at placement | r03 |
| Starting utilisation | 53% | 67.4% of the L on the planned outline; the outline is being set again from synthesis | r03 |
| Static IR drop per rail | 3% | not run | |
| Cells | about 31,000 (locked ceiling 62,000) | 58,818 (plain recipe), 85,458 (flow recipe) | r01 |
| Coverage, lines and branches | 90% | 98.2% and 97.7% | r04 |
| Mutants caught, all and control | 85% and 70% | 70% and 65% | r04 |
| DRC and LVS | clean | not run | |

The 31,000-cell figure of the requirements is an estimate. The design's flip-flops alone
(7,132, or 0.35 mm2 before scan) exceed what the estimate allowed, and the locked limit of
62,000 cells is a ceiling set at twice the estimate, so the outline follows the measured area.

## Tools

The project needs the installed `signoff` command (its sign-off), Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, and the IHP
SG13G2 PDK under `$PDK_ROOT` with the OpenROAD flow's platform files under `$FLOW_HOME`. Only
`SIGNOFF PASS` from `signoff` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command of `.ci/run`: the bench, coverage and mutants through `signoff`, the flow to global placement with its checks, and `signoff --early` on the placed database |
| `make flow` | synthesis to detailed placement with timing of `func` and `shift` at both corners, congestion, the floorplan check and a layout picture |
| `make model` | the model's own checks and the case generator's comparison with `tests/cases/` |
| `make bench` | `signoff run --only lock,design,bench` |

The build folder is `build/`. Each flow stage saves a database and runs again only when the
content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level bench, four-state check, clock-gate simulation model |
| `model/` | bit-exact reference model and the generators of `tests/cases/` and `rtl/sincos_rom.sv` |
| `tests/` | bench vectors (`cases/`) and unit benches (`unit/`) |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | Tcl flow library and the block's setup, floorplan, grid and clock files |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
