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

The picture shows the final database of run final-10 (`FLOW_STAGE=final
flow/picture.tcl` and `flow/picture.py`): pads in green, SRAMs in blue with
their Metal5 straps, standard cells in red under the signal wiring in
blue-grey, and the TopMetal grid. `doc/layout_place.png` shows an earlier
placed design.

## Status

The design is **not signed off**. Three routed runs have had a sign-off;
`runs/runs.rst` has the record of each, and `signoff/pending` lists what is
open with the figures of the latest.

- final-07 (flow `13788d6`, RTL `e289ac8`) is the last run with every check,
  drc included: 25 checks passed, LVS (22 of 22) and drc (3 of 3) among
  them; open were setup (-1.18 ns), electrical and one `pi_clk` port-skew
  item.
- final-09 (RTL `041b53c`, flow `fdf3a14`) has the best setup so far:
  -0.168 ns at slow in `func` and `bist` on 4 endpoints, hold met
  everywhere (+0.084 ns). Its functional ECO now repairs with placement
  estimates on the nets it makes and reroutes them incrementally
  (`flow/eco_window.tcl`), which took the routed database from -0.984 to
  -0.376 ns extracted, but it left 210 of those nets unrouted, so routing,
  LVS and parasitics failed. The write-back registers' clock was 1.4 ns
  late, which broke the `shift` port-skew limit (1.859 ns against 1.5).
- final-10 (flow `b42734d`, branch run beside final-09) made those nets again
  inside the incremental window and routed every net: routing, LVS (22 of
  22) and drc (3 of 3, in its own run) passed with 23 other checks, but
  its ECO put an `sg13g2_buf_1` on 344 fF in the BIST compare path, and
  setup read -2.281 ns; its clocks failed on `pi_clk` port skew (0.655 ns),
  `shift` port skew (1.5001 ns) and clock slew at typical (348.5 ps).

`main` at the commit of this README holds final-10's ECO and the final
stage's check for nets without wire (`48db01c`), the write-back delay at
0.9 ns and final-09's late-register handling; that flow has not run yet.
`.ci/run` on a clean clone with no HOME set ended with `7 passed, 0 failed`
at `957b2fe` (about 13 minutes, beside a drc run), as it had at `dc36a73`
and `ab1b8a1`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, every mode | 116 MHz, slack >= 0 at slow and fast | **missed**: setup -2.281 ns in `func` and `bist` at slow in final-10 (23 endpoints, BIST compare path through an ECO buffer); final-09 -0.168 ns (4 endpoints, clamp prefix); hold met everywhere (+0.068 ns final-10, +0.084 ns final-09) | `signoff` slack, final-10 and final-09 |
| Full-tile pass | <= 1,040 cycles at 16 lanes | 1,040 | `signoff` goals, `test=workload` |
| Lanes | 8 to 16 | 16 | `FIGURE lanes` |
| Cells | about 30,000 planned | 51,438 in the synthesized netlist; the locked ceiling is 60,000 | `signoff` size, final-10 |
| Clock insertion and skew | <= 3.5 ns, <= 0.7 ns, routed | **missed**: 3.017 to 4.305 ns at slow, skew 1.289 ns (0.698 ns after the tree); typical 1.971 to 2.823 ns; fast 1.378 to 1.971 ns | `make route_report`, final-07 |
| Port registers | within 0.517 ns of their mean (`pi_clk`), 1.5 ns in `shift` | **missed**: `pi_clk` 0.655 ns at slow (`scan_lockup_head_13`), `shift` 1.5001 ns (write-back registers); final-09: 0.716 and 1.859 ns | `signoff` clocks, final-10 |
| Idle power | <= 15 % of full load | 10.80 % (8.12 of 75.13 mW core power, typical) | `scripts/power_ratio.sh`, final-07 |
| Partial-load power | <= 30 % of full load | 23.33 % (17.53 of 75.13 mW) | same |
| Static IR drop | <= 1.6 % at full load | 0.566 % at the pads (2 of 2) | `signoff` ir, final-10 |
| Memory BIST | all 12 macros pass on the final netlist | 24 of 24 | `signoff` gatesim, final-10 |
| Scan | 16 chains, flushed at 20 MHz | 16 of 16 | `scripts/scan_flush.sh`, final-10 |
| Four-state reset | no control output unknown after reset | none over 822 samples, final netlist | `scripts/reset_xcheck.sh`, final-10 |
| Coverage, mutants | 90 %; 26 of 30 and 14 of 20 | pass (3 of 3; 2 of 2) | `signoff` coverage and mutants, final-10 |
| Antennas | none | none | `signoff` antenna, final-10 |
| Electrical | no slew or capacitance miss | **missed**: 104 slew and 22 capacitance misses at slow, 38 and 1 at typical, 23 slew at fast; clock slew 348.5 ps at typical on 11 clock pins (at most 150) | `signoff` electrical and clocks, final-10 |
| Routing | no violation, no open | none in final-10; final-09 had 210 open nets | `signoff` routing, final-10 |
| LVS | clean | 22 of 22 items | `signoff` lvs, final-10 (1,842 s) |
| DRC | clean | no marker, 3 of 3 items | `signoff --only drc`, final-10 (4,471 s) |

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

The flow's weaknesses, from the run records: the functional ECO sizes the
buffers that its design-rule repair makes against placement estimates,
and routed they can carry twice that load (final-10's worst path); the
shift session's hold repair, with a 50 ns period, places delay cells on
functional paths that the functional session then cannot use; and the
hand-off IR report of final-07 (pads as sources, pad power on the core
rails) gave a VDD drop of 3.51 % at full load, three times VSS's and over
the specification's 2 %, while sign-off's ir check passed at 0.60 %; the
cause of the VDD figure was not found.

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
