.. ============================================================================
.. runs.rst - table of runs
.. ============================================================================

==============
Sesia-VEC runs
==============

Every run that decided something is listed below with its figures at the
slow corner. Slack is setup slack of clk with ideal clocks, and area is the
standard-cell area after placement and repair. Hold, detailed routing and
DRC have not been run yet.

.. table:: Runs

   === ================================ ============== ============ ========= ==== ======== === ============= =========================
   Run Change                           Stage reached  clk WNS (ns) TNS (ns)  Hold Overflow DRC Area (um2)    Record
   === ================================ ============== ============ ========= ==== ======== === ============= =========================
   1   Mutation reading of x1 rows      bench, mutants                                                        r01_mutant_reading.rst
   2   First floorplan and trial route  global route   +0.045       0         n/r  6,537    n/r 783,139       r02_first_placement.rst
   3   Tests for mutant survivors       bench, mutants                                                        r03_mutant_survivors.rst
   4   Platform views, channel heights  global route   -0.189       -0.338    n/r  1,121    n/r 786,196       r04_channels.rst
   === ================================ ============== ============ ========= ==== ======== === ============= =========================

n/r: not run.
