# Grenadine-FTR

Grenadine-FTR is the NR TRS fine-timing refiner of a small-cell sniffer chip. It captures both
TRS symbols of a slot on four antenna lanes, runs a shared memory-based 1,024-point FFT,
keeps phase-aligned, IIR-averaged channel estimates per tone, forms a combined delay profile
from a 256-point IFFT per lane, and reports a leading-edge timing offset and a frequency word
to the search block next to it. It is one flat block, `grenadine_ftr`, on IHP SG13G2 with a
117.5 MHz core clock and ten SRAM macros in an L-shaped outline.

![Routed layout of run r28](runs/layout.png)

Release 1.0 is r28, signed off. `signoff` gives **SIGNOFF PASS** on it in a whole `make signoff`
run from the project folder with the locked limits compared (r28s, commit 1832333, recorded in
[runs/signoff.csv](runs/signoff.csv)), and again in the release run with the release bars and the
record compared (r28r, commit edfa94c). Setup and hold are met at every corner in both modes
(worst register setup +0.027 ns at the slow corner, hold +0.049 ns at the fast corner), no pin is
over a limit, and routing, LVS, DRC, antennas, grid, power, IR drop, gatesim, equivalence, RTL
match, structure and crossings pass. The project's own checks pass on the same layout: the
four-state check, the scan shift simulation, every clock tree within its insertion and skew
targets (core_clk 0.676 ns of skew against 0.8 ns), the Gray buses, the GDS check and the bench
figures. Every requirement target is met. Figures below name the run in
[runs/](runs/README.rst) and the commit that gave them.

## Targets and results

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Occasion length, one butterfly unit | at most 60,000 core cycles | 48,502 (worst of the workload run) | r28s (bench), 1832333 |
| Deskew for arrival offsets up to 16 samples | all lanes on one sample index | 0 samples of error (skews 0, 7, 16) | r28s (bench `test=skew`), 1832333 |
| Pin-to-capture latency over resets and clock phases | repeats within one core cycle | spread 0.891 cycles | r28s (bench `test=skew`), 1832333 |
| core_clk setup, slow corner, 5% OCV, 3% uncertainty | no negative slack | met at every corner in both modes, worst register +0.027 ns (func slow) | r28s, 1832333 |
| Hold, slow and fast corners, 50 ps | no negative slack | met at every corner in both modes, worst +0.049 ns (fast) | r28s, 1832333 |
| Lane clocks insertion and skew | 1.5 ns and 0.5 ns | 0.858 ns and 0.265 ns worst lane (final database, own script with sign-off's SPEF) | r28s, 1832333 |
| core_clk insertion and skew | 3.0 ns and 0.8 ns | 2.541 ns and 0.676 ns (final database, own script with sign-off's SPEF) | r28s, 1832333 |
| hclk insertion and skew | 2.7 ns and 0.8 ns | 0.611 ns and 0.023 ns (final database, own script with sign-off's SPEF) | r28s, 1832333 |
| Gray bus, source flop to first synchroniser flop | 4.0 ns, spread 1.0 ns | 0.539 ns worst, 0.085 ns spread (12 buses, final layout, sign-off's SPEF) | r28s (own script), 1832333 |
| AHB-Lite, handoff and report budgets | 10.0 ns, 3.4 ns | constrained; sdc and constrained pass | r28s, 1832333 |
| Slew, capacitance and fanout | Liberty's limits | met, every port buffered | r28s, 1832333 |
| Starting utilisation | 53% | 53.0% of the L after the scan swap, 54.8% at global placement | r11 (floorplan check), 14983ab |
| Static IR drop per rail | 3% | 0.088% worst rail (1.06 mV), at 41.5 mW from the workload | r28s, 1832333 |
| Die area | at most 5,457,000 um2 | 5,457,000 um2 (2,550 x 2,140 um box of the L) | r28s, 1832333 |
| Cells, buffers and ties aside | at most 93,000 (62,000 planned) | 79,796 (85,456 at synthesis, 7,133 flops) | r28s, 1832333 |
| Coverage, lines and branches | 90% | 98.6% and 97.9% | r28s, 1832333 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 and 17 | r28s, 1832333 |
| Bench CPU time, eleven runs together | 40 s | 27.3 s | r15, 6e3212f |
| Routing | no overflow, no violation, no short | 0 overflow, router clean, no open or short | r28s, 1832333 |
| Antennas | none | none | r28s, 1832333 |
| DRC | clean, no waiver | clean (kit deck without the density rules, see below) | r28s, 1832333 |
| LVS | clean | matched | r28s, 1832333 |

The requirements' first estimate of about 31,000 cells came before the RTL. The first synthesis
gave 85,456 cells, 79,796 of them without buffers and ties, and 7,133 flops, and the planned size
was corrected from it to 62,000 cells with a ceiling of 93,000. The flops alone take 0.35 of the
1.06 mm2 of standard cells, and the area-mapped logic is built from small two-input cells (18,143
`nand2_1` and 8,917 `inv_1`). The outline follows the measured area.

DRC runs the kit's deck without its density rules. The block is delivered with filler cells and
no metal fill, because metal density and fill belong to the chip top, which fills the block
together with its neighbours. A density check on the block alone would judge a layout that the
top still changes.

`make views` has built the hand-off views of r28. They read back clean (`make check-views`), and the
released abstract and Liberty models are committed in `views/`; r25 showed that two builds of the
views give the same bytes. The models carry no on-chip variation, so the chip's sign-off times the
block flat from its netlist and SPEF. The integration notes give the pin order, the clock insertion
and the port budgets for the top.

## Closed and open

Closed: every requirement target above, in r28s and r28r. The RTL, model and bench are complete at
full size and pass `signoff`'s bench, coverage and mutant checks. The layout goes through make from
synthesis to GDS: eight scan chains starting on `core_clk`, balanced clock trees, repair and a
`shift` hold stage on the global routes, detailed route with antenna rounds, and two ECO rounds on
extracted parasitics that buffer slow and long nets at their drivers and repair timing. The hand-off
views of r28 are built by `make views`, read back and released in `views/`.

The skew was set by the memory clocks. Up to r24 the capture memories were clocked up to 0.74 ns
ahead of the latest register, while their reads, which end in registers clocked early, had only
0.03 to 0.71 ns of slack, and r24 read 0.872 ns. Since aac3ede the tree delays each memory clock
by its own read slack less 0.15 ns and balances the read registers to the top of a 0.45 ns
window (r26). Detailed routing of that layout then stalled at the capture memories' pin edges,
where the memory grid's first Metal5 strap stood only 4 um inside the edge (r26, r27). Since
a673445 that strap stands 15 um inside the pin edge, and r28 routed to zero markers in six
passes. Its skew was 0.550 ns at the tree stage and 0.676 ns on the final database.

Open, none of them a requirement target:

- No run has yet gone from an empty build folder to SIGNOFF PASS in one go. r28 was built from an
  empty folder but restarted once from its shift hold stage after that stage's script changed,
  and r28s and r28r reused its stages by their content hashes. A clean clone of 1832333 with an
  empty build folder (U) repeated r28's files byte for byte from synthesis to the routed
  database (route stage, 5,006 s beside other runs); it was in the ECO rounds when this was
  written, so the ECO, GDS and view stages of a clean build have not been compared.
- The comb update's multiplier leads setup before the ECO rounds (-0.09 ns at global route, and
  -1.65 ns on the extracted route, where one operand multiplexer gate drives 0.27 and 0.25 pF
  nets from single-drive cells). The ECO's driver buffers close it, and sign-off's worst register
  path is a memory read at +0.027 ns. The aim of 0.05 ns before the ECO is not met; a register
  stage in the multiplier is the fix (Grenadine-FTR design review, row R25).
- A whole `make signoff` took about 4.9 hours on r28 and r28s (10,539 s of flow stages, 877 s of
  reports and views, 4,920 s of sign-off, 19 minutes of own checks), against about four hours
  aimed at. The same sign-off run took 2,464 s in r28r, so a run alone is nearer 4.2 hours.
  Detailed routing with its three antenna rounds is 4,170 s of it.
- Two mutants of all and three of control survive in `signoff`'s mutant check, over its bars
  (28 of 30 and 17 of 20 caught); they are listed in the run's report.

## RTL freeze

The RTL is frozen as of commit ca018ef. After freeze, an RTL change needs a reason from a report,
a review or a failing test. The outline follows from the areas measured after the scan swap in
run r11:

| Item | Area |
|---|---|
| Standard cells (79,798 after the scan swap, before placement buffers) | 1.093 mm2 |
| Macros (eight `RM_IHPSG13_1P_512x64_c2_bm_bist` at 784.48 x 191.34 um, two `RM_IHPSG13_2P_512x32_c2_bm_bist` at 685.49 x 219.77 um) | 1.502 mm2 |
| L at 53% utilisation | 4.897 mm2 |

The outline is a bounding box of 2,550 x 2,140 um with a notch of 800 x 700 um in its north-east
corner (x 1,750 to 2,550 um, y 1,440 to 2,140 um), which gives 53.0% over the L. Placement
buffers and tie cells take it to 54.8% at global placement.

## Tools

The project needs the installed `signoff` command (its sign-off), Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, and the IHP
SG13G2 PDK under `$PDK_ROOT` with the OpenROAD flow's platform files under `$FLOW_HOME`. Only
`SIGNOFF PASS` from `signoff` counts as signed off.

## Release 1.0

Release 1.0 is commit edfa94c, judged by `signoff run signoff/grenadine_ftr.toml --release` (run
r28r, [record](runs/r28r_release.rst)): SIGNOFF PASS, 31 checks passed with the release bars and the
record compared, nothing open. The layout is r28 and its committed views are those of 1832333. `make
views` after `make signoff` builds every view of it from a clean checkout (GDS, abstract, Liberty,
netlists, SPEF, SDC); the Grenadine-FTR integration notes give the top what it needs from them.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command of `.ci/run`: the bench, coverage and mutants through `signoff`, the flow to global placement with its checks, and `signoff --early` on the placed database |
| `make flow` | the layout from synthesis to GDS, with timing of `func` and `shift` at both corners and the floorplan check |
| `make views` | the hand-off views in `build/flow/views/`: abstract LEF with the L on the overlap layer, Liberty for `func` at three corners and `shift` at two, SPEF for each corner, netlist with and without supplies, SDC and GDS |
| `make release-views` | copies the abstract and the Liberty models into `views/` to be committed |
| `make check-views` | reads every view back as the chip top does (abstract, GDS labels, models, netlists, SPEF) and checks the pin order in the integration notes |
| `make view-timing` | times each `func` model in a wrapper top against the flat block with sign-off's SPEF, port by port at slow and fast |
| `make pin-order` | writes the pin order by edge from the released abstract into `doc/pin_order.rst` |
| `make signoff` | `make flow`, `make views`, the whole `signoff` run and the project's own checks (four-state check, scan shift, clock trees, Gray buses, GDS, bench figures); `SIGNOFF_FLAGS=--record` writes the run's figures to runs/signoff.csv, `OWN_CORES` sets the cores of the run (8) |
| `make model` | the model's own checks and the case generator's comparison with `tests/cases/` |
| `make bench` | `signoff run --only lock,design,bench` |

The build folder is `build/`. Each flow stage saves a database and runs again only when the
content of its inputs changes. Synthesis maps the generic netlist in a second Yosys session, read
from RTLIL, because mapping in the elaborating session named the cells differently from run to run
and so moved the placement. Two runs in different folders then gave the same netlist.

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
| `signoff/` | sign-off configuration and locked limits; the pending list of open misses when there is one |
| `views/` | the released abstract and Liberty models, generated by `make views` from the final layout; sign-off checks that they equal a new build |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
