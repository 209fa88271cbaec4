===============================
Dumai-MPE Integration Notes
===============================

Dumai-MPE is delivered as a complete die of 3,950.40 x 2,450 um with its
pad ring, seal ring and fill. It connects to the camera on its west edge,
to the line's FPGA on its east edge, and to the host's SPI bus, the reset
and the test equipment on its north edge. These notes cover what a board or package designer and a
test engineer need beyond the Interface Specification, which remains the
reference for behaviour at the pins.

1. Pads
=======

The 70 pads are mapped pad by pad in the Specification, section 4, which
gives the edge, the position along it, the cell and the function of each.
The pads are spread evenly between the corner cells of each edge, 82 um
apart on the west and east edges, 174 um on the north edge and 472 um on the
south edge. The edges are summarized below, the west and east edges from
south to north and the north and south edges from west to east.

======= ===== ==================================================================
Edge    Pads  Contents in order
======= ===== ==================================================================
West    22    ``pi_clk``, ``pi_data[0]`` to ``pi_data[7]``, IOVDD, IOVSS,
              ``pi_data[8]`` to ``pi_data[15]``, ``pi_valid``, ``pi_sot``,
              ``pi_eol``
East    22    ``po_clk``, ``po_data[0]`` to ``po_data[7]``, IOVDD, IOVSS,
              ``po_data[8]`` to ``po_data[15]``, ``po_valid``, ``po_sot``,
              ``po_eol``
North   19    SPI, VDD, VSS, ``rst_n``, ``irq``, TAP, VDD, VSS, ``test_mode``,
              ``scan_en``, ``bist_done``, ``bist_fail``
South   7     ``clk``, then three pairs of VDD and VSS
======= ===== ==================================================================

The core supply is 1.2 V on five VDD and five VSS pads, and every one of
them must be bonded, because the static IR budget assumes all five pairs.
The pixel outputs and the other outputs are 16 mA pads, timed into 10 pF.
The pixel pads of the west and east edges sit at the same heights, bit for
bit.

2. Clocks
=========

The chip has the clocks below. They are asynchronous to one another, and no
phase relation between them is needed.

============ ============ =================================================================
Clock        Frequency    Notes
============ ============ =================================================================
``clk``      116 MHz      core clock, from a clean source, 20 MHz in scan shift
``pi_clk``   58 MHz       forwarded by the camera with the data, must run freely, also
                          when no tile is sent
``po_clk``   58 MHz       ``pi_clk`` forwarded with the results
``spi_sclk`` <= 10 MHz    toggles only inside a frame, low when ``spi_cs_n`` falls
``tap_tck``  <= 10 MHz    needed only for BIST and the identification code
============ ============ =================================================================

The pass budget of 14 full-tile passes per tile assumes that ``clk`` runs
at twice ``pi_clk``. A slower core clock reduces the passes that fit in one
tile's transfer in proportion. The pixel outputs change on the rising edge
of ``pi_clk`` and are closed for a receiver that needs 6.9 ns of setup and
0 ns of hold against ``po_clk``, into 10 pF.

3. Reset sequence
=================

After power-up the board should proceed as follows:

1. Hold ``rst_n`` low with ``clk`` and ``pi_clk`` running, ``test_mode`` and
   ``scan_en`` at 0, and ``spi_cs_n`` high.
2. Release ``rst_n``. ``irq``, ``bist_done`` and ``bist_fail`` are 0.
3. Start the first SPI frame at least 100 ns after ``rst_n`` rises.
4. Send the first tile from the 8th rising edge of ``pi_clk`` after ``rst_n``
   rises.

``rst_n`` also resets the TAP, so ``tap_trst_n`` may stay high when the TAP
is not used.

The Interface Specification gives no minimum low time for ``rst_n``, so the
board should hold it low for several cycles of both ``clk`` and ``pi_clk``.
The soft resets ``CORE_RESET`` and ``PORT_RESET`` need no board action, and
the first beat after either is accepted from the 8th rising edge of
``pi_clk`` after the frame that clears the bit ends.

4. Programming example
======================

An SPI frame is 32 bits, most significant first: a write bit, a 7-bit
address, 8 ignored bits and 16 data bits. The frames below set 64 x 128
tiles and a program that erodes each tile with the square element and then
reconstructs it under the original tile, with a limit of 16 passes.

===================== ============ ========== =======================================
Register              Data         Frame      Result
===================== ============ ========== =======================================
``WIDTH``             0x0040       0x90000040 staged width 64
``HEIGHT``            0x0080       0x91000080 staged height 128
``LENGTH``            0x0002       0x92000002 staged program of two steps
``STEP[0]``           0x0008       0xA0000008 square erosion of the mask
``STEP[1]``           0x1003       0xA1001003 square reconstruction, limit 16
``IRQ_MASK``          0x01FE       0x850001FE every event but ``TILE_DONE`` on ``irq``
``COMMIT``            0x0000       0x93000000 the staged set is checked and made active
``EVENTS`` (read)     --           0x04000000 bit 5 (``PROGRAM_ERROR``) must be 0
``ACTIVE_LENGTH``     --           0x16000000 reads 0x0002
(read)
===================== ============ ========== =======================================

``spi_cs_n`` must stay high for at least 100 ns between frames. Every tile
whose first beat follows the commit runs the new set, and tiles already in
the chip keep the set they started with. Results leave in the order of the
tiles, and ``TILES_DONE`` counts them. Events are cleared by writing 1 to
their bits in ``EVENTS`` (frame 0x840001FF clears all of them).

5. Test modes
=============

5.1 Scan
--------

Scan uses the pixel pads. With ``test_mode`` at 1 every scanned flop is
clocked from the ``clk`` pad through the test clock multiplexer of its
domain, and every reset, the SPI and TAP ones included, follows ``rst_n``.
The 16 chains run from ``pi_data[i]`` to ``po_data[i]``, about 394 flops
each, and shift at 20 MHz while ``scan_en`` is 1. ``scan_en`` also opens
every clock gate. The macros are not in the chains.

5.2 Memory BIST
---------------

Memory BIST is run through the TAP in ``func`` conditions (``test_mode`` at
0), as follows:

1. Load the instruction ``BIST_CTRL`` (0x8) and shift a 1 through the 1-bit
   data register. BIST starts at Update-DR.
2. Wait for ``bist_done`` to rise, about 15,500 ``clk`` cycles (134 us).
3. Read ``bist_fail``, or load ``BIST_STATUS`` (0x9) and shift out its 14
   bits, which give done, fail and a fail bit per macro.

A tile or result in the chip when BIST starts is lost and sets
``BIST_ABORT``. Tiles are accepted again from the 8th rising edge of
``pi_clk`` after ``bist_done`` rises. ``IDCODE`` reads 0x00004D51.

6. Hand-off views
=================

The repository builds the views below from its own checkout and the
installed tools.

=============== ======================================================================
View            Content
=============== ======================================================================
GDS             full die with pad ring, seal ring and fill
LEF             abstract of the die with its pad pins
Liberty         timing model of the chip's ports at the slow and fast corners
Netlist         final Verilog netlist of ``dumai_mpe``, pads and macros as instances
SPEF            extracted parasitics of the routed design, per corner
SDC             constraints of the modes ``func``, ``shift`` and ``bist``
Reports         timing, power and static IR drop of the routed design
Pad map         the Specification, section 4
=============== ======================================================================

Figures in the reports that rest on the abstract or typical-only model of
the SRAM macros are marked as estimates.
