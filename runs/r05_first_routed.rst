.. ============================================================================
.. r05_first_routed.rst - clock trees, routing and the first whole sign-off
.. ============================================================================

==================================================
Run 5: clock trees, routing and the first sign-off
==================================================

The flow gained the clock-tree, routing and GDS stages, and one whole
sign-off run in every mode was made on the first routed layout.

Findings and fixes on the way to a routed layout
================================================

Hold repair after the tree inserted none of the cells that 551 ends needed,
because a new cell may only go into its neighbours' region and those rows
were full. The cells now leave their regions around hold and antenna repair
and return by name, which placed 495 hold cells. Setup repair keeps the
regions, since released it shared buffers across the domains.

The soft blockages over the macro channels, which serve only the global
placer, pushed 1,800 channel cells out during legalization after the tree
(average move 11.8 um, HPWL +8%). They are removed before the tree, and the
average move fell to 0.3 um.

Setup repair swapped the inputs of one clamp, so the clamps and the clock
gate are now protected once the ports are buffered.

A hold margin of 0.1 ns everywhere put a hold cell on every port register
and overflowed the band ends by 6,641 tracks. The margin is 0.05 ns at
registers and ports and 0.1 ns at the SRAM inputs. The 257 through-bus
inputs still take hold cells, because their minimum input delay is 0 ns
from the mean arrival. A column of 26.88 um is kept free between the pins
and the port registers for them, which took the trial route after the tree
from 3,773 to 713 tracks of overflow.

The routing stage's global route uses layer shares of 0.35, 0.20, 0.10 and
0.05 on Metal2 to Metal5 (0 tracks of overflow, against 1,229 with the
placement's shares), and stops if any overflow remains.

First whole sign-off
====================

The run (23 minutes) gave SIGNOFF FAIL. Fifteen checks failed only because
their rows in the pending list no longer covered a failure::

   FAIL  drc          3 of 4 items passed, 1387 s
           fail pending/*: nothing fails under the pending row sesia_vec:drc: remove the row

The real misses were these::

   OPEN  electrical   27 of 28 items passed
           fail port_buffers: 342 ports meet logic with no buffer or pad between
   OPEN  gatesim      12 of 24 items passed
           fail final/test=workload,seed=1: ... BENCH FAIL: 53.188 ns, edge 6:
           scan_out 100000 in functional mode
   OPEN  power, ir    the workload fails on the final netlist (same cause)
   OPEN  record       runs/signoff.csv has no row for sesia_vec

The stitched chains had put their last flops straight on the scan_out
pins, so functional data reached them; the isolation check had also seen
scan_out[20] unknown after reset, since that chain ended on a register
without reset. Each chain now leaves through an AND gate that scan_mode
opens. The tree stage now buffers every port (354 inputs and 325 outputs).

.. table:: Before and after

   ====================== ======================== ==========================
   Figure                 First routed layout      After the fixes
   ====================== ======================== ==========================
   clk setup, slow        +0.724 ns                +0.746 ns
   clk hold, fast         +0.060 ns                +0.019 ns (sign-off 0.028)
   txclk hold, fast       +0.022 ns                +0.084 ns
   Port buffers           342 ports without        all ports buffered
   Bench on final netlist 0 of 12 runs             passes
   Utilization            48.9%                    49.1%
   Router DRC, antennas   0, 0                     0, 0
   ====================== ======================== ==========================

Partial sign-off runs on the fixed layout passed electrical, gatesim, power
(98.8 mW) and ir (VDD 0.55%, VDD_SW 1.28%, VSS 0.92% against 1.6%). The
density rules of the DRC deck were not run.
