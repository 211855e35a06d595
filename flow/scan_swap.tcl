# ----------------------------------------------------------------------------
# scan_swap.tcl - plain flops replaced by their scan twins
# ----------------------------------------------------------------------------

# The swap runs on the database before the power grid exists, because the
# kit's scan replacement crashes once the grid is built.

source [file join [file dirname [info script]] load.tcl]

set enable_net [[$block findBTerm $scan_enable_port] getNet]

# The twin has two more pins, so each flop is made anew under its own name,
# with its nets, place and region.
set swapped {}
set other {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $scan_map $name]} {
        if {[$master isSequential]} {
            dict set other $name 1
        }
        continue
    }
    set twin [$db findMaster [dict get $scan_map $name]]
    set inst_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set region [$inst getRegion]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $enable_net
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
    if {$region ne "NULL"} {
        $region addInst $flop
    }
    dict incr swapped "$name -> [$twin getName]"
}

dict for {pair count} $swapped {
    puts [format "scan swap: %6d %s" $count $pair]
}
foreach name [dict keys $other] {
    if {[lsearch -exact [dict values $scan_map] $name] < 0} {
        puts "scan swap: no twin for $name"
    }
}

save_stage scan
