# ----------------------------------------------------------------------------
# picture.tcl - layout picture of a stage
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF)

set width 1600
if {[info exists ::env(WIDTH)]} {
    set width $::env(WIDTH)
}
set area {}
if {[info exists ::env(AREA)]} {
    set area [list -area $::env(AREA)]
}

# Cells, macros, regions and pins.  The full picture keeps the TopMetal2
# straps, and the small one leaves out every layer and name, which would
# only blur at that size.
set options [list \
    -display_option {Layers/* false} \
    -display_option {Misc/Regions true}]
if {[info exists ::env(SMALL)]} {
    lappend options \
        -display_option {Nets/* false} \
        -display_option {Misc/Instances/* false}
} else {
    lappend options -display_option {Layers/TopMetal2 true}
}
save_image -width $width {*}$area {*}$options $::env(IMAGE)
