=====================
Dumai-MPE Run Table
=====================

Every flow run that decided something is listed below, with the stage it
reached. Up to the clock tree, slack is read at the slow corner with
placement parasitics, with ideal clocks until the tree exists and propagated
clocks after it (the clock-03 record names no corner). The routing runs give
the slack on the global router's estimate, whose corner the records do not
name, after the design-rule and hold repair of that stage in route-01,
route-03 and route-04. route-02 was read before its setup repair, which was
stopped, and the route-05 record does not say whether repair had run. The
final runs other than final-02 give the setup slack of sign-off's slack
check at the slow corner. Hold is not judged before the clock tree. It is
the worst hold slack that the record gives, which for clock-01 and clock-02
is the fast corner's (+0.100 and +0.097 ns at slow). For the final runs it
is sign-off's worst hold miss in ``shift``, at the slow corner for final-04
and at a corner that the record does not state for final-02 and final-03.
Overflow comes from global routing, or from a trial global route where one
was run. The DRC count is the number of routing violations after detailed
routing, followed for the final runs by the verdict of sign-off's drc check
as rules passed of rules checked. Area is the standard-cell area after the
stage, macros left out, and for final-03 and final-04 it is the cell area
that sign-off wrote to ``runs/signoff.csv``.

========== ============== ========= ========= ========= ========= ========= ========= =============== ===============
Run        Stage reached  WNS func  WNS shift WNS bist  TNS (all) Hold      Overflow  DRC count       Cell area (um2)
========== ============== ========= ========= ========= ========= ========= ========= =============== ===============
place-01   placement      +0.040    -6.223    +0.040    -6.223    --        --        --              --
place-02   placement      +0.114    -2.116    +0.114    -2.116    --        1,259     --              1,034,000
place-03   global         --        --        --        --        --        --        --              --
place-04   placement      +0.075    +0.539    +0.075    0         --        --        --              1,031,700
clock-01   clock tree     +0.009    +0.665    +0.009    0         +0.050    1,566     --              --
clock-02   clock tree     -0.010    --        --        --        +0.050    --        --              --
route-01   detailed route 0.00      --        --        --        +0.05     0         0               --
eco-01     ECO            -4.05     --        --        -97.6     --        --        --              --
final-01   sign-off       -8.82     --        --        --        --        --        drc 3 of 15     --
final-01b  sign-off       --        --        --        --        --        --        --              --
route-02   global route   -3.43     --        --        -496.5    --        59        --              --
clock-03   clock tree     -0.38     --        --        --        --        --        --              --
route-03   detailed route -2.48     --        --        -536.8    +0.05     63        0               --
final-02   sign-off       -2.973    --        --        --        -4.44     --        --              --
route-04   detailed route -3.64     --        --        -705      --        980       20              --
final-03   sign-off       -4.10     --        -4.10     --        -0.44     980       20, drc not run 1,257,700
route-05   global route   -11.39    --        --        --        --        5,282     --              --
final-04   sign-off       -6.54     --        -6.54     --        -0.44     473       14, drc 3 of 4  1,255,090
route-06   global route   -4.47     --        --        -781.85   --        2,420     --              --
route-07   detailed route -3.14     --        --        -703.43   --        2,111     491 (stopped)   --
final-05   sign-off       -2.27     --        -2.27     -104.9    -0.19     0         0, drc 3 of 4   1,205,300
========== ============== ========= ========= ========= ========= ========= ========= =============== ===============

The records below give the cause and the fix of each run. Where a record
gives one setup slack without naming the mode (clock-02, route-01, eco-01,
route-02, clock-03, route-03, final-02 and route-05), it stands under
``func`` and the ``shift`` and ``bist`` columns read --. The clock-01
overflow comes from a probe global route with the layer reserves that
route-01 then lowered. Read with its extraction, the routed route-01
database missed setup by 7.28 ns (TNS -1,497.7 ns) at the slow corner, as
eco-01 found. The +1.111 ns of its route report had been read without wire
parasitics. The eco-01 figures are those of its repair on the route-01
extraction, with estimates for the nets it changed, before it routed again.
final-01b was judged for parasitics, power and ir, which the table does not
cover. The setup slack of final-02 is that of ``make route_report`` (slow
corner, extracted parasitics), which gave -0.142 ns of hold. The overflow of
final-03 is that of route-04, which the later records quote under final-03,
and its 20 routing violations are those of sign-off's routing check. The
route-03 record gives 2,997,129 um2 for cells and macros together, which is
not a cell area and is left out. route-06 gives the global route's
estimate before its repair, which was stopped, and route-07 the estimate
after it. final-05's hold is the worst of sign-off's func and shift hold
misses at the slow corner, and its cell area that of ``runs/signoff.csv``.

place-01 and place-02
=====================

The first placements ran on copies of the RTL taken while it was still being
written, on a core 2,800 um wide. Both met setup in ``func`` and ``bist``.
place-01 missed in ``shift`` by -6.223 ns on the recovery of ``rst_n`` at
the falling-edge output flops, on an earlier copy of the RTL and shift
constraints; the path did not recur in place-02. place-02 missed in
``shift`` at one endpoint:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_core/u_spi_target/spi_miso_reg (falling edge-triggered flip-flop clocked by clk)
   setup worst slack                -2.116 ns

Placement repair had buffered the 9,600 loads of the scan enable as a chain
of about 50 buffers (19 ns), and the falling-edge SPI output flop captures it
half a shift period after launch. The floorplan check also failed:

.. code-block:: text

   floorplan utilization  FAIL 59.3 % of the core (cells and macros), target 52.0 %

Synthesis had given 50,950 cells against the 32,100 planned, so the core was
widened from 2,800 to 3,199.68 um, which holds 2.84 mm2 of cells and macros at
52 %. A trial global route of place-02 gave a total overflow of 1,259, at
most 9 a cell, at the mouths of buffer B's channels.

place-03
========

Gain-based buffering (``repair_design -buffer_gain``) was tried on the scan
enable. The tool reports the option as deprecated and stopped:

.. code-block:: text

   [WARNING RSZ-0149] -buffer_gain is deprecated
   [ERROR EST-0104] inconsistent parasitics state

The option was removed again.

place-04
========

Placement now has two stages. ``global`` places and repairs with the
functional constraints, and ``place`` repairs timing again with the shift
constraints, where the scan enable is a timed input. The repair resized 44
buffers of the scan-enable tree:

.. code-block:: text

   0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -4.566 | -4.6 | -4.6 | 1 | u_core/u_spi_target/spi_miso_reg/SCE
   final | 0 | 44 | 0 | 0 | 0 | +0.0% | 0.502 | 0.0 | 0.0 | 0 | u_core/u_spi_target/spi_miso_reg/SCE

========================== ============ ============
Figure                     place-02     place-04
========================== ============ ============
Core width (um)            2,800.00     3,199.68
Utilization                59.3 %       51.8 %
WNS func / bist (ns)       +0.114       +0.075
WNS shift (ns)             -2.116       +0.539
========================== ============ ============

The worst ``func`` path runs from the extractor's select register through
the clamp prefix network to the write-back port register. Not yet checked:
hold, clock insertion and skew, routing, and the fast corner.

clock-01
========

The clock stage (``make clock``, ``flow/clock.tcl`` and
``flow/clock_shift.tcl``) builds a buffered trunk from the ``clk`` pad at the
southwest corner to a tap at the centre of the central column, a second trunk
for the pixel clock, and trees below them with clusters of 8 sinks at most,
IHP's fanout limit. Sinks behind two clock gates set the insertion delay, so
shallower loads of the tap and of every gate get delay chains sized from the
measured tree. The output data pads get a fixed delay, because into 10 pF
the data pad falls sooner than the ``po_clk`` pad rises at the fast corner.
Timing is then repaired for setup and hold in ``func`` at the slow and fast
corners, and for hold in ``shift`` in a session of its own. The figures below
come from ``make clock_report`` on that database, with placement parasitics
and propagated clocks; they are not yet the routed design's.

========== ========== ============= ============= =========== ============
Corner     Clock      Insertion min Insertion max Skew        Clock slew
========== ========== ============= ============= =========== ============
slow       clk        2.882         3.265         0.383       0.138
typical    clk        1.832         2.091         0.259       0.092
fast       clk        1.245         1.423         0.178       0.063
slow       pi_clk     2.760         3.176         0.416       0.082
========== ========== ============= ============= =========== ============

The slack after the stage is positive in every mode at both corners.

========== ========== ============== ==============
Mode       Corner     Setup WNS (ns) Hold WNS (ns)
========== ========== ============== ==============
func       slow       +0.009         +0.100
func       fast       +4.279         +0.050
shift      slow       +0.665         +0.100
shift      fast       +7.788         +0.050
bist       slow       +0.009         +0.100
bist       fast       +4.279         +0.050
========== ========== ============== ==============

The stage added 3,922 clock-tree buffers and 942 hold buffers. The SPI and
TAP clocks show 0.74 ns of skew at the slow corner, against a 100 ns period.
Not yet checked: the routed tree, the port-skew rule of sign-off with
extracted parasitics, and the scan chains, which are still unstitched.

clock-02
========

The scan chains were stitched after placement (``flow/stitch.tcl``) and the
clock stage was run again on the stitched database. The first attempt showed
``func`` setup at -12.1 ns: the Liberty of ``sg13g2_sdfrbpq_1`` times ``SCD``
without a condition on ``SCE``, so the chains appeared as paths between every
pair of domains. ``func.sdc`` now disables the ``SCD`` checks while
``scan_en`` is held low, and the stage was run again from placement.

.. code-block:: text

   u_core/u_spi_target/spi_miso_reg/SCD (sg13g2_sdfrbpq_1)  448.48  460.56  -12.08 (VIOLATED)
   u_core/u_tap/tap_tdo_reg/SCD (sg13g2_sdfrbpq_1)          448.46  461.41  -12.96 (VIOLATED)

After the fix, ``make clock_report`` gives the figures below at the slow
corner, with placement parasitics: ``clk`` insertion 2.882 to 3.265 ns, skew
0.383 ns, setup WNS -0.010 ns at four endpoints of the write-back data
registers, hold WNS +0.097 ns (+0.050 ns at the fast corner). The stage added
3,924 clock-tree buffers and 1,058 hold buffers.

route-01
========

Global routing (``flow/route_global.tcl``) ended with no overflow, after the
layer reserves were lowered on Metal3 and Metal5. A probe on the clock-01
database had 1,566 overflows with 0.5 on Metal3, all at the mouths of the
middle macro channel, where about 400 nets from two rows of macro pins turn
into the central column.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          517337        140733           27.20%             0 /  0 /  0
   Metal3         1372237        354552           25.84%             0 /  0 /  0
   Metal4         1257533        152388           12.12%             0 /  0 /  0
   Metal5         1594158        178297           11.18%             0 /  0 /  0

Antenna repair after global routing left no violation, and repair with
global-route parasitics ended at setup WNS 0.00 ns and hold +0.05 ns.
Detailed routing (``flow/route_detail.tcl``, 8 threads) took 31.6 minutes
and ended with no DRC violation, from 26,526 after the first pass. The
router's own antenna check then found 36 nets over the ratio.

``make route_report`` extracts the routed database with the kit's nominal
OpenRCX rules and times it at each corner. Setup is met everywhere with
margin (+1.111 ns ``func`` and ``bist``, +2.618 ns ``shift`` at the slow
corner), but hold misses at about 710 endpoints at every corner, mostly at
the macros' data and mask pins, whose hold time is 1.0 ns at the slow corner.
Global-route estimates had shown those paths positive.

.. code-block:: text

   u_core/u_buffer_switch/g_buffer[1].u_buffer/g_macro[1].u_sram/u_macro/A_DIN[49]
                            1.005    3.433   library hold time
                                    -0.646   slack (VIOLATED)

========== ========== ============= ============= =========== ============ ============
Corner     Clock      Insertion min Insertion max Skew        Setup WNS    Hold WNS
========== ========== ============= ============= =========== ============ ============
slow       clk        2.262         2.755         0.493       +1.111       -0.646
typical    clk        1.426         1.737         0.312       +3.373       -0.397
fast       clk        0.966         1.177         0.212       +4.495       -0.267
========== ========== ============= ============= =========== ============ ============

An incremental repair of the routed database stopped in the router with
DRT-1010 (non-orthogonal wires read back at off-grid macro and pad pin
access), and a second attempt that rerouted those nets as well turned into
a full reroute with 175,510 violations a third of the way through its first
pass. The ECO stage (``flow/eco.tcl``) therefore repairs hold against the
extracted parasitics and routes every signal net again.

eco-01
======

The route-01 figures above were read without wire parasitics:
``extract_parasitics`` fills the database, and the timer sees the result
only after ``write_spef`` and ``read_spef``. Read that way, the route-01
database misses setup by up to 7.28 ns (TNS -1,497.7 ns) at the slow corner,
and a first ECO attempt that had repaired hold on the unannotated timing and
routed again missed it by 8.58 ns at 1,513 endpoints with hold met
everywhere. The extraction gives about twice the wire
capacitance per micron that the LEF's layer values give the flow's
estimates (0.183 against 0.092 fF/um on Metal3), so long nets with weak
drivers, such as the macro read data on their way to the central column,
were sized for half their load.

.. code-block:: text

   u_core/u_buffer_switch/g_buffer[0].u_buffer/_1331_/Y (sg13g2_o21ai_1)   cap 0.469 pF  slew 4.482 ns  delay 3.316 ns
   u_core/u_buffer_switch/_2750_/Y (sg13g2_nand3_1)                        cap 0.413 pF  slew 5.552 ns  delay 4.386 ns
   u_core/u_pass_engine/u_extractor/mask[116]_reg/D                        slack -8.577 (VIOLATED)

``flow/eco.tcl`` now reads the extraction through a SPEF, estimates the
nets it changes with per-micron values near the extraction's average, and
repairs design rules, setup and hold before routing every signal net again.
Its repair took the slow-corner setup WNS from -7.28 to -4.05 ns (TNS from
-1,497.7 to -97.6 ns, 177 endpoints left), with 888 buffers and 1,257 cells
resized; it inserted 98 hold buffers.

final-01
========

The ECO of eco-01 stopped in its own antenna repair, whose incremental
global route ended with GRT-0232 (congestion too high) once 888 buffers and
146 diodes had been added. The first full pass therefore takes its final
database from route-01 as routed (``FINAL_FROM = route`` in
``flow/Makefile``): ``make -C flow gds views`` wrote ``final.odb``, the
netlist, DEF, SDC, LEF abstract and the filled GDS. The stages took 73 s
(final), 36 s (stream), 14 s (seal ring), 11.5 min (the kit's metal fill)
and 5.5 min (``flow/fill.py``, Activ and GatPoly fill).

The project's own scripts on this pass:

============================ ==================================================
Script                       Result
============================ ==================================================
``scripts/scan_flush.sh``    PASS, 16 chains of 600 flops, no mismatch or
                             unknown, final netlist (428 s in Icarus)
``scripts/reset_xcheck.sh``  PASS, 822 samples without an unknown control
                             output, final netlist
``make route_report``        ``clk`` 3.108 to 4.073 ns, skew 0.965 ns at slow;
                             0.669 ns typical; 0.492 ns fast
============================ ==================================================

Sign-off (``signoff run --only`` with the checks split over three runs, each
with its own ``--out``) gave the verdicts below. A FAIL marked "row" fails
only because its pending row has nothing left to cover.

=============== ======= ====================================================
Check           Verdict Figure or first miss
=============== ======= ====================================================
lock            PASS    2 of 2
design          PASS    14 of 14
bench           PASS    18 of 18
coverage        PASS    lines 99.2 %, branches 98.3 %
size            PASS    51,006 cells
gatesim         row     24 of 25: every run on the synthesized and the final
                        netlist from four starts
equiv           row     6 of 7
rtl             row     6 of 7
structure       row     7 of 8
crossings       PASS    27 of 27
placement       row     3 of 4
macros          row     7 of 8
grid            row     11 of 12
routing         row     6 of 7
antenna         OPEN    36 nets, worst ratio 551.6 against 200
corners         row     15 of 16
parasitics      OPEN    764 nets without parasitics in the check's timer
slack           OPEN    setup -8.82 ns func at slow, 1,613 endpoints
clocks          row     27 of 28
electrical      OPEN    1,750 pins over the slew limit at slow
sdc             FAIL    pad ports' budgets against the clock pin
constrained     PASS    26 of 26
exceptions      PASS    3 of 3
goals           PASS    pass_cycles_at_16_lanes 1,040
power, ir       OPEN    stopped on a net name (see below)
lvs             row     22 of 23: every pin and port on its database net
drc             OPEN    3 of 15: fill rules, Metal2 density, pad exits, slits
record          OPEN    runs/signoff.csv not yet written
=============== ======= ====================================================

The parasitics, power and ir misses share one cause. The clock tree and
repair name their cells and nets after the nets they buffer, hierarchy
slashes and escaped brackets included, and the timer can't match 764 of
those names in a SPEF written from the database. A copy of the final stage
that flattens those names (6,338 cells and nets, registers untouched) read
its own SPEF back with 0 partially annotated drivers, against 764 before;
``flow/final.tcl`` now does so.

The ``sdc`` miss is a constraint fault: ``at_mean_arrival`` sets the port
budgets against the mean register arrival, but pad ports are judged against
the clock pin once the tree exists (``pi_data`` input delay 4.86 to 11.66 ns
against at most 1.0 and at least 7.8 ns).

The setup miss comes from the estimates. ``set_wire_rc -layer`` takes the
LEF's values (0.092 fF/um on Metal3), about half the extraction's, so
placement, the tree stage and global-route repair all sized long nets for
half their load. A trial of the flow with per-layer values near the
extraction's average (``set_layer_rc``, 0.183 fF/um on Metal3, the
correlation published with the OpenROAD flow scripts' IHP platform) reached
-0.09 ns after global placement and repair, and then stopped in the clock
stage's level balancing on a reference latency that was not measured; it is
the next step.

final-01b
=========

The route-01 database was passed once more through the final stage with the
name flattening (``flow/final.tcl`` at ``f461842``, in a build folder of its
own) and judged for the checks that final-01 could not read. Sign-off
passed parasitics (3 of 3), power (6 of 6) and ir (2 of 2): 88.27 mW at the
typical corner over the workload's streaming window (20.95 mW in the
macros, 13.83 mW in the pads, 20.76 mW in the clock network), and a static
drop of 0.42 % (5.07 mV) with the supply fed only at the five VDD and five
VSS pads.

``scripts/power_ratio.sh`` on its netlist, database and typical SPEF gave,
with every pin annotated:

========== =============== ============== ===========
Run        Core power (mW) Pads (mW)      Ratio
========== =============== ============== ===========
workload   74.85           13.78          100 %
idle       8.76            7.19           11.70 %
partial    18.22           20.46          24.34 %
========== =============== ============== ===========

Core power is the total less the pad group. The ratios pass their bars of
15 % and 30 %.

DRC of final-01 ended after 2 h 16 min, after the first landing. The kit's
deck found the following (counts of markers):

.. code-block:: text

   GFil.j      134012  GatPoly fill end cap over Activ fill 0.18 um (flow/fill.py)
   M2Fil.b         89  Metal2 fill space 0.42 um
   M3Fil.b         49  Metal3 fill space
   M4Fil.b         40  Metal4 fill space
   M5Fil.b         57  Metal5 fill space
   M2Fil.h          5  Metal2 coverage under 25 % in an 800 x 800 um window
   Pad.fR_M3..TM2  70-91 each  recommended pad exit length 7 um (bond pads)
   Slt.c.TM2        5  TopMetal2 wider than 30 um without slits (south supply feeds)

The GatPoly fill of ``flow/fill.py`` does not extend 0.18 um past its
Activ fill, as GFil.j asks. The fill-spacing, pad-exit and slit markers have
not been examined in the layout yet.

route-02
========

The flow took per-layer wire values near the extraction's (the correlation
published with the OpenROAD flow scripts' IHP platform, ``set_wire_rc_calibrated``
in ``flow/setup.tcl``) and pad budgets counted from the clock's edge at its
own pad. The clock stage ended at -1.41 ns, on the falling-edge SPI and TAP
output flops (``tap_tdo`` -1.415 ns, ``spi_miso`` -0.957 ns). Global routing
gave an overflow of 59, and the slack read on its estimate was -3.43 ns
(TNS -496.5 ns). Setup repair on that estimate had made no progress after
45 minutes (802 endpoints near -1.5 ns) and the run was stopped; the global
route stage now repairs only design rules and hold.

clock-03
========

The SPI and TAP clock pads now drive a buffer at the pad edge, their output
flops and the inverters that make their falling edge stand beside the output
pad, and the clock mux output is split into a tree branch and an output
branch. The clock stage ended at -0.38 ns on ``tap_tdo`` (the builder had
put the tree branch's first buffer about 700 um from the mux, which carried
0.144 pF), -0.27 ns on ``spi_miso`` and -0.29 ns in the core, with 1,607 hold
buffers. A trial that repaired setup at placement with a 1.5 ns margin took
25 minutes (332 buffers, 572 cells resized) and left -2.33 ns (TNS -328 ns)
at global route with an overflow of 36, against -3.14 ns without it: too
little for its time, and not kept.

route-03 and final-02
=====================

From the clock-03 database, global routing gave an overflow of 63 and
-3.14 ns (TNS -553.7 ns) on its estimate, and -2.48 ns (TNS -536.8 ns) after
design-rule and hold repair, with hold at +0.05 ns. 264 antenna diodes
placed at global route left no antenna violation in the global routes.
Detailed routing took 29 min 46 s and ended with 0 violations and
6,173,540 um of wire; 29 nets were over the antenna ratio afterwards (worst
250.82 against 200). A repair of those after detailed routing stopped with
DPL-0036, since the filler cells leave the diodes no site, and was removed:
misses are now reported instead. The core held 2,997,129 um2 of cells and
macros (55 %).

``make route_report`` on final-02 (slow corner, extracted) read ``clk``
insertion from 0.006 to 4.307 ns and ``pi_clk`` from 3.364 to 4.248 ns,
setup -2.973 ns (368 endpoints) and hold -0.142 ns (3 endpoints). The
0.006 ns came from registers that no clock reached. The tree builder had
cloned two clock-tree buffers, the heads of delay chains below two clock
gates of the tile buffers, and left each clone's input open:

.. code-block:: text

   clone_1_u_core/u_buffer_switch/g_buffer[0].u_buffer/group_clk_level_0_delay_0/A   open
   clone_1_u_core/u_buffer_switch/g_buffer[2].u_buffer/group_clk_level_0_delay_0/A   open

That cut the clock of two SRAMs and six registers with no error from the
tool. ``flow/check_inputs.tcl`` now stops every stage from the tree on at an
open cell input (it failed on the route-03 tree database and passed on the
stitched one), and ``flow/clock.tcl`` moves each clone's loads back to the
buffer it was copied from right after the tree is built. Gate cloning is
also left out of every repair after the tree, which had been suspected
first; a run with that alone still had both clones.

Sign-off's timing checks on final-02 (one ``--only`` run) passed
parasitics, corners and exceptions and failed on the cut clock (constrained:
8 clock pins without a clock; power and ir: the workload fails on the final
netlist). It also found 4.44 ns of hold misses in ``shift`` from the tester
inputs (692 endpoints) and 3.46 ns of removal misses on ``rst_n`` (8,910
endpoints). Both came from ``constraints/shift.sdc``: it sets no reference
pin, so the flow's shift sessions timed ideal clocks and repaired nothing
against the 4.3 ns tree, and it timed ``rst_n`` as a tester input although
the plan makes it asynchronous in every mode. The shift constraints now
propagate the clocks once the tree exists and bound ``rst_n`` by
``set_max_delay`` with no hold check, as in ``func``.

route-04 and final-03
=====================

The flow at ``edb6466`` rebuilt from synthesis (synthesis to the stitched
database in 6 minutes). The tree builder's two clones were merged back and
every stage passed the open-input check. With propagated clocks, the shift
session found 2,905 hold misses (worst -4.34 ns, tester inputs against the
4.3 ns tree) and inserted 2,243 hold buffers; the ``func`` repair inserted
2,813. Global routing then gave an overflow of 980 (Metal2 322, Metal3 382,
Metal4 241, Metal5 35) and -5.93 ns on its estimate, -3.64 ns (TNS -705 ns)
after design-rule and hold repair. Detailed routing took 1 h 2 min and ended
with 20 violations, all Metal5 shorts between three repair nets and the
Metal5 straps of one SRAM of tile buffer 0; 6,399,253 um of wire; 31 antenna
nets.

``make route_report`` (extracted, propagated clocks): ``clk`` insertion
2.745 to 4.926 ns at slow (skew 2.181 ns), 1.835 to 3.327 ns at typical,
1.309 to 2.420 ns at fast; ``func`` setup -3.662 ns at slow (524 endpoints),
+0.708 ns at typical. The report first read 0.000 to 4.309 ns at slow: it took
half a period off every latency above half the period, which wrapped the
latest sinks; ``flow/clock_report.tcl`` now takes the earlier transition at
the pin.

Sign-off (``signoff run --record`` with every check but drc, one run, and
``--only crossings`` again after its shift entry for ``rst_n`` was added):

=============== ======= ====================================================
Check           Verdict Figure or first miss
=============== ======= ====================================================
lock, design    PASS    2 of 2, 14 of 14
bench, coverage PASS    18 of 18; 3 of 3
mutants         PASS    2 of 2
gatesim         PASS    24 of 24
size, goals     PASS    51,006 cells; pass_cycles_at_16_lanes 1,040
equiv, rtl      PASS    6 of 6 each (rtl compared with scan_en and
                        test_mode at 0)
structure       PASS    7 of 7
crossings       PASS    27 of 27 after the shift entry (first run: 9,856
                        unlisted crossings from rst_n in shift)
placement       PASS    3 of 3
macros, grid    PASS    7 of 7, 11 of 11
parasitics      PASS    3 of 3
corners         PASS    15 of 15
power, ir       PASS    93.19 mW; 2 of 2
constrained     PASS    26 of 26
exceptions      PASS    3 of 3
routing         FAIL    20 Metal5 shorts (see above)
lvs             FAIL    21 of 22: VDD to VSS through those shorts
antenna         OPEN    31 nets, worst 250.03 against 200
slack           OPEN    setup -4.10 ns func and bist at slow (611
                        endpoints); shift hold -0.44 ns
electrical      OPEN    157 slew and 114 capacitance misses at slow
clocks          FAIL    pi_clk port skew 0.623 ns (at most 0.517); one
                        clock pin at 153 ps at typical
sdc, record     row     stale pending rows, now removed
drc             not run the deck takes 2 h 16 min, more than was left
=============== ======= ====================================================

Figures written to ``runs/signoff.csv``: core 5,466,800 um2, cells
1,257,700 um2, wire 6,399,300 um, setup -4.1013 ns, hold -0.4361 ns.
Own scripts on final-03: ``scripts/scan_flush.sh`` PASS (16 chains of 600,
no mismatch or unknown, 237 s); ``scripts/reset_xcheck.sh`` PASS (822
samples); ``scripts/power_ratio.sh`` PASS, idle 12.12 % and partial 24.82 %
of 79.65 mW core power at typical.

Causes read so far: the worst setup path runs from a buffer-switch state
register through small placement repair buffers to SRAM write data; the
overflow and the longer detailed route follow the 5,000 hold buffers.
Neither has had a fix tried yet.

route-05
========

The flow at ``761e596`` was taken to global routing in a build folder of its
own, with two changes aimed at the setup and electrical misses of final-03.
In ``flow/global.tcl`` the buffers that the timing-driven placer keeps from
its own repair (10,164, chains of ``sg13g2_buf_1`` at seven loads each) were
removed, and every net of more than 24 loads was given a spatial tree of at
most eight loads a buffer (8,212 ``sg13g2_buf_4``) before ``repair_design``.
In ``flow/clock.tcl`` every clock net above the leaves (1,427 nets) took the
trunk's wide, spaced rule.

The trees did shorten the long nets they were meant for. On the stitched
database the scan enable had reached the capture registers 9.6 ns after its
pad through ten chained ``sg13g2_buf_1``, and the core reset 6 ns. But setup
at placement fell from -0.10 to -0.69 ns, the func hold repair after the
tree inserted 1,009 delay chains (2,813 on final-03) and the shift one 2,271,
and global routing ended far worse:

=========================== ============== ==============
Figure                      final-03       route-05
=========================== ============== ==============
Hold buffers after the tree about 5,050    4,926
Overflow (Metal2 to Metal5) 980            5,282
Global-route wire (um)      --             9,921,780
Setup on the estimate (ns)  -5.93          -11.39
=========================== ============== ==============

The first global route of route-05 never finished: with the wide rule on the
upper clock nets, the router met overflow, dropped the rule from a few nets
(GRT-0273) and began its 30 iterations again, four times in 66 minutes. The
second run, with the rule taken off those nets again, gave the figures
above. The congestion report lists gcells of zero capacity at the SRAM pin
edges and tree nets through the central column; which of the tree buffers
caused the extra 3 mm of wire per 1,000 nets was not traced. Both changes
were taken out of the flow, and the run was not routed further.

final-04
========

The flow at ``4d1329f`` (the final-03 flow with the scan head latches)
rebuilt from synthesis. The stages before detailed routing ran with 8
threads, detailed routing with 10 (``FLOW_THREADS``). The GDS took the
committed ``flow/fill.py``.

=============================== ============== ==============
Figure                          final-03       final-04
=============================== ============== ==============
Setup after the tree (ns)       -0.38          -0.38
Hold repair, func / shift       2,813 / 2,243  2,825 / 2,237
Overflow (Metal2 to Metal5)     980            473
Setup on the global route (ns)  -3.64          -4.94
Detailed route                  1 h 2 min      43 min 36 s
Routing violations              20             14
Wire (um)                       6,399,253      6,380,365
Antenna nets after routing      31             26
=============================== ============== ==============

The 14 routing violations are again Metal5 shorts (``route_drc.rpt``), on
five repair and hold nets. Each is a vertical Metal5 segment, 0.2 um wide,
across a pair of horizontal 4 um VDD and VSS straps of the macro grid, over
one of two SRAMs: macro 0 of tile buffer 1 (y 1,289 to 1,480 um) and macro 2
of tile buffer 0 (y 1,520 to 1,711 um). The nets join cells north and south
of a macro (``u_core/u_buffer_switch/net40232`` runs from y 1,504 to
1,176 um across macro 0 of tile buffer 1). Over the macros Metal3 is covered
by their obstruction and Metal2 and Metal4 nearly so, which leaves only a
vertical Metal5 jog across the straps. After the run, global routing of the
final-04 clock database was repeated twice with a region adjustment of 1.0
on Metal4, and then on Metal2 and Metal4, over every macro: its resources,
overflow (473) and wire were unchanged, so the global router already counts
those layers as blocked there. Why the detailed router took these nets
across the macros instead of around them was not traced; the guides of the
five nets are the next thing to read.

The worst setup path (-6.54 ns at slow) runs from the read capture of tile
buffer 0 to the extractor's source register: an ``sg13g2_a22oi_1`` drives
631 fF of routed wire (5.8 ns) and an ``sg13g2_buf_1`` 329 fF (1.5 ns). Both
nets were sized at global routing, and detailed routing gave them more wire
than its estimate. No repair runs on the routed database yet. Insertion
(``make route_report``) was 2.760 to 4.657 ns at slow (skew 1.897 ns), 1.843
to 3.063 ns at typical and 1.315 to 2.140 ns at fast.

Sign-off ran as two runs: every check but drc (``--record``), and ``--only
drc`` in its own folder, started together on the final GDS.

=============== ======= ====================================================
Check           Verdict Figure or first miss
=============== ======= ====================================================
lock, design    PASS    2 of 2, 14 of 14
bench, coverage PASS    18 of 18; 3 of 3
mutants, rtl    PASS    2 of 2; 6 of 6
gatesim         PASS    24 of 24
size, equiv     PASS    2 of 2; 6 of 6
structure       PASS    7 of 7 (6 lockup latches listed)
crossings       PASS    28 of 28
placement       PASS    3 of 3
macros, grid    PASS    7 of 7, 11 of 11
parasitics      PASS    3 of 3
corners, sdc    PASS    15 of 15; 35 of 35
power, ir       PASS    6 of 6; 2 of 2
constrained     PASS    26 of 26
exceptions      PASS    3 of 3
antenna         OPEN    26 nets, worst 464.63 against 200
slack           OPEN    47 of 63: setup -6.54 ns func and bist at slow
                        (545 endpoints); shift hold -0.44 ns at slow
electrical      OPEN    10 of 28: 246 slew and 125 capacitance misses at
                        slow
clocks          OPEN    25 of 27: pi_clk port skew 0.637 ns (at most
                        0.517), 13 of 40 port registers
routing         OPEN    4 of 6: 14 Metal5 shorts
lvs             OPEN    21 of 22: VDD to VSS and to one repair net through
                        those shorts (extraction 1,723 s)
goals           PASS    2 of 2
drc             OPEN    3 of 4: 40 topmetal2_drw_Offgrid markers at the
                        pad feeds, nothing else (``--only drc``, 4,635 s)
=============== ======= ====================================================

The run ended ``SIGNOFF PARTIAL`` (22 passed; open routing, antenna, lvs,
slack, clocks, electrical; drc left to its own run). The drc run ended after
1 h 17 min with one rule broken, the 40 off-grid TopMetal2 edges of the pad
feeds described below; the kit's macros and pads were read as black boxes. Its 18 figures are in
``runs/signoff.csv``.

Own scripts on final-04: ``scripts/scan_flush.sh`` PASS (16 chains of 600
at a drive 5 ns and 40 ns into the cycle, 220 s each);
``scripts/reset_xcheck.sh`` PASS (822 samples); ``scripts/power_ratio.sh``
PASS, idle 12.09 % and partial 24.80 % of 79.61 mW core power at typical
(cells 34.39 mW, clock network 24.35 mW, SRAMs 20.86 mW, pads 13.78 mW).
The pad map of the final database matched ``doc/pad_map.txt`` (70 pads).

DRC before the final GDS
------------------------

While final-04 was routed, the kit's decks (``run_drc.py``, main, density
and extra tables, 3 cores) ran on GDS files built by the same chain from
the stitched database, with and without filler cells, and on windows of
the final-04 GDS. The whole stitched die took 172 min 38 s. GFil.j, the
Metal2 to Metal5 fill spacing rules, M2Fil.h, the Pad.fR exits and
Slt.c.TM2, which failed on final-01, gave no marker. The density tables were
clean on the whole final-04 GDS (1,301 s): Activ 39.8 %, GatPoly 18.6 %,
Metal1 to Metal5 48.7, 38.0, 47.9, 50.5 and 55.6 % against 60 %, and
Metal2's lowest 800 um window at 25.48 % against 25 %. Two marker classes
remain. ``topmetal2_drw_Offgrid`` (40) comes from the TopMetal2 pad feeds of
``flow/grid.tcl``, whose three strips of 19.667 um put two edges of each
feed off the 5 nm grid; the strip width has to be rounded to the grid in the
database. ``metal1_pin_Offgrid`` (12,288) comes from 256 Metal1 pin shapes
inside the kit's SRAM layout, on each of the 12 macros; whether the
sign-off deck counts them inside a black box was not checked. NW.b and pSD.b
markers of the stitched GDS lie at sites that the filler cells take later.

route-06 and route-07
=====================

Both runs rebuilt from synthesis with the TAP reset synchronizer (two more
flops, 9,602 in all) and the flow changes listed below, and neither was
routed to the end.

route-06 stitched each chain's stripe with the flops of one clock gate
together. The shift hold repair after the tree then inserted 495 buffers
(2,237 on final-04), but the links between scan flops grew from about 0.82
to 1.25 m of half-perimeter wire, and global routing overflowed 2,420
times. The run was stopped after global routing. An offline comparison of
chain orders on the placed design gave the figures below, summed over the
16 chains.

=========================== ============= ===============
Order of a chain's flops    Link length   Gate changes
=========================== ============= ===============
Serpentine (final-04)       216 mm        5,548
Grouped by gate (route-06)  681 mm        453
Nearest, 30 um penalty      208 mm        2,697
Nearest, 80 um penalty      275 mm        1,221
=========================== ============= ===============

route-07 took the nearest flop with a 60 um penalty for another gate
(``flow/stitch.tcl``), which gave 874 shift hold buffers. The tree's
balancing chains are now driven by ``sg13g2_buf_8`` with their delay cells
in front, the SPI and TAP tree branches take three buffers so that their
falling-edge output flops no longer arrive after the domain's mean, and the
40 pixel port registers are balanced (4.12 to 4.52 ns at slow). ``make
clock_report`` on its tree database, with placement parasitics:

========== ========== ============= ============= =========== ============
Corner     Clock      Insertion min Insertion max Skew        Hold WNS
========== ========== ============= ============= =========== ============
slow       clk        3.567         4.811         1.244       +0.063
typical    clk        2.685         3.656         0.971       +0.089
fast       clk        1.934         2.994         1.059       -0.201
========== ========== ============= ============= =========== ============

The same report on the final-04 tree database (read offline, late arrivals
at slow) shows the macros as the latest sinks of all, up to 5.34 ns, with
their capture flops at 4.4 to 4.8 ns, so the wide spread before routing is
not new with route-07. Which change since clock-01 (0.383 ns) widened it
was not traced.

Global routing of route-07 overflowed 2,111 times (Metal2 875, Metal3 647,
Metal4 543, Metal5 46), every overflow in a gcell of no capacity over the
west macros between y = 1,200 and 1,600 um. Setup on the estimate after
repair was -3.14 ns (-4.94 ns on final-04). Detailed routing, now without
filler cells, stood at 491 violations after 13 iterations (451 Metal4
shorts, 20 Metal5 shorts, 19 Metal4 spacing) and lost about ten an
iteration at seven minutes each, so it was stopped.

The cause was read from the placed database. Between two buffer groups
both macros turn their backs to the 40 um gap, and 771 cells stood in the
two gaps of each block (380 and 253 in the gap between buffers A and B).
Such a cell reaches the channels only across a macro, where Metal2 to Metal4
are blocked. final-04's 14 Metal5 shorts lay beside the same gap. The
floorplan now puts a hard placement blockage over each gap.

final-05
========

The flow at ``bffb8dd`` (route-07's flow with a hard placement blockage in
each gap between buffer groups and the macro clocks taken ahead of their
capture flops) rebuilt from the floorplan, with the routing stage of
``73fcec5``. The stages before detailed routing ran with 8 threads,
detailed routing and the later stages with 10.

=============================== ============== ============== ==============
Figure                          final-04       route-07       final-05
=============================== ============== ============== ==============
Hold repair, func / shift       2,825 / 2,237  2,555 / 874    1,161 / 591
Setup after the tree (ns)       -0.38          -0.09          -0.05
Overflow (Metal2 to Metal5)     473            2,111          0
Setup on the global route (ns)  -4.94          -3.14          -1.17
Detailed route                  43 min 36 s    stopped        18 min
Routing violations              14             491 (stopped)  0
Wire (um)                       6,380,365      --             6,155,277
Antenna nets after routing      26             --             0
=============================== ============== ============== ==============

Detailed routing reached no violation, and the antenna repair in the same
session placed 57 diodes and a jumper on the 36 nets over the ratio, after
which none remained. No net had a Metal5 short, so the step that routes
such nets again did nothing.

``make clock_report`` on the tree database (placement parasitics) gave the
figures below for ``clk``. The macros are now the earliest branches, 3.567
to 3.667 ns at slow, and the latest is the program gate's (4.485 to 4.536
ns).

========== ============= ============= =========== ============
Corner     Insertion min Insertion max Skew        Clock slew
========== ============= ============= =========== ============
slow       3.567         4.607         1.040       0.208
typical    2.477         3.260         0.783       0.175
fast       1.844         2.482         0.638       0.158
========== ============= ============= =========== ============

The same report found ``po_valid`` 0.716 ns short of hold at the fast
corner. The tree builder had taken the first buffer of the forwarded
clock's trunk for a sink of the pixel clock tree, two levels and 0.65 ns
of wire below the mux, so ``po_clk`` left 1.4 ns late. ``flow/eco.tcl``
reconnects the trunk to the mux (+0.68 ns on the tree database), but the
ECO did not complete, as described below.

ECO on the routed database
--------------------------

Extracted, the routed database missed setup by 1.66 ns at slow (TNS
-71.4 ns, 398 endpoints) and showed 149 slew, 97 capacitance and 9 fanout
misses. ``flow/eco.tcl`` repaired them on that extraction: 45 cells
resized and 14 buffers for the design rules, 262 cells resized for setup
(+0.035 ns on its estimate), 119 hold buffers. Routing the changes again
failed three times. The first two attempts stopped with DRT-1010
(non-orthogonal wires) on nets of macro and pad pins. Once a net has been
routed twice in one session, as the antenna repair does, the router stores
its off-grid pin access as short diagonal segments that it cannot read
back; the read-back of final-04, whose nets were routed once, had shown
none. In the second attempt the wires of those nets were removed inside the
incremental window, and the global router's end of the window read the
database back through the detailed router. The third attempt removed them
before the window, and detailed routing started, but with 751,167
violations after its second iteration against 27,714 for the first pass of
the whole design, so it was stopped. Its wire length stayed at 6,157,997 um,
so the wires read back were kept, and the misses are of the kind that
pieces of wire read back as separate shapes would give:

.. code-block:: text

   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0      0  27912      0   2072      0   5522      0    262
   Min Area             0      0 175773      0  31786      0   8131      0     84
   Short                0      2  31272      5 317677      7 105460     20  58092

The read-back of final-04, whose routing stage called the router once, gave
14. The likely cause is therefore the second call of the router in
final-05's routing stage (the antenna repair), which changes how the
database stores the wires; this was not proved. The final database
therefore comes from the routed stage.

Sign-off ran as two runs on the final-05 database, every check but drc with
``--record``, and drc alone in its own folder, started together. The first
ended ``SIGNOFF FAIL`` with the verdicts below. A FAIL marked "row" fails
only because its pending row had nothing left to cover; those rows were then
removed.

=============== ======= ====================================================
Check           Verdict Figure or first miss
=============== ======= ====================================================
lock, design    PASS    2 of 2, 14 of 14
bench, coverage PASS    18 of 18; 3 of 3
mutants, rtl    PASS    2 of 2; 6 of 6
gatesim         PASS    24 of 24
size, equiv     PASS    51,015 cells; 6 of 6
structure       PASS    7 of 7
crossings       PASS    29 of 29
placement       PASS    3 of 3
macros, grid    PASS    7 of 7, 11 of 11
parasitics      PASS    3 of 3
corners, sdc    PASS    15 of 15; 35 of 35
power, ir       PASS    6 of 6 (91.14 mW); 2 of 2
constrained     PASS    26 of 26
exceptions      PASS    3 of 3
goals           PASS    2 of 2, pass_cycles_at_16_lanes 1,040
antenna         row     1 of 2, no antenna violation
routing         row     6 of 7, no routing violation
clocks          row     27 of 28, every port register within its limit
lvs             row     22 of 23, every pin and port on its net (1,647 s)
slack           OPEN    52 of 63: setup -2.27 ns func and bist at slow
                        (362 endpoints, 104.9 ns in all, worst from the
                        drain serializer's ``beat_bank_reg``); hold -0.19 ns
                        func slow, -0.13 ns fast; shift hold -0.19 ns slow,
                        -0.17 ns fast (35 endpoints)
electrical      OPEN    10 of 28: 281 slew and 139 capacitance misses at
                        slow
drc             row     3 of 4 in its own run (4,566 s), no marker
=============== ======= ====================================================

``make route_report`` on the routed database (extracted, propagated clocks)
gave ``clk`` insertion 3.017 to 4.679 ns at slow (skew 1.663 ns), 1.953 to
3.187 ns at typical and 1.336 to 2.328 ns at fast, and ``pi_clk`` 3.603 to
4.115 ns at slow (skew 0.512 ns, 0.930 ns on final-04). Own scripts on
final-05: ``scripts/reset_xcheck.sh`` PASS (822 samples);
``scripts/power_ratio.sh`` PASS, idle 11.78 % and partial 24.57 % of
77.57 mW core power at typical (cells 33.60 mW, clock network 23.11 mW,
SRAMs 20.86 mW, pads 13.78 mW); ``scripts/scan_flush.sh`` FAIL, 15 of 16
chains at both tester edges. Chain 14 leaves the pattern at position 21,
``u_tap/u_tap_reset/released_reg``: the new synchronizer's own reset took
``tap_trst_n`` in test mode, which the flush holds low, so its two flops
stayed in reset while the chain shifted. The RTL now takes that reset from
``rst_n`` alone in test mode, as every other reset (``a822d75``), which no
full run has built yet. Not run on final-05: the hand-off timing, power and
IR reports (``make handoff``).

