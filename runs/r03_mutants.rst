.. ---------------------------------------------------------------------------
.. r03_mutants.rst : mutant survivors and the tests that answer them
.. ---------------------------------------------------------------------------

=======================================
Run 3: mutants of the RTL and the bench
=======================================

1 Runs
======

The sign-off command's mutants check draws 30 mutants over all modules and 20
more in control logic, and runs the seven bench runs on each. The first run,
on the bench of commit 4a297db, caught 26 of 30 and 19 of 20, which passes the
bars but left five survivors. The bench then gained the tests below, and the
second run caught 28 of 30 and 19 of 20.

============ ===================================================== ===========================================
Survivor     Mutant                                                Outcome
============ ===================================================== ===========================================
4            loop_filter: oldest curvature entry, bit 4 stuck at 1 Caught by run extremes: four blocks at L = 2
                                                                   with a curvature of 15, where the mutant
                                                                   makes the sum non-positive
17           history_memory: curvature address bit 3 stuck at 0    Caught by run window: 30 blocks at L = 16
                                                                   whose oldest-entry reads cross bit 3
5            bank_memory: bank 5 write enable stuck at 1           Survives; no output can change (below)
30           loop_filter: write pointer not reset by a core reset  Survives; no output can change (below)
95           loop_filter: divider window open in every phase       Survives; no output can change (below)
============ ===================================================== ===========================================

2 Survivors
===========

Mutant 5 writes the held write address and data into bank 5 on every edge.
Outside a reset those registers hold the last word written, which the bank
already holds. Words loaded during a reset are never read: every block starts
with 64 beats that write all captured rows of every bank (the bank mapping is
one to one, design specification section 6.1), the forward transform reads
only those rows, and stage 0 of each inverse transform writes every working
row of a polarization before stage 1 reads it.

Mutant 30 leaves the history write pointer at its old value after a core
reset. Both history macros are written with zeros after every reset, every
later write goes to the shifted address with the same data, and every read is
taken relative to the pointer and used only once the window is full, so every
read returns the same entry. The second core reset of run resets, after full
windows at L = 5, passes with the mutant on.

Mutant 95 clocks the divider registers in every update phase. They are all
reloaded from the dividend at phase 17, clocked as before in phases 18 to 35,
and only the final quotient reaches the accumulator, so the mutant adds clock
activity alone.

3 Other tests added
===================

Run resets gained a core reset 0 to 24 cycles after a commit, during the
status transfer, with every status register read back whole from one block
and the start setting checked against the ring's SETTING. Run protocol gained
status reads that straddle a status update, each read whole and none older
than an earlier one. Each new check was seen to fail on a doctored script.
