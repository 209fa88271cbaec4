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

The picture shows the final database of run final-04 (`FLOW_STAGE=final
flow/picture.tcl` and `flow/picture.py`): pads in green, SRAMs in blue with
their Metal5 straps, standard cells in red, signal wiring in blue-grey, and
the TopMetal grid. `doc/layout_place.png` shows the placed design.

## Status

The design is **not signed off**. The latest full pass (run final-04 in
`runs/`) rebuilt it at commit `4d1329f` from RTL to a sealed, filled GDS
with scan chains, clock trees, routing, filler, seal ring, fill and the
hand-off views. Sign-off ran as two runs on that database: every check but
drc in one (`--record`), and drc alone in its own folder, which ended after
1 h 17 min with only the off-grid pad feed edges open. A trial of fanout
trees at placement and a wide rule on the upper clock nets (run route-05)
made global routing far worse and was taken out again. `make ci` on a clean
clone of `18db8de` with an empty HOME ended with `7 passed, 0 failed` in
about 11 minutes on a machine busy with the drc run.

Closed on final-04: lock, design, bench, coverage, mutants, gatesim, size,
structure, crossings, equiv, rtl, placement, macros, grid, parasitics,
corners, power, ir, constrained, exceptions, sdc and goals, and the own scan flush (now at an early and
a late tester edge), reset check and power ratios. Open (see
`signoff/pending`): setup and hold timing, electrical, clocks, antennas, 14
Metal5 shorts over two SRAMs (routing and LVS), DRC, and clock insertion and
skew. The run ended `SIGNOFF PARTIAL`, with mutants, rtl, ir and goals
passing and lvs open.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, every mode | 116 MHz, slack >= 0 at slow and fast | **missed**: setup -6.54 ns in `func` and `bist` at slow (545 endpoints), `spi_miso` output -0.18 ns; hold -0.12 ns at slow, -0.14 ns at fast (3 and 17 endpoints); `shift` setup -0.30 ns (2 endpoints from `rst_n`), hold -0.44 ns at slow (18 SCD endpoints) | `signoff` slack, final-04 |
| Full-tile pass | <= 1,040 cycles at 16 lanes | 1,040 | `signoff` goals, `test=workload` |
| Lanes | 8 to 16 | 16 | `FIGURE lanes` |
| Cells | about 30,000 planned | 51,006 in the synthesized netlist, 9,600 flops; the locked ceiling is 60,000 | `signoff` size |
| Clock insertion and skew | <= 3.5 ns, <= 0.7 ns, routed | **missed**: 2.760 to 4.657 ns at slow, skew 1.897 ns; typical 1.843 to 3.063 ns; fast 1.315 to 2.140 ns | `make route_report`, final-04 |
| Idle power | <= 15 % of full load | 12.09 % (9.63 of 79.61 mW core power, typical) | `scripts/power_ratio.sh`, final-04 |
| Partial-load power | <= 30 % of full load | 24.80 % (19.75 of 79.61 mW) | same |
| Memory BIST | all 12 macros pass on the final netlist | 24 of 24 | `signoff` gatesim, final-04 |
| Scan | 16 chains, flushed at 20 MHz | 16 chains of 600 flops, no mismatch or unknown, with the tester driving 5 ns and 40 ns into the cycle | `scripts/scan_flush.sh`, final-04 |
| Four-state reset | no control output unknown after reset | none over 822 samples, final netlist | `scripts/reset_xcheck.sh`, final-04 |
| Coverage | 90 % of lines and branches | passes (3 of 3) | `signoff` coverage, final-04 |
| Antennas | none | **26 nets**, worst 464.63 against 200 | `signoff` antenna, final-04 |
| Electrical | no slew or capacitance miss | **missed**: 246 slew and 125 capacitance misses at slow, 53 and 78 at typical, 32 and 40 at fast | `signoff` electrical, final-04 |
| Routing | no violation | **14 Metal5 shorts** across the straps of two SRAMs | `signoff` routing, final-04 |
| LVS | clean | **21 of 22**: VDD to VSS through the Metal5 shorts | `signoff` lvs, final-04 |
| DRC | clean | **3 of 4**: only 40 off-grid TopMetal2 edges at the pad feeds, rounded to the grid at `008e243` and not yet in a full run; the fill, density, pad exit and slit rules pass | `signoff --only drc`, final-04 (1 h 17 min) |

`make signoff` rebuilds through the GDS, runs every check in one run and
then the project's own scripts.

The size differs from the plan. Synthesis at 16 lanes gives about 51,000
cells against the 30,000 of the requirements (32,100 in the plan's unit
table), mostly in the extractor's line buffers, the write-back delay line
with its two 128-bit write ports, and the pipelined lanes. The tile buffer
word is fixed at 128 bits by the two-macro-wide banking, so 8 lanes would
need a word serializer and would halve every pass, and it would leave the
line buffers, tile buffers, FIFOs and register file as they are (about
37,000 cells by estimate). `LANES` therefore stays 16, and the
specification's planned size is corrected to the synthesized one. The locked
limits hold a ceiling of 60,000 cells, twice the plan, which the synthesized
netlist meets.

### RTL freeze

The RTL is frozen at commit `aeb59fe`; it has not changed since. From here
on an RTL change needs a reason from a report, a review or a failing test,
written in its commit message. The core width at freeze is 3,199.68 um (core
3,199.68 x 1,708.56 um, die 3,950.40 x 2,450 um, 9.68 mm2), which gave 51.8 %
after placement and 53.8 % in the final database.

### Weaknesses

Mutants that survive the bench are weaknesses of the tests, listed here
because the bars were met without them. In the draw of `signoff --only
mutants` after the stuck-cell runs (main draw 29 of 30, control 14 of 20)
they are the write-back tag's valid bit without its reset, the sequencer's
set-up condition stuck at 1 (three mutants), a lane-array stage enable, one
arm of the BIST state decode, and the first stage of the port-reset
synchronizer. `runs/mutants.rst` argues why no test from the pins can see
the first six; the last changes only a latency that the specification
leaves open. The BIST fail bits and write enable are caught only by the
stuck-cell runs, a second bench that a release does not count. The power
ratios capture their window through a Verilator internal call. The TAP
reset now releases through a synchronizer on `tap_tck`, and the bench
releases `tap_trst_n` on a `tap_tck` edge with `tap_tms` low (review item
R18).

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
| `scripts/` | the project's own checks and the hand-off views and reports |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and run records |

`build/` is where every result goes. It is not committed, and `make` rebuilds
it from the committed files.
