=========================
Mutant Runs of the Bench
=========================

The bench was held to the mutant bars of ``signoff run --only mutants`` three
times, with the same draw. Each run's survivors were answered with better
tests written from the interface specification, and the RTL was not changed
for any of them.

1. Results
==========

The figures of the three runs are below.

========= ========== =============== ================= ==========================================
Run       Commit     All (>= 26/30)  Control (>= 14)   Tests added after the run
========= ========== =============== ================= ==========================================
mutants-1 1b674cc    23 of 30        14 of 20          commit limit on the last step, framing tail,
                                                       two-waiting drop, output rate
mutants-2 aeb59fe    25 of 30        14 of 20          slower camera clock (41.3 ns)
mutants-3 5f53f0b    26 of 30        14 of 20          none
========= ========== =============== ================= ==========================================

mutants-2 ran the RTL of aeb59fe with the first bench additions, before they
were committed together with the slower camera in 5f53f0b.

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

3. Survivors
============

Four mutants of the main draw and six of the control draw survive in
mutants-3. The README lists them. Two cannot be reached from the pins with
fault-free macro models (a BIST fail bit that is never set, and the BIST
write enable stuck at 1 during reads, which writes back the expected value).
No test was written for the others in this round.
