=====================================
Dumai-MPE Interface Specification
=====================================

Dumai-MPE takes gray-scale tiles of up to 128 x 128 8-bit pixels on a 16-bit
source-synchronous input port, runs a programmed series of morphological
passes on each tile, and sends the result on a matching output port. A host
sets the tile geometry and the program through an SPI register target. Memory
BIST is controlled through an IEEE 1149.1 test access port. This document
gives everything that can be observed at the pins, and is the reference for
the testbench and the reference model.

1. Pins
=======

1.1 Signal pins
---------------

The signal pins are listed below. Supply pads are given in the plan.

=============== ====== ========= =============================================
Pin             Dir    Clock     Function
=============== ====== ========= =============================================
``clk``         in     --        Core clock, 116 MHz
``rst_n``       in     async     Chip reset, active low
``pi_clk``      in     --        Pixel input clock, at most 58 MHz, free-running
``pi_data[15]`` in     pi_clk    Two pixels a beat, even column in bits 7:0
``pi_valid``    in     pi_clk    Beat valid
``pi_sot``      in     pi_clk    First beat of a tile
``pi_eol``      in     pi_clk    Last beat of a row
``po_clk``      out    --        Forwarded ``pi_clk``
``po_data[15]`` out    po_clk    Two result pixels a beat
``po_valid``    out    po_clk    Beat valid
``po_sot``      out    po_clk    First beat of a result tile
``po_eol``      out    po_clk    Last beat of a result row
``spi_sclk``    in     --        SPI clock, at most 10 MHz
``spi_cs_n``    in     spi_sclk  SPI chip select, active low
``spi_mosi``    in     spi_sclk  SPI data in
``spi_miso``    out    spi_sclk  SPI data out
``irq``         out    async     Interrupt, active high, level
``tap_tck``     in     --        Test clock, at most 10 MHz
``tap_tms``     in     tap_tck   Test mode select
``tap_tdi``     in     tap_tck   Test data in
``tap_tdo``     out    tap_tck   Test data out, changes on the falling edge
``tap_trst_n``  in     async     Test reset, active low
``bist_done``   out    async     Memory BIST finished
``bist_fail``   out    async     Memory BIST found a fault
``test_mode``   in     static    0 in operation, 1 for scan
``scan_en``     in     clk       Scan shift enable, 0 in operation
=============== ====== ========= =============================================

``test_mode`` and ``scan_en`` must be held at 0 in operation.

2. Pixel ports
==============

2.1 Tile format
---------------

A tile has a width W of 16 to 128 pixels and a height H of 1 to 128 rows.
Each row takes B = ceil(W / 2) beats. Pixel (r, c) travels in beat
r x B + floor(c / 2), in bits 7:0 when c is even and bits 15:8 when c is odd.
When W is odd, bits 15:8 of the last beat of each row are ignored on input
and driven to 0 on output.

A beat is taken on the rising edge of ``pi_clk`` when ``pi_valid`` is 1.
``pi_sot`` and ``pi_eol`` are read only with ``pi_valid``. ``pi_sot`` marks
the first beat of a tile and ``pi_eol`` the last beat of every row, the last
row included. ``pi_valid`` may be low between any two beats.

2.2 Tile acceptance
-------------------

Width, height and program are taken from the active register set when the
tile's first beat is taken (section 4.3). They travel with the tile, so the
registers may change while earlier tiles are still in the chip.

A tile is loaded into a free tile buffer, or into the buffer whose result is
draining when no buffer is free. A tile is dropped, and counted in
``TILES_DROPPED``, in the cases below. Its beats are discarded up to the next
``pi_sot``. When both drop rows apply, only ``DROP_NO_BUFFER`` is set. A tile
dropped while it loads into a draining buffer returns that buffer to its
drain. Tiles lost to a reset or a BIST start are not counted.

========================= ===================================================
Event bit                 Cause
========================= ===================================================
``DROP_NO_BUFFER``        At ``pi_sot`` no buffer is free or draining, or
                          two loaded tiles already wait for their programs.
                          Each of them needs a third buffer for its marker,
                          so a third waiting tile would hold every buffer.
``DROP_OVERTAKE``         At ``pi_sot`` only a draining buffer is available,
                          and the new tile has fewer beats a row than the
                          result that drains from it.
``FRAMING``               ``pi_eol`` is missing on the last beat of a row or
                          appears on another beat, or ``pi_sot`` arrives
                          before the tile is complete. In the last case the
                          new ``pi_sot`` starts a new tile, which may take
                          the dropped tile's buffer.
``OVERFLOW``              The input FIFO was full when a beat arrived,
                          which can happen only while ``clk`` runs below
                          twice the frequency of ``pi_clk``. The beat is
                          lost, and so can be the first beat that arrives
                          once the FIFO has room again. A tile that loses a
                          beat is dropped, and so is every tile whose
                          ``pi_sot`` beat is lost. Each is counted once in
                          ``TILES_DROPPED``. Beats after the loss are
                          discarded up to the next ``pi_sot`` and do not set
                          ``EXCESS``.
========================= ===================================================

A tile is complete, and accepted, when the last beat of row H - 1 arrives
with ``pi_eol``. Beats that follow without ``pi_sot`` are discarded and set
``EXCESS``. They never affect the accepted tile.

When a buffer is free and another is draining, the free buffer is used. A
draining buffer that a load has already taken no longer counts as draining.
When a buffer becomes free while a loaded tile waits for its marker, the
waiting tile takes it, even if a ``pi_sot`` arrives in the same cycle.

2.3 Processing order and the drop of a later tile
-------------------------------------------------

A loaded tile starts its program when the previous tile's program has ended,
the result draining from its own buffer, if any, has finished draining, and a
buffer is free to hold its marker. A tile whose program is longer than
the time to load the next tile still runs to its end. The next tile then
waits, loaded, and the first tile whose ``pi_sot`` finds no buffer is
dropped with ``DROP_NO_BUFFER``. With back-to-back full tiles that is the
second tile after the long one.

2.4 Output
----------

Results leave in the order in which their tiles were accepted, with the
framing of section 2.1 and the tile's own width and height. A result starts
draining as soon as its program ends and the previous result has finished
draining. Once a result has started, its beats leave on consecutive cycles
of ``pi_clk`` as long as ``clk`` runs at least twice as fast as ``pi_clk``, so results
leave at the rate at which tiles arrive. ``po_valid`` may still be low
between beats, and ``po_data``,
``po_sot`` and ``po_eol`` are 0 while it is low. Every output changes on the
rising edge of ``pi_clk``, and ``po_clk`` is ``pi_clk`` forwarded.
``TILE_DONE`` is set and ``TILES_DONE`` incremented when the last beat of a
result has left the chip.

2.5 Drain and load in one buffer
--------------------------------

When a tile loads into the buffer whose result is draining, a word of the
result is always read before the load overwrites it. When a drain read and a
load write ask for the same bank in one cycle the read goes first and the
write waits one cycle. This is not visible at the pins.

3. Processing
=============

3.1 Program
-----------

A program has 1 to 16 steps, run in order. Each step runs one or more passes
over the whole tile. Every tile has two images in the chip: the mask, which
is the tile as it arrived and is never changed, and the marker, which the
program writes and which is sent out as the result. The result is the marker
after the last step.

Each step is one 16-bit register.

=========== ========== =======================================================
Bits        Field      Meaning
=========== ========== =======================================================
1:0         op         0 erosion, 1 dilation, 2 thick gradient,
                       3 geodesic reconstruction
2           element    0 square 3 x 3, 1 hexagonal
3           from_mask  For ops 0 to 2: 1 reads the mask, 0 reads the marker.
                       Ignored for op 3.
7:4         --         Stored and ignored
15:8        limit      For op 3: the most passes of the step, 1 to 255.
                       Ignored for ops 0 to 2.
=========== ========== =======================================================

Ops 0 to 2 take one pass that reads the source image and writes the marker.
Every result pixel of such a pass is computed from the source image as it
was before the pass. The first step must be one of them with ``from_mask``
set.

3.2 Neighborhoods and borders
-----------------------------

The square element of pixel (r, c) holds the pixels (r + i, c + j) for i and
j in -1, 0, 1. The hexagonal element depends on the parity of r, counted from
row 0 of the tile.

========= ===================================================================
Row r     Hexagonal element of (r, c)
========= ===================================================================
even      (r-1, c-1), (r-1, c), (r, c-1), (r, c), (r, c+1), (r+1, c-1),
          (r+1, c)
odd       (r-1, c), (r-1, c+1), (r, c-1), (r, c), (r, c+1), (r+1, c),
          (r+1, c+1)
========= ===================================================================

Neighbors outside the tile are left out. Erosion gives the minimum over the
element, dilation the maximum, and the thick gradient the maximum less the
minimum.

3.3 Geodesic reconstruction
---------------------------

Reconstruction grows the marker x under the mask m by raster passes that
update the marker in place, so that a pixel uses the values already updated
in the same pass. A forward pass visits rows 0 to H - 1 and, in each row,
columns 0 to W - 1. A backward pass visits the rows and columns in reverse.
Each visited pixel becomes

    x(r, c) = min(m(r, c), max(x(r, c), max of x over P(r, c)))

where P(r, c) is the set of causal neighbors inside the tile.

=========== =========== =====================================================
Element     Direction   P(r, c)
=========== =========== =====================================================
square      forward     (r, c-1), (r-1, c-1), (r-1, c), (r-1, c+1)
square      backward    (r, c+1), (r+1, c+1), (r+1, c), (r+1, c-1)
hex, even r forward     (r, c-1), (r-1, c-1), (r-1, c)
hex, odd r  forward     (r, c-1), (r-1, c), (r-1, c+1)
hex, even r backward    (r, c+1), (r+1, c-1), (r+1, c)
hex, odd r  backward    (r, c+1), (r+1, c), (r+1, c+1)
=========== =========== =====================================================

A step's passes alternate, forward first. The step ends after a pass that
changed no pixel, provided that a pass of the other direction has already
run in this step, or after ``limit`` passes. Only pixels inside the tile
count, and a pixel lowered to its mask value counts as changed. A step that
ends at its limit while its last pass still changed a pixel sets
``PASS_LIMIT``. A step that reaches its limit on a pass that changed nothing
does not.

3.4 Pass time
-------------

A pass lasts from its first buffer read to its last buffer write, both
cycles counted. A pass over a full 128 x 128 tile takes 1,040 core cycles,
or 1,032 for reconstruction. ``PASS_CYCLES`` holds the longest pass since
reset or since it was last written.

The table below gives the pass time for a tile of H rows of n words, where
n = ceil(W / 16).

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

Passes follow each other after 3 idle cycles, within a step and from one
step to the next, and the first
read of a program comes 4 cycles after the tile's program starts.

4. Registers
============

4.1 SPI frames
--------------

The SPI target uses mode 0: ``spi_mosi`` is sampled on the rising edge of
``spi_sclk`` and ``spi_miso`` changes on the falling edge. ``spi_sclk`` is
low when ``spi_cs_n`` falls. A frame is 32 bits, most significant first.

======= =====================================================================
Bits    Content
======= =====================================================================
31      1 for a write, 0 for a read
30:24   Register address
23:16   Turnaround, ignored
15:0    Write data on ``spi_mosi``, or read data on ``spi_miso``
======= =====================================================================

``spi_miso`` is 0 outside the read data. A read that the core cannot serve
by the 16th rising edge, which happens only when ``clk`` is stopped or far
below its rated frequency, returns 0. A write takes effect within five
``clk`` cycles of the 32nd rising edge of ``spi_sclk``. While ``clk`` is
stopped, at most one write may be sent, and it takes effect once ``clk``
runs. A read returns the
register's value at a point between the 8th and the 16th rising edge. A frame
that ends before its 32nd rising edge has no effect, and bits after the 32nd
are ignored. ``spi_cs_n`` must fall at least 60 ns before the first rising
edge of ``spi_sclk`` and stay high for at least 100 ns between frames.

4.2 Register map
----------------

Addresses not listed read as 0, and writes to them are ignored. Bits above
a register's field are ignored on write and read as 0.

======== =================== ====== ======== ====================================
Address  Name                Access Reset    Content
======== =================== ====== ======== ====================================
0x00     ``ID``              RO     0x4D50   Chip identifier
0x01     ``CONFIG``          RO     0x1010   Bits 7:0 lanes, 15:8 program steps
0x02     ``CONTROL``         RW     0x0000   Bit 0 ``CORE_RESET``, bit 1 ``PORT_RESET``
0x03     ``STATUS``          RO     0x0000   Bit 0 loading, 1 running, 2 draining
                                             until the last beat has left,
                                             3 BIST running, 4 a loaded tile waits,
                                             5 a result waits to drain
0x04     ``EVENTS``          RW1C   0x0000   Event bits, section 4.4
0x05     ``IRQ_MASK``        RW     0x0000   Bits 8:0 enable events onto ``irq``
0x06     ``TILES_DONE``      RO     0x0000   Results sent, modulo 65,536
0x07     ``TILES_DROPPED``   RO     0x0000   Tiles dropped, modulo 65,536
0x08     ``LAST_PASSES``     RO     0x0000   Passes run by the last finished program
0x09     ``PASS_CYCLES``     RW     0x0000   Longest pass in core cycles, cleared by a write
0x10     ``WIDTH``           RW     0x0080   Staged tile width, bits 7:0
0x11     ``HEIGHT``          RW     0x0080   Staged tile height, bits 7:0
0x12     ``LENGTH``          RW     0x0001   Staged program length, bits 4:0
0x13     ``COMMIT``          WO     --       A write validates and commits the staged set
0x14     ``ACTIVE_WIDTH``    RO     0x0080   Active tile width
0x15     ``ACTIVE_HEIGHT``   RO     0x0080   Active tile height
0x16     ``ACTIVE_LENGTH``   RO     0x0001   Active program length
0x20+i   ``STEP[i]``         RW     see note Staged step i, i = 0 to 15
0x30+i   ``ACTIVE_STEP[i]``  RO     see note Active step i
======== =================== ====== ======== ====================================

``STEP[0]`` and ``ACTIVE_STEP[0]`` reset to 0x0008, a square erosion of the
mask, and the other steps to 0. The reset program therefore erodes each tile
once. ``COMMIT`` reads as 0.

4.3 Staged and active sets
--------------------------

The host writes width, height, length and steps into the staged set, which
has no effect on processing. A write to ``COMMIT`` checks the staged set and,
when it is valid, copies all of it into the active set in one core cycle. The
set is valid when W is 16 to 128, H is 1 to 128, the length is 1 to 16, step
0 is an erosion, dilation or gradient with ``from_mask`` set, and every
reconstruction step within the length has a limit of at least 1. An invalid
set sets ``PROGRAM_ERROR`` and leaves the active set as it was.

A tile takes the active set of the cycle in which its first beat is taken
from the input FIFO. When a commit falls in that same cycle, the tile takes
the set from before the commit. Every tile therefore runs either the whole
old set or the whole new one.

4.4 Events and interrupt
------------------------

========= ===================== ================================================
Bit       Name                  Set when
========= ===================== ================================================
0         ``TILE_DONE``         the last beat of a result has been sent
1         ``DROP_NO_BUFFER``    a tile is dropped, section 2.2
2         ``DROP_OVERTAKE``     a tile is dropped, section 2.2
3         ``FRAMING``           a tile is dropped, section 2.2
4         ``EXCESS``            the first beat without ``pi_sot`` after a
                                complete tile
5         ``PROGRAM_ERROR``     a commit finds the staged set invalid
6         ``BIST_ABORT``        starting BIST drops a tile or a result
7         ``OVERFLOW``          the input FIFO overflows
8         ``PASS_LIMIT``        a reconstruction step stops at its limit
========= ===================== ================================================

Writing 1 to a bit of ``EVENTS`` clears it. An event in the same cycle as
the write leaves its bit set. In the same way, a pass that ends in the cycle
of a write to ``PASS_CYCLES`` leaves its own length there. ``irq`` is 1 while any bit of ``EVENTS`` that
``IRQ_MASK`` enables is 1.

5. Resets
=========

Each reset below acts alone as described. While a reset holds a port's logic,
the port takes no transfer.

=============== ==============================================================
Reset           Effect
=============== ==============================================================
``rst_n`` low   Every register, the TAP included, returns to its reset
                value. Tiles, results and any BIST run are lost.
                ``spi_miso``, ``irq`` and the ``po_`` outputs other than
                ``po_clk`` go to 0 at once.
                ``rst_n`` must stay low for at least 100 ns. The TAP
                leaves reset as it does after ``tap_trst_n``, two rising
                edges of ``tap_tck`` after ``rst_n`` rises.
``CORE_RESET``  While the bit is 1, the processing and the tile buffers'
                states are held in reset, and both FIFOs are emptied and
                held empty. Tiles being loaded or run and results being
                sent are lost without an event, and the output stops at a
                rising edge of ``pi_clk``, at most four ``pi_clk`` cycles
                after the write takes effect. Registers and counters keep
                their values.
``PORT_RESET``  While the bit is 1, both pixel ports are held in reset and
                both FIFOs are emptied and held empty. A tile being loaded
                is lost without an event, a result being sent is lost, and
                its buffer becomes free. The output stops as for
                ``CORE_RESET``.
                Tiles already loaded keep running, and results that finish
                in the meantime wait and drain after the bit is cleared.
``spi_cs_n``    High between frames, it resets the SPI frame logic.
``tap_trst_n``  Low, it resets the TAP controller to Test-Logic-Reset at
                once. A running BIST goes on. The release is synchronized
                to ``tap_tck``, so the controller stays in Test-Logic-Reset
                for the first two rising edges of ``tap_tck`` after
                ``tap_trst_n`` rises, whatever ``tap_tms`` is, and follows
                ``tap_tms`` from the third.
=============== ==============================================================

After ``rst_n`` rises, and after ``spi_cs_n`` rises at the end of the frame
that clears ``CORE_RESET`` or ``PORT_RESET``, beats are accepted from the
8th rising edge of ``pi_clk``. The first SPI frame after ``rst_n`` rises is
accepted when ``spi_cs_n`` falls at least 100 ns and six ``clk`` cycles
after ``rst_n`` rises. When
``rst_n`` rises in the middle of an SPI frame, after its first rising edge
of ``spi_sclk``, the rest of that frame is ignored, and the next frame after
``spi_cs_n`` has been high for 100 ns is accepted. A frame whose ``spi_cs_n``
falls before ``rst_n`` rises and whose first rising edge of ``spi_sclk`` comes
after it may be taken or ignored, and a read in it may return another
register's value. Beats without ``pi_sot`` that follow a reset or a BIST run
are discarded without an event.

6. Memory BIST and test access port
===================================

6.1 TAP
-------

The TAP follows the state machine of IEEE 1149.1 with a 4-bit instruction
register, which captures 0b0001. It has no boundary-scan register.

============ ======= ============ ===========================================
Instruction  Code    DR bits      Data register
============ ======= ============ ===========================================
IDCODE       0x1     32           0x00004D51, selected after reset
BIST_CTRL    0x8     1            Update with 1 starts BIST; captures 0
BIST_STATUS  0x9     14           Bit 0 done, 1 fail, 13:2 fail per macro
BYPASS       0xF     1            Captures 0
other        --      1            As BYPASS
============ ======= ============ ===========================================

``tap_tdo`` is 0 outside the Shift-IR and Shift-DR states. The fail bits of
BIST_STATUS read as 0 while a run is in progress, and are valid once its done
bit is 1.

6.2 BIST run
------------

Starting BIST holds the processing and both pixel ports in reset for the
whole run. A tile being loaded or run, or a result being sent, is lost and
sets ``BIST_ABORT``. A tile counts as being loaded once the input pins have
taken its first beat. The output stops at a rising edge of ``pi_clk``, at
most five ``pi_clk`` cycles after the rising edge of ``tap_tck`` that ends
Update-DR. A result whose last beat is sampled before the output stops is
sent in full and sets ``TILE_DONE`` alone. ``bist_done`` falls, and March
C- runs on the four macros of buffer A, then B, then C, with all-zero and
all-one data. A start
while BIST runs is ignored. When the run ends, ``bist_done`` rises,
``bist_fail`` shows whether any macro failed, and all buffers are free.
Beats are accepted from the 8th rising edge of ``pi_clk`` after
``bist_done`` rises. A run takes about 15,500 core cycles. Fail bits 2 to 5
belong to buffer A, in the order even bank low half, even bank high half,
odd bank low half, odd bank high half, 6 to 9 to buffer B and 10 to 13 to
buffer C.

``bist_done`` and ``bist_fail`` are 0 after ``rst_n``.
