.. ============================================================================
.. r04_channels.rst - platform views, kept hierarchy and channel heights
.. ============================================================================

=============================================================
Run 4: platform views, kept canceller and the channel heights
=============================================================

Early sign-off on the placed DEF stopped in every check with ODB-0167
(viaTop1Array), because the flow read the kit's technology LEF while the
sign-off reads the layout platform's, whose top via rules have other names.
The flow now reads the platform's technology, cell and SRAM LEFs in place.
The platform's technology LEF lacks the TopMetal2 wide-line table of TM2.bR,
so the grid keeps that spacing by its settings: pairs of 10 um straps 6 um
apart and 74 um from the next pair. The grid stage stops on settings that
would break it.

Synthesis now keeps the canceller as its own module, so every switched cell
is named under u_canceller (41,459 cells, 56 more than flat, still equal to
the RTL). Domains are assigned by that name, and the old connectivity rule
stays as a cross-check that stopped the flow on deliberately wrong names.

With the closing notes' layer adjustments for IHP at size (0.65, 0.50, 0.15
and 0.15 on Metal2 to Metal5), the plan's channels overflowed by 11,066, of
which 9,502 lay in the side channels and their mouths. At the worst mouth
260 nets cross, from 199 sources: 126 capture-register bits with their
repair buffers, 36 hold-mux selects of the two banks (their read_q flops sit
in the center), 18 write queue entries, 23 BIST nets and scan and tree nets.
A routing cell of 7.2 um leaves 8 usable tracks on Metal3 and 14 on Metal5,
so a channel carries 3.06 nets per um, and 230 nets need 20 rows (75.60 um).

.. table:: Trial routes, center column 600 um

   ============================== ============== ============== ==============
   Figure                         12 and 8 rows  19 and 10 rows 20 and 10 rows
   ============================== ============== ============== ==============
   Core (um)                      2179.2 x       2179.2 x       2179.2 x
                                  1678.3         1765.3         1776.6
   Utilization                    53.9%          47.8%          47.1%
   Overflow, total                11,066         2,239          1,121
   Overflow at the mouths         2,100          1,018          480
   Tightest spot                  135%, mouth    114%, center   113%, center
   clk WNS placed                 +0.352 ns      -0.071 ns      -0.189 ns
   ============================== ============== ============== ==============

The 20 and 10 rows went into the settings. The 52% outline with those
channels needs a center column of 511.44 um (core 2,090.40 x 1,776.60 um,
aspect 1.18); its trial gave 51.9% and 4,605 overflow, now in the narrower
center. A 52% core at 1.3 to 1 leaves 179.6 um for the four channels
against 264.6 um, so the plan's outline cannot hold the stack. That conflict
stays open until the outline is frozen.

The clk miss of -0.189 ns at placement lies within the milestone's bound of
-0.43 ns. Its failing path gains an 880 um hop from the scan chain, which was
stitched before the last placement pass; stitching again after that pass gave
+0.227 ns in a side run that is not in the flow yet.
