# ----------------------------------------------------------------------------
# picture.tcl - layout picture of a stage
# ----------------------------------------------------------------------------

set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit_ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(DEF)

# Cells, macros and pins, with the top straps only, so that the grid does not
# hide the placement
set area {}
if {[info exists ::env(AREA)]} {
    set area [list -area $::env(AREA)]
}
save_image -width 1600 {*}$area \
    -display_option {Layers/* false} \
    -display_option {Layers/TopMetal2 true} \
    -display_option {Misc/Regions true} \
    $::env(IMAGE)
