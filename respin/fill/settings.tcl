# ----------------------------------------------------------------------------
# settings.tcl - layout settings of the filled release
# ----------------------------------------------------------------------------

# ============================================================================
# Metal fill
# ============================================================================

# The fill stage runs on four threads so that its result repeats
set threads  4

# Fill squares of 1 to 5 um (MnFil.a1, MnFil.a2) keep 1 um from other metal,
# over twice the kit's 0.42 um, to hold the coupling to signal wires down.
# The centre column's Metal2 wiring leaves too few such gaps: at 1 um (and
# at 0.8 um) its 800 um windows reached 23.1% (24.7%) against the kit's 25%
# (MnFil.h), so Metal2 fill keeps 0.7 um (26.7%).
#
# Metal5 squares keep 1.5 um from each other.  The macros leave that layer
# empty, and at 0.42 um the fill took it to 54.6% (Mn.k allows 60%) and to
# 65.7% in the east column's windows, for more coupling than 35% needs.
#
# TopMetal1 and TopMetal2 take 5 um squares 3 um apart (TMnFil.a, TMnFil.b),
# and TopMetal2 fill keeps 5 um from the straps, which are wider than 5 um
# (TM2.bR).  Each layer keeps its space_to_outline from the die edge, which
# a neighbour's metal may reach.
set metal_fill_rules  [file join [file dirname [info script]] metal_fill.json]
