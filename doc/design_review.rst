===============================
Dumai-MPE Design Review
===============================

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it, recomputed its budgets and reported only faults that they
could show with a failing case. The plan was then fixed, and the Interface
Specification and the Specification describe the fixed design.

1. Findings
===========

Every finding is listed below with its failing case, its severity, the fix
that the design now carries and the test or run that covers it. A serious
finding corrupts data, hangs the chip or misses a target in ordinary
operation, and a minor one does so only in a corner case or costs margin.
Bench runs are named by the plusarg that selects them (``+test=workload``).
The golden cases are written by ``model/gen_cases.py`` into ``tests/cases``
and run by ``+test=golden``. A finding whose check needs the clock tree or
the routed design is marked as not yet run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - In-place dilation of an opening on a 128 x 128 marker. Output word
       (r, w) needs input word (r + 1, w + 1), read at cycle 8r + 9 + w, so
       with any read-to-write latency of 1 to 8 the write of row r lands in
       the read window of row r + 2, in the same bank. With r = 10, w = 5 and
       a latency of 6 the even bank must read row 12 and write row 10 in
       cycle 101, and the image is corrupted silently.
     - Serious
     - The write of row r goes into the read window of row r + 3 at the same
       word position, a fixed 24-slot distance, and results wait in the
       write-back delay line. Rows 125 to 127 are written in the two windows
       after the last read, so a full pass ends at cycle 1,040.
     - ``+test=workload`` (seven in-place passes on a full tile,
       ``FIGURE pass_cycles 1040``), the in-place passes of ``+test=ops`` at
       widths 16 to 128, golden case ``inplace_seq``, the one-access
       assertion in ``mpe_sram_512x64``, and the schedule check of the model
       self-test
   * - R2
     - One tile after reset, then silence. The marker becomes load-and-drain
       only at the next tile boundary, which only an arriving tile creates,
       so ``po_valid`` never rises.
     - Serious
     - Buffers have the states free, loading, mask, marker and draining. The
       marker drains as soon as its program ends, and the freed mask takes
       the next load.
     - ``+test=idle`` (one tile after the idle window, then silence), and
       the last tile of the bursts of four in ``+test=workload`` and
       ``+test=partial``. Every run fails if a result is still expected at
       its end.
   * - R3
     - A ramp f(r, c) = r + c, eroded into the marker, then reconstruction.
       The first forward pass changes nothing, the stop rule ends the step,
       and the result stays 2 levels low inside the tile.
     - Serious
     - A step ends after a pass that changed no pixel once a pass of the
       other direction has run, or at its pass limit.
     - Golden cases ``ramp_recon_hex`` and ``ramp_recon``, the 32 x 20
       hexagonal and 40 x 24 square ramps of ``+test=recon``, and the ramp
       checks of the model self-test
   * - R4
     - A 120-pixel tile in a backward reconstruction pass. Lanes 8 to 15 of
       word 7 are gated and still hold the clamps of row r + 1, so pixel
       (r, 119) becomes 200 where the correct value is 0, and the error
       spreads along the row.
     - Serious
     - Lanes beyond the width feed the identity clamp (0, 255) through an
       ungated select. Only their write-back and change registers are
       gated.
     - Golden cases ``recon_w120`` and ``recon_w17``, and the
       reconstructions at widths 120, 17 and 127 in ``+test=recon``
   * - R5
     - A 128 x 128 result draining from the buffer that takes a 64 x 128
       tile. The load writes row 2 word 0 at about beat 72, before the drain
       reads it at beat 104 or later, and the load gains 32 beats a row. A
       single geometry register also serves three tiles in flight.
     - Serious
     - Width, height and program are captured per tile and travel with its
       buffers. A tile whose load could overtake a running drain is dropped
       with ``DROP_OVERTAKE``, as is a tile without a buffer
       (``DROP_NO_BUFFER``) or with bad framing (``FRAMING``).
     - ``+test=order``: tiles of 128 x 128, 128 x 16, 64 x 128 (dropped
       with ``DROP_OVERTAKE``), 64 x 16, 128 x 128, 16 x 16 and 128 x 128
       (dropped with ``DROP_NO_BUFFER``) back to back, each with its own
       committed set, and the drop of a tile that finds two tiles waiting.
       ``+test=framing`` for ``FRAMING``.
   * - R6
     - ``rst_n`` rises, then the first SPI frame. A reset synchronizer on
       ``spi_sclk`` holds the frame logic for two clock edges that only the
       frame itself supplies, so the first two MOSI bits are lost.
     - Serious
     - The frame logic is reset asynchronously by ``rst_n`` low or
       ``spi_cs_n`` high and released by the falling edge of ``spi_cs_n``,
       timed as recovery against ``spi_sclk``. The TAP is reset by
       ``tap_trst_n``, and ``pi_clk`` is specified as free-running.
     - ``+test=resets``: an SPI frame 100 ns after ``rst_n`` rises, and the
       first frame after ``CORE_RESET``, ``PORT_RESET`` and ``tap_trst_n``.
       ``+test=idle`` also reads ``ID`` in the first frame after
       ``rst_n``.
   * - R7
     - BIST started through the TAP on an idle chip, where every buffer-group
       clock gate is closed, so March C- runs without a macro clock. Or BIST
       started mid-pass, where ``A_MEN`` is high while ``A_BIST_EN``
       changes, which the macro datasheet forbids.
     - Serious
     - Starting BIST resets the core pipeline and the pixel ports (a tile in
       flight is dropped with ``BIST_ABORT``), forces the buffer-group gates
       open, and holds ``A_MEN`` and ``A_BIST_MEN`` low for one cycle on each
       side of every ``A_BIST_EN`` change. All buffers are free when BIST
       ends.
     - ``+test=bist``: BIST on an idle chip, BIST started while a result
       drains and a tile loads, and ``rst_n`` during BIST, each followed by
       a normal tile. The guard cycles around ``A_BIST_EN`` are covered
       only by an assertion in ``mpe_sram_512x64``.
   * - R8
     - A clock-gate enable register on the ungated root branch is clocked
       about 2.2 ns before the leaves, against a skew target of 0.7 ns over
       all sinks.
     - Minor
     - Enable registers are balanced leaves. Each gate's enable path is
       budgeted as the period less the leaf-to-gate insertion difference
       (about 5.4 ns), with no logic after the register.
     - Not yet run. The clock skew script over every ``clk`` sink and the
       gating setup checks of ``signoff`` timing need the clock tree.
   * - R9
     - BIST of all twelve macros at once draws 12 x 74.5 pJ x 116 MHz, about
       104 mW, 1.6 times the macro power at the IR design point, all of it
       in the macro blocks.
     - Minor
     - BIST runs on one tile buffer (four macros) at a time, about 35 mW and
       134 us in all.
     - ``+test=bist`` requires a run of 15,360 to 17,000 cycles, which only
       one group at a time gives. The power figure of the BIST run on the
       final netlist is not yet run, because it needs the routed design.
   * - R10
     - At the fast corner the output pad into 10 pF rises and falls about
       0.5 ns apart, so ``po_data`` falling against ``po_clk`` rising misses
       hold by about 0.4 ns. The inputs miss by 0.2 to 0.5 ns if the west
       ``pi_clk`` branch is balanced to the east one.
     - Minor
     - The output path is built by hand, with a fixed delay on the data or
       ``po_clk`` forwarded inverted. The west branch is kept short, or the
       inputs get hold delay.
     - Not yet run. The output and input hold items at the fast corner in
       ``signoff`` timing need the clock tree and routing.
   * - R11
     - Rows padded to 8 cycles halve reconstruction throughput on 64-pixel
       tiles. A pass limit of 0 sends out the previous tile's data. In
       ``shift`` a tester holding ``spi_cs_n`` high keeps the SPI flops in
       reset. A reset of one FIFO side leaves its pointers out of step.
       Gating whole lanes beyond the width closes nothing at any legal
       width. A drain read and a load write can meet on one bank.
     - Minor
     - Bubbles are sized to the real row-above dependency, with a bypass,
       and pass time is tabulated per width. A pass limit of 0 is rejected
       by ``COMMIT``. Every reset comes from ``rst_n`` in test mode. FIFO
       pointers reset together. Lane gating acts on the op paths and on the
       partial last word. The drain goes first on a bank collision.
     - ``+test=partial`` (64-pixel erosion tiles leave at the camera rate,
       while no run checks the reconstruction pass time at that width),
       golden case ``small_ops``, ``+test=commit`` (limit 0 rejected, also on the
       last step) with the ``COMMIT`` checks of the model self-test,
       ``+test=resets`` (``CORE_RESET`` and ``PORT_RESET`` in mid-traffic,
       then a tile), widths 17, 120 and 127 in ``+test=ops`` and
       ``+test=recon``, and loads into a draining buffer in ``+test=order``
       and the slow camera of ``+test=ops``. The scan flush through the SPI
       and TAP flops is not yet run.
   * - R12
     - A tile with a short program finishes while the result of the tile
       before it is still draining, and starts to drain at once, so two
       results interleave on the output port.
     - Serious
     - Results queue and drain in the order in which their tiles were
       accepted.
     - ``+test=order``: a tile with 16 steps followed by one with a single
       pass, results checked in the order of acceptance, as in every run,
       and results of back-to-back tiles checked for the camera rate
   * - R13
     - The host writes a new width and then a new program while a tile
       starts between the two writes, so the tile runs the new width with
       the old program.
     - Serious
     - Width, height, length and steps are written into a staged set, and a
       write to ``COMMIT`` checks it and copies all of it into the active set
       in one core cycle. A tile whose first beat meets a commit takes the
       set from before it.
     - ``+test=commit``: seven commits from 400 ns before to 400 ns after a
       ``pi_sot`` while tiles stream without gaps, and the commits between
       tiles in ``+test=order`` and ``+test=workload``
   * - R14
     - ``rst_n`` is released in the middle of an SPI frame, and the rest of
       the frame is taken as the start of a new one, with its bits shifted,
       so a register is written with a wrong value.
     - Minor
     - The frame cut by the release is blocked, and the blocking flag is
       cleared only when ``spi_cs_n`` is seen high. ``spi_cs_n`` must stay
       high for at least 100 ns between frames.
     - ``+test=resets``: ``rst_n`` pulsed within two write frames and a read
       frame, then a normal write
   * - R15
     - The 1,040-cycle pass writes rows 126 and 127 in one window, which
       needs two write words a cycle, and the sustained workload measured
       no in-place pass, so its pass figure did not test the schedule.
     - Serious
     - Each buffer has a write port per bank. The workload includes
       in-place passes in ``FIGURE pass_cycles``.
     - ``+test=workload`` (``FIGURE pass_cycles 1040`` over in-place
       passes) and golden case ``inplace_seq``
   * - R16
     - A program whose first step is a reconstruction grows the marker left
       in the buffer by the previous tile, so that tile's data leaks into
       the result.
     - Minor
     - ``COMMIT`` rejects a program whose first step is not an erosion,
       dilation or gradient of the mask, and sets ``PROGRAM_ERROR``.
     - ``+test=commit``: sets whose first step is a reconstruction or reads
       the marker, with the active set read back unchanged, and the
       ``COMMIT`` checks of the model self-test
   * - R17
     - A tile with more rows than its height. Beats after row H - 1 are
       written past the tile, and row 128 of a full tile wraps onto row 0
       of the same buffer.
     - Serious
     - A tile is accepted at the last beat of row H - 1. Later beats up to
       the next ``pi_sot`` are discarded and set ``EXCESS``.
     - ``+test=framing``: 65 rows for a height of 64 (``EXCESS``) followed
       by a normal tile, and the tail of a dropped tile, longer than a tile,
       discarded without ``EXCESS``
   * - R18
     - ``tap_trst_n`` rises within the recovery window of a rising edge of
       ``tap_tck`` while ``tap_tms`` is low. Some bits of the TAP state
       register leave Test-Logic-Reset at that edge and others at the next,
       so the controller can land in a state that no ``tap_tms`` sequence
       leads to.
     - Minor
     - The TAP reset is asserted at once and released through a two-stage
       synchronizer on ``tap_tck``, as the other domains' resets are. The
       controller stays in Test-Logic-Reset for the first two rising edges
       after the release.
     - ``+test=resets``: ``tap_trst_n`` released at a ``tap_tck`` edge and
       1 ns before one with ``tap_tms`` low, IDCODE read from the third
       edge, and a third case with ``tap_tms`` high on the third edge

2. Notes on the findings
========================

R18 was found on the RTL after its freeze, when the reset of each clock
domain was read against that domain's clock, and the RTL was changed for it.

The R3 case as worked holds for the hexagonal element. On the square
element the top border is left out, so rows 0 and 1 of the eroded ramp are
equal, and the reference model shows the first forward pass changing about
half of a 128 x 128 tile. The case ``ramp_recon_hex`` therefore carries R3,
with a first forward pass that changes nothing and a backward pass that
completes the result, and ``ramp_recon`` checks the full-tile result of the
square element. Both reconstruction steps end after three passes.

The review also proposed banking by word parity as a fix for R1. It was not
taken, because the requirements fix row-parity banking. It read the sign-off
rule on inserted enables as failing for ``scan_en``, which holds 0 in
``func`` and ``bist`` and 1 in ``shift``. The rule compares the value across
all modes, so it is not broken, and ``scan_en`` is a timed input in
``shift``, so capture paths are timed and the flow repairs hold on shift
paths.
