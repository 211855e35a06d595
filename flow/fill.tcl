# ----------------------------------------------------------------------------
# fill.tcl - metal fill on a routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# ============================================================================
# Rules
# ============================================================================

# The layout tool has no JSON reader, and the rules file holds only names and
# numbers, so a string map turns it into a dict
set handle [open $metal_fill_rules]
set rules [lindex [string map {\{ \{ \} \} \[ \{ \] \} : " " , " " \" ""} [read $handle]] 0]
close $handle

# ============================================================================
# Metal fill
# ============================================================================

# density_fill leaves the rules' space_to_outline aside and fills the whole
# of -area, so each layer gets a call of its own on the die less its margin,
# and the other layers' fill of that call is taken out again
set die [$block getDieArea]
set kept [dict create]
dict for {layer values} [dict get $rules layers] {
    set margin [um [dict get $values space_to_outline]]
    set area [list [expr {([$die xMin] + $margin) / double($dbu)}] [expr {([$die yMin] + $margin) / double($dbu)}] \
                   [expr {([$die xMax] - $margin) / double($dbu)}] [expr {([$die yMax] - $margin) / double($dbu)}]]
    density_fill -rules $metal_fill_rules -area $area
    foreach fill [$block getFills] {
        if {[dict exists $kept [$fill getId]]} {
            continue
        }
        if {[[$fill getTechLayer] getName] eq $layer} {
            dict set kept [$fill getId] $layer
        } else {
            odb::dbFill_destroy $fill
        }
    }
}

# ============================================================================
# Fill by layer
# ============================================================================

set count [dict create]
set area [dict create]
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set box [$fill getRect]
    if {![dict exists $count $layer]} {
        dict set count $layer 0
        dict set area $layer 0.0
    }
    dict incr count $layer
    dict set area $layer [expr {[dict get $area $layer] + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
}
set die_area [expr {[$die dx] * double([$die dy]) / ($dbu * $dbu)}]
dict for {layer values} [dict get $rules layers] {
    if {![dict exists $count $layer]} {
        error "density_fill placed no fill on $layer"
    }
    puts [format "fill: %-9s %7d shapes %11.0f um2, %5.2f%% of the die" $layer [dict get $count $layer] \
              [dict get $area $layer] [expr {100.0 * [dict get $area $layer] / $die_area}]]
}

write_db $results/fill.odb
write_def $results/final.def
write_verilog -remove_cells $fill_cells $results/final.v
