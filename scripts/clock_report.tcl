# ----------------------------------------------------------------------------
# clock_report.tcl - insertion delay, skew and slew of the clock branches
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

# A derivative's own settings on top (CLOCK_SETTINGS, a list of files)
if {[info exists ::env(CLOCK_SETTINGS)]} {
    foreach file $::env(CLOCK_SETTINGS) {
        source $file
    }
}

# ============================================================================
# Limits
# ============================================================================

# The handshakes between the band and the canceller cross from one clk branch
# to the other, and the port registers take their budgets from the mean clock
# arrival, so the skew within each group of clock pins and across both clk
# branches is held to 0.3 ns at the slow corner.  CLOCK_SKEW_LIMIT and
# CLOCK_BRANCH_LIMIT can only tighten these.  The macro clock pins are only
# reported: the tree clocks the macros up to 0.65 ns ahead of the flops, which
# leaves the read path behind the 6.5 ns clock-to-output more of the period,
# and every path into and out of a macro is held by static timing at both
# corners.
set limit_corner       slow
set group_skew_limit   0.3
set branch_skew_limit  0.3

# The sign-off holds clock pin slews to 150 ps at the typical corner; this
# check holds the clock pins of registers and macros to the same at the slow
# and fast corners (and the typical one where CLOCK_CORNERS names it), and
# reports the slews inside the trees.  CLOCK_TREE_SLEW holds every pin of the
# trees to it as well, buffers and gates included.
set clock_slew_limit   0.150
set notes {}
foreach {variable name} {group_skew_limit CLOCK_SKEW_LIMIT branch_skew_limit CLOCK_BRANCH_LIMIT} {
    if {![info exists ::env($name)]} {
        continue
    }
    if {$::env($name) < [set $variable]} {
        set $variable $::env($name)
    } else {
        lappend notes "$name $::env($name) ignored, since the limit of [set $variable] ns can only be tightened"
    }
}

# A mode whose constraints hold u_clock_gate's enable at 0 (func_off) stops
# the switched branch (CLOCK_STOPPED): every clock pin behind the gate must
# then have no arrival, and only the band and through-bus trees are timed.
set stopped [expr {[info exists ::env(CLOCK_STOPPED)] && $::env(CLOCK_STOPPED)}]

# Intended offsets (CLOCK_OFFSETS, a table of register groups with their
# patterns and windows): each group leaves the switched group, its mean
# arrival less the switched group's mean must lie in its window at the slow
# and the fast corner, and its own skew is held to the group limit.  Both
# clk branches are then compared without it.
set offset_groups {}
if {[info exists ::env(CLOCK_OFFSETS)]} {
    set handle [open $::env(CLOCK_OFFSETS)]
    while {[gets $handle line] >= 0} {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 6 || [catch {foreach value [lrange $fields 2 end] {expr {double($value)}}}]} {
            close $handle
            puts "FAIL $::env(CLOCK_OFFSETS): a line that is not group, pattern and four limits: $line"
            puts "check-clocks: FAIL"
            exit 1
        }
        lappend offset_groups $fields
    }
    close $handle
    if {![llength $offset_groups]} {
        puts "FAIL $::env(CLOCK_OFFSETS) holds no group"
        puts "check-clocks: FAIL"
        exit 1
    }
}

proc offset_group_of {name} {
    foreach entry $::offset_groups {
        if {[regexp [lindex $entry 1] $name]} {
            return [lindex $entry 0]
        }
    }
    return ""
}

# ============================================================================
# Design
# ============================================================================

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

# Corners: slow and fast, and the typical one where CLOCK_CORNERS names it.
# Skew limits and offset windows are judged at slow and fast only.
set corners [expr {[info exists ::env(CLOCK_CORNERS)] ? $::env(CLOCK_CORNERS) : {slow fast}}]
if {[llength [lmap corner $corners {expr {$corner in {slow typ fast} ? [continue] : $corner}}]] ||
    "slow" ni $corners || "fast" ni $corners} {
    puts "FAIL corners $corners: slow and fast are needed, and typ is the only other"
    puts "check-clocks: FAIL"
    exit 1
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [set ${corner}_libs] {
        read_liberty -corner $corner $lib
    }
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Constraints as after the tree is built, with the clocks propagated
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Parasitics: extracted where the clock nets are routed, else estimated from
# the placement with the platform's wire values.  Extraction gives one set
# for both corners.
source $rc_script
set clock_net [[$block findBTerm clk] getNet]
if {[$clock_net getWire] ne "NULL"} {
    set parasitics "extracted"
    foreach {layer ohms} $cut_resistances {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules

    # The parasitics reader takes the divider in a flat name such as
    # u_canceller/_00948_ for hierarchy and drops those nets and pins, so the
    # names are escaped while the file is written and read, then restored.
    set renamed {}
    foreach object [concat [$block getInsts] [$block getNets]] {
        set name [$object getName]
        if {[string first / $name] >= 0} {
            $object rename [string map {/ \\/} $name]
            lappend renamed $object $name
        }
    }
    set spef [file join $::env(WORK) [file rootname [file tail $::env(DEF)]].spef]
    write_spef $spef
    read_spef $spef
    foreach {object name} $renamed {
        $object rename $name
    }
} else {
    set parasitics "estimated from placement"
    estimate_parasitics -placement
}

# ============================================================================
# Branches
# ============================================================================

# Clock gates of register groups (CLOCK_GROUP_GATES) are passed through their
# CLK pin, and the registers behind them form the group "gated"
set group_gates [expr {[info exists ::env(CLOCK_GROUP_GATES)] ? $::env(CLOCK_GROUP_GATES) : ""}]

# Root of a clock net behind its buffers: the clock gate, an input port or the
# first other cell, with the number of buffers passed and the group gate, if any
set roots [dict create]
proc net_root {net} {
    set id [$net getId]
    if {[dict exists $::roots $id]} {
        return [dict get $::roots $id]
    }
    set root [list "undriven" 0]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [list [$bterm getName] 0]
        }
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] == 1} {
        set inst [[lindex $drivers 0] getInst]
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[regexp $::clock_gate_pattern [$inst getName]]} {
            set root [list "gate" 0]
        } elseif {$::group_gates ne "" && [regexp $::group_gates [$inst getName]] &&
                  [$inst findITerm CLK] ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"} {
            lassign [net_root [[$inst findITerm CLK] getNet]] origin depth
            set root [list $origin [expr {$depth + 1}] [$inst getName]]
        } elseif {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
            set root [net_root [[lindex $inputs 0] getNet]]
            lset root 1 [expr {[lindex $root 1] + 1}]
        } else {
            set root [list "cell [$inst getName]" 0]
        }
    } elseif {[llength $drivers] > 1} {
        set root [list "several drivers" 0]
    }
    dict set ::roots $id $root
    return $root
}

set gates [lmap inst [$block getInsts] {expr {[regexp $clock_gate_pattern [$inst getName]] ? $inst : [continue]}}]
if {[llength $gates] != 1} {
    puts "FAIL [llength $gates] instances match the clock gate's pattern $clock_gate_pattern"
    puts "check-clocks: FAIL"
    exit 1
}
set gate [lindex $gates 0]
lassign [net_root [[$gate findITerm CLK] getNet]] gate_root gate_depth
puts "clock gate [$gate getName]: CLK behind $gate_depth buffers from $gate_root"
foreach note $notes {
    puts $note
}

# A spare flop's clock pin is held low by a tie cell of its own cluster
set spare_clocks 0
proc spare_tied {inst origin} {
    if {![info exists ::env(SPARES)] || ![regexp {^cell (\S+)$} $origin -> driver]} {
        return 0
    }
    set prefix [string range [$inst getName] 0 [string last _ [$inst getName]]]
    set tie [$::block findInst $driver]
    return [expr {[regexp $::env(SPARES) [$inst getName]] && [string first $prefix $driver] == 0 &&
                  $tie ne "NULL" && [[$tie getMaster] getName] eq "sg13g2_tielo"}]
}

# Connections of a fix on spare cells (SPARE_PLAN): instance, pin, from-net
# and to-net
set failures {}
set plan [dict create]
if {[info exists ::env(SPARE_PLAN)]} {
    set handle [open $::env(SPARE_PLAN)]
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 4} {
            lappend failures "$::env(SPARE_PLAN) line $number is not instance, pin, from and to"
            continue
        }
        lassign $fields name pin - net
        dict set plan $name $pin $net
        if {[$block findInst $name] eq "NULL"} {
            lappend failures "plan: $name is not in the layout"
        }
    }
    close $handle
    if {[dict size $plan] == 0} {
        lappend failures "$::env(SPARE_PLAN) holds no connection"
    }
}

# A spare flop that the plan uses is clocked from the tree of its domain
# through its own cluster's buffer, which the plan hangs on a tree net with a
# free load.  That net must lie above every group gate, because a flop behind
# one is clocked only when the gate's register group loads.
set used_flops [dict create]
set used_nets [dict create]
proc used_clock {inst iterm pin_of_sta} {
    set name [$inst getName]
    set pin [[$iterm getMTerm] getName]
    set prefix [string range $name 0 [string last _ $name]]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {![dict exists $::plan $name $pin]} {
        return "used spare flop $name: the plan names no clock net for $pin"
    }
    if {$net_name ne [dict get $::plan $name $pin]} {
        return "used spare flop $name: $pin on $net_name, the plan names [dict get $::plan $name $pin]"
    }
    set drivers [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
    if {[llength $drivers] != 1} {
        return "used spare flop $name: clock net $net_name with [llength $drivers] drivers"
    }
    set buffer [[lindex $drivers 0] getInst]
    set buffer_name [$buffer getName]
    set output [[[lindex $drivers 0] getMTerm] getName]
    set inputs [lmap term [$buffer getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {[string first $prefix $buffer_name] != 0 || ![regexp $::env(SPARES) $buffer_name] || [llength $inputs] != 1} {
        return "used spare flop $name: clocked by $buffer_name, not by a buffer of its own cluster"
    }
    if {![dict exists $::plan $buffer_name $output] || [dict get $::plan $buffer_name $output] ne $net_name} {
        return "used spare flop $name: the plan does not put $buffer_name/$output on $net_name"
    }
    set input [lindex $inputs 0]
    set input_pin [[$input getMTerm] getName]
    set tree [$input getNet]
    set tree_name [expr {$tree eq "NULL" ? "no net" : [$tree getName]}]
    if {![dict exists $::plan $buffer_name $input_pin] || [dict get $::plan $buffer_name $input_pin] ne $tree_name} {
        set planned [expr {[dict exists $::plan $buffer_name $input_pin] ? [dict get $::plan $buffer_name $input_pin] : "no net"}]
        return "used spare flop $name: $buffer_name/$input_pin on $tree_name, the plan names $planned"
    }
    lassign [net_root $tree] origin - group_gate
    if {$group_gate ne ""} {
        return "used spare flop $name: tree net $tree_name lies behind group gate [string map {\\ ""} $group_gate]"
    }
    set switched [regexp "^$::switched_prefix\[./\]" $name]
    if {$switched ? ($origin ne "gate" || $::gate_root ne "clk") : ($origin ne "clk")} {
        return "used spare flop $name: tree net $tree_name reached from $origin, not from the clk tree of its domain"
    }
    set loads [llength [lmap term [$tree getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]]
    dict set ::used_flops $name [list $pin_of_sta $buffer_name $tree_name $loads]
    dict set ::used_nets $net_name 1
    if {$loads > $::cts_cluster_size} {
        return "used spare flop $name: tree net $tree_name with $loads loads, over the fanout limit of $::cts_cluster_size"
    }
    return ""
}

# Group of each register and macro clock pin
set groups [dict create]
set strays [dict create]
set clock_pin_of [dict create]
set used_count 0
if {[info exists macro_columns]} {
    set expected_macros 0
    dict for {side banks} $macro_columns {
        incr expected_macros [llength [lsearch -all -inline -not -exact $banks -]]
    }
} else {
    set expected_macros [expr {2 * $macros_per_column}]
}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    lassign [net_root [$iterm getNet]] origin depth group_gate
    set macro [[$inst getMaster] isBlock]
    dict set clock_pin_of "[$inst getName]/[[$iterm getMTerm] getName]" $pin
    if {[dict exists $plan [$inst getName]] && [info exists ::env(SPARES)] && [regexp $::env(SPARES) [$inst getName]]} {
        incr used_count
        set failure [used_clock $inst $iterm $pin]
        if {$failure ne ""} {
            lappend failures $failure
            continue
        }
    }
    set switched [regexp "^$switched_prefix\[./\]" [$inst getName]]
    set offset [offset_group_of [string map {\\ ""} [$inst getName]]]
    if {$origin eq "gate" && $gate_root eq "clk"} {
        set group [expr {$macro ? "macros" : ($offset ne "" ? "offset:$offset" : "switched")}]
        if {$group eq "switched" && $group_gate ne ""} {
            set group gated
        }
        set clock clk
        if {!$switched} {
            dict lappend strays "clock pins of the band behind the clock gate" [get_full_name $pin]
        }
    } elseif {$origin eq "clk" && $group_gate ne ""} {
        dict lappend strays "clock pins behind a group gate outside the switched branch" [get_full_name $pin]
        continue
    } elseif {$origin eq "clk"} {
        set group always_on
        if {$offset ne ""} {
            dict lappend strays "clock pins of offset group $offset outside the switched branch" [get_full_name $pin]
        }
        set clock clk
        if {$switched} {
            dict lappend strays "clock pins of the canceller not behind the clock gate" [get_full_name $pin]
        }
    } elseif {$origin eq "txclk"} {
        set group through_bus
        set clock txclk
    } elseif {![dict exists $plan [$inst getName]] && [spare_tied $inst $origin]} {
        incr spare_clocks
        continue
    } else {
        dict lappend strays "clock pins reached from $origin" [get_full_name $pin]
        continue
    }
    dict lappend groups "$clock $group" [list $pin $depth]
}
dict for {kind pins} $strays {
    lappend failures "[llength $pins] $kind, first [lindex $pins 0]"
}
if {[info exists ::env(SPARES)]} {
    puts "spare flops: $spare_clocks clock pins tied low by a tie cell of their own cluster"
}
if {[info exists ::env(SPARE_PLAN)]} {
    puts "spare flops used by the plan: $used_count, [dict size $used_flops] of them clocked through their own cluster's buffer"
}

# ============================================================================
# Arrivals
# ============================================================================

# Late arrival of the register's active edge, with the derates of the constraints
proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    foreach {- late} [regexp -all -inline {\(\S+ [\^v]\) r -?[0-9][0-9.]*:(-?[0-9][0-9.]*)} $text] {
        return $late
    }
    return ""
}

proc limit_text {limited limit} {
    if {$limited} {
        return [format %.3f $limit]
    }
    return "-"
}

proc summary {times} {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    return [list $low [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}] $high [expr {$high - $low}]]
}

puts ""
puts "clock report of $::env(DEF), mode [file rootname [file tail $::env(SDC)]], parasitics $parasitics"
puts [format "%-6s %-14s %-6s %5s %8s %8s %8s %8s %8s %8s" \
    clock group corner pins buffers "min ns" "mean ns" "max ns" "skew ns" "limit ns"]

set order {"clk always_on" "clk switched" "clk macros" "txclk through_bus"}
if {$group_gates ne ""} {
    set order [linsert $order 2 "clk gated"]
}
foreach entry $offset_groups {
    lappend order "clk offset:[lindex $entry 0]"
}
set branch_times [dict create]
foreach corner $corners {
    set limited [expr {$corner eq $limit_corner}]
    foreach key $order {
        lassign $key clock group
        if {![dict exists $groups $key]} {
            if {$limited} {
                lappend failures "no clock pins in group $group"
            }
            continue
        }
        if {$stopped && $clock eq "clk" && $group ne "always_on"} {
            set running [lmap entry [dict get $groups $key] {
                expr {[arrival [lindex $entry 0] $corner] eq "" ? [continue] : [get_full_name [lindex $entry 0]]}}]
            puts [format "%-6s %-14s %-6s %5d %8s  stopped, %d with an arrival" $clock $group $corner \
                [llength [dict get $groups $key]] "" [llength $running]]
            if {[llength $running]} {
                lappend failures "$clock $group: [llength $running] clock pins behind the stopped gate have an arrival at $corner, first [lindex $running 0]"
            }
            continue
        }
        set times {}
        set depths {}
        set earliest ""
        set latest ""
        set missing {}
        foreach entry [dict get $groups $key] {
            lassign $entry pin depth
            set time [arrival $pin $corner]
            if {$time eq ""} {
                lappend missing [get_full_name $pin]
                continue
            }
            if {$earliest eq "" || $time < [lindex $earliest 1]} {
                set earliest [list [get_full_name $pin] $time]
            }
            if {$latest eq "" || $time > [lindex $latest 1]} {
                set latest [list [get_full_name $pin] $time]
            }
            lappend times $time
            lappend depths $depth
            dict lappend branch_times "$corner $group" $time
        }
        if {[llength $missing] > 0} {
            lappend failures "$clock $group: [llength $missing] clock pins without a rising arrival at $corner, first [lindex $missing 0]"
        }
        if {[llength $times] == 0} {
            continue
        }
        lassign [summary $times] low mean high skew
        set buffers "[tcl::mathfunc::min {*}$depths]-[tcl::mathfunc::max {*}$depths]"
        puts [format "%-6s %-14s %-6s %5d %8s %8.3f %8.3f %8.3f %8.3f %8s" $clock $group $corner [llength $times] \
            $buffers $low $mean $high $skew [limit_text [expr {$limited && $group ne "macros"}] $group_skew_limit]]
        if {!$limited} {
            continue
        }
        puts [format "%37s earliest %s (%.3f), latest %s (%.3f)" "" {*}$earliest {*}$latest]
        if {[tcl::mathfunc::max {*}$depths] == 0} {
            lappend failures "$clock $group: no buffer between the root and any clock pin, so no tree is built"
        }
        if {$group eq "macros" && [llength $times] != $expected_macros} {
            lappend failures "[llength $times] macro clock pins, $expected_macros expected"
        }
        if {$group ne "macros" && $skew > $group_skew_limit} {
            lappend failures [format "%s %s: skew %.3f ns at %s over %.3f ns" $clock $group $skew $corner $group_skew_limit]
        }
    }

    # Offset groups against the switched group, at the slow and fast corners
    foreach entry $offset_groups {
        if {$corner ni {slow fast} || $stopped} {
            break
        }
        lassign $entry name - slow_min slow_max fast_min fast_max
        set low [set ${corner}_min]
        set high [set ${corner}_max]
        if {![dict exists $branch_times "$corner offset:$name"] || ![dict exists $branch_times "$corner switched"]} {
            lappend failures "offset group $name: no clock pins of it or of the switched group at $corner"
            continue
        }
        lassign [summary [dict get $branch_times "$corner offset:$name"]] - group_mean
        lassign [summary [dict get $branch_times "$corner switched"]] - switched_mean
        set offset [expr {$group_mean - $switched_mean}]
        puts [format "%-6s %-14s %-6s %5s %8s %8s %8.3f %8s %8s %8s  offset %+.3f ns, window %.3f to %.3f ns" \
            clk "offset:$name" $corner "" "" "" $group_mean "" "" "" $offset $low $high]
        if {$offset < $low || $offset > $high} {
            lappend failures [format "offset group %s: offset %+.3f ns at %s outside %.3f to %.3f ns" \
                $name $offset $corner $low $high]
        }
    }

    # Both clk branches: the largest difference in arrival between a register
    # of one branch and a register of the other
    if {[dict exists $branch_times "$corner always_on"] && [dict exists $branch_times "$corner switched"]} {
        set band [dict get $branch_times "$corner always_on"]
        set canceller [dict get $branch_times "$corner switched"]
        if {[dict exists $branch_times "$corner gated"]} {
            set canceller [concat $canceller [dict get $branch_times "$corner gated"]]
        }
        lassign [summary $band] band_low band_mean band_high
        lassign [summary $canceller] canceller_low canceller_mean canceller_high
        lassign [summary [concat $band $canceller]] low mean high
        set skew [expr {max($band_high - $canceller_low, $canceller_high - $band_low)}]
        set offset [expr {$canceller_mean - $band_mean}]
        puts [format "%-6s %-14s %-6s %5d %8s %8.3f %8.3f %8.3f %8.3f %8s" clk "both branches" $corner \
            [expr {[llength $band] + [llength $canceller]}] "" $low $mean $high $skew \
            [limit_text $limited $branch_skew_limit]]
        puts [format "%37s switched mean %+.3f ns from always-on mean" "" $offset]
        if {$limited && $skew > $branch_skew_limit} {
            lappend failures [format "clk branches: skew %.3f ns at %s over %.3f ns" $skew $corner $branch_skew_limit]
        }
    }
}

# Each used spare flop against the flops of the other leaves of the tree net
# that its buffer hangs on, reported without a limit of its own since the
# flop's group holds it to the group's limit
if {[dict size $used_flops] > 0} {
    puts ""
    puts [format "%-24s %-20s %-20s %5s %-6s %8s %6s %8s %8s %8s %8s" \
        "used spare flop" buffer "tree net" loads corner "ins ns" leaves "min ns" "mean ns" "max ns" "skew ns"]
}
dict for {name info} $used_flops {
    lassign $info own buffer_name tree_name loads
    set tree [$block findNet $tree_name]
    set neighbours {}
    foreach term [$tree getITerms] {
        set leaf [$term getInst]
        if {![$term isInputSignal] || [$leaf getName] eq $buffer_name} {
            continue
        }
        set key "[$leaf getName]/[[$term getMTerm] getName]"
        if {[dict exists $clock_pin_of $key]} {
            lappend neighbours [dict get $clock_pin_of $key]
            continue
        }
        foreach out [$leaf getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
                continue
            }
            foreach load [[$out getNet] getITerms] {
                set key "[[$load getInst] getName]/[[$load getMTerm] getName]"
                if {[dict exists $clock_pin_of $key]} {
                    lappend neighbours [dict get $clock_pin_of $key]
                }
            }
        }
    }
    foreach corner {slow fast} {
        set time [arrival $own $corner]
        set times [lmap pin $neighbours {set value [arrival $pin $corner]; expr {$value eq "" ? [continue] : $value}}]
        if {$time eq "" || [llength $times] == 0} {
            lappend failures "used spare flop $name: no rising arrival at $corner on it or on the flops of $tree_name's other leaves"
            continue
        }
        lassign [summary $times] low mean high
        puts [format "%-24s %-20s %-20s %5d %-6s %8.3f %6d %8.3f %8.3f %8.3f %8.3f" $name $buffer_name $tree_name \
            $loads $corner $time [llength $times] $low $mean $high [expr {max($time - $low, $high - $time)}]]
    }
}

# ============================================================================
# Slews
# ============================================================================

# Slew at every pin of the clock trees: the clock pins of registers and
# macros are held to the limit, and the buffers' and the clock gate's pins
# are reported.  The clock net of a used spare flop is a signal net in the
# layout, so it is added by name.
proc worst_slew {pin corner} {
    with_output_to_variable text [list report_slews -scene $corner -digits 4 $pin]
    set values [regexp -all -inline {[0-9]+\.[0-9]+} $text]
    return [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : ""}]
}

set sink_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set sink_pins [get_full_name $pin] 1
}
set tree_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![dict exists $used_nets [$net getName]]} {
        continue
    }
    # Names with the hierarchy divider, such as the nets of the group gates,
    # are found only by a query
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} {
        set sta_net [get_nets -quiet [$net getName]]
    }
    if {$sta_net eq ""} {
        lappend failures "clock net [$net getName] not found in timing"
        continue
    }
    foreach pin [sta::net_pins $sta_net] {
        if {![$pin is_top_level_port]} {
            lappend tree_pins $pin
        }
    }
}

# With group gates the pins of every clock gate are a kind of their own, and
# CLOCK_TREE_SLEW holds the gates and the tree to the limit as well
set kinds {sinks tree}
set limited_kinds {sinks}
if {$group_gates ne ""} {
    set kinds {sinks gates tree}
}
if {[info exists ::env(CLOCK_TREE_SLEW)] && $::env(CLOCK_TREE_SLEW)} {
    set limited_kinds $kinds
}
set kind_of [dict create]
foreach pin $tree_pins {
    set name [get_full_name $pin]
    set owner [[sta::sta_to_db_pin $pin] getInst]
    if {[dict exists $sink_pins $name]} {
        dict set kind_of $name sinks
    } elseif {$group_gates ne "" && ([regexp $clock_gate_pattern [$owner getName]] ||
                                     [regexp $group_gates [$owner getName]])} {
        dict set kind_of $name gates
    } else {
        dict set kind_of $name tree
    }
}

# Pins behind a stopped gate have no slew to judge
if {$stopped} {
    set running_pins {}
    foreach pin $tree_pins {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [lindex [net_root $net] 0] ne "gate"} {
            lappend running_pins $pin
        }
    }
    puts "clock tree pins behind the stopped gate, not timed: [expr {[llength $tree_pins] - [llength $running_pins]}]"
    set tree_pins $running_pins
}

# Both clock pins of every gate must be in the trees
if {$group_gates ne ""} {
    set gate_pins 0
    set outside {}
    foreach inst [$block getInsts] {
        if {![regexp $group_gates [$inst getName]] && ![regexp $clock_gate_pattern [$inst getName]]} {
            continue
        }
        foreach pin {CLK GCLK} {
            incr gate_pins
            set name [string map {\\ ""} "[$inst getName]/$pin"]
            if {![dict exists $kind_of $name]} {
                lappend outside $name
            }
        }
    }
    puts "clock pins of the gates in the trees: [expr {$gate_pins - [llength $outside]}] of $gate_pins"
    if {[llength $outside]} {
        lappend failures "[llength $outside] clock pins of the gates outside the trees, first [lindex $outside 0]"
    }
}

puts ""
puts [format "%-6s %-9s %5s %8s %8s  %s" corner pins count "max ps" "limit ps" "worst pin"]
foreach corner $corners {
    set worst [dict create]
    set over [dict create]
    set over_pins {}
    foreach kind $kinds {
        dict set worst $kind {0.0 ""}
        dict set over $kind 0
    }
    foreach pin $tree_pins {
        set name [get_full_name $pin]
        set kind [dict get $kind_of $name]
        set slew [worst_slew $pin $corner]
        if {$slew eq ""} {
            lappend failures "no slew at $name at $corner"
            continue
        }
        if {$slew > [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $slew $name]
        }
        if {$slew > $clock_slew_limit} {
            dict incr over $kind
            if {$kind in $limited_kinds} {
                lappend over_pins [list $slew $corner $name]
            }
        }
    }
    foreach kind $kinds {
        lassign [dict get $worst $kind] slew name
        set count [llength [lmap pin $tree_pins {expr {[dict get $kind_of [get_full_name $pin]] eq $kind ? 1 : [continue]}}]]
        set limited [expr {$kind in $limited_kinds}]
        puts [format "%-6s %-9s %5d %8.1f %8s  %s" $corner $kind $count [expr {1000 * $slew}] \
            [expr {$limited ? [format %.1f [expr {1000 * $clock_slew_limit}]] : "-"}] $name]
        if {$limited && $slew > $clock_slew_limit} {
            if {$kind eq "sinks"} {
                lappend failures [format "clock pin slew %.1f ps at %s on %s over %.1f ps" \
                    [expr {1000 * $slew}] $corner $name [expr {1000 * $clock_slew_limit}]]
            } else {
                lappend failures [format "%d clock %s pins over %.1f ps at %s, worst %.1f ps on %s" \
                    [dict get $over $kind] $kind [expr {1000 * $clock_slew_limit}] $corner [expr {1000 * $slew}] $name]
            }
        }
    }

    # Pins over the limit, worst first
    set over_pins [lsort -real -decreasing -index 0 $over_pins]
    foreach entry [lrange $over_pins 0 11] {
        lassign $entry slew - name
        puts [format "%-6s over      %5s %8.1f %8.1f  %s" $corner "" [expr {1000 * $slew}] \
            [expr {1000 * $clock_slew_limit}] $name]
    }
    if {[llength $over_pins] > 12} {
        puts "$corner: [expr {[llength $over_pins] - 12}] more pins over the limit"
    }
}
if {[llength $tree_pins] == 0} {
    lappend failures "no clock tree nets found"
}

# Every driver in the trees must have read back its extracted parasitics,
# or its slew is read without the wires
if {$parasitics eq "extracted"} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set unannotated [dict create]
    foreach line [split $text \n] {
        dict set unannotated [string trim $line] 1
    }
    set bare {}
    foreach pin $tree_pins {
        set name [get_full_name $pin]
        if {[get_property $pin direction] eq "output" && [dict exists $unannotated $name]} {
            lappend bare $name
        }
    }
    puts "clock tree drivers without extracted parasitics: [llength $bare]"
    if {[llength $bare]} {
        lappend failures "[llength $bare] clock tree drivers without extracted parasitics, first [lindex $bare 0]"
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
puts "check-clocks: [expr {[llength $failures] ? "FAIL ([llength $failures])" : "PASS"}]"
exit [expr {[llength $failures] ? 1 : 0}]
