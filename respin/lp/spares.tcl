# ----------------------------------------------------------------------------
# spares.tcl - spare cell clusters placed with the design
# ----------------------------------------------------------------------------

# Sourced by place.tcl after the last global placement, before legalization.

# ============================================================================
# Rows, fixed cells and widths for the plan
# ============================================================================

# The plan reaches every site of the rows, not only the cells placed so far,
# since the trees and repair add cells later
set band_top [lindex [region_box [$block findRegion always_on]] 3]
set plan_input $results/spare_rows.txt
set stream [open $plan_input w]
set first_row [lindex [$block getRows] 0]
puts $stream "site [[$first_row getSite] getWidth] [[$first_row getSite] getHeight]"
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set x1 [expr {$x + [$row getSiteCount] * [$row getSpacing]}]
    set region [expr {$y >= $band_top ? "switched" : "always_on"}]
    set orient [expr {[$row getOrient] eq "R0" ? "R0" : "MX"}]
    puts $stream "row $y $x $x1 $region $orient"
}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![is_macro $inst]} {
        set box [$inst getBBox]
        puts $stream "blocked [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![$inst isFixed] && ![is_macro $inst]} {
        set box [$inst getBBox]
        puts $stream "cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
foreach master {sg13g2_sdfrbpq_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_buf_2
                sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_and2_1 sg13g2_tielo sg13g2_tiehi} {
    puts $stream "master $master [[$db findMaster $master] getWidth]"
}
close $stream

set spare_table $results/spares.tsv
exec python3 [file join [file dirname [info script]] spare_sites.py] --input $plan_input \
    --reach $spare_reach --margin $spare_margin --prefix $spare_prefix \
    --switched-prefix "$switched_prefix/" --units $dbu -o $spare_table >@ stdout

# ============================================================================
# Cells of the table
# ============================================================================

set spares {}
set stream [open $spare_table]
while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lappend spares [split $line "\t"]
}
close $stream

set ties [dict create]
set placed {}
foreach entry $spares {
    lassign $entry cluster domain name master_name x_um y_um orient tie_list
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation [um $x_um] [um $y_um]
    $inst setPlacementStatus LOCKED
    [$block findRegion $domain] addInst $inst
    lappend placed $inst
    if {[string match sg13g2_tie* $master_name]} {
        set prefix [string range $name 0 [string last _ $name]]
        set tie [string range $name [string last _ $name]+1 end]
        set net [odb::dbNet_create $block ${prefix}[string map {tie ""} $tie]]
        [$inst findITerm [expr {[string match *tielo $master_name] ? "L_LO" : "L_HI"}]] connect $net
        dict set ties [$net getName] $net
    }
}

foreach entry $spares {
    lassign $entry cluster domain name master_name x_um y_um orient tie_list
    if {$tie_list eq "-"} {
        continue
    }
    set inst [$block findInst $name]
    set prefix [string range $name 0 [string last _ $name]]
    foreach item [split $tie_list ,] {
        lassign [split $item =] pin tie
        [$inst findITerm $pin] connect [dict get $ties ${prefix}[string map {tie ""} $tie]]
    }
}

# Repair leaves the spares and their ties alone.  The flop stays free: a
# dont_touch flop stops the tree builder.  Supplies first, since no pin of a
# dont_touch cell can be connected anew.
assign_regions
connect_supplies
foreach inst $placed {
    if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
dict for {name net} $ties {
    $net setDoNotTouch 1
}
puts "spares: [llength $placed] cells in [llength [lsort -unique [lmap entry $spares {lindex $entry 0}]]] clusters,\
    [dict size $ties] tie nets"
