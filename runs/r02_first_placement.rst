.. ============================================================================
.. r02_first_placement.rst - first floorplan, placement and trial route
.. ============================================================================

=============================================================
Run 2: first placement and the trial route of the macro stack
=============================================================

The full design (41,403 cells after synthesis, 6,497 registers, 14 macros)
was placed on the plan's first outline of 2,179.2 by 1,678.3 um core, with
45.36 um shared channels and a 30.24 um channel above the band. The router
ran at 8 threads, slow corner, constraints of mode func, ideal clocks.

Findings and fixes
==================

Timing-driven global placement buffered and resized on its own, and the new
cells joined no region, so placement stopped with GPL-0303. The placer now
makes no netlist change, and repair buffers are put into their domain's
region by script afterwards.

Design repair strung 30 to 50 buffers along the die-wide scan enable and
reset nets (scan_en path 11.6 ns, reset recovery -5.24 ns). Buffer trees of
the flow's own, split by domain and by zone (band, center column, each
channel) with groups of eight loads, replaced them.

The grid's VSS rail at the band edge got no vias until the band's grid
region was made 0.7 um taller than the band. Rail vias at the full width of
the TopMetal1 straps blocked Metal2 and Metal4 in vertical bands, which two
via columns per connection removed.

The trial global route overflowed at the mouths of the six shared channels.
Between 199 and 220 nets cross each mouth (about 130 capture-register
outputs, about 45 shared address, data, mask and BIST nets, and the roots of
trees) against about 214 raw Metal3 and Metal5 tracks in 45.36 um. Read
data cannot leave over the macros, because no vertical signal layer exists
there (Metal2 and Metal4 are obstructed), so every channel net leaves
through its mouth. This is the case of DR-2.

.. table:: Trial route of the first outline

   ========================================== ========== =========== ============== =============
   Variant                                    clk WNS    txclk WNS   Overflow total Worst spot
   ========================================== ========== =========== ============== =============
   First run                                  +0.227 ns  +2.154 ns   11,426         141%
   Soft blockages over the side channels                             13,491         200%
   Trees by zone                                                     7,423
   Trees after the last global placement                             6,100          132%
   Port registers at their edges (kept)       +0.045 ns  +2.154 ns   6,537          129%
   ========================================== ========== =========== ============== =============

The kept run has utilization 53.8% as the plan defines it (783,139 um2 of
cells over 1,455,725 um2), placed clk WNS +0.045 ns and txclk +2.154 ns with
TNS 0, and per-layer overflow Metal2 270, Metal3 4,603, Metal4 82 and
Metal5 1,582. The floorplan check passed 102,727 items, and on a copy with
macro 3 turned to R0 and one west pin moved out of the band it failed those
two items. Clock trees, hold and detailed routing were not run.
