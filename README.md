# Dumai-MPE

Dumai-MPE is a 16-lane gray-scale morphology coprocessor chip in IHP SG13G2. It
takes tiles of up to 128 x 128 8-bit pixels from a camera on a 16-bit
source-synchronous port, holds them in twelve 512 x 64 SRAMs, runs a programmed
series of erosion, dilation, thick-gradient and geodesic-reconstruction passes
at 16 pixels a cycle, and returns the result on a matching port. The core runs
at 116 MHz, the pixel ports at 58 MHz, the SPI register target and the memory
BIST test access port at 10 MHz. The chip has 70 pads and is implemented as one
flat level, `dumai_mpe`.

![Routed design](doc/layout_final.png)

The picture shows the final database of the first full pass (`FLOW_STAGE=final
flow/picture.tcl` and `flow/picture.py`): pads in green, SRAMs in blue with
their Metal5 straps, standard cells in red, signal wiring in blue-grey, and
the TopMetal grid. `doc/layout_place.png` shows the placed design.

## Status

The design is **not signed off**. A first full pass has taken it from RTL to
a sealed, filled GDS (run final-01 in `runs/`): scan chains stitched, clock
trees built, routed with no DRC violation from the router, filler, seal ring
and metal and active fill, and the hand-off views. The sign-off command has
run on that pass, and its misses are listed below and in `signoff/pending`.
The main miss is timing: the flow's wire estimates carry half the
capacitance per micron that extraction finds, so long nets were sized for
half their load and setup misses by 8.82 ns at the slow corner once the
routed database is extracted.

The figures come from the flow at commit `4de14d0` with the final stage of
`f461842` before its name flattening, which was added after the run (the
final database is taken from the routed stage, since the ECO stage stopped
in global routing), and from the sign-off runs named in the last column. The RTL is frozen at `aeb59fe` (see
below). `make ci` on a clean clone of `4fa92ef` with an empty HOME ended
with `7 passed, 0 failed` in 16 minutes.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, every mode | 116 MHz, slack >= 0 at slow and fast | **missed**: setup -8.82 ns in `func` and `bist` at slow (1,613 endpoints), -1.30 ns at typical; `shift` setup -0.98 ns (scan_en to the SPI output flop) and hold -0.11 ns (31 endpoints); recovery -0.04 ns; hold met in `func` and `bist` | `signoff --only slack`, final-01 |
| Full-tile pass | <= 1,040 cycles at 16 lanes | 1,040 (in place), 1,032 (reconstruction) | `signoff --only bench`, `test=workload` |
| Lanes | 8 to 16 | 16 | `FIGURE lanes` |
| Cells | about 30,000 planned | 51,006 cells in the synthesized netlist (sign-off figure `synth_cells`), 9,600 flops, 158 clock gates | `signoff --only size` |
| Utilization | 52 % | 53.8 % final: 1,142,200 um2 of cells and 1,801,200 um2 of macros in a core of 3,199.68 x 1,708.56 um; die 3,950.40 x 2,450 um | sign-off figures, final-01 |
| Clock insertion and skew | <= 3.5 ns, <= 0.7 ns, routed | **missed** at slow: 3.108 to 4.073 ns, skew 0.965 ns; typical 2.012 to 2.681 ns, 0.669 ns; fast 1.390 to 1.882 ns, 0.492 ns | `make route_report`, extracted, final-01 |
| Idle power | <= 15 % of full load | 11.70 % (8.76 of 74.85 mW core power, typical corner, routed netlist with its SPEF) | `scripts/power_ratio.sh`, final-01b |
| Partial-load power | <= 30 % of full load | 24.34 % (18.22 of 74.85 mW) | same |
| Static IR drop | <= 1.6 % at full load | 0.42 % (5.07 mV) at 88.27 mW, pads included, fed from the five VDD and five VSS pads | `signoff --only power,ir`, final-01b |
| Memory BIST | all 12 macros pass on the final netlist | `test=bist` passes on the synthesized and the final netlist from four starts | `signoff --only gatesim`, 24 of 25 items (the 25th is a stale pending row) |
| Scan | 16 chains, flushed at 20 MHz | 16 chains of 600 flops flushed on the final netlist, no mismatch or unknown | `scripts/scan_flush.sh` |
| Four-state reset | no control output unknown after reset | none unknown over 822 samples after reset, final netlist | `scripts/reset_xcheck.sh` (Icarus) |
| Bench on RTL | every run passes | 12 of 12 runs pass (18 of 18 items) | `signoff --only bench` |
| Coverage | 90 % of lines and branches | 99.2 % of lines, 98.3 % of branches | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 14 of 20 | `signoff --only mutants` at `35ba5a6` |
| Antennas | none | **36 nets** over the ratio after detailed routing | `signoff --only antenna` |
| DRC and LVS | clean | LVS clean (every pin and port on its database net); **DRC misses** 12 of 15 rule groups, mostly in the fill (GatPoly fill end cap, 134,012; fill spacing on Metal2 to Metal5, 235), Metal2 density in 5 windows, the bond pads' recommended exit length and unslotted TopMetal2 supply feeds | `signoff --only drc,lvs`, final-01 (2 h 16 min) |

Sign-off on final-01 passed lock, design, bench, coverage, size, crossings
(27 items), constrained, exceptions and goals, and equiv, rtl, structure,
placement, macros, grid, routing, corners, clocks and gatesim apart from the
pending rows that those results make stale. Open: slack, electrical (1,750
pins over the slew limit at slow), antenna, parasitics (764 nets that the
check finds without parasitics), sdc (the pad ports' budgets are set from
the mean register arrival but judged against the clock pin once the tree
exists), and record. Parasitics, power and ir stopped on final-01 at tree
and repair names that the check's SPEF and the database write differently.
`flow/final.tcl` now flattens those names, and the same routed database
passed through that final stage (final-01b) passes parasitics, power and
ir.
`make signoff` rebuilds through the GDS, runs every check in one run and
then the project's own scripts; for final-01 the checks ran in three
`--only` runs instead, listed in `runs/runs.rst`.

The size differs from the plan. Synthesis at 16 lanes gives about 51,000
cells against the 30,000 of the requirements (32,100 in the plan's unit
table), mostly in the extractor's line buffers, the write-back delay line
with its two 128-bit write ports, and the pipelined lanes. The tile buffer
word is fixed at 128 bits by the two-macro-wide banking, so 8 lanes would
need a word serializer and would halve every pass, and it would leave the
line buffers, tile buffers, FIFOs and register file as they are (about
37,000 cells by estimate). `LANES` therefore stays 16, and the
specification's planned size is corrected to the synthesized one. The locked
limits plan 60,000 cells.

### RTL freeze

The RTL is frozen at commit `aeb59fe`; it has not changed since. From here
on an RTL change needs a reason from a report, a review or a failing test,
written in its commit message. The core width at freeze is 3,199.68 um (core
3,199.68 x 1,708.56 um, die 3,950.40 x 2,450 um, 9.68 mm2), which gave 51.8 %
after placement and 53.8 % in the final database.

### Weaknesses

Mutants that survive the bench are weaknesses of the tests, listed here
because the bars were met without them. In the draw of `signoff --only
mutants` at `35ba5a6` they are the write-back tag register without its
reset, which is written before it is read; a BIST fail bit that is never
set and the BIST write enable stuck at 1, which no test can reach from the pins
while the macro models have no faults; and, in control logic, the
sequencer's set-up condition stuck at 1 (three mutants), a lane-array stage
enable, the first stage of the port-reset synchronizer, and one arm of the
BIST state decode. The chains 13 and 14 shift 599 cycles for a tester that
changes `pi_data` before the falling clock edge (spec section 13). The power
ratios capture their window through a Verilator internal call. The TAP takes
`tap_trst_n` without a synchronizer, which a release on a `tap_tck` edge
with `tap_tms` low could upset.

## Test command

```
make ci
```

It runs the reference model's self-test, `signoff run --only lock,design,bench`,
`--only mutants` and `--only coverage` (the last two beside the flow), the flow
through placement with its checks (unconstrained endpoints, SDC names that
match nothing, illegal macros, unconnected supplies, and the floorplan and
scan targets of `scripts/check_floorplan.tcl`), the four-state reset check of
`scripts/reset_xcheck.sh` on the synthesized netlist, and `signoff run
--early` on the placed database. The last line gives the count of steps
passed and failed. Routing, the GDS and the whole sign-off run are not in CI,
since they take about two hours; `make signoff` runs them.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its
Python module, GNU make, Python 3 and the IHP SG13G2 kit under `$PDK_ROOT`. The
kit is read in place and no file of it is copied into the repository.

## Layout

| Path | Content |
|---|---|
| `doc/` | specification, interface specification, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; `mpe_pkg.sv` holds `LANES` |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and the generator of the golden cases |
| `tests/cases/` | golden cases written by `model/gen_cases.py` |
| `tests/` | testbenches of the scan flush and the four-state reset check |
| `constraints/` | SDC for the `func`, `shift` and `bist` modes |
| `flow/` | Tcl flow on Yosys and OpenROAD, driven by `flow/Makefile` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and run records |

`build/` is where every result goes. It is not committed, and `make` rebuilds
it from the committed files.
