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

The picture shows the final database of run final-07 (`FLOW_STAGE=final
flow/picture.tcl` and `flow/picture.py`): pads in green, SRAMs in blue with
their Metal5 straps, standard cells in red under the signal wiring in
blue-grey, and the TopMetal grid. `doc/layout_place.png` shows an earlier
placed design.

## Status

The design is **not signed off**. The latest full pass, run final-07 in
`runs/`, was built from synthesis with the RTL and flow of `f49af4f` (drain
beat selected per buffer half from its own select copy; clock fanout split
at the widest gap) and the shift ECO of `13788d6`, and its final database
comes from the two ECO stages on the routed database (`FINAL_FROM =
eco_shift`). The ECO stages now take their parasitics from
`flow/extract.tcl`, a session that saves nothing, and their incremental
routing converges: 10,001 violations to none in the functional ECO, and
none after the shift ECO, whose router reads the clock trunk nets afresh.

Sign-off of final-07 ran as two runs at `13788d6` (RTL `e289ac8`): every
check but drc with `--record` (`SIGNOFF FAIL`, 18 min), and drc alone
(PASS, 3 of 3 items, 3,411 s). 25 checks passed, LVS (22 of 22), routing,
antenna, hold in every mode and corner, power and IR among them. Open are
slack (setup only) and electrical; clocks fails on one port-skew item (see
below). The project's scan flush, four-state reset check and power ratios
pass on the final-07 netlist. `.ci/run` on a clean clone with no HOME set
ended with `7 passed, 0 failed` at `dc36a73` (8 min 20 s) and at `ab1b8a1`
(7 min 26 s).

`main` also carries one RTL change made after final-07: the read data's
bank select is taken per buffer half from its own register copy
(`mpe_select_copy`), since final-07's routed database missed setup by
2.17 ns on that select before its ECO. Bench, coverage and mutants pass on
it. It reached a routed database in run final-08 (-1.49 ns extracted before
repair, against -2.17 ns), whose ECO stopped on congested route guides, so
no sign-off has run on it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, every mode | 116 MHz, slack >= 0 at slow and fast | **missed**: setup -1.18 ns in `func` and `bist` at slow (49 endpoints, 21.52 ns in all), clamp prefix into the write-back registers; hold met everywhere (+0.081 ns) | `signoff` slack, final-07 |
| Full-tile pass | <= 1,040 cycles at 16 lanes | 1,040 | `signoff` goals, `test=workload` |
| Lanes | 8 to 16 | 16 | `FIGURE lanes` |
| Cells | about 30,000 planned | 51,459 in the synthesized netlist; the locked ceiling is 60,000 | `signoff` size, final-07 |
| Clock insertion and skew | <= 3.5 ns, <= 0.7 ns, routed | **missed**: 3.017 to 4.305 ns at slow, skew 1.289 ns (0.698 ns after the tree); typical 1.971 to 2.823 ns; fast 1.378 to 1.971 ns | `make route_report`, final-07 |
| Port registers | within 0.517 ns of their mean | **missed** for `pi_clk` at slow: 0.783 ns, the scan head latch `scan_lockup_head_13`; every other port register and corner passes | `signoff` clocks, final-07 |
| Idle power | <= 15 % of full load | 10.80 % (8.12 of 75.13 mW core power, typical) | `scripts/power_ratio.sh`, final-07 |
| Partial-load power | <= 30 % of full load | 23.33 % (17.53 of 75.13 mW) | same |
| Static IR drop | <= 1.6 % at full load | passes (2 of 2) | `signoff` ir, final-07 |
| Memory BIST | all 12 macros pass on the final netlist | 24 of 24 | `signoff` gatesim, final-07 |
| Scan | 16 chains, flushed at 20 MHz | 16 of 16 | `scripts/scan_flush.sh`, final-07 |
| Four-state reset | no control output unknown after reset | none over 822 samples, final netlist | `scripts/reset_xcheck.sh`, final-07 |
| Coverage, mutants | 90 %; 26 of 30 and 14 of 20 | pass (3 of 3; 2 of 2) | `signoff` coverage and mutants, final-07 |
| Antennas | none | none | `signoff` antenna, final-07 |
| Electrical | no slew or capacitance miss | **missed**: 136 slew and 22 capacitance misses at slow, 50 and 5 at typical, 21 and 3 at fast | `signoff` electrical, final-07 |
| Routing | no violation | none | `signoff` routing, final-07 |
| LVS | clean | 22 of 22 items | `signoff` lvs, final-07 (1,095 s) |
| DRC | clean | no marker, 3 of 3 items | `signoff --only drc`, final-07 (3,411 s) |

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

The RTL was frozen at commit `aeb59fe`. It has changed since only for
review item R18, the TAP reset release (`9717966`, and `a822d75` for its
test-mode reset), with the bench, mutants and coverage run again. Every
later RTL change needs a reason from a report, a review or a failing test,
written in its commit message. The core width at freeze is 3,199.68 um (core
3,199.68 x 1,708.56 um, die 3,950.40 x 2,450 um, 9.68 mm2), which gave 51.8 %
after placement and 52.4 % with the two synchronizer flops and the gap
blockages in run final-05.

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
R18). The bench does not shift the scan chains, so the synchronizer's
test-mode reset fault of `9717966` passed bench, gatesim and mutants and
was found only by the scan flush on the final netlist.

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
