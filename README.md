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

The picture shows the final database of run final-26 (`FLOW_STAGE=final
flow/picture.tcl` and `flow/picture.py`): the pad ring in green with its
pads in red, the twelve SRAMs in blue with their Metal5 straps, and the
signal wiring over the standard cells in the centre. `doc/layout_place.png`
shows an earlier placed design.

## Status

**The chip is not signed off.** On run final-26's layout the sign-off
command gives `SIGNOFF PASS dumai_mpe: 29 passed`, and `make signoff` fails
the `clk` insertion and skew targets alone: 4.801 ns and 1.730 ns at slow,
against 3.5 and 0.7 ns (`make route_report`). Run final-26 is the `make
signoff` of the RTL, constraints and flow at `1c270ea` (8 threads,
`JOBS="8 --record"`), in a build folder that holds final-25's stages up to
`eco_hold`, whose inputs `1c270ea` leaves unchanged (a clean make of those
stages wrote the same databases byte for byte); `runs/runs.rst` gives each
step. Its sign-off: drc 3 of 3 in 6,021 s, LVS 22 of 22, `slack` 60 of
60, `clocks` 27 of 27, `electrical` 28 of 28, `crossings` 30 of 30. In the
same make the scan flush (16 of 16 chains at 5 and 40 ns), the four-state
reset check (822 samples) and the power ratios (11.34 % and 23.86 %)
passed. Sign-off, the flow and the hand-off views time the cells with one
Liberty release, which `make libraries` checks, and `make handoff` meets
setup and hold at every mode and corner.

Open items, with their best figures (`signoff/pending`):

| Item | Target | Final-26 | Best figure, run | Cause |
|---|---|---|---|---|
| `clk` insertion, slow | at most 3.5 ns | 4.801 ns | 4.181 ns, final-22 (nominal extraction, not signed off) | the write-back registers sit behind 0.9 ns delay chains that the clamp prefix's setup needs |
| `clk` skew, slow | at most 0.7 ns | 1.730 ns | 1.215 ns, final-22 (nominal extraction, not signed off) | macro clock pins taken early and write-back gates late, against a target over every sink |
| Hold buffers | at most 500 after the tree | 2,364 | 2,095, final-20 (not signed off) | hold at the SRAM pins and the scan links is repaired by buffers, not by a clock relation |
| Setup at global route | at least +0.3 ns | -0.88 ns (TNS -109.20) | -0.35 ns, final-23 (not signed off) | the write-back registers behind the clamp prefix's last stage |

The targets below are the specification's. Figures are from run final-26
unless another run is named.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, every mode | 116 MHz, slack >= 0 at slow and fast | met: setup 0.000 ns in `func` and `bist` at latch endpoints that borrow, +0.080 ns at flop endpoints, +0.079 ns in `shift`; hold +0.059 ns | `signoff` slack |
| Full-tile pass | <= 1,040 cycles at 16 lanes | 1,040 | `signoff` goals, `test=workload` |
| Lanes | 8 to 16 | 16 | `FIGURE lanes` |
| Cells | about 30,000 planned | 52,408 in the synthesized netlist (52,059 as `signoff` size counts them); the locked ceiling is 60,000 | `signoff` size |
| Clock insertion and skew | <= 3.5 ns, <= 0.7 ns, every corner | **missed**: 3.071 to 4.801 ns at slow (skew 1.730); typical 1.926 to 3.011 ns (1.085); fast 1.279 to 2.008 ns (0.729) | `make route_report` |
| Port registers | within 0.517 ns of the clock's mean (`pi_clk`), 1.5 ns in `shift` | met: 0.306 ns (`pi_clk`, slow), 1.199 ns (`shift`, slow) | `signoff` clocks |
| Clock-pin slew | <= 150 ps at typical | met, 133.95 ps | `signoff` clocks |
| Electrical | no slew or capacitance miss | met, 28 of 28 | `signoff` electrical |
| Idle power | <= 15 % of full load | 11.34 % (8.65 of 76.32 mW core power, typical) | `scripts/power_ratio.sh` in `make signoff` |
| Partial-load power | <= 30 % of full load | 23.86 % (18.21 of 76.32 mW) | same |
| IR drop, hand-off | <= 2 % (24 mV) at 1.25 times full load | VDD 6.859 mV, VSS 6.651 mV | `make handoff` |
| Static IR drop | <= 1.6 % at full load | 0.506 % (6.07 mV) | `signoff` ir |
| Memory BIST | all 12 macros pass on the final netlist | 24 of 24 | `signoff` gatesim |
| Scan | 16 chains, flushed at 20 MHz | 16 of 16 chains (607 and 606 flops) at 5 and 40 ns tester drive | `scripts/scan_flush.sh` in `make signoff` |
| Four-state reset | no control output unknown after reset | none over 822 samples | `scripts/reset_xcheck.sh` in `make signoff` |
| Coverage, mutants | 90 %; 26 of 30 and 14 of 20 | lines 99.3 %, branches 98.4 %; mutants 27 of 30 and 14 of 20 | `signoff` coverage and mutants |
| Crossings | every crossing synchronized or argued | 30 of 30 | `signoff` crossings |
| Routing, antennas | no violation, no open | passed | `signoff` routing, antenna |
| LVS | clean | 22 of 22 items | `signoff` lvs |
| DRC | clean | no marker, 3 of 3 items (6,021 s) | `signoff` drc |

`make signoff` rebuilds through the GDS, runs every check in one run, then
the project's scripts on the final netlist and the `clk` targets on the
routed database, and fails when any of them fails. `.ci/run` on a clean
clone of `1c270ea` with no HOME set ended with `8 passed, 0 failed` in 16
min 42 s, beside the sign-off run.

The size differs from the plan. Synthesis at 16 lanes gives about 52,000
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

The RTL was frozen at commit `aeb59fe`. It has changed since, each time
with the bench, mutants and coverage run again, for review item R18, the
TAP reset release (`9717966`, and `a822d75` for its test-mode reset), and
for the six RTL items of a defect report: the soft resets and the BIST
hold reach the `pi_clk` side as a synchronous clear (`a9fa462`), a result
counts as work until its last beat has left (`a9fa462`), the input port
takes beats at the arrival rate whatever their framing and counts every
tile lost to a full FIFO (`9d7c559`, `266f451`), SPI reads and writes have
their own handshakes (`fe77319`), a waiting tile's marker is chosen before a
new tile's load (`2e8e944`), and the SPI deselect reaches the core through a
`spi_sclk` flop, so that `spi_cs_n` is timed against `spi_sclk` alone
(`f555cd3`); and for a later report, a BIST start judges what it cuts short
where its hold meets each port, so that a result sent in full sets
`TILE_DONE` alone and a tile taken at the pins sets `BIST_ABORT`
(`129d82b`). Every later RTL change needs a reason from a report, a review
or a failing test, written in its commit message. The core width at freeze
is 3,199.68 um (core 3,199.68 x 1,708.56 um, die 3,950.40 x 2,450 um, 9.68
mm2).

### Weaknesses

Mutants that survive the bench are weaknesses of the tests, listed here
because the bars were met without them. In the draw of `signoff --only
mutants` on the RTL of `129d82b` with the bench of `a82d712` (main draw 27
of 30, control 14 of 20, with the stuck-cell runs; 83.3 % and 70 % by the
design's own bench) they are the write-back tag's valid bit without its
reset, the engine clock gate's test enable stuck at 1, the output port's
cut flag without its term for a beat on the pins that is not a result's
last, the sequencer's set-up condition stuck at 1 (three mutants), a
lane-array stage enable, one arm of the BIST state decode, and the first
stage of the port-reset synchronizer.
`runs/mutants.rst` argues why no test from the pins can see most of them;
the clock gate's test enable has no test yet. The BIST fail bits and write
enable are caught only by the stuck-cell runs, a second bench that a
release does not count. The power ratios capture their window through a
Verilator internal call. The bench does not shift the scan chains, which
only the scan flush on the final netlist does.

The bench's models have no cell delays, so its check that every `po_`
output changes only on a rising edge of `pi_clk` allows 0.5 ns after the
edge, not the 6.9 ns output budget, and a `clk`-timed change within 0.5 ns
of a `pi_clk` edge would pass it. The test of a waiting tile's marker
against a first beat hits the one-cycle window at one of its five offsets,
so a shift of the bench's clock phase could move the window off them. The
BIST sweeps place Update-DR in half-cycle steps of `pi_clk` and simulate no
metastability, so the five-cycle bound of Interface Specification 6.2 rests
on its derivation between those steps (the sweep measured 4.10 to 4.60
cycles). After an overflow, the loss record takes the
place of one more beat, and a run of `pi_sot` beats takes the
core exactly as long as it takes the port, so `OVERFLOW` can occur with
`clk` only slightly below twice `pi_clk`. A frame whose `spi_cs_n` falls
before `rst_n` rises and whose clock starts after may be taken, since the
core cannot see `spi_cs_n` low before the frame's first edge.

The flow's weaknesses, from the run records: the functional ECO's sizing
counts a latch endpoint that borrows as failing and speeds up its input
even where the time it takes back is hold in `shift`, which `eco_hold`
repairs after the fact and `eco_last` keeps out of its own sizing; the gate-skew rule of `eco_skew` judges
its hold allowance in `func` alone; the shift session's hold repair, with a
50 ns period, places delay cells on functional paths that the functional
session then cannot use; the wire-estimate calibration
(`set_wire_rc_calibrated`) writes its per-micron values into each saved
database's technology as sheet and cut resistances, so a tool that reads
resistances from a stage database has to restore the kit's (the drop
solver does, in `scripts/handoff_ir.tcl`); every ECO stage destroys and
reroutes the wires of all 3,500 nets on macro and pad pins, and the
router's repair of the macro pin access can leave violations in one stage
that the next one clears (66 after `eco2` of final-25, 0 after
`eco_shift`); the router can also stop with DRT-0206 on a net with a
non-default rule, which the ECO stages answer by routing those nets again;
`flow/clock.tcl` balances the tree with ideal clocks, which holds for
the tool's tree builder but would not for a tree built by other means;
the stitch keeps a synchronizer's first stage off a chain's scan output but
not off a lockup latch, which `eco_last` mends on the routed database by
moving a flop in between; the port balancing reads each register's late
arrival, about 5 % longer than the midway arrival that the budgets count,
which errs on the safe side; the ECO stages before `eco_last` repair setup
with buffer removal and pin swaps, whose gains their own sessions count on
nets that the extraction they read no longer reaches, so each stage's own
figure is better than the next stage's extraction shows (`eco_last` sizes
alone for that reason); and the stage stamps hold their inputs' absolute
paths, so that a checkout at another path runs every stage again, though
no input has changed.

## Test command

```
make ci
```

It runs `make libraries` (the flow and the sign-off configuration name the
same cell and pad Liberty at every corner, and the check fails on
`tests/cases/libraries_kit_default.toml`), the reference model's self-test,
`signoff run --only lock,design,bench`,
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
