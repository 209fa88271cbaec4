===============================
Dumai-MPE Integration Notes
===============================

Dumai-MPE is delivered as a complete die with its pad ring, bond pads, seal
ring and fill. The camera connects on the west edge, the line's FPGA on the
east edge, and the host's SPI bus, the reset and the test equipment on the
north edge. The core clock enters on the south edge. These notes give what a
board, package or test engineer needs beyond the Interface Specification,
which remains the reference for behaviour at the pins.

1. Outline and pads
===================

1.1 Outline
-----------

The outline below is set in ``flow/floorplan_settings.tcl`` and derived in
the Specification, section 7.1. Coordinates are measured from the die's
southwest corner.

=========================== ==============================================================
Item                        Value
=========================== ==============================================================
Die                         3,950.40 x 2,450.00 um (9.68 mm²)
Core                        (375.36, 370.44) to (3,575.04, 2,079.00) um
Pad cells                   80 x 180 um, outer side 140 um from the die edge
Corner cells                180 x 180 um
Bond pads                   70 x 70 um, one outside each pad cell, centred on it, with
                            their centres 105 um from the die edge
Seal ring                   drawn by the kit's generator along the die edge
=========================== ==============================================================

1.2 Pad map
-----------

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

The same map is kept in ``doc/pad_map.txt`` as a table of edge, order,
offset, net and cell. ``make views`` writes the pad map of the final
database to ``build/dumai_mpe/final_pads.txt`` with ``scripts/pad_map.tcl``,
adding the centre of every pad cell and bond pad and the instance name, and
compares it with ``doc/pad_map.txt`` by ``scripts/check_pad_map.py``. Any
difference in net, cell, order or offset fails ``make views``, and so
``make signoff``. The bond pad centres in that file are the coordinates for
the bonding diagram.

The instance names of the I/O supply pads do not follow their edges. The
floorplan takes supply pads in name order, so ``u_io_supply_east/u_iovdd``
and ``u_io_supply_east/u_iovss`` sit on the west edge and the
``u_io_supply_west`` pair on the east edge. The pads are alike and every
pad carries all four supply buses, so only the names are affected.

2. Supplies
===========

The chip has a core supply and an I/O supply, each on its own pads, as listed
below. Every pad cell carries the core and I/O buses of the pad ring through
abutment. The core ring joins the pad ring's core buses along the west and
east edges. On the north and south edges each VDD pad feeds the ring on
TopMetal2, and the VSS straps run on to the pads' VSS bus.

========= ========= ====== ====================================================
Supply    Nominal   Pads   Position
========= ========= ====== ====================================================
VDD       1.2 V     5      north 5 and 14, south 2, 4 and 6
VSS       0 V       5      north 6 and 15, south 3, 5 and 7
IOVDD     3.3 V     2      west 10, east 10
IOVSS     0 V       2      west 11, east 11
========= ========= ====== ====================================================

The core pads form five VDD and VSS pairs, two on the north edge and three on
the south edge, and every one of them must be bonded, because the IR budget
of the Specification, section 8, assumes all five. The I/O pads form one
pair on each pixel edge, in the middle of the pixel pads. The timing views
are characterized at the corners below.

========= =========== =========== ===========================================
Corner    VDD         IOVDD       Temperature
========= =========== =========== ===========================================
slow      1.08 V      3.0 V       125 C
typical   1.20 V      3.3 V       25 C
fast      1.32 V      3.6 V       -40 C (SRAM model at -55 C)
========= =========== =========== ===========================================

3. Clocks
=========

The chip has the clocks below. They are asynchronous to one another, and no
phase relation between them is needed.

============ ============ ============ ===================================================
Clock        Frequency    Pad          Notes
============ ============ ============ ===================================================
``clk``      116 MHz      south 1      core clock from a clean source, 20 MHz in scan
                                       shift, kept at the southwest corner
``pi_clk``   58 MHz       west 1       forwarded by the camera with the data, must run
                                       freely, also when no tile is sent
``po_clk``   58 MHz       east 1       ``pi_clk`` forwarded with the results
``spi_sclk`` <= 10 MHz    north 1      toggles only inside a frame, low when
                                       ``spi_cs_n`` falls
``tap_tck``  <= 10 MHz    north 9      needed only for BIST and the identification code
============ ============ ============ ===================================================

The pass budget of 14 full-tile passes per tile assumes that ``clk`` runs
at twice ``pi_clk``. A slower core clock reduces the passes that fit in one
tile's transfer in proportion. The pixel outputs change on the rising edge
of ``pi_clk`` and are timed for a receiver that needs 6.9 ns of setup and
0 ns of hold against ``po_clk``, into 10 pF.

4. Resets
=========

4.1 Reset of each domain
------------------------

Every domain has its own reset path, as listed below. The effect of each
reset at the pins is given in the Interface Specification, section 5.

============ =========================== ===================================== ==========================================
Domain       Reset                       Release                               First transfer
============ =========================== ===================================== ==========================================
``clk``      ``rst_n`` low, at once      two ``clk`` edges after ``rst_n``     SPI writes take effect within five
                                         rises (``mpe_reset_sync``)            ``clk`` cycles of the 32nd SPI edge
``pi_clk``   ``rst_n`` low, at once      two ``pi_clk`` edges after ``rst_n``  beats from the 8th rising edge of
                                         rises, in each ``pi_clk`` branch      ``pi_clk`` after ``rst_n`` rises
SPI frame    ``rst_n`` low or            falling edge of ``spi_cs_n``          as in Interface Specification,
             ``spi_cs_n`` high                                                 section 5
TAP          ``rst_n`` low or            two ``tap_tck`` edges after           as in Interface Specification,
             ``tap_trst_n`` low          ``tap_trst_n`` and ``rst_n`` rise     section 5
============ =========================== ===================================== ==========================================

The release of the TAP reset follows Interface Specification, section 5.
The soft resets ``CORE_RESET`` and ``PORT_RESET`` are register bits and
need no board action. Beats are accepted again from the 8th rising edge of ``pi_clk``
after the frame that clears the bit ends. In test mode every reset, the SPI
and TAP ones included, follows ``rst_n``.

4.2 Power-up sequence
---------------------

After power-up the board should proceed as follows:

1. Hold ``rst_n`` low for at least 100 ns with ``clk`` and ``pi_clk``
   running, ``test_mode`` and ``scan_en`` at 0, and ``spi_cs_n`` high.
2. Release ``rst_n``. ``irq``, ``bist_done`` and ``bist_fail`` are 0.
3. Start the first SPI frame as Interface Specification, section 5,
   allows after ``rst_n`` rises, and program the chip as in section 5.
4. Send the first tile from the 8th rising edge of ``pi_clk`` after
   ``rst_n`` rises. A tile sent before the commit of section 5 runs the
   reset program, a square erosion of a 128 x 128 tile.

``rst_n`` also resets the TAP, so ``tap_trst_n`` may stay high when the TAP
is not used.

5. Register access at power-up
==============================

An SPI frame is 32 bits, most significant first: a write bit, a 7-bit
address, 8 ignored bits and 16 data bits. ``spi_cs_n`` must stay high for at
least 100 ns between frames. After reset the host should first read ``ID``
and ``CONFIG`` to identify the part, then write the staged set, commit it and
check the result. The frames below do this for 64 x 128 tiles and a program
that erodes each tile with the square element and then reconstructs it under
the original tile, with a limit of 16 passes.

===================== ============ ========== =======================================
Register              Data         Frame      Result
===================== ============ ========== =======================================
``ID`` (read)         --           0x00000000 reads 0x4D50
``CONFIG`` (read)     --           0x01000000 reads 0x1010 (16 lanes, 16 steps)
``WIDTH``             0x0040       0x90000040 staged width 64
``HEIGHT``            0x0080       0x91000080 staged height 128
``LENGTH``            0x0002       0x92000002 staged program of two steps
``STEP[0]``           0x0008       0xA0000008 square erosion of the mask
``STEP[1]``           0x1003       0xA1001003 square reconstruction, limit 16
``COMMIT``            0x0000       0x93000000 the staged set is checked and made active
``EVENTS`` (read)     --           0x04000000 bit 5 (``PROGRAM_ERROR``) must be 0
``ACTIVE_LENGTH``     --           0x16000000 reads 0x0002
(read)
``EVENTS``            0x01FF       0x840001FF every event cleared
``IRQ_MASK``          0x01FE       0x850001FE every event but ``TILE_DONE`` on ``irq``
===================== ============ ========== =======================================

Every tile whose first beat follows the commit runs the new set, and tiles
already in the chip keep the set they started with. The staged registers can
be written in any order, since only ``COMMIT`` acts on them. ``IRQ_MASK`` is
written after the events are cleared, so that the reset and the programming
raise no interrupt. Results leave in the order of the tiles, and
``TILES_DONE`` counts them.

6. Test modes
=============

6.1 Scan
--------

Scan uses the pixel pads. With ``test_mode`` at 1 every scanned flop is
clocked from the ``clk`` pad through the test clock multiplexer of its
domain, and every reset follows ``rst_n``. The 16 chains and their lengths
are given in the Specification, section 13, and the last ECO stage lists each
chain's order in the final layout in
``build/dumai_mpe/scan_chains_final.txt``. Chain i runs from
``pi_data[i]`` to ``po_data[i]``.
``scan_en`` at 1 shifts the chains and opens every clock gate. The macros are
not in the chains, and BIST covers them.

The ``shift`` constraints time the tester ports as follows.

=============================== ==================================================
Signal                          Timing
=============================== ==================================================
``clk``                         at most 20 MHz (50 ns) for shift and capture
``test_mode``                   1 before the first shift and throughout, static
``rst_n``                       held high through shift and capture, changed only
                                with ``clk`` stopped
``scan_en``, ``pi_data[i]``     driven from 0 to 10 ns after the rising edge of
                                ``clk`` at its pad
``po_data[i]``                  valid at least 10 ns before the next rising edge
                                of ``clk``, held to the edge
=============================== ==================================================

A test is run as follows:

1. Set ``test_mode`` to 1, pulse ``rst_n`` low with ``clk`` stopped, and set
   ``scan_en`` to 1.
2. Shift as many cycles as the longest chain has flops (Specification,
   section 13), loading ``pi_data[i]`` and unloading ``po_data[i]``.
3. Set ``scan_en`` to 0 and apply the capture cycles.
4. Set ``scan_en`` to 1 and shift the response out while the next pattern
   shifts in.

A chain that passes from a ``pi_clk``, ``spi_sclk`` or ``tap_tck`` flop to a
``clk`` flop does so through a lockup latch, which adds no shift cycle. A
chain whose first flop takes the falling edge has a lockup latch ahead of
it, open while the clock is low, so that the first flop takes the bit driven
anywhere in the previous cycle, as a rising-edge flop would. Every chain is
therefore as many shift cycles long as it has flops whenever the tester
changes ``pi_data`` within the cycle. ``build/dumai_mpe/scan_chains_final.txt``
lists each chain, its lockup latches and its order in the final layout, and
``make signoff`` flushes every chain on the final netlist with
``scripts/scan_flush.sh`` in that order.

6.2 Memory BIST
---------------

Memory BIST is run through the TAP in operating conditions (``test_mode``
and ``scan_en`` at 0, ``clk`` at up to 116 MHz). The TAP follows IEEE 1149.1
with a 4-bit instruction register that captures 0b0001, and every register
shifts least significant bit first. The run is as follows:

1. Reset the TAP, by ``tap_trst_n`` low or five cycles of ``tap_tck`` with
   ``tap_tms`` high. The first two rising edges of ``tap_tck`` after
   ``tap_trst_n`` rises are ignored.
2. Load the instruction ``BIST_CTRL`` (0x8) and shift a 1 through its 1-bit
   data register. BIST starts at Update-DR, and ``bist_done`` falls.
3. Wait for ``bist_done`` to rise, about 15,500 ``clk`` cycles (134 us).
4. Read ``bist_fail``, or load ``BIST_STATUS`` (0x9) and shift out its 14
   bits, which give done, fail and a fail bit per macro.

The status bits are listed below.

============ ====================================================================
Bit          Meaning
============ ====================================================================
0            done
1            fail, any macro
2 to 5       buffer A: even bank low half, even bank high half, odd bank low
             half, odd bank high half
6 to 9       buffer B, in the same order
10 to 13     buffer C, in the same order
============ ====================================================================

A tile or result in the chip when BIST starts is lost and sets
``BIST_ABORT``. Tiles are accepted again from the 8th rising edge of
``pi_clk`` after ``bist_done`` rises. ``IDCODE`` (0x1) is selected after a TAP
reset and reads 0x00004D51.

7. Board assumptions
====================

The timing of every mode rests on the board conditions below, set in
``constraints/common.sdc`` and the mode constraints. The port budgets are
given in the Specification, section 5.2.

=========================== ======================================================
Condition                   Value
=========================== ======================================================
Load on every output        10 pF
Input transitions           as driven by an ``sg13g2_buf_4`` cell
Output pads                 ``sg13g2_IOPadOut16mA`` on every output
On-chip variation           5 % on cell and wire delays
=========================== ======================================================

The 10 pF load lies above the output pad's Liberty capacitance limit but
inside its delay tables, so the electrical checks list those pad pins as an
exception with that reason.

8. Hand-off views
=================

8.1 Views
---------

``make gds views`` builds the views below from the final database into
``build/dumai_mpe/``, and ``make signoff`` runs both. The final database is
taken from the routed database (``FINAL_FROM`` in ``flow/Makefile``).

============================ ================================= =====================================================
File                         Written by                        Content
============================ ================================= =====================================================
``final.gds``                ``make gds``                      full die with pad ring, bond pads, seal ring and fill
``final_abstract.lef``       ``scripts/handoff_views.tcl``     abstract of the die, with the 70 bond pads as pins
                                                               and every used layer blocked over the whole die
``final_netlist.v``          ``scripts/handoff_views.tcl``     Verilog netlist of ``dumai_mpe`` without row fill,
                                                               pad fill, corners and bond pads, for simulation
``final_netlist_physical.v`` ``scripts/handoff_views.tcl``     every instance with its supply connections
``final_slow.lib`` and       ``flow/final_views.tcl``          timing model of the chip's ports at each corner, in
``_typ``, ``_fast``                                            ``func``, one corner a session
``final_slow.spef`` and      ``flow/final_views.tcl``          extracted parasitics at each corner as sign-off
``_typ``, ``_fast``                                            extracts them: the kit's nominal rules with every
                                                               capacitance scaled by 1.12 (slow) and 0.88 (fast)
                                                               and resistance nominal
``final_func.sdc``,          ``scripts/handoff_sdc.tcl``       constraints of each mode as the final database reads
``final_shift.sdc``,                                           them with every corner's extraction, port budgets
``final_bist.sdc``                                             resolved to the built tree
``final_pads.txt``           ``scripts/pad_map.tcl``           pad map with pad and bond pad centres, checked
                                                               against ``doc/pad_map.txt``
``scan_chains_final.txt``    ``flow/eco_last.tcl``             scan chains, lockup latches and flop order of the
                                                               final layout (the stitch's ``scan_chains.txt`` with
                                                               any flop that the last ECO stage moved)
============================ ================================= =====================================================

The final stage also writes ``final.v``, ``final.lef`` and ``final.sdc``
(``func`` only) for the flow's own checks and sign-off. The files above are
the ones to hand over.

The flow, the views and sign-off time the standard cells and pads with the
Liberty files of the kit's ``libs.ref`` folder (``sg13g2_stdcell`` release
0.1.4), which ``flow/setup.tcl`` names and the sign-off configuration's
corners name again; ``make libraries`` checks that the two lists agree. An
earlier release of the same Liberty (0.1.3), installed with the OpenROAD
flow scripts' platform for this kit, has cells up to 5 % faster at slow: on
the write-back paths of run final-25 it read 0.25 ns more setup slack than
the 0.1.4 release did on the same parasitics.

8.2 Reports
-----------

``make handoff`` writes three reports into ``build/dumai_mpe/`` from the
final database. Each names the database and its checksum, and the
parasitics and activity that it read.

======================== ===================================================================
Report                   Content
======================== ===================================================================
``handoff_timing.txt``   setup and hold WNS, TNS and failing endpoints of ``func``,
                         ``shift`` and ``bist`` at the slow, typical and fast corners, and
                         the insertion delay and skew of every clock at each corner, with
                         the corner's SPEF (``scripts/handoff_timing.tcl``, one mode and
                         corner a session)
``handoff_power.txt``    power of the full-load, idle and partial-load bench runs at the
                         typical corner, split into cells, clock network, SRAMs and pads,
                         and both ratios (``scripts/power_ratio.sh`` on
                         ``final_netlist.v``)
``handoff_ir.txt``       static drop on VDD and VSS at full load and at 1.25 times full
                         load, against the 24 mV limit, with the worst instance supply
                         pin (``scripts/handoff_ir.tcl``, OpenROAD ``analyze_power_grid``)
======================== ===================================================================

The IR report feeds each rail at the core-side supply pins of its five pad
cells. Every instance draws its workload power at its own supply pins, the
pad cells included, although on silicon they switch mostly from IOVDD, which
errs on the high side. The grid is resistive, so the drop at 1.25 times full
load is the full-load solution scaled. The resistance inside a pad cell, from
bond pad to bus, is not modelled. Each SRAM draws its Liberty power at its
LEF supply pins, because its own grid is abstract, so the drop inside the
macros is an estimate.

8.3 Recorded figures
--------------------

The figures below come from run final-26 (RTL, constraints and flow at
``1c270ea``, record in ``runs/runs.rst``): ``make signoff`` for the
sign-off column, ``make route_report`` for the routed clock figures and
``make handoff`` for the reports of section 8.2, all on the same routed
database. Sign-off gave ``SIGNOFF PASS``.

=============================== ================================================ ====================
Figure                          Value                                            Source
=============================== ================================================ ====================
Setup and hold, every mode      met at slow, typical and fast; setup 0.000 ns at ``signoff`` slack
                                latch endpoints that borrow, +0.080 ns at flop
                                endpoints, hold +0.059 ns
Slew, capacitance, fanout       no pin over its limit                            ``signoff`` electrical
``pi_clk`` port registers       0.306 ns from the mean at slow (limit 0.517)     ``signoff`` clocks
``clk`` port registers,         1.199 ns from the mean at slow (limit 1.5)       ``signoff`` clocks
``shift``
Clock-pin slew, typical         133.95 ps at most (limit 150)                    ``signoff`` clocks
Setup and hold on the views     met at every mode and corner; hold +0.059 ns     ``handoff_timing.txt``
``clk`` insertion, slow         3.071 to 4.801 ns, skew 1.730 ns                 ``make route_report``
``clk`` insertion, typical      1.926 to 3.011 ns, skew 1.085 ns                 ``make route_report``
``clk`` insertion, fast         1.279 to 2.008 ns, skew 0.729 ns                 ``make route_report``
Core power, full load           76.32 mW at typical (cells 34.10, clock 21.36,   ``handoff_power.txt``
                                SRAMs 20.86), pads 13.78 mW
Idle and partial load           11.34 % and 23.86 % of full load                 ``handoff_power.txt``
Static IR drop, pads as sources VDD 5.487 mV, VSS 5.321 mV at full load; 6.859   ``handoff_ir.txt``
                                and 6.651 mV at 1.25 times (limit 24 mV)
Pad map                         matches ``doc/pad_map.txt``                      ``make views``
=============================== ================================================ ====================

The chip is not signed off: the sign-off command passes, and ``make
signoff`` fails the ``clk`` insertion and skew targets (4.801 ns and 1.730
ns at slow, against 3.5 and 0.7 ns).
The open items are listed in ``signoff/pending``.

9. Not checked
==============

The following has not been checked for this hand-off:

* the order of the core and I/O supplies at power-up;
* simultaneous switching of the 20 outputs of the east edge on one IOVDD and
  IOVSS pair, and the package's inductance;
* ESD, latch-up and the pad ring's own rules beyond the kit's DRC deck;
* the resistance inside the pad cells in the IR report, and any dynamic
  drop;
* the density of clock buffers beside the central clock tap, where the
  hand-off IR report's worst pins stand;
* the Liberty views of section 8.1 against the flat timing of the final
  database; they were written and not compared.
