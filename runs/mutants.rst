=========================
Mutant Runs of the Bench
=========================

The bench was held to the mutant bars of ``signoff run --only mutants`` five
times, with the same draw. Each run's survivors were answered with better
tests written from the interface specification, and the RTL was not changed
for any of them.

1. Results
==========

The figures of the five runs are below.

========= ========== =============== ================= ==========================================
Run       Commit     All (>= 26/30)  Control (>= 14)   Tests added after the run
========= ========== =============== ================= ==========================================
mutants-1 1b674cc    23 of 30        14 of 20          commit limit on the last step, framing tail,
                                                       two-waiting drop, output rate
mutants-2 aeb59fe    25 of 30        14 of 20          slower camera clock (41.3 ns)
mutants-3 5f53f0b    26 of 30        14 of 20          none
mutants-4 761e596    27 of 30        14 of 20          stuck SRAM cell runs, CORE_RESET across a
                                                       pass end
mutants-5 761e596    29 of 30        14 of 20          none
mutants-6 0b06a30    27 of 30        14 of 20          none
========= ========== =============== ================= ==========================================

mutants-2 ran the RTL of aeb59fe with the first bench additions, before they
were committed together with the slower camera in 5f53f0b. mutants-5 ran the
RTL of 761e596 with the bench additions that are committed together with
this record. In mutants-5 the design's own bench alone catches 27 of 30, which
is the figure that binds at a release, since the stuck-cell runs are a
second bench.

2. Causes
=========

In mutants-1 the validation of ``COMMIT`` survived with bit 0 of the program
length stuck at 0, so the last step of an odd-length program was never
checked. The bench then committed programs of length 3 and 5 whose last step
is a reconstruction with limit 0. The tile queue's full flag survived with its
start term stuck, which removes the drop of a third waiting tile and
deadlocks the chip. The bench gained the scenario that reaches that rule.

In mutants-2 bit 1 of the synchronized read pointer of the output FIFO
survived stuck at 0. At a 58 MHz pixel clock the write side's stale pointer
hides the missed full flag, so the bench added a phase with a 41.3 ns pixel
clock, at which the drain outruns the port and the FIFO runs full. The
mutant was caught in mutants-3:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 432 s

In mutants-4 two survivors needed a macro fault. The BIST fail bit of buffer
C's even low macro survived stuck at 0, and the BIST write enable of buffer
A's even low macro survived stuck at 1. With fault-free macro models March
C- never fails, and a write enable that is also high during the reads turns
every read into a write-through of the expected value. A second bench
(``[[extra_bench]]`` in ``signoff/dumai_mpe.toml``) binds ``mpe_stuck_cell``
into every macro model and holds one cell of one macro stuck, macro 0 at 0
in one run and macro 8 at 1 in the other. Each run expects ``bist_fail`` and
exactly that macro's fail bit in ``BIST_STATUS``. A write-through read
returns the written data whatever the cell holds, so the write-enable mutant
then reports no fault and fails the run. Both were caught in mutants-5:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 466 s
   15,all,caught,"mpe_tb.test=bist_fault,stuck_macro=8,stuck_address=451,stuck_bit=12,stuck_value=1"
   19,all,caught,"mpe_tb.test=bist_fault,stuck_macro=0,stuck_address=165,stuck_bit=37,stuck_value=0"

The ``resets`` run also gained ``CORE_RESET`` in each of 17 cycles around the
end of a pass, checking that ``PASS_CYCLES`` reads 0 or the pass time
afterwards. It is aimed at the write-back tag register, but mutants-5 shows
that its drawn mutant is equivalent (section 3). A copy of the RTL in which
the whole tag register loses its reset fails the new check, since the
stale final tag ends a pass at the next program start:

.. code-block:: text

   911963.7 ns ERROR CORE_RESET 53 cycles after the last beat: PASS_CYCLES 1, not 0 or 13
   991985.1 ns CORE_RESET across a pass end: 8 cuts before it, 8 after it
   BENCH FAIL

3. Survivors
============

One mutant of the main draw and six of the control draw survive in
mutants-5. Six of them change no output under the specified clocks, and one
changes only a latency that the interface specification leaves open. The
table below lists them, and the paragraphs after it give the reasons.

=========== ============================================== ===================
Mutant      Change                                         Verdict
=========== ============================================== ===================
7           ``normal_tag_q.valid`` of the write-back is    equivalent
            never reset
91, 93, 100 ``pass_direct``, ``pass_from_mask`` and        equivalent
            ``pass_op`` load in every cycle, not only
            in ``SETUP``
94          clamp prefix gates of the lane array open      equivalent
            for a whole reconstruction pass
105         ``fail_bits`` take the ``CLOSE`` arm's value   equivalent at the
            in ``SETTLE``, ``OPEN`` and ``MARCH``          specified TCK
97          port reset synchronizer of one stage           latency only
=========== ============================================== ===================

Mutant 7 removes the reset of the valid bit alone, as the flattened netlist
shows (one 1-bit register on the mutant's reset). After any reset the stale
bit is read only at the first engine clock edge, which comes with the next
program start. At that edge ``final_written`` takes it ANDed with
``final_item``, which was reset to 0, and the port registers that take it
are gated by ``load_even_q`` and ``load_odd_q``, which were reset to 0. The
same edge loads the bit with a fresh tag.

Mutants 91, 93 and 100 let the three registers follow ``program_q[step_q]``
in every engine cycle. ``step_q`` changes only in ``DECIDE`` and at a program
start, and ``program_q`` and the width only at ``run_start``, which the buffer
switch raises only while no program runs. Between a ``SETUP`` and the end of
its pass both values therefore equal what ``SETUP`` loaded. Outside that
span the registers are not read, because tokens enter the stage pipe only in
``STREAM``, lane results load only for items in flight, and
``rd_from_mask`` selects a buffer only together with ``rd_en``.

Mutant 94 opens the clamp prefix gate for every cycle of a reconstruction
pass instead of the cycles with an item in stages 3 to 5. Every item loads
each stage register in the cycle it passes, and those loads are read one
cycle later by the same item. The extra loads happen only with stages 3 to 5
empty and are overwritten before any item reads them. The row carry is the
one register held across cycles, and it loads 0 in the extra cycles because
``carry_continue`` is 0 without a stage-5 item. A nonzero carry is only ever
needed by the next word of the same row, which follows in the next cycle,
since bubbles come only after a row's last word, where the carry is 0.

Mutant 105 lets ``fail_bits`` take ``buffer_fail`` in the last ``OPEN`` cycle
of buffer C, earlier than ``CLOSE`` does. ``MARCH`` never has a wait count of
0, and ``SETTLE`` always has group 0. From then until ``CLOSE`` loads the final
value, ``done`` is 0, and the TAP shows the fail bits only while its
synchronized copy of ``done`` is 1. A capture of ``BIST_STATUS`` after the
start needs an instruction scan first, at least eight TCK edges, and at the
specified 10 MHz ``done`` has fallen, within four core cycles of the start
toggle, before the first of them. The prover cannot use that bound, since it
allows any order of clock edges.

Mutant 97 releases the ``clk`` side of the pixel ports one core cycle early.
Input acceptance is unchanged, because ``core_ready`` (at most three core
cycles, 25.9 ns, after the release) always precedes the third ``pi_clk`` edge,
at which the ``pi_clk`` side's own two-stage release first lets the ready
synchronizer sample. A monitor on ``accept`` in the ``resets`` and ``bist``
runs saw it rise at the 4th ``pi_clk`` edge after every release, with two
stages and with one. The only difference is on the output side, where a
result that waited through ``PORT_RESET`` can start its drain one
``pi_clk`` cycle earlier. The interface specification gives no latency for
that drain, so a test that refused the earlier beat would test more than the
specification. The mutant's real effect is the settling time that the
second stage gives, which a simulation without metastability cannot show.

4. The BIST abort on the port side
==================================

mutants-6 ran ``make mutants JOBS=4`` on the RTL of ``129d82b``, which judges
a cut result on the ``pi_clk`` side, with the bench of ``a82d712`` (870 s).
The draw follows the RTL, so its numbers differ from mutants-5. Its main draw
keeps two survivors of earlier draws, the write-back tag's valid bit without
its reset (mutant 7 here) and the engine clock gate's test enable stuck at 1
(mutant 22), and adds one:

.. code-block:: text

   survivor 19 (all): rtl/mpe_pixel_out.sv:135: '!empty && !beat[18]' stuck at 0,
   in the logic of u_core.u_pixel_out.cut

The term flags a hold that finds a beat on the pins which is not a result's
last. Whenever that happens, the rest of the result is in one of three
places, and each is seen without the term. Words already written to the
output FIFO are discarded by the same clear, one a cycle while it lasts,
which sets the flag through the discard term. A beat held in the drain
serializer waits only while the FIFO is full, so the clear discards words
then as well. Beats still to be read from the tile buffer keep
``st_draining`` at 1, which the BIST start samples on the ``clk`` side in
the cycle of the start. ``BIST_ABORT`` is therefore set at every such start
with the term stuck at 0, and no test from the pins can tell the two apart.
The term stays, since it states the rule where the hold meets the pins.
