# Dumai-MPE

Dumai-MPE is a 16-lane gray-scale morphology coprocessor chip in IHP SG13G2. It
takes tiles of up to 128 x 128 8-bit pixels from a camera on a 16-bit
source-synchronous port, holds them in twelve 512 x 64 SRAMs, runs a programmed
series of erosion, dilation, thick-gradient and geodesic-reconstruction passes
at 16 pixels a cycle, and returns the result on a matching port. The core runs
at 116 MHz, the pixel ports at 58 MHz, the SPI register target and the memory
BIST test access port at 10 MHz. The chip has 70 pads and is implemented as one
flat level, `dumai_mpe`.

![Placed design](doc/layout_place.png)

The picture shows the placed design (`make picture`): pads in green, SRAMs in
blue, standard cells in red, with the TopMetal grid and the Metal5 straps over
the macro rows.

## Status

The design is **not signed off**. It has been taken through placement on the
designed floorplan, and a first clock-tree stage (run clock-01 in `runs/`)
meets the insertion and skew targets with setup and hold positive in every
mode at the slow and fast corners, with placement parasitics. Scan stitching,
routing, the GDS and the full sign-off run are not done yet. The figures below come from commit `2801dbd`, and
those of the clock-tree stage from `96b8768`, in the runs named in the last
column. `make ci` on a clean clone of `269ccd9` ended with `6 passed, 0
failed` in about 21 minutes.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, every mode | 116 MHz, slack >= 0 at slow and fast | setup WNS +0.075 ns in `func` and `bist`, +0.539 ns in `shift`, slow corner | `make timing`, placement parasitics, ideal clocks |
| Full-tile pass | <= 1,040 cycles at 16 lanes | 1,040 (in place), 1,032 (reconstruction) | `signoff --only bench`, `test=workload` |
| Lanes | 8 to 16 | 16 | `FIGURE lanes` |
| Cells | about 30,000 planned | 50,950 logic cells, 9,600 flops, 158 clock gates (synthesis, no buffers) | `make synth` |
| Utilization | 52 % | 51.8 % after placement, core 3,199.68 x 1,708.56 um, die 3,950.40 x 2,450 um | `make check_floorplan` |
| Clock insertion and skew | <= 3.5 ns, <= 0.7 ns, routed | 3.265 ns and 0.383 ns at the slow corner after the clock-tree stage, placement parasitics (estimate; not yet routed) | `make clock_report`, run clock-01 |
| Idle power | <= 15 % of full load | not measured: no routed netlist yet | |
| Partial-load power | <= 30 % of full load | not measured: no routed netlist yet | |
| Static IR drop | <= 1.6 % at full load | not measured | |
| Memory BIST | all 12 macros pass on the final netlist | passes on RTL (`test=bist`); no final netlist yet | `signoff --only bench` |
| Scan | 16 chains, flushed at 20 MHz | 9,600 scan flops; chains not stitched yet | `make check_floorplan` |
| Four-state reset | no control output unknown after reset | none unknown over 800 samples after reset, synthesized netlist | `make xcheck` (Icarus) |
| Bench on RTL | every run passes | 11 of 11 runs pass (17 of 17 items) | `signoff --only lock,design,bench` |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 14 of 20 | `signoff --only mutants`, commit 5f53f0b |

Open items stand in `signoff/pending` with their figures. The run table and
the records of the runs that decided something are in `runs/`.

The size differs from the plan. Synthesis at 16 lanes gives 50,950 cells
against the 30,000 of the requirements (32,100 in the plan's unit table),
mostly in the extractor's line buffers, the write-back delay line with its two
128-bit write ports, and the pipelined lanes. The tile buffer word is fixed at
128 bits by the two-macro-wide banking, so 8 lanes would need a word
serializer and would halve every pass, and it would leave the line buffers,
tile buffers, FIFOs and register file as they are (about 37,000 cells by
estimate). `LANES` therefore stays 16, and the specification's planned size
is corrected to the synthesized one. The locked limits plan 60,000 cells.

Closed so far: the specification and interface, the reference model and its
golden cases, the whole RTL at full size, the self-checking bench (11 runs,
all passing on RTL), mutants above both bars, constraints for the three
modes, and the flow through placement with setup met in every mode at the
slow corner. A first clock-tree stage has run (clock-01). Open: scan stitching, routing, fill, seal ring
and GDS, the hand-off views, every layout and deck check, gate-level
simulation, coverage, the power ratios, IR drop, and the own scripts for
clock insertion and skew, power and scan flush. The four-state reset check
runs on the synthesized netlist and passes.

Mutants that survive the bench are weaknesses of the tests, listed here
because the bars were met without them. In the draw of `signoff --only
mutants` at commit 5f53f0b (RTL and bench unchanged since) they are: an unused mode code of the load
assembler after a rejected tile, which behaves as idle; the write-back tag
register without its reset, written before it is read; a BIST fail bit that
is never set and the BIST write enable stuck at 1, which no test can reach
from the pins while the macro models have no faults; and, in control logic,
the sequencer's set-up condition stuck at 1 (three mutants), a lane-array
stage enable, the first stage of the port-reset synchronizer, and one arm of
the BIST state decode.

## Test command

```
make ci
```

It runs the reference model's self-test, `signoff run --only lock,design,bench`
and `--only mutants`, the flow through placement with its checks (unconstrained
endpoints, SDC names that match nothing, illegal macros, unconnected supplies,
and the floorplan and scan targets of `scripts/check_floorplan.tcl`), and
the four-state reset check of `scripts/reset_xcheck.sh` on the synthesized
netlist, and `signoff run --early` on the placed database. The last line gives the count of
steps passed and failed.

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
| `constraints/` | SDC for the `func`, `shift` and `bist` modes |
| `flow/` | Tcl flow on Yosys and OpenROAD, driven by `flow/Makefile` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and run records |

`build/` is where every result goes. It is not committed, and `make` rebuilds
it from the committed files.
