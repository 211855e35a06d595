.. ============================================================================
.. r01_mutant_reading.rst - first bench and mutant runs
.. ============================================================================

==============================================
Run 1: bench passes, mutant check cannot start
==============================================

The bench check passed on the RTL at seven lanes (twelve of twelve runs,
11 s), after two status-word faults had been mended. The mutant check then
stopped before drawing any mutant, since the unmutated design failed every
canceller run as the mutation reader sees it::

   error run: with no mutant on, run test=workload,seed=1 of sesia_vec_tb does
   not pass on the RTL as Yosys reads it: BENCH FAIL: 244809.298 ns, edge 28767:
   expected record 1: output type 1 data 14a603db019af7c4, expected type 1 data
   15b5fc44fde2f688

Only some lines of each tone were wrong, and bypass data was right.

Diagnosis
=========

Every datapath module was read alone by the mutation reader, written back
and compared with the original in simulation on random inputs for 20,000
cycles. Only tone_regs differed (19,994 mismatching samples, all on x1). Its
pass-1 row write used a part-select at a variable base into x1_write. The
reader writes that as a select with a negative start, which the simulator
places at bit 0 for every line, so lines 1 to 7 of x1 stayed zero.

Fix
===

Each line of x1_write now compares the row index with its own number and
takes a constant select. A formal equivalence check proved the new module
equal to the old one (1,712 of 1,712 points).

.. table:: Before and after

   ======================== ============================ ==========================
   Check                    Before                       After
   ======================== ============================ ==========================
   tone_regs module compare 19,994 mismatches            0
   bench                    12 of 12 runs pass           12 of 12 runs pass
   mutants                  did not start                pass, 41 of 51 caught,
                                                         9 survivors, 1 equivalent
   ======================== ============================ ==========================

Left open: the nine survivors get better tests (run 2).
