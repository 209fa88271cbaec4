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

The design is **not signed off**. The latest full pass (run final-03 in
`runs/`) rebuilt it from RTL to a sealed, filled GDS with scan chains, clock
trees, routing, filler, seal ring, fill and the hand-off views. Its figures
come from the flow at commit `edb6466`, with the clock report of `ad43217`
and the shift crossing entry added after the run; sign-off ran every check
but drc on it. `make ci` on a clean clone of `edb6466` with an empty HOME
ended with `7 passed, 0 failed` in 6 min 36 s.

Closed on final-03: lock, design, bench, coverage, mutants, gatesim, size,
goals, equiv, rtl, structure, crossings, placement, macros, grid,
parasitics, corners, power, ir, constrained and exceptions, and the own
scan flush, reset check and power ratios. Open (see `signoff/pending`):
setup timing, shift hold, electrical, clocks, antennas, 20 Metal5 shorts
left by the router (routing and LVS), DRC (not run on final-03), clock
insertion and skew, and the locked cell count.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, every mode | 116 MHz, slack >= 0 at slow and fast | **missed**: setup -4.10 ns in `func` and `bist` at slow (611 endpoints), `tap_tdo` output -0.27 ns; `shift` setup -0.43 ns (2 endpoints), hold -0.44 ns (34 endpoints at slow); hold met in `func` and `bist` | `signoff` slack, final-03 |
| Full-tile pass | <= 1,040 cycles at 16 lanes | 1,040 | `signoff` goals, `test=workload` |
| Lanes | 8 to 16 | 16 | `FIGURE lanes` |
| Cells | about 30,000 planned | 51,006 in the synthesized netlist, 9,600 flops | `signoff` size |
| Utilization | 52 % | 55.9 %: 1,257,700 um2 of cells and 1,801,200 um2 of macros in a core of 5,466,800 um2; die 9.68 mm2 | sign-off figures, final-03 |
| Clock insertion and skew | <= 3.5 ns, <= 0.7 ns, routed | **missed**: 2.745 to 4.926 ns at slow, skew 2.181 ns; typical 1.835 to 3.327 ns; fast 1.309 to 2.420 ns | `make route_report`, final-03 |
| Idle power | <= 15 % of full load | 12.12 % (9.65 of 79.65 mW core power, typical) | `scripts/power_ratio.sh`, final-03 |
| Partial-load power | <= 30 % of full load | 24.82 % (19.77 of 79.65 mW) | same |
| Static IR drop | <= 1.6 % at full load | passes at 93.19 mW, fed from the five VDD and five VSS pads | `signoff` ir, final-03 |
| Memory BIST | all 12 macros pass on the final netlist | 24 of 24 | `signoff` gatesim, final-03 |
| Scan | 16 chains, flushed at 20 MHz | 16 chains of 600 flops, no mismatch or unknown, final netlist | `scripts/scan_flush.sh`, final-03 |
| Four-state reset | no control output unknown after reset | none over 822 samples, final netlist | `scripts/reset_xcheck.sh`, final-03 |
| Coverage | 90 % of lines and branches | passes (3 of 3) | `signoff` coverage |
| Antennas | none | **31 nets**, worst 250.03 against 200 | `signoff` antenna, final-03 |
| DRC and LVS | clean | **LVS** 21 of 22: VDD to VSS through 20 Metal5 shorts; **DRC** not run on final-03 (on final-01, 12 of 15 rule groups failed) | `signoff`, final-03 |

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
