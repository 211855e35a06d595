# ----------------------------------------------------------------------------
# gate_places.tcl - register group gates at the middle of their registers
# ----------------------------------------------------------------------------

# Sourced by the clock tree stage ahead of the tree builder.  The global
# placer pulls each register group gate towards the logic of its enable, so
# the store's capture gates stood in the centre of the die up to 900 um from
# their registers in the channels: the branch behind bank 0's gate then ran
# 420 um between two of its buffers (197 ps at the slow corner, extracted)
# and reached its registers 0.37 ns after the earliest gated register.  Each
# gate moves to the median of its registers' places, so that the tree
# builder balances the run up to the gate and not the run behind it; the
# enable, a register output with the whole cycle, takes the long wire.
set moved 0
set farthest 0
foreach gate [$block getInsts] {
    if {[$gate findITerm GCLK] eq "NULL" || [regexp $clock_gate_pattern [plain_name $gate]]} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        continue
    }
    set middle [expr {[llength $xs] / 2}]
    set x [lindex [lsort -integer $xs] $middle]
    set y [lindex [lsort -integer $ys] $middle]
    lassign [$gate getLocation] x0 y0
    set farthest [expr {max($farthest, abs($x - $x0) + abs($y - $y0))}]
    $gate setLocation $x $y
    incr moved
}
assign_regions
detailed_placement
puts [format "gate places: %d register group gates moved to their registers, up to %.1f um" $moved \
    [expr {double($farthest) / $dbu}]]
