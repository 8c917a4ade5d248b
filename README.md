# Grenadine-FTR

Grenadine-FTR is the NR TRS fine-timing refiner of a small-cell sniffer chip. It captures both
TRS symbols of a slot on four antenna lanes, runs a shared memory-based 1,024-point FFT,
keeps phase-aligned, IIR-averaged channel estimates per tone, forms a combined delay profile
from a 256-point IFFT per lane, and reports a leading-edge timing offset and a frequency word
to the search block next to it. It is one flat block, `grenadine_ftr`, on IHP SG13G2 with a
117.5 MHz core clock and ten SRAM macros in an L-shaped outline.

![Routed layout of run r24](runs/layout.png)

`signoff` gives **SIGNOFF PASS** on r24, the layout of record, in a whole run from the project
folder with the locked limits compared (r24p, commit bd90f08). Setup and hold are met at every
corner in both modes (hold +0.048 ns at the fast corner), no pin is over a limit, and routing,
LVS, DRC, antennas, grid, power, IR drop, gatesim, equivalence, RTL match, structure and
crossings pass. The design is still **not signed off against every target**. The core clock's
skew is 0.872 ns against 0.8 ns by the project's clock-tree script with sign-off's parasitics,
and r24 was built from an earlier run's scan-chain database rather than from an empty build
folder. A clean build of the same flow (r24 repeat) matched r24 byte for byte up to global route
and was stopped at detailed routing.

The RTL, model and bench are complete at full size and pass `signoff`'s bench, coverage and
mutant checks. The layout goes through make from synthesis to GDS: eight scan chains starting on
`core_clk`, balanced clock trees, repair and a `shift` hold stage on the global routes, detailed
route with antenna rounds, and two ECO rounds on extracted parasitics that buffer slow and long
nets at their drivers and repair timing. The hand-off views of r24 are built by `make views`,
read back and released in `views/` (r25).

The skew is set by the memory clocks. The capture memories were clocked up to 0.74 ns ahead of
the latest register, while their reads, which end in registers clocked early, had only 0.03 to
0.71 ns of slack. Since aac3ede the tree delays each memory clock by its own read slack less
0.15 ns and balances the read registers to the top of a 0.45 ns window. On r24's placement that
gave 0.584 ns of skew at the tree stage against 0.732 ns, and met setup at global route (r26).
Detailed routing of that layout then stalled (r26, and r27 with rip-up rounds): every marker it
could not clear lay within 7 um of a capture memory's pin edge, where the memory grid's first
Metal5 strap stood only 4 um inside the edge. Since a673445 that strap stands 15 um inside the
pin edge in either orientation. r28, a clean `make flow` of a673445, gave 0.550 ns of skew at
the tree stage (2.032 to 2.539 ns at the registers). Its shift hold stage at global route then
repaired 674 hold misses that exist only without wire parasitics, because it read its routes from
a guide file; since c5f78f9 it routes the block again and saw 19 misses on the same database. r28
was restarted from that stage and had not reached detailed routing when this was written, so no
routed skew of the reworked tree has been measured yet. The comb update's multiplier, which
straddles the lower comb memory, leads the setup paths of every run, and a placement region for
it broke the clock tree in a trial (r26t). Every open item stands in
[signoff/pending](signoff/pending). Figures below name the run in [runs/](runs/README.rst) that
gave them.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Occasion length, one butterfly unit | at most 60,000 core cycles | 48,502 (worst of the workload run) | bench, r05 |
| Deskew for arrival offsets up to 16 samples | all lanes on one sample index | 0 samples of error (skews 0, 7, 16) | bench `test=skew` |
| Pin-to-capture latency over resets and clock phases | repeats within one core cycle | spread 0.89 cycles | bench `test=skew` |
| core_clk setup, slow corner, 5% OCV, 3% uncertainty | no negative slack | met at every corner in both modes (whole run); r23 -0.024 ns on 3 endpoints | r24p, r23 |
| Hold, slow and fast corners, 50 ps | no negative slack | met at every corner in both modes, worst +0.048 ns (fast; whole run) | r24p |
| Lane clocks insertion and skew | 1.5 ns and 0.5 ns | 0.83 ns and 0.25 ns worst lane (final database, own script with sign-off's SPEF) | r24p |
| core_clk insertion and skew | 3.0 ns and 0.8 ns | 2.58 ns and 0.87 ns (final database, own script with sign-off's SPEF); 0.550 ns skew at the tree stage of r28, not yet routed | r24p, r28 |
| hclk insertion and skew | 2.7 ns and 0.8 ns | 0.62 ns and 0.02 ns (final database, own script with sign-off's SPEF) | r24p |
| Gray bus, source flop to first synchroniser flop | 4.0 ns, spread 1.0 ns | 0.528 ns worst, 0.069 ns spread (12 buses, final layout, sign-off's SPEF) | r24p, own script |
| AHB-Lite, handoff and report budgets | 10.0 ns, 3.4 ns | constrained; sdc and constrained pass (whole run) | r24p |
| Slew, capacitance and fanout | Liberty's limits | met, every port buffered (whole run) | r24p |
| Starting utilisation | 53% | 53.0% of the L after the scan swap, 54.8% at global placement | r11 floorplan check |
| Static IR drop per rail | 3% | 0.11% worst rail (1.33 mV), at 41.2 mW from the workload | r24p |
| Die area | at most 5,457,000 um2 | 5,457,000 um2 (2,550 x 2,140 um box of the L) | r24p |
| Cells, buffers and ties aside | at most 93,000 (62,000 planned) | 79,796 (85,456 at synthesis, 7,133 flops) | r24p |
| Coverage, lines and branches | 90% | 98.6% and 97.9% | r24p |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 and 17 | r24p |
| Bench CPU time, eleven runs together | 40 s | 27.3 s | r15 |
| Routing | no overflow, no violation, no short | 0 overflow, router clean, no open or short | r24p |
| Antennas | none | none | r24p |
| DRC | clean, no waiver | clean (kit deck without the density rules, see below) | r24p |
| LVS | clean | matched | r24p |

The requirements' first estimate of about 31,000 cells came before the RTL. The first synthesis
gave 85,456 cells, 79,796 of them without buffers and ties, and 7,133 flops, and the planned size
was corrected from it to 62,000 cells with a ceiling of 93,000. The flops alone take 0.35 of the
1.06 mm2 of standard cells, and the area-mapped logic is built from small two-input cells (18,143
`nand2_1` and 8,917 `inv_1`). The outline follows the measured area.

DRC runs the kit's deck without its density rules. The block is delivered with filler cells and
no metal fill, because metal density and fill belong to the chip top, which fills the block
together with its neighbours. A density check on the block alone would judge a layout that the
top still changes.

`make views` has built the hand-off views of r24 (r25). They read back clean, two builds give the
same bytes, and the released abstract and Liberty models are committed in `views/`. The models
carry no on-chip variation, so the chip's sign-off times the block flat from its netlist and SPEF.
The integration notes give the pin order, the clock insertion and the port budgets for the top.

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
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `views/` | the released abstract and Liberty models, generated by `make views` from the final layout; sign-off checks that they equal a new build |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
