# Grenadine-FTR

Grenadine-FTR is the NR TRS fine-timing refiner of a small-cell sniffer chip. It captures both
TRS symbols of a slot on four antenna lanes, runs a shared memory-based 1,024-point FFT,
keeps phase-aligned, IIR-averaged channel estimates per tone, forms a combined delay profile
from a 256-point IFFT per lane, and reports a leading-edge timing offset and a frequency word
to the search block next to it. It is one flat block, `grenadine_ftr`, on IHP SG13G2 with a
117.5 MHz core clock and ten SRAM macros in an L-shaped outline.

![Routed layout of run r29](runs/layout.png)

The layout of record is r29, released as 1.1. `make signoff` gives **SIGNOFF PASS** on it from
the project folder with the locked limits and the locked testbench compared (r29s, commit
a9b3e9e, recorded in [runs/signoff.csv](runs/signoff.csv)), and so does the release run with the
release bars (r29r, commit e2deb3a). Setup is met before the ECO
rounds (worst register +0.175 ns on the extracted route at the slow corner) and at sign-off
(+0.169 ns), and hold at every corner (+0.054 ns at fast). The project's own checks pass on the
same layout: the four-state check, the scan shift simulation, every clock tree within its
insertion and skew targets (core_clk 0.720 ns of skew against 0.8 ns), the Gray buses, the
GDS check, the spare cells and the bench figures. Every requirement target is met. Release 1.0
(r28) stays buildable from its commit, edfa94c, and its section below is kept. Figures name the
run in [runs/](runs/README.rst) and the commit that gave them.

## Targets and results

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Occasion length, one butterfly unit | at most 60,000 core cycles | 48,503 (worst of the workload run, `EDGE_WINDOW` 32) | r29s (bench), a9b3e9e |
| Deskew for arrival offsets up to 16 samples | all lanes on one sample index | 0 samples of error (skews 0, 7, 16) | r29s (bench `test=skew`), a9b3e9e |
| Pin-to-capture latency over resets and clock phases | repeats within one core cycle | spread 0.891 cycles | r29s (bench `test=skew`), a9b3e9e |
| core_clk setup, slow corner, 5% OCV, 3% uncertainty | no negative slack | met at every corner in both modes, worst register +0.169 ns (func slow) | r29s, a9b3e9e |
| Hold, slow and fast corners, 50 ps | no negative slack | met at every corner in both modes, worst +0.054 ns (fast) | r29s, a9b3e9e |
| Lane clocks insertion and skew | 1.5 ns and 0.5 ns | 0.806 ns and 0.225 ns worst lane (final database, own script with sign-off's SPEF) | r29s, a9b3e9e |
| core_clk insertion and skew | 3.0 ns and 0.8 ns | 2.630 ns and 0.720 ns (final database, own script with sign-off's SPEF) | r29s, a9b3e9e |
| hclk insertion and skew | 2.7 ns and 0.8 ns | 0.622 ns and 0.135 ns (final database, own script with sign-off's SPEF) | r29s, a9b3e9e |
| Gray bus, source flop to first synchroniser flop | 4.0 ns, spread 1.0 ns | 0.536 ns worst, 0.107 ns spread (12 buses, final layout, sign-off's SPEF) | r29s (own script), a9b3e9e |
| AHB-Lite, handoff and report budgets | 10.0 ns, 3.4 ns | constrained; sdc and constrained pass | r29s, a9b3e9e |
| Slew, capacitance and fanout | Liberty's limits | met, every port buffered | r29s, a9b3e9e |
| Starting utilisation | 53% | 52.9% of the L after the scan swap, 54.4% at global placement | r29y (floorplan check), e651b8e |
| Static IR drop per rail | 3% | 0.100% worst rail (1.20 mV, VDD), at 42.3 mW from the workload | r29s, a9b3e9e |
| Die area | at most 5,457,000 um2 | 5,457,000 um2 (2,550 x 2,140 um box of the L) | r29s, a9b3e9e |
| Cells, buffers and ties aside | at most 93,000 (62,000 planned) | 78,471 (83,858 at synthesis, 7,245 registers) | r29s, a9b3e9e |
| Coverage, lines and branches | 90% | 98.6% and 97.9% | r29s, a9b3e9e |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 and 17 | r29s, a9b3e9e |
| Bench CPU time, eleven runs together | 40 s | 27.3 s | r15, 6e3212f |
| Routing | no overflow, no violation, no short | 0 overflow, router clean, no open or short | r29s, a9b3e9e |
| Antennas | none | none | r29s, a9b3e9e |
| DRC | clean, no waiver | clean (kit deck without the density rules, see below) | r29s, a9b3e9e |
| LVS | clean | matched | r29s, a9b3e9e |

The requirements' first estimate of about 31,000 cells came before the RTL. The first synthesis
gave 85,456 cells, 79,796 of them without buffers and ties, and 7,133 flops, and the planned size
was corrected from it to 62,000 cells with a ceiling of 93,000. The flops alone take 0.35 of the
1.06 mm2 of standard cells, and the area-mapped logic is built from small two-input cells (18,143
`nand2_1` and 8,917 `inv_1`). The outline follows the measured area.

DRC runs the kit's deck without its density rules. The block is delivered with filler cells and
no metal fill, because metal density and fill belong to the chip top, which fills the block
together with its neighbours. A density check on the block alone would judge a layout that the
top still changes.

`make views` has built the hand-off views of r29. They read back clean (`make check-views`), and the
released abstract and Liberty models are committed in `views/`; r25 showed that two builds of the
views give the same bytes. The models carry no on-chip variation, so the chip's sign-off times the
block flat from its netlist and SPEF. The integration notes give the pin order, the clock insertion
and the port budgets for the top.

## Closed and open

Closed: every requirement target above, in r29s. The RTL, model and bench are complete at full
size and pass `signoff`'s bench, coverage and mutant checks with the locked testbench. The layout
goes through make from synthesis to GDS: eight scan chains starting on `core_clk`, balanced clock
trees, repair and a `shift` hold stage on the global routes, detailed route with antenna rounds,
and two ECO rounds on extracted parasitics. r29 was built from an empty folder in one go (9,174 s
of flow stages), its views were committed, and `make signoff` at that commit reused its stages by
content hash.

Release 1.1 closes the comb update's setup class before the ECO rounds. On r28 the route read
1.5 ns worse than global route, because the estimate took Metal5 at 0.086 fF/um where extraction
gives 0.193 fF/um (Grenadine-FTR design review, row R31), and the multiplier's pre-adders and
products shared one cycle (row R25). r29 registers the pre-adders and corrects the estimate. Its
worst 100 endpoints agree with the extracted route within 0.2 ns (mean -0.024 ns), the extracted
route meets setup before the ECO with +0.175 ns on the worst register, and the ECO rounds repair
only hold, slew and capacitance (64 hold buffers, 14 driver buffers). Sign-off's worst register
path is +0.169 ns (1.0: +0.027 ns). 81 spare-cell groups are kept to the final database. The
integration notes carry r29's figures throughout: scan chains, spare cells, IR-drop share, the
models' clock insertion over both edges (row R40), mean arrivals, model residuals and the reset
margin, from r29's views against r29s's layout and parasitics. A second build from an empty
folder (r29x) gave every stage database, the GDS and every view byte for byte equal to r29's;
it was stopped once in its route stage and resumed there by content hash at the release commit
(r29's record, section Second build).

Open, none of them a requirement target:

- The core tree read 0.720 ns of skew on the final database (0.702 ns at the tree stage),
  within the 0.8 ns target but over the 0.66 ns to which we hold the tree stage. The east capture
  memories' reads set its bottom: with the corrected estimate they have 0.23 to 0.27 ns at the
  tree stage and take no lead at a read margin of 0.15 ns. Margins of 0.05 and 0.10 ns gave
  0.593 and 0.602 ns at the tree stage (trials r29e and r29f), both with the worst read at
  0.111 ns there. r29f, routed through the ECO rounds, ended at 0.680 ns of skew with the worst
  register at +0.004 ns before the ECO and +0.051 ns at sign-off's slack check, missing both
  setup aims (+0.05 and +0.10 ns), so release 1.1 keeps r29. The best tree-stage figure is
  0.593 ns (r29e); what limits it is the east capture memories' read slack (row R38).
- The multiplier is not fenced beside the comb memories' read ports. A fence there raised the
  tree's latest register before balancing from 2.88 to 3.01 ns (r29b). Its output registers, 23
  cells, stand in the comb channel beside the rotation that they feed (row R32).
- The mutant survivors in `signoff`'s check are within its bars (28 of 30 and
  17 of 20 caught) and listed in the run's report. None lies in the new logic.

## RTL freeze

The RTL is frozen as of commit ca018ef. After freeze, an RTL change needs a reason from a report,
a review or a failing test. One change has been made since: the register stage after the comb
update's pre-adders (54f6a94), for the setup class of row R25 of the Grenadine-FTR design review.
It adds one cycle to the comb passes of each lane and keeps the comb loop at four cycles.

The outline follows from the areas measured after the scan swap in run r11:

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

## Release 1.1

Release 1.1 is r29 at commit e2deb3a. `make signoff` passed on it with `--record` (r29s, at
a9b3e9e), and the release run, `signoff run --release` with the release bars and that record,
gave SIGNOFF PASS with 31 checks passed in 1,749 s (r29r). Changes from 1.0, each for the reason
given:

| Change | Reason | Figure, run |
|---|---|---|
| Register stage after the comb multiplier's pre-adders; the update's comb read one cycle later, the loop still four cycles | the comb update's multiplier class led setup at -1.65 ns on r28's extracted route | comb update's worst path +0.483 ns before the ECO, r29 |
| Global-route timing takes Metal5 at 0.193 fF/um and each corner's extraction factor | the kit's 0.086 fF/um put 744 nets at under half their extracted capacitance | worst 100 within 0.2 ns of the route, mean -0.024 ns, r29 |
| Balancing chains never pass the latest register; read registers behind their memory move to its pins | the tree's top rose with each round and a split comb read branch set it at 3.05 ns | tree stage 2.204 to 2.708 ns, r29 |
| 81 spare-cell groups after global placement | a metal-only fix had nothing to use | 972 spares kept to the final database, r29s |
| Comb update unit test of 1 to 5 tones and two assertions on the loop at the macro ports | the locked cases meet no forwarding distance of 4 or 5 | 38 runs, six mutants rejected |

Setup before the ECO rounds +0.175 ns (aim +0.05 ns) and at sign-off +0.169 ns (aim
+0.10 ns), hold +0.054 ns at the fast corner, IR drop 0.100% at 42.3 mW (r29s). The views
were rebuilt from r29 (`make views`), read back clean (`make check-views`), timed against the flat
block (`make view-timing`) and committed in `views/`; the abstract and the pin order are unchanged
from 1.0.

r29 was built from an empty folder in one go, with 9,174 s of flow stages and 956 s of reports
and views, beside trials that shared the machine. The second build r29x gave the same files byte
for byte, with 8,011 s of flow stages (route 3,251 s). `make signoff` then took 5,987 s on r29's
stages (r29s, DRC 5,096 s with the kit's extra rules) and the release run 1,749 s (r29r). For
comparison, 1.0's whole `make signoff` from an empty folder took 9,690 s alone (r28b).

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
| `make spare-cells` | lists every spare cell of the final database by name, kind and place, and fails if one is missing, untied, unplaced or has the wrong dont_touch |
| `make signoff` | `make flow`, `make views`, the whole `signoff` run and the project's own checks (four-state check, scan shift, clock trees, Gray buses, GDS, spare cells, bench figures); `SIGNOFF_FLAGS=--record` writes the run's figures to runs/signoff.csv, `OWN_CORES` sets the cores of the run (8) |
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
