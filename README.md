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

The picture shows the final database of run final-16 (flow `844e064`;
`FLOW_STAGE=final flow/picture.tcl` and `flow/picture.py`): the pad ring in
green with its pads in red, the twelve SRAMs in blue with their Metal5
straps, and the signal wiring over the standard cells in the centre.
`doc/layout_place.png` shows an earlier placed design.

## Status

**Version 1.0, released from run final-11 at commit `1121370`, 2026-12-24.
The design is not signed off**: `make signoff` on that run gave
`SIGNOFF FAIL` with 26 checks passed, three open and one failed. What `signoff/pending` lists as open:

- `dumai_mpe:slack`: setup -0.097 ns in `func` and `bist` at slow, one
  endpoint (the clamp prefix into lane 15's `changed_reg`); hold is met
  in every mode at every corner (+0.052 ns).
- `dumai_mpe:electrical`: 110 slew and 15 capacitance misses at slow (49
  and 1 at typical, 30 slew at fast), worst at SRAM write-data pins behind
  a weak buffer that the shift ECO made.
- `dumai_mpe:clocks`: `pi_clk` port skew 0.667 ns at slow (at most 0.517),
  the head latch of scan chain 14 against the mean of every `pi_clk` sink.
- The project's own targets: `clk` insertion 4.931 ns and skew 1.844 ns at
  slow (3.5 and 0.7 ns), 2,875 hold buffers (500), and the hand-off IR drop
  of 39.4 mV on VDD at 1.25 times full load (24 mV).

The other 26 checks passed, LVS (22 of 22), drc (3 of 3), routing, antenna, parasitics, gatesim (24 of 24), power, ir, crossings, equivalence, bench, coverage and mutants among them. The `record` check failed, since `runs/signoff.csv` still holds final-10's figures and the run was not made with `--record`. The scan flush,
the four-state reset check and the power ratios ran on its final netlist
(all three PASS). `runs/runs.rst` has the run's record and the causes left
for the next run; `doc/integration.rst` has the hand-off figures.

Run final-11 was built on a new machine from an empty `build/`, stage by
stage in the working copy with `make gds` and then `make signoff` (8
threads), with `make views`, `make route_report` and `make handoff` beside
it. Flow files were changed and committed between stages, before the
stages that read them ran; every stage's inputs at the time it ran are the
committed files of `1121370`, as make's content stamps show. It is not a `make signoff` from a
fresh clone.

`.ci/run` on a clean clone of `58288cf` (the release commit, tag `v1.0`)
with no HOME set ended with `7 passed, 0 failed` in 9 min 41 s, beside a
sign-off run.

### After 1.0

Closed since the release: the `pi_clk` port skew (run final-16) and the
electrical misses (114 slew and 18 capacitance misses in final-12, one
pin in final-15, none in final-16), by the ECO repairs of
`flow/eco_rules.tcl`, measured on the routed stage's extraction ahead of
the resizer, and the last functional stage `eco_skew`. Open: **setup is
met in every mode in final-16, but its last stage left shift hold at
-1.020 ns** (slow, 4 endpoints, `pi_data[13]` into
`scan_lockup_head_13`), since `eco_skew` balances port registers and moves
clock gates after the shift ECO and nothing repairs shift hold after it.
Run final-15 (without `eco_skew`) gave `SIGNOFF FAIL` with 26 checks
passed, LVS 22 of 22 and drc 3 of 3 among them, setup -0.188 ns, one
capacitance miss and the port skew 5 ps over; scan flush 16 of 16, reset
check and power ratios (11.19 %, 23.80 %) passed on its netlist. final-16's sign-off (flow of
`844e064`; `main` has the same flow from `30e01f3` on) gave `SIGNOFF FAIL`
with 27 checks passed, LVS 22 of 22 and drc 3 of 3 among them, open on the
shift hold above and failed on the stale electrical pending row alone
(since removed); scan flush 16 of 16, reset check and power ratios
(11.25 %, 23.84 %) passed on its netlist, and `runs/signoff.csv` now holds
its `--record` figures. `runs/runs.rst` has the records of
final-12 to final-16. The table below still gives the release run's
figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, every mode | 116 MHz, slack >= 0 at slow and fast | **missed**: setup -0.097 ns in `func` and `bist` at slow (1 endpoint); `shift` +0.501 ns; hold met everywhere (+0.052 ns) | `signoff` slack, final-11 |
| Full-tile pass | <= 1,040 cycles at 16 lanes | 1,040 | `signoff` goals, `test=workload` |
| Lanes | 8 to 16 | 16 | `FIGURE lanes` |
| Cells | about 30,000 planned | 51,438 in the synthesized netlist; 71,716 placed cells (1,220,324 um2) in the final database; the locked ceiling is 60,000 synthesized | `signoff` size; final database, final-11 |
| Clock insertion and skew | <= 3.5 ns, <= 0.7 ns, routed | **missed**: 3.087 to 4.931 ns at slow, skew 1.844 ns; typical 2.004 to 3.175 ns (1.172); fast 1.388 to 2.174 ns (0.787) | `make route_report`, final-11 |
| Port registers | within 0.517 ns of the clock's mean (`pi_clk`), 1.5 ns in `shift` | **missed** for `pi_clk`: 0.667 ns at slow (`scan_lockup_head_14`); `shift` passes | `signoff` clocks, final-11 |
| Idle power | <= 15 % of full load | 11.17 % (8.57 of 76.73 mW core power, typical) | `make handoff`, final-11 |
| Partial-load power | <= 30 % of full load | 23.77 % (18.24 of 76.73 mW) | same |
| Static IR drop | <= 1.6 % at full load | 0.62 % VDD, 0.59 % VSS at the pads | `signoff` ir, final-11 |
| IR drop, hand-off | <= 2 % (24 mV) at 1.25 times full load | **missed**: VDD 39.4 mV, VSS 30.4 mV (core supply pads as sources) | `make handoff`, final-11 |
| Memory BIST | all 12 macros pass on the final netlist | 24 of 24 | `signoff` gatesim, final-11 |
| Scan | 16 chains, flushed at 20 MHz | 16 of 16 chains at 5 and 40 ns tester drive | `scripts/scan_flush.sh`, final-11 |
| Four-state reset | no control output unknown after reset | none over 822 samples | `scripts/reset_xcheck.sh`, final-11 |
| Coverage, mutants | 90 %; 26 of 30 and 14 of 20 | pass (3 of 3; 2 of 2) | `signoff` coverage and mutants, final-11 |
| Antennas | none | none | `signoff` antenna, final-11 |
| Electrical | no slew or capacitance miss | **missed**: 110 slew and 15 capacitance misses at slow, 49 and 1 at typical, 30 slew at fast | `signoff` electrical, final-11 |
| Routing | no violation, no open | none | `signoff` routing, final-11 |
| LVS | clean | 22 of 22 items | `signoff` lvs, final-11 (1,918 s) |
| DRC | clean | no marker, 3 of 3 items (4,756 s) | `signoff` drc, final-11 |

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

The flow's weaknesses, from the run records (final-11 unless named): the
shift ECO's design-rule repair still allows `sg13g2_buf_1` and estimates
its new nets blind, and one such buffer on 225 fF is the worst slew miss;
the clock stage and the functional ECO balance the `pi_clk` port registers
to their own mean, while sign-off judges them against the mean of every
`pi_clk` sink; the shift session's hold repair, with a 50 ns period, places
delay cells on functional paths that the functional session then cannot
use; the hand-off IR report's worst pins on both rails stand beside the
central clock tap, with a mean drop under 3 mV, and the density of cells
there was not counted; and moving the scan head latches next to the pixel
input registers made this machine's OpenROAD tree builder skip the pixel
clock mux's output as a net of one sink (CTS-0041), a cause not found.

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
