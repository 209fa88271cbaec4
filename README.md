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

The picture shows the final database of run final-17 (flow `c20ef4b`; final-19's is the same;
`FLOW_STAGE=final flow/picture.tcl` and `flow/picture.py`): the pad ring in
green with its pads in red, the twelve SRAMs in blue with their Metal5
straps, and the signal wiring over the standard cells in the centre.
`doc/layout_place.png` shows an earlier placed design.

## Status

**Run final-19 is signed off from a clean checkout: `make signoff` in a
fresh clone of `0ff8717` with an empty `build/` gave `SIGNOFF PASS
dumai_mpe` with 29 checks passed and none failed or open** (8 threads,
with `--record`, 4 h 37 min for the whole make; flow files as of
`c20ef4b`). Setup is met in `func`, `shift` and `bist` at slow, typical
and fast; hold is met everywhere (+0.082 ns, fast); LVS 22 of 22, drc 3 of
3 (5,301 s), electrical 28 of 28, clocks 27 of 27 (the `pi_clk` port
registers included), ir 0.62 %. On its final netlist, in the same make,
the scan flush passed 16 of 16 chains at 5 and 40 ns tester drive, the
four-state reset check passed (822 samples) and the power ratios passed
(figures in the table); `make -f flow/Makefile check_floorplan` on its
placed database passed its six items (utilization 52.4 %, target 52 +/-
3 %). Every stage database of final-19, from the
synthesized netlist to `final.odb`, is byte for byte the one of run
final-17 (which reused earlier stages and signed off the same way), so the
figures below hold for both. `runs/signoff.csv` holds their `--record`
figures; `runs/runs.rst` has the records and `runs/final-19.txt` short
excerpts.

Open, as the project's own targets (`signoff/pending`, measured on
final-17 and final-19 alike): `clk` insertion 4.940 ns and skew 1.865 ns at slow (3.5 and
0.7 ns) and 2,835 hold buffers (500). Run final-20 (branch `run-l`)
rewrites the clamp prefix's last stage, whose setup the write-back clock's
0.9 ns delay covered, and drops that delay: on its route stage `clk` reads
2.982 to 4.201 ns at slow (skew 1.218 ns) against 3.086 to 4.935 ns
(1.848 ns) on final-17's route stage read the same way. After its ECO
passes `make route_report` gives 2.920 to 4.217 ns (skew 1.297 ns) with
setup and hold met in every mode (hold +0.063 ns, fast) and 2,095 hold
buffers: still over both targets. Its `make signoff` ended `SIGNOFF FAIL`
with 27 checks passed (drc and LVS among them) and `electrical`
(six slews over the limit in the buffer switch, 2.741 against 2.507 ns)
and `clocks` failed (the `pi_clk` port skew, 0.677 against 0.517 ns, at the
chain-13 head latch), so the branch is not merged. Run clock-04 (branch
`run-m`, `c62b73c`) replaced the tool's two-way clock tree with the
project's own eight-way tree, clock gates copied per region of their
registers and `sg13g2_buf_16` repeaters: at the clock stage its latest
sink came at 4.873 ns at slow against 4.481 ns with the tool's tree, since
the distance from the central tap to each gate's registers (up to 2 mm, at
0.3 to 0.48 ns a millimetre of repeated wire) sets the depth, not the
branching. With final-07 that makes three recorded attempts at the cause of
the clock misses, which therefore stay open in `signoff/pending` with
their best figures (4.217 ns and 1.218 ns, final-20, not signed off).
Also open, as a flow stage target: setup at global route is -1.03 ns on
final-19 (at least +0.3 ns wanted, so that the routed ECO only finishes the
repair), at the write-back registers behind the clamp prefix's last stage,
which the ECO passes bring to 0.000 ns at sign-off (`signoff/pending`).
Run route-08 (branch `run-n`) routes the design repair's new nets before a
bounded setup repair at global route and halves the miss (-0.49 ns, TNS
-32.14 ns against -0.96 and -94.36 ns on the same clock stage), and on
its route stage setup reads -1.163 ns (TNS -13.616) at slow against
final-20's -2.347 ns (-26.524), nominal extraction; after its ECO passes
`func` setup and hold are met at every corner (hold +0.031 ns at fast,
2,130 hold buffers). Its sign-off, run final-21, was stopped after
`electrical` and `clocks` had failed: the six slews of final-20 (2.641 ns),
the `pi_clk` port window at the chain-14 head latch (0.595 ns), and one
clock-pin slew at typical (150.74 ps against 150). The causes were read and
fixed on branch `run-o`: the ECO's port balancing read each register's
late rising edge, while the head latch opens on the falling edge, which
passes the `pi_clk` pad about 0.55 ns later; no stage measured slew on
the extracted nets after the first ECO.

Run final-22, a `make signoff` from a fresh clone of `e50b6ad` (branch
`run-o`, with final-20's RTL and route-08's flow) with an empty `build/`,
ended `SIGNOFF FAIL` with 28 checks passed (drc 3 of 3, LVS 22 of 22,
`electrical` 28 of 28, `slack` 63 of 63, the `pi_clk` windows) and
`clocks` failed on one item: in `shift` at slow the pixel input FIFO's
registers stood 1.5193 ns after the `clk` mean (at most 1.5), behind the
0.65 ns that the `pi_clk` balancing had given their gates for the head
latch. On its final netlist the scan flush (16 of 16 chains), the
four-state reset check and the power ratios (11.44 % and 24.04 %) passed.
Its figures are better than final-19's on every open target: `clk`
2.967 to 4.181 ns at slow (skew 1.215 ns), 2,305 hold buffers, setup at
global route -0.49 ns (its databases through routing are route-08's, byte
for byte). The fix (`dfa64e4`: the clock stage reads the port registers by
their active edge, so that the head latches move up their branch there,
and a gate takes at most 0.45 ns in the ECO) ran on the branch from the
clock stage as run final-23 (global route -0.35 ns, TNS -33.79; `clk`
3.022 to 4.208 ns at slow, skew 1.185 ns, 2,294 hold buffers): the head
latches moved up their branch and the gates took 0.13 ns, but `signoff run
--only clocks,electrical,slack` failed the same shift-mode window by more
(1.6464 ns at the pixel input FIFO's enable registers), with `slack` and
`electrical` passed. In shift mode the whole pixel tree, reached by `clk`
through the `pi_clk` mux, sits about 1.5 ns behind the `clk` mean: the
mux, an `sg13g2_mux2_2`, drives 0.5 pF over 1.3 mm (1.287 ns at slow), and
the pixel tree then has eleven levels where the core tree has seven
balancing buffers and eight levels (2.06 ns more from the trunk's end). The next step is a
strong buffer beside the mux's output and the pixel tree's shift-mode
window judged at the clock stage. `main` keeps final-19's flow and RTL until a
clean checkout of the branch signs off. `.ci/run` on a clean clone of
`e50b6ad` with no HOME set ended with `7 passed, 0 failed` in 8 min 22 s.

The hand-off IR drop is met: `make handoff_ir` with `d548214` gave VDD
8.574 mV and VSS 8.241 mV at 1.25 times full load (24 mV) on final-17 and
again on final-19. The 39.6 mV of earlier records came from the
drop solver reading the database's technology resistances, which the
flow's wire-estimate calibration had overwritten (Metal1 ten times the
kit's value); the script now restores the kit's values from its LEF
(`runs/runs.rst`, final-17 hand-off IR drop).

`.ci/run` on a clean clone of `08c7b66` (flow files as of `c20ef4b`)
with no HOME set ended with `7 passed, 0 failed` in 11 min 54 s.

Version 1.0 was released from run final-11 (commit `1121370`, tag `v1.0`
at `58288cf`) with `SIGNOFF FAIL`: setup -0.097 ns at one endpoint, 110
slew and 15 capacitance misses, and the `pi_clk` port skew 0.667 ns.
Those closed in runs final-12 to final-17 (`runs/runs.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, every mode | 116 MHz, slack >= 0 at slow and fast | met: setup met in `func` and `bist` at every corner (0.000 ns at latch endpoints that borrow), `shift` +0.424 ns; hold +0.082 ns | `signoff` slack, final-19 (and final-17) |
| Full-tile pass | <= 1,040 cycles at 16 lanes | 1,040 | `signoff` goals, `test=workload` |
| Lanes | 8 to 16 | 16 | `FIGURE lanes` |
| Cells | about 30,000 planned | 51,438 in the synthesized netlist; 72,099 placed cells (1,223,352 um2) in the final database; the locked ceiling is 60,000 synthesized | `signoff` size and record, final-17 |
| Clock insertion and skew | <= 3.5 ns, <= 0.7 ns, routed | **missed**: 3.075 to 4.940 ns at slow, skew 1.865 ns; typical 1.992 to 3.184 ns (1.192); fast 1.377 to 2.182 ns (0.804) | `make route_report`, final-17 |
| Port registers | within 0.517 ns of the clock's mean (`pi_clk`), 1.5 ns in `shift` | met in every mode (clocks 27 of 27) | `signoff` clocks, final-17 |
| Idle power | <= 15 % of full load | 11.25 % (8.64 of 76.83 mW core power, typical) | `scripts/power_ratio.sh` in `make signoff`, final-17 |
| Partial-load power | <= 30 % of full load | 23.84 % (18.32 of 76.83 mW) | same |
| Static IR drop | <= 1.6 % at full load | 0.62 % (7.38 mV) | `signoff` ir, final-19 (and final-17) |
| IR drop, hand-off | <= 2 % (24 mV) at 1.25 times full load | VDD 8.574 mV, VSS 8.241 mV (core supply pads as sources, the kit's layer resistances) | `make handoff_ir` at `d548214` and `08c7b66`, final-17 and final-19 |
| Memory BIST | all 12 macros pass on the final netlist | 24 of 24 | `signoff` gatesim, final-17 |
| Scan | 16 chains, flushed at 20 MHz | 16 of 16 chains at 5 and 40 ns tester drive | `scripts/scan_flush.sh`, final-17 |
| Four-state reset | no control output unknown after reset | none over 822 samples | `scripts/reset_xcheck.sh`, final-17 |
| Coverage, mutants | 90 %; 26 of 30 and 14 of 20 | pass (3 of 3; 2 of 2): lines 99.3 %, branches 98.5 %, mutants 93.3 % and 70 % | `signoff` coverage and mutants, final-17 |
| Antennas | none | none | `signoff` antenna, final-17 |
| Electrical | no slew or capacitance miss | none (28 of 28 items) | `signoff` electrical, final-17 |
| Routing | no violation, no open | none | `signoff` routing, final-17 |
| LVS | clean | 22 of 22 items | `signoff` lvs, final-19 (1,945 s) |
| DRC | clean | no marker, 3 of 3 items (5,301 s) | `signoff` drc, final-19 |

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

The flow's weaknesses, from the run records (final-17 unless named): the
functional ECO's sizing counts a latch endpoint that borrows as failing and
speeds up its input even where the time it takes back is hold in `shift`
(final-16 lost 1.02 ns of shift hold so), which the last stage `eco_hold`
repairs after the fact; the gate-skew rule of `eco_skew` judges its hold
allowance in `func` alone; the shift session's hold repair, with a 50 ns
period, places delay cells on functional paths that the functional session
then cannot use; the flow's own extraction read `func` setup -0.128 ns on
`eco_skew` where sign-off read it met, and its `pi_clk` mean 0.265 ns above
sign-off's (final-16), causes not found; the hand-off IR report's worst
pins on both rails stand beside the central clock tap (final-17, 8.6 mV);
the wire-estimate calibration (`set_wire_rc_calibrated`) writes its
per-micron values into each saved database's technology as sheet and cut
resistances, so a tool that reads resistances from a stage database has
to restore the kit's (the drop solver does, in `scripts/handoff_ir.tcl`;
OpenRCX takes its own rules and is not affected); `flow/clock_report.tcl`
read on a routed stage before the ECO passes finds over 1,000 cells of its
own SPEF missing (STA-1648, tool names not yet flattened), which `make
route_report` on `eco_hold` does not meet, fixed on branch `run-l`
(`6393528`) only; and
moving the scan head latches next to the pixel input registers made this
machine's OpenROAD tree builder skip the pixel clock mux's output as a net
of one sink (CTS-0041), a cause not found. `flow/clock.tcl` reads its
constraints with ideal clocks while it balances the tree; with the tool's
tree builder (branch `run-l`'s flow) the result is byte for byte the same with the clocks
propagated first (run clock-04's control), but a tree built by any other
means would be balanced on arrivals without clock slew or wire delay
(0.7 to 1.1 ns short at the SRAM clock pins in clock-04).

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
