==============================
Dumai-MPE Specification
==============================

Dumai-MPE is a gray-scale morphology coprocessor in IHP SG13G2. It sits
between an inspection camera and the line's FPGA, takes tiles of up to
128 x 128 8-bit pixels on a 16-bit source-synchronous port, holds them in
on-chip SRAM, runs a programmed series of passes on each tile at 16 pixels a
core cycle, and returns the result on a matching port. The core runs at
116 MHz, twice the 58 MHz pixel clock. The chip has 70 pads, twelve
RM_IHPSG13_1P_512x64_c2_bm_bist macros and about 51,000 standard cells, and
it is implemented and signed off as one flat level, ``dumai_mpe``.

What is seen at the pins and registers is given in the Dumai-MPE Interface
Specification, which is binding. This document gives the design behind it.

1. Function and units
=====================

A pass is an erosion, a dilation or a thick gradient with a 3 x 3 square or
hexagonal element, or one raster pass of geodesic reconstruction. The
neighborhood extractor delivers 16 contiguous neighborhoods a cycle from two
line buffers and a set of stitching registers, with a column counter and
border substitution in every lane. This follows "Processeurs de voisinage
flots de données", section 2.4 (parallel neighbourhood extraction, edge
handling and the common computation tree), from the doctoral thesis found in
the DART-Europe e-theses portal. The lanes compute the square element as a
column minimum or maximum followed by a row one, and simulate the hexagonal
element by choosing the element from the parity of the row. The thick
gradient takes the maximum and the minimum of the same extracted
neighborhood and subtracts them. These follow "Processeurs VLIW vectoriels",
section 4.4.4 (basic morphological operators, element decomposition and
gradients), from the same thesis.

The core contains the units below. The estimates were made before any
synthesis. The synthesized cells and flops come from the first full
synthesis (``flow/synth.tcl``, Yosys with the typical IHP Liberty,
``LANES`` = 16), and they count logic cells without buffers, tie cells
included.

=================================== ========================================= ===================== ======== =========== ======
Unit (module)                       Function                                  Clock                 Estimate Synthesized Flops
=================================== ========================================= ===================== ======== =========== ======
``mpe_lane_array``                  16 lanes: square and hexagonal min and    ``clk``               19,000   21,456      1,464
                                    max trees, gradient, reconstruction with
                                    the row-carry prefix network, change
                                    detection
``mpe_extractor``                   two flop line buffers of 128 pixels,      ``clk``               4,100    8,883       2,609
                                    stitching registers, column counters and
                                    border substitution per lane
``mpe_writeback``                   write-back delay line for in-place        ``clk``               1,300    4,141       1,607
                                    passes, one write port per bank
``mpe_sequencer``                   program walk, row and word counters,      ``clk``               800      1,555       496
                                    bubble insertion, pass limit, stop rule
``mpe_pass_engine``                 engine clock gate with its enable         ``clk``               --       41          1
                                    register, item select into the write-back
``mpe_tile_buffer`` (x3)            four macros in two row-parity banks, read ``clk``               2,000    4,536       801
                                    capture, bank select, BIST compare
``mpe_buffer_switch``               buffer states, source and mask select,    ``clk``               1,800    5,241       917
                                    write-back select, load assembler, drain
                                    serializer
``mpe_pixel_in``, ``mpe_pixel_out`` capture and launch registers, clock-      ``pi_clk``, ``clk``   1,300    2,204       809
                                    crossing FIFOs of 16 beats with Gray
                                    pointers
``mpe_spi_target``, ``mpe_regfile`` SPI mode 0 target, handshake into the     ``spi_sclk``, ``clk`` 1,100    2,251       765
                                    core domain, registers and the 16-step
                                    program
``mpe_tap``, ``mpe_bist``           IEEE 1149.1 TAP, March C- engine          ``tap_tck``, ``clk``  550      550         123
clock, reset and test cells         clock gates, synchronizers, test clock    all                   150      92          8
                                    multiplexers
**Total**                                                                                           32,100   50,950      9,600
=================================== ========================================= ===================== ======== =========== ======

The 50,950 cells include 158 clock gates, and the chip adds the 12 macros
and 70 pads. The estimate was 32,100 cells, of which 6,300 flops. Most of
the difference lies in the extractor's line buffers and stitching
registers, in the write-back delay line with its two 128-bit write ports,
and in the pipelining of the lanes for 116 MHz. The planned size of the
design is corrected to the synthesized 51,000 cells, and the floorplan of
section 7 is sized from it.

The lane count ``LANES`` in ``mpe_pkg`` is used by both the RTL and the
testbench, and it stays at 16. The tile buffers are two macros wide, so
their word is 128 bits whatever the lane count, and an 8-lane datapath
would need a word serializer between the buffers and the lanes. The line
buffers (2 x 128 pixels), the tile buffers, the FIFOs and the register file
do not shrink with the lane count either. The estimate at 8 lanes is about
37,000 cells, and every pass would take twice as long (section 2.3).

The power ratios of section 14 also favour 16 lanes. At full load the core
drew 79.61 mW at the typical corner in run final-04 (``scripts/power_ratio.sh``):
20.86 mW in the SRAMs, 24.35 mW in the clock network, 20.71 mW in the other
flops and 13.69 mW in combinational cells. At 8 lanes the macros are read
half as often per cycle, and the lane array, which holds 15 % of the flops
and 42 % of the logic cells, switches half as much. That takes about
10.4 mW from the SRAMs and between 4.4 and 12.3 mW from the rest of the
core, so full load would fall to about 57 to 65 mW. Idle (9.63 mW) and
partial load (19.75 mW) come from the clock trunks, the line buffers, the
FIFOs, the register file and leakage, and would stay. Idle would then be
14.9 to 16.9 % and partial load 30.5 to 34.7 % of full load, against bars
of 15 % and 30 %.

2. Pipeline and pass timing
===========================

2.1 Data flow of a pass
-----------------------

A pass streams the tile in raster order, one 128-bit word of 16 pixels a
cycle, and writes its result into the marker buffer. The path from read to
result is the SRAM access, the read capture register beside the macro, the
bus transfer into the extractor, and two to three lane stages. The read data
is therefore valid two cycles after the request, and a result is ready five
to six cycles after the read of the last word that it needs. The macro's
clock-to-output at the slow corner is 6.4 to 6.6 ns of the 8.62 ns period,
so the capture flops sit within 100 um of the macro pins with at most the
bank multiplexer in front.

Output word (r, w) of an erosion, dilation or gradient needs input word
(r + 1, w + 1), which carries the right-hand neighbor column. A row takes
n = ceil(W / 16) read cycles, because rows are word-aligned in the buffer
and the unused words of a narrow row are not read.

2.2 Reconstruction
------------------

In a forward pass each lane applies the clamp x -> min(m, max(a, x)), where
m is the mask pixel and a the maximum of the pixel and its causal neighbors
in the row above. Clamps compose into clamps, so a two-stage prefix network
gives every lane the composition from lane 0, and the row carry is a
one-cycle loop. The last updated pixel of the previous word passes through
two 8-bit compare-selects (max, then min) to become the new carry, and the
same carry feeds the final compare-select pair of all 16 lanes. The carry
register sits beside lane 15 and its fanout is buffered as a tree. The
backward pass runs the same network from lane 15 downward. Lanes beyond the
tile width feed the identity clamp (0, 255) through an ungated select, so a
partial last word never passes stale values into the backward carry.

Word (r, w) needs the final value of word (r - 1, w + 1), which was processed
n - 1 cycles earlier. A row with fewer words than the distance D from the
row-above read stage to the final value gets bubbles, with a bypass from the
lane output, and never more bubbles than D needs.

A raster pass is idempotent and propagates values in one direction only. A
pass that changes no pixel therefore proves the image stable only once a pass
of the other direction has run, and then the image is a fixed point of both,
which is the reconstruction. The sequencer applies the stop rule of the
Interface Specification, section 3.3, with the change flag taken from the
lanes that lie inside the tile.

2.3 Full-tile figures
---------------------

A full tile has 128 rows of 8 words, so the reads of one pass take 1,024
cycles. An in-place pass writes row r in the read window of row r + 3
(section 3.2), which leaves rows 125, 126 and 127 to the two windows after the
last read. The pass therefore lasts 130 windows of 8 cycles, which is 1,040
cycles. A reconstruction pass writes row r in the window after its read, so
only row 127 follows the last read, and the pass lasts 129 windows, which is
1,032 cycles.

A full tile is 16,384 pixels. At two pixels a beat it arrives in 8,192 beats
of ``pi_clk``, which are 16,384 cycles of ``clk`` at twice the pixel clock.
Fourteen full passes take 14,560 cycles and leave 1,824 cycles (11 %) for
the program start after the last beat has crossed the FIFO, the pipeline
fill between passes and the hand-over of the buffers. A fifteenth pass would
leave 784 cycles, which is not counted on. With 8 lanes a full pass would
take 2,080 cycles and only seven passes would fit.

The sustained run of the testbench (``test=workload``, run by ``signoff run
signoff/dumai_mpe.toml --only bench``) measured ``FIGURE pass_cycles 1040``
on one full tile with seven in-place passes and three full tiles with an
erosion followed by reconstruction.

2.4 Pass time by width and height
---------------------------------

A pass lasts from its first buffer read to its last buffer write, both
cycles counted. The pass time was measured on the RTL for every row length
and is given in the Interface Specification, section 3.4, which is binding.
For a tile of H rows of n = ceil(W / 16) words it is as follows.

======= ====================== ======================
n       Erosion, dilation,     Reconstruction
        gradient
======= ====================== ======================
1       H + 9                  3H + 7
2       2H + 10                3H + 8
3       3H + 15                3H + 9
4       4H + 12                4H + 12
5       5H + 13                5H + 15
6 to 8  (H + 1) n + 8          (H + 1) n
======= ====================== ======================

Every row of an erosion, dilation or gradient pass takes n cycles, and only
the tail after the last read depends on the row length. From six words up
the last write comes n + 8 cycles after the last read, which gives the
1,040 cycles of section 2.3 at n = 8. A reconstruction row takes n cycles
but never fewer than three, so rows of one and two words get bubbles, and
from six words up the last write comes n cycles after the last read.

The table below evaluates these formulas for the common heights, in core
cycles.

============ ===== ============ ============ ================ ================
Width        n     Ops,         Ops,         Reconstruction,  Reconstruction,
                   H = 128      H = 64       H = 128          H = 64
============ ===== ============ ============ ================ ================
113 to 128   8     1,040        528          1,032            520
97 to 112    7     911          463          903              455
81 to 96     6     782          398          774              390
65 to 80     5     653          333          655              335
49 to 64     4     524          268          524              268
33 to 48     3     399          207          393              201
17 to 32     2     266          138          392              200
16           1     137          73           391              199
============ ===== ============ ============ ================ ================

``PASS_CYCLES`` reports the longest pass, and the testbench prints it as
``FIGURE pass_cycles``.

3. Tile buffers
===============

3.1 Layout
----------

Each tile buffer holds one full tile in four macros. Two macros side by side
form the 128-bit word, and the two row parities form two banks, as in the
table below.

================ =================================================================
Item             Rule
================ =================================================================
Bank             row bit 0 (0 even bank, 1 odd bank)
Address          (row / 2) x 8 + word, 9 bits
Low macro        pixels 0 to 7 of the word (bits 63:0)
High macro       pixels 8 to 15 of the word (bits 127:64)
Lane i           bits 8i + 7 to 8i, pixel column 16 x word + i
================ =================================================================

Every macro is accessed through ``mpe_sram_512x64``, which also holds the
BIST port connection. ``A_MEN``, ``A_REN`` and ``A_WEN`` are asserted only in
a cycle with an access, and ``A_BM`` and ``A_DLY`` are tied high as the macro
datasheet requires. The wrapper asserts that no bank gets two accesses in one
cycle.

3.2 In-place write schedule
---------------------------

The macros are single-ported, so a bank serves one access a cycle. In an
in-place pass one bank is read while the other is written. Output row r is
computed while row r + 1 is read, and row r + 2 lies in the same bank as row
r, so the write of row r goes into the read window of row r + 3 at the same
word position, 3n slots after the read of that position. Results wait in
``mpe_writeback`` for 2n - 1 - L slots, which is 9 to 10 words at a full row.
After the last read there are two windows without reads. Row H - 3 is written
in the first, and rows H - 2 and H - 1, which lie in different banks, together
in the second, so each buffer has a write port per bank.

The end of a full in-place pass is shown below.

========== ================ ================ ================
Window     Cycles           Read             Write
========== ================ ================ ================
126        1,009 to 1,016   row 126 (even)   row 123 (odd)
127        1,017 to 1,024   row 127 (odd)    row 124 (even)
128        1,025 to 1,032   --               row 125 (odd)
129        1,033 to 1,040   --               rows 126 and 127
========== ================ ================ ================

A reconstruction pass reads row r of the marker and of the mask in the same
window and writes the updated row r - 1 (forward) or r + 1 (backward) from
the line buffer. The mask lies in another buffer, and the written row has the
other parity, so no bank conflict arises. The self-test of the reference
model in ``model/mpe_model.py`` checks both schedules for every row length
from one to eight words and every height, and finds no cycle in which a bank
gets two accesses.

3.3 Buffer states
-----------------

Each buffer is free, loading, mask, marker or draining. A tile loads into a
free buffer, or into a draining one when no buffer is free and the load
cannot overtake the drain. When its load ends the buffer becomes the mask,
and a free buffer becomes the marker, which the first pass writes from the
mask and later passes update in place. When the program ends the marker
starts draining at once, and the mask becomes free. With back-to-back tiles
the buffers rotate through load-and-drain, mask and marker, and the drained
buffer takes the next tile while its drain is still running, reading every
word before the load overwrites it. When a drain read and a load write ask
for one bank in one cycle the read goes first, since the 16-beat input FIFO
absorbs a one-cycle delay of the load.

Width, height and program are captured for each tile and travel with its
buffers. Results queue and drain in the order in which their tiles were
accepted. The drop rules and the order of processing are given in the
Interface Specification, sections 2.2 to 2.5.

4. Pads
=======

The die carries 70 pads, 22 on each of the west and east edges, 19 on the
north edge and 7 on the south edge. Signal pads are ``sg13g2_IOPadIn`` for
inputs and ``sg13g2_IOPadOut16mA`` for outputs, because every port is timed
into 10 pF. Core supply pads are ``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss``,
and the I/O supply pads ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``. The
pad ring is closed by ``sg13g2_Corner`` cells and filled with the kit's pad
fillers. In scan shift ``pi_data[i]`` is the input and ``po_data[i]`` the
output of chain i.

The pad map below lists the west and east edges from south to north and the
north and south edges from west to east, in the order of the pad map in
``flow/floorplan_settings.tcl``. The offset is the position of the pad
cell's south or west side along its edge, measured from the southwest
corner of the die as the floorplan stage places it. The flow spreads the pads of an
edge evenly between its corner cells, at an 82 um pitch on the west and
east edges, 174 um on the north edge and 472 um on the south edge.

==== ======= ======== ================= ========================= ================================
No.  Edge    Offset   Pad               Cell                      Function
             (um)
==== ======= ======== ================= ========================= ================================
1    west    324      ``pi_clk``        ``sg13g2_IOPadIn``        pixel clock, 58 MHz
2    west    406      ``pi_data[0]``    ``sg13g2_IOPadIn``        tile pixel bit, scan in 0
3    west    488      ``pi_data[1]``    ``sg13g2_IOPadIn``        tile pixel bit, scan in 1
4    west    570      ``pi_data[2]``    ``sg13g2_IOPadIn``        tile pixel bit, scan in 2
5    west    652      ``pi_data[3]``    ``sg13g2_IOPadIn``        tile pixel bit, scan in 3
6    west    734      ``pi_data[4]``    ``sg13g2_IOPadIn``        tile pixel bit, scan in 4
7    west    816      ``pi_data[5]``    ``sg13g2_IOPadIn``        tile pixel bit, scan in 5
8    west    898      ``pi_data[6]``    ``sg13g2_IOPadIn``        tile pixel bit, scan in 6
9    west    980      ``pi_data[7]``    ``sg13g2_IOPadIn``        tile pixel bit, scan in 7
10   west    1,062    IOVDD             ``sg13g2_IOPadIOVdd``     I/O supply
11   west    1,144    IOVSS             ``sg13g2_IOPadIOVss``     I/O ground
12   west    1,226    ``pi_data[8]``    ``sg13g2_IOPadIn``        tile pixel bit, scan in 8
13   west    1,308    ``pi_data[9]``    ``sg13g2_IOPadIn``        tile pixel bit, scan in 9
14   west    1,390    ``pi_data[10]``   ``sg13g2_IOPadIn``        tile pixel bit, scan in 10
15   west    1,472    ``pi_data[11]``   ``sg13g2_IOPadIn``        tile pixel bit, scan in 11
16   west    1,554    ``pi_data[12]``   ``sg13g2_IOPadIn``        tile pixel bit, scan in 12
17   west    1,636    ``pi_data[13]``   ``sg13g2_IOPadIn``        tile pixel bit, scan in 13
18   west    1,718    ``pi_data[14]``   ``sg13g2_IOPadIn``        tile pixel bit, scan in 14
19   west    1,800    ``pi_data[15]``   ``sg13g2_IOPadIn``        tile pixel bit, scan in 15
20   west    1,882    ``pi_valid``      ``sg13g2_IOPadIn``        beat valid
21   west    1,964    ``pi_sot``        ``sg13g2_IOPadIn``        first beat of a tile
22   west    2,046    ``pi_eol``        ``sg13g2_IOPadIn``        last beat of a row
23   east    324      ``po_clk``        ``sg13g2_IOPadOut16mA``   forwarded pixel clock
24   east    406      ``po_data[0]``    ``sg13g2_IOPadOut16mA``   result pixel bit, scan out 0
25   east    488      ``po_data[1]``    ``sg13g2_IOPadOut16mA``   result pixel bit, scan out 1
26   east    570      ``po_data[2]``    ``sg13g2_IOPadOut16mA``   result pixel bit, scan out 2
27   east    652      ``po_data[3]``    ``sg13g2_IOPadOut16mA``   result pixel bit, scan out 3
28   east    734      ``po_data[4]``    ``sg13g2_IOPadOut16mA``   result pixel bit, scan out 4
29   east    816      ``po_data[5]``    ``sg13g2_IOPadOut16mA``   result pixel bit, scan out 5
30   east    898      ``po_data[6]``    ``sg13g2_IOPadOut16mA``   result pixel bit, scan out 6
31   east    980      ``po_data[7]``    ``sg13g2_IOPadOut16mA``   result pixel bit, scan out 7
32   east    1,062    IOVDD             ``sg13g2_IOPadIOVdd``     I/O supply
33   east    1,144    IOVSS             ``sg13g2_IOPadIOVss``     I/O ground
34   east    1,226    ``po_data[8]``    ``sg13g2_IOPadOut16mA``   result pixel bit, scan out 8
35   east    1,308    ``po_data[9]``    ``sg13g2_IOPadOut16mA``   result pixel bit, scan out 9
36   east    1,390    ``po_data[10]``   ``sg13g2_IOPadOut16mA``   result pixel bit, scan out 10
37   east    1,472    ``po_data[11]``   ``sg13g2_IOPadOut16mA``   result pixel bit, scan out 11
38   east    1,554    ``po_data[12]``   ``sg13g2_IOPadOut16mA``   result pixel bit, scan out 12
39   east    1,636    ``po_data[13]``   ``sg13g2_IOPadOut16mA``   result pixel bit, scan out 13
40   east    1,718    ``po_data[14]``   ``sg13g2_IOPadOut16mA``   result pixel bit, scan out 14
41   east    1,800    ``po_data[15]``   ``sg13g2_IOPadOut16mA``   result pixel bit, scan out 15
42   east    1,882    ``po_valid``      ``sg13g2_IOPadOut16mA``   result beat valid
43   east    1,964    ``po_sot``        ``sg13g2_IOPadOut16mA``   first beat of a result
44   east    2,046    ``po_eol``        ``sg13g2_IOPadOut16mA``   last beat of a result row
45   north   369      ``spi_sclk``      ``sg13g2_IOPadIn``        SPI clock
46   north   543      ``spi_cs_n``      ``sg13g2_IOPadIn``        SPI chip select
47   north   717      ``spi_mosi``      ``sg13g2_IOPadIn``        SPI data in
48   north   891      ``spi_miso``      ``sg13g2_IOPadOut16mA``   SPI data out
49   north   1,065    VDD               ``sg13g2_IOPadVdd``       core supply
50   north   1,239    VSS               ``sg13g2_IOPadVss``       core ground
51   north   1,413    ``rst_n``         ``sg13g2_IOPadIn``        chip reset
52   north   1,587    ``irq``           ``sg13g2_IOPadOut16mA``   interrupt
53   north   1,761    ``tap_tck``       ``sg13g2_IOPadIn``        test clock
54   north   1,935    ``tap_tms``       ``sg13g2_IOPadIn``        test mode select
55   north   2,109    ``tap_tdi``       ``sg13g2_IOPadIn``        test data in
56   north   2,283    ``tap_tdo``       ``sg13g2_IOPadOut16mA``   test data out
57   north   2,457    ``tap_trst_n``    ``sg13g2_IOPadIn``        test reset
58   north   2,631    VDD               ``sg13g2_IOPadVdd``       core supply
59   north   2,805    VSS               ``sg13g2_IOPadVss``       core ground
60   north   2,979    ``test_mode``     ``sg13g2_IOPadIn``        scan test mode
61   north   3,153    ``scan_en``       ``sg13g2_IOPadIn``        scan shift enable
62   north   3,327    ``bist_done``     ``sg13g2_IOPadOut16mA``   memory BIST finished
63   north   3,501    ``bist_fail``     ``sg13g2_IOPadOut16mA``   memory BIST found a fault
64   south   519      ``clk``           ``sg13g2_IOPadIn``        core clock, 116 MHz
65   south   991      VDD               ``sg13g2_IOPadVdd``       core supply
66   south   1,463    VSS               ``sg13g2_IOPadVss``       core ground
67   south   1,935    VDD               ``sg13g2_IOPadVdd``       core supply
68   south   2,407    VSS               ``sg13g2_IOPadVss``       core ground
69   south   2,879    VDD               ``sg13g2_IOPadVdd``       core supply
70   south   3,351    VSS               ``sg13g2_IOPadVss``       core ground
==== ======= ======== ================= ========================= ================================

The pixel pads of the west and east edges sit at the same heights, bit for
bit, with the I/O supply pair in the middle of each edge. The ``clk`` pad is
the west-most pad of the south edge, kept from the previous part's pinout.
The two supply pairs of the north edge sit at about one quarter and three
quarters of its length, and the three pairs of the south edge are spread
over it, to feed the core ring evenly.

5. Clocks and modes
===================

5.1 Clocks
----------

The clocks below are asynchronous to one another, and their constraint names
equal their port names. Hold uncertainty is 0.05 ns for every clock.

============ ====================== ============================= ============== =========================================
Clock        Source                 Period (ns)                   Setup          Domain
                                                                  uncertainty
============ ====================== ============================= ============== =========================================
``clk``      ``clk`` pad            8.62 (func, bist), 50 (shift) 0.259, 1.5     core, and every scanned flop in shift
``pi_clk``   ``pi_clk`` pad         17.24                         0.518          input capture, input FIFO write, output
                                                                                 FIFO read, output registers
``po_clk``   generated on port      17.24                         0.518          forwarded output clock
             ``po_clk`` from
             ``pi_clk``
``spi_sclk`` ``spi_sclk`` pad       100                           3.0            SPI shift register
``tap_tck``  ``tap_tck`` pad        100                           3.0            TAP controller and its data registers
============ ====================== ============================= ============== =========================================

Setup uncertainty is 3 % of the period. The pass budget of section 2.3
assumes that ``clk`` runs at twice ``pi_clk``.

5.2 Modes
---------

Three modes are signed off, as listed below.

========= ============= =========== ===============================================================
Mode      ``test_mode`` ``scan_en`` Operation
========= ============= =========== ===============================================================
``func``  0             0           normal operation
``shift`` 1             timed       every scanned flop clocked from the ``clk`` pad at 20 MHz through
                                    the test clock multiplexer of its domain, 16 chains from
                                    ``pi_data`` to ``po_data``, shift and capture both timed
``bist``  0             0           the BIST engine drives the macros' BIST ports at 116 MHz under
                                    TAP control, with the ``func`` constraints and case analysis on
                                    the BIST enable
========= ============= =========== ===============================================================

The port budgets of each mode are given in the table below.

=============================== =========== =====================================================
Ports                           Modes       Budget
=============================== =========== =====================================================
pixel inputs (``pi_*``)         func, bist  input delay 7.8 ns max and 1.0 ns min to ``pi_clk``
pixel outputs (``po_*``)        func, bist  output delay 6.9 ns to ``po_clk``, hold requirement
                                            0 ns, into 10 pF
``spi_*`` and ``tap_*``         func, bist  40 ns input and output delay
every timed port                shift       10 ns input and output delay to ``clk``, ``scan_en``
                                            included
``rst_n``, ``irq``, ``bist_*``  all         asynchronous, ``set_max_delay`` 8.62 ns, no hold
                                            path
``test_mode``                   all         case analysis
``scan_en``                     func, bist  case analysis, 0
=============================== =========== =====================================================

``spi_miso`` and ``tap_tdo`` change on the falling clock edge, which leaves
about 7 ns for clock, flop and pad into 10 pF, so their output flops sit
beside their pads. The TAP takes the SPI budget because it runs at the same
10 MHz.

The output pads into 10 pF rise and fall about 0.5 ns apart at the fast
corner, so ``po_data`` falling against ``po_clk`` rising would miss hold by
about 0.4 ns. The output path is therefore built by hand, with a fixed delay
on the data or ``po_clk`` forwarded inverted. The inputs would miss hold by
0.2 to 0.5 ns if the west ``pi_clk`` branch were balanced to the east one,
so that branch is kept short, or the inputs get hold delay.

6. Resets
=========

The resets below are built as listed. What each reset does alone, and when a
port accepts its first transfer after it, is given in the Interface
Specification, section 5.

=============== ============ ==========================================================
Reset           Domains      Assertion and release
=============== ============ ==========================================================
``rst_n``       all          asserts asynchronously, released through ``mpe_reset_sync``
                             in the ``clk`` domain and in each ``pi_clk`` branch
``CORE_RESET``  ``clk``,     register bit, held while 1, clears the ``clk`` side of both
                ``pi_clk``   ports synchronously and reaches their ``pi_clk`` side as
                             the port hold
``PORT_RESET``  ``pi_clk``,  register bit, held while 1, acts on both pixel ports as
                ``clk``      ``CORE_RESET`` does and leaves the processing running
BIST hold       ``clk``,     the processing and both pixel ports are held for the whole
                ``pi_clk``   BIST run, the ports through the port hold
Port hold       ``pi_clk``   one ``clk`` flop gathers the three holds above, and a
                             two-flop synchronizer takes it to ``pi_clk``, where it
                             clears the capture registers, the output register and
                             the read side of the output FIFO synchronously
SPI frame       ``spi_sclk`` asynchronous while ``rst_n`` is low or ``spi_cs_n`` is high,
                             released by the falling edge of ``spi_cs_n``, timed as
                             recovery against ``spi_sclk``
TAP             ``tap_tck``  asserts asynchronously while ``tap_trst_n`` or ``rst_n`` is
                             low, released through ``mpe_reset_sync`` on ``tap_tck``
=============== ============ ==========================================================

The SPI frame logic has no synchronizer, since ``spi_sclk`` toggles only
inside a frame and a synchronizer would swallow the first bits of the first
frame. The flag that blocks a frame cut by the release of ``rst_n`` is
cleared when the core sees the deselect flop clear, which ``spi_cs_n`` high
clears and the first rising edge of a frame sets, so that ``spi_cs_n`` is
timed against ``spi_sclk`` alone. Only ``rst_n`` resets the pointers of the
clock-crossing FIFOs. A hold empties a FIFO by discarding one word a cycle
on its read side, so each Gray pointer still steps by one, and the output
FIFO reads as full to the core until the hold has ended on both sides.
Whether a BIST start cuts work short is judged where the hold meets it. The
start itself samples the core's loading, running, draining and waiting
work. The output side raises a ``pi_clk`` flag when the clear finds a beat
on the pins that is not a result's last or discards a queued word, and the
flag reaches ``clk`` through a two-flop synchronizer. The input side counts
a tile as lost when its clear discards a beat that carries ``pi_sot``.
Only ``rst_n`` changes a ``po_`` output between rising edges of ``pi_clk``.
``pi_clk`` is free-running.
In test mode every reset, the SPI and TAP ones included, is taken straight
from ``rst_n`` so that the tester controls it.

7. Floorplan
============

7.1 Die and core
----------------

The west and east edges carry 22 pads each and set the die height. The
derivation is given below.

==================================================== ===========
Item                                                 Size (um)
==================================================== ===========
22 pads at an 82 um pitch (80 um pad, 2 um filler)   1,804
two corner cells of 180 um                           360
seal ring and bond pad offset, 140 um on each side   280
sum                                                  2,444
**Die height**, the sum rounded up                   **2,450**
offset and pad ring depth, 320 um on each side       640
core margin, 50.44 um below and 51.00 um above       101.44
**Core height** (452 rows of 3.78 um)                **1,708.56**
==================================================== ===========

The core margin holds the VDD and VSS core rings of section 8 between the
pad ring and the first row of cells.

The core width is set so that standard cells and macros fill 52 % of the
core after placement. The twelve macros take 12 x 784.48 x 191.34 um, which
is 1.801 mm², and macros and placed cells together take 2.84 mm². The
core width is then

    2.84 mm² / (0.52 x 1.70856 mm) = 3.197 mm,

which is set to 3,199.68 um, a whole number of 0.48 um sites. The core runs
from (375.36, 370.44) to (3,575.04, 2,079.00) um, and the die is
3,950.40 x 2,450 um, the core width plus 375.36 um on each side. The
macro blocks and the port strips keep the widths of the plan, and the
central column takes the extra width. These are the outline at RTL freeze
(commit ``aeb59fe``): a die of 9.68 mm² and a core of 5.47 mm², which the
first full pass fills to 53.8 % with cells and macros. The north edge needs
19 x 82 um = 1,558 um of the 3,310 um between its corners, so the pad count
sets no limit there.

7.2 Regions
-----------

The floorplan follows the data flow from west to east. The regions are
listed below, with x measured from the west edge of the core. The macro
blocks start at 140 um (low halves) and 2,275.2 um (high halves), as set in
``flow/floorplan_settings.tcl``, which leaves a central column about
1,310 um wide.

=============== ==================================================================
x range (um)    Contents
=============== ==================================================================
0 to 120        input capture and input FIFO, beside the west pads
140 to 925      low-half macros of buffers A (top), B and C (bottom)
945 to 2,255    extractor, lanes 0 to 7 (west half) and 8 to 15 (east half),
                buffer switch and sequencer, with the SPI target, register
                file, TAP and BIST at the north end
2,275 to 3,060  high-half macros of buffers A, B and C
3,080 to 3,200  output FIFO and output registers, beside the east pads
=============== ==================================================================

Each buffer's macros in a block form a pair of rows that face a 130 um
channel. The even bank sits in the upper row with its pins facing down (R0),
and the odd bank in the lower row with its pins facing up (MX). All macro
pins are on Metal2 along the bottom edge of the macro, so every pin faces
the channel. The rows, the same in both blocks, are placed as below, with y
measured from the south edge of the core and snapped to the 3.78 um cell
rows.

=========== ============================ ==================
Buffer      Row                          y (um)
=========== ============================ ==================
A           even bank, R0                1,470.4 to 1,661.8
A           channel                      1,340.5 to 1,470.4
A           odd bank, MX                 1,149.1 to 1,340.5
B           even bank, R0                918.5 to 1,109.9
B           channel                      788.6 to 918.5
B           odd bank, MX                 597.2 to 788.6
C           even bank, R0                366.7 to 558.0
C           channel                      236.7 to 366.7
C           odd bank, MX                 45.4 to 236.7
=========== ============================ ==================

The buffer groups are about 39 um apart, and 45 um remain below buffer C
and 47 um above buffer A.

7.3 Channels and Metal5
-----------------------

A channel holds the read capture flops, the bank select, the address
registers and the BIST compare of its buffer half. The channels of the west
block open east and those of the east block open west, both onto the central
column, so the three read buses reach the lanes through the channels and
never across a macro. The channel width is set by its east-west wiring,
estimated below for one channel.

================================================ =============
Item                                             Wires
================================================ =============
read data after the bank select                  64
write data, one port per bank                    128
addresses, two banks                             18
enables, BIST control and fail bits              about 20
**Total**                                        **about 230**
tracks in 130 um at a 0.42 um pitch, each layer  309
tracks on Metal3 and Metal5 together             618
================================================ =============

The demand is about 37 % of the two horizontal layers, which leaves room for
the macro pin escapes and the local wiring of the capture flops.

The drain reads a word's beats 0 to 3 from its low macro (west block) and
4 to 7 from its high one (east block). Each buffer half therefore selects
its own 16 bits by bank and word in its channel, from a copy of the drain
serializer's row and beat select (``mpe_select_copy``, six copies of three
bits), and the serializer picks the half and the buffer beside its own
registers. With one select register for all six halves, as before, the
worst setup path of the global route at ``672fb85`` took 4.0 ns from that
register through its buffer tree into both macro blocks before the 16-bit
result crossed the die again to the serializer. The copies take the same
next value on the same clock as the serializer's own row and beat
registers, so the beat sequence is unchanged. The read data for the lanes
takes its bank select the same way: each buffer half has its own copy of
the captured bank bit, since with one register for both halves the worst
path of the routed database at ``f49af4f`` (-2.17 ns at slow, extracted)
ran from that register through the 128-bit select in both macro blocks to
the extractor.

The macros block Metal1 to Metal4, so only Metal5 crosses the macro rows,
and it carries only east-west traffic. The budget for one block is given
below.

================================================ ==============
Item                                             Metal5 tracks
================================================ ==============
six macro rows, 455 tracks each                  2,730
supply straps over the macro pins, 70 a row      420
**Free for signals**                             **2,310**
west block: load stream and BIST broadcast       about 35
east block: drain stream and BIST broadcast      about 36
================================================ ==============

The load stream carries 16 data bits and 4 framing bits, the drain stream
16 data bits and 4 framing bits, and the BIST broadcast about 16 bits.
Metal5 over the macros is therefore far from full. The limit is the rule
that nothing but these streams crosses the macros. The 39 um gaps between
buffer groups take no cells, because both macros beside a gap turn their
backs to it and a cell there reaches the channels only across a macro.
Placed cells in those gaps gave the Metal5 shorts of run final-04 and a
global-route overflow of 2,111 in route-07, all over the macros, so each gap
carries a hard placement blockage (``flow/floorplan.tcl``). Channel width
and Metal5 use are judged at global route before any detailed routing.

8. Power grid and IR drop
=========================

8.1 Grid
--------

The grid is made of the layers below.

=============== ============ ==========================================================
Layer           Direction    Use
=============== ============ ==========================================================
Metal1          horizontal   standard-cell rails
Metal5          horizontal   straps over each macro row, picking up the macros' Metal4
                             ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins
TopMetal1       vertical     core straps and the vertical sides of the core ring
TopMetal2       horizontal   core straps and the horizontal sides of the core ring
=============== ============ ==========================================================

The ring is fed by the five VDD and five VSS core pads of the north and
south edges. Signals use Metal1 to Metal5 only.

8.2 IR budget
-------------

The static drop may be 2 % of 1.2 V (24 mV) on each rail at 1.25 times
full-load power. The drop scales with current, so at full load the limit is
24 / 1.25 = 19.2 mV, which is 1.6 %, and sign-off runs at full-load activity
against 1.6 %. The design is one flat level, so the whole budget belongs to
it.

Full load is estimated at 80 to 110 mW at the typical corner, about half of
it in the macros. The pad currents that follow are estimates.

============================== =============== ================
Figure                         80 mW           110 mW
============================== =============== ================
Core current at 1.2 V          67 mA           92 mA
Current at 1.25 x full load    83 mA           115 mA
Per VDD pad at full load       13 mA           18 mA
Per VDD pad at 1.25 x          17 mA           23 mA
============================== =============== ================

The strap width and pitch follow from the worst current density, which is in
the central column (about 40 mA in 1.31 x 1.71 mm, 1.8 x 10^-8 A/um² at
110 mW). For vertical straps fed from the ring at both ends of the 1,709 um
core height, the drop at mid-height is J x R x (p / w) x 1,709² / 8, where R
is the sheet resistance (0.021 ohm/sq for TopMetal1), p the pitch and w the
width. The split of the 19.2 mV below is the starting point of the grid.

========================== =================================== ===============
Part                       Choice                              Drop (est.)
========================== =================================== ===============
core ring                  20 um on TopMetal1 and TopMetal2    2 mV
TopMetal1 straps           10 um wide at a 200 um pitch        3 mV
TopMetal2 straps           10 um wide at a 200 um pitch        shares the load
macro straps               Metal5, 4 um wide at a 40 um pitch  up to 4 mV
vias and Metal1 rails                                          up to 4 mV
margin for macro hot spots                                     6 mV
========================== =================================== ===============

With p/w = 20 the straps give 1.8 x 10^-8 x 0.021 x 20 x 1,709² / 8 = 2.8 mV
at 110 mW. A 100 um pitch would halve that, but each strap's via stacks to the
Metal1 rails take routing tracks on Metal2 to Metal5, so the wider pitch is
kept while the estimate stays inside the split. The ring figure takes a pad
feeding 450 um of ring on each side with an even tap. The drop figures are estimates, and the sign-off IR check with the pads
as sources decides the grid.

9. Clock tree
=============

The targets are an insertion delay of at most 3.5 ns from the ``clk`` pad
and a skew of at most 0.7 ns over every ``clk`` sink, macro clock pins
included, at every corner. The clock enters at the southwest corner and must
reach macros and lanes in the middle and east of the die. The tree is a
buffered trunk from the pad to the centre of the central column, on Metal4
and Metal5 with double width and spacing, running east in the 45 um margin
below buffer C and then north in the central column. A balanced distribution
serves the channels (macro clock pins and capture flops), the lanes and the
two port strips from there. The macros' BIST clock is taken from the same
branch as ``A_CLK``.

The read path leaves under 2 ns after the macro's clock-to-output
(8.62 - 6.6 - 0.26 ns), so a macro clock must not arrive later than the
clock of its capture flops.

The macro's own timing points the same way. Its Liberty gives the data and
address pins a negative setup and a long hold, and the enables a short
setup and hold. The table below gives the values at the smallest input
slew.

=============== =========== =========== =========== ===========
Pin             Setup slow  Hold slow   Setup fast  Hold fast
=============== =========== =========== =========== ===========
``A_DIN``       -0.94       1.05        -0.30       0.41
``A_ADDR``      -0.74       0.85        -0.24       0.34
``A_MEN``       0.32        0.38        0.14        0.18
``A_WEN``       0.31        0.37        0.14        0.18
=============== =========== =========== =========== ===========

A macro clock that arrives d ns ahead of its registers adds d to the read
path, to the hold margin of every input pin and to the setup required at
the enables, and takes d from the setup margin of data and address, which
their negative setup leaves untouched for d up to about 0.7 ns. The clock
stage therefore drives each macro's ``A_CLK`` and ``A_BIST_CLK`` from a
buffer of its own, taken from the latest point of its branch that brings
it 0.15 ns ahead of the mean of its capture flops (``flow/clock.tcl``). In
the balanced tree without that step the macros were the latest sinks of all,
up to 0.6 ns after their capture flops, and hold repair placed about 330
buffer chains at their pins. With it the macros arrive 0.6 to 0.8 ns ahead
at the slow corner before routing. On one stitched database the functional
hold repair after the tree fell from 2,555 buffers without the step to
1,593 with it. ``pi_clk`` has a short branch for the input
capture flops at the west edge and a second branch across the die for the
output side, balanced to each other for the port skew rule. The trunk's
insertion delay is measured from the first clock tree.

10. Clock gating
================

Clock gates are ``sg13g2_slgcp_1`` cells behind ``mpe_clock_gate``, with the
test enable taken from ``scan_en``. They are placed at the levels below.

=========== =================================================================
Level       Gates
=========== =================================================================
Tile        one per buffer group, open while the buffer is not free or BIST
            runs, and one for the pass engine, open while a program runs
Unit        line buffers, load assembler, drain serializer, sequencer counters
Lane        each lane's min-max path and its reconstruction path, and in the
            last word of a row narrower than a whole word the write-back and
            change registers of the lanes beyond the width
=========== =================================================================

SRAM enables are low in every cycle without an access. A gate near the clock
root sees its clock up to about 2.9 ns before the leaves, which are 3.5 ns
from the pad while the root buffer is about 0.6 ns from it. The enable path
from a leaf register to such a gate therefore has 8.62 - 2.9 - 0.26
(uncertainty) - 0.1 (latch setup) = 5.4 ns at the slow corner. Every enable
comes straight from a register, computed one cycle ahead, with no logic
between. The enable registers are ordinary balanced leaves, because a
register clocked early at the root would itself break the skew target.

11. Power targets
=================

Both power ratios are measured at the typical corner on the routed netlist
with testbench activity, and they include the cells and the SRAMs. The load
cases are listed below.

=============== ================================================= ==================
Case            Activity                                          Target
=============== ================================================= ==================
Full load       back-to-back reconstruction on full tiles with    reference (80 to
                the camera streaming (``test=workload``)          110 mW, estimate)
Partial load    64-pixel-wide tiles, one erosion pass each, at    at most 30 % of
                full camera rate (``test=partial``)               full load
Idle            all clocks running, no tile (``test=idle``)       at most 15 % of
                                                                  full load
=============== ================================================= ==================

A partial-load tile of 64 x 128 pixels arrives in 8,192 core cycles and
takes one pass of 524 cycles, so the pass engine and the lanes are gated off
for about 94 % of the time, while loading and draining run continuously. In
idle every gate of section 10 is closed and every SRAM enable is low, and
what remains is the clock tree to the gates, the FIFO pointers and the
register file.

12. Memory BIST
===============

The BIST engine runs March C- through each macro's own BIST port, on the
four macros of buffer A, then B, then C, comparing all four read words of a
group in its channel. Testing one group at a time keeps the macro current at
about 4 x 74.5 pJ x 116 MHz = 35 mW, where all twelve at once would draw
about 104 mW. March C- takes ten operations an address, so a group takes
5,120 cycles and the three groups 15,360 cycles. With the guard cycles, in
which ``A_MEN`` and ``A_BIST_MEN`` are held low for one cycle on each side of
every ``A_BIST_EN`` change, a run takes about 15,500 cycles (134 us).
Starting BIST resets the core pipeline and the pixel ports and forces the
buffer-group clock gates open. The TAP instructions and the fail bits are
given in the Interface Specification, section 6.

13. Scan
========

Every flop is scanned, those of the SPI and TAP domains included. The 9,698
scan flops form 16 chains, two of 607 and fourteen of 606, each running from
``pi_data[i]`` to ``po_data[i]``, as the table at the end of this section
lists. In ``shift`` the test clock multiplexer at each domain
root selects the ``clk`` pad, every reset comes from ``rst_n``, and
``scan_en`` opens every clock gate through its test enable. A load of all
chains at 20 MHz takes 30 us. The macros are not in the chains, and BIST
covers them.

The chains are stitched after placement by location (``flow/stitch.tcl``).
The flops of the ``pi_clk``, ``spi_sclk`` and ``tap_tck`` roots start the
chain whose stripe of the core they lie in, falling-edge flops first, so a
chain changes clock root at most once. The change passes a lockup latch
(``sg13g2_dllrq_1``) that is transparent while the leaving root's clock is
low. The remaining ``clk`` flops fill each chain to its length in horizontal
stripes from south to north, ordered in 48 um columns from west to east.
Within a stripe the flops under one clock gate follow each other, so that a
chain crosses between two gates' trees as seldom as possible. Such a link
carries the skew between the two trees as a hold requirement in ``shift``,
and chains that mixed the groups needed about 1,750 hold buffers on their
links. The last flop of a chain is never a synchronizer's first stage, and
neither is the flop ahead of a lockup latch, which the last ECO stage
(``flow/eco_last.tcl``) ensures on the routed database. Each
``po_data`` pad is fed through a multiplexer that selects the chain's end
while ``test_mode`` is high.

Chains 14 and 15 start with a falling-edge flop, which alone would take a
bit driven early in the cycle at the same cycle's falling edge and one
driven late a cycle later. Each of the two chains therefore enters through
a lockup latch at its ``pi_data`` pad, open while the pixel clock is low
(``clk`` in test mode), so that every chain shifts exactly its length for
any tester edge inside the 10 ns input delay of the ``shift`` constraints.
In ``func`` the latch is one more ``pi_clk`` port register. The scan flush
check (``scripts/scan_flush.sh``) drives the pads 5 ns and 40 ns into each
cycle, samples the outputs 40 ns into it, and expects each chain's own
length in both runs.

================ ======= ============ ============================================
Chains           Flops   Lockups      Head of the chain
================ ======= ============ ============================================
0, 1             607     0            ``clk`` flops only
2-11             606     0            ``clk`` flops only
12               606     1            222 ``pi_clk`` flops
13               606     1            221 ``pi_clk`` flops
14               606     2            head latch, 77 ``spi_sclk`` flops
15               606     2            head latch, 62 ``tap_tck`` flops
================ ======= ============ ============================================

14. Targets
===========

The targets below are held by ``signoff`` where it measures them and by the
project's own scripts otherwise.

=================================== ====================================== ===========================================
Target                              Value                                  Measured by
=================================== ====================================== ===========================================
Core clock, all modes closed        116 MHz, slack >= 0 at slow and fast   ``signoff`` timing
Full-tile pass                      at most 1,040 cycles at 16 lanes       ``signoff`` goal from ``FIGURE pass_cycles``
                                                                           and ``FIGURE lanes``
Core clock insertion and skew       at most 3.5 ns and 0.7 ns, every       own script, routed design
                                    corner, macro clock pins included
Idle power                          at most 15 % of full load, typical     own script, routed netlist, bench activity
Partial-load power                  at most 30 % of full load, typical     own script, routed netlist, bench activity
Static IR drop                      1.6 % at full load on each rail        ``signoff`` ir with the pads as sources
Memory BIST                         all twelve macros pass on the final    ``signoff`` gate-level run of the BIST
                                    netlist
Utilization at RTL freeze           52 %                                   own script
Scan                                16 chains flushed end to end at        own script, final netlist
                                    20 MHz
=================================== ====================================== ===========================================

The level is ``dumai_mpe``, configured in ``signoff/dumai_mpe.toml``, which
includes ``signoff/dumai_mpe.limits.toml``. The modes are ``func``, ``shift``
and ``bist``, and the clocks ``clk``, ``pi_clk``, ``po_clk``, ``spi_sclk`` and
``tap_tck``. The testbench prints ``FIGURE pass_cycles N`` (the longest
full-tile pass of the run) and ``FIGURE lanes N`` in its sustained run
``test=workload``. The idle and partial-load runs are ``test=idle`` and
``test=partial``, and the BIST run is ``test=bist``.

15. Risks
=========

The core clock enters at the southwest corner, so its trunk is planned by
hand and its insertion delay is measured from the first clock tree. The row
carry is a one-cycle loop through two compare-selects with a 16-lane fanout.
The macro read path leaves under 2 ns after clock-to-output, so the capture
flops sit in the channels and the macro clock must not arrive later than
theirs. The three 128-bit buffer buses converge on the central column, so
channel width and Metal5 use are judged at global route.
