# ----------------------------------------------------------------------------
# gate_roots.tcl - first tree buffer beside each register group gate
# ----------------------------------------------------------------------------

# Sourced by the clock tree stage on the built tree.  The tree builder puts
# the first buffer behind a register group's clock gate at the middle of the
# group, and the gate (slgcp_1) then drives that wire alone: 184 ps at the
# slow corner over 125 um in the first layout.  The buffer moves next to the
# gate, and drives the wire itself.
set moved 0
set farthest 0
foreach gate [$block getInsts] {
    if {[$gate findITerm GCLK] eq "NULL" || [regexp $clock_gate_pattern [plain_name $gate]]} {
        continue
    }
    set net [[$gate findITerm GCLK] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
        continue
    }
    set buffer [[lindex $loads 0] getInst]
    if {[lsearch -exact $cts_buffers [[$buffer getMaster] getName]] < 0} {
        continue
    }
    set box [$gate getBBox]
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - [$box xMax]) + abs($y - [$box yMin])}]
    set farthest [expr {max($farthest, $distance)}]
    $buffer setLocation [$box xMax] [$box yMin]
    incr moved
}
detailed_placement
puts [format "gate roots: %d first buffers moved beside their gates, up to %.1f um" $moved [expr {double($farthest) / $dbu}]]
